Spare cells for release 3.0
===========================

Release 3.0 adds groups of spare cells at global placement (specification,
section Spare cells). The spare scripts were first tried on the RTL and
floorplan of release 2.0 (commit ``5f77357`` with the spare scripts of commits
``b067d31`` and ``84269ce`` on top, in a working tree of its own that is not a
commit of main). Three layouts were run with ``make final THREADS=8`` from
release 2.0's build folder, so synthesis was not repeated. The release 3.0
layouts, with the receive fix and the counters' placement band, are in the run
record *Release 3.0*.

First layout: cells beyond the reach
------------------------------------

The first script put each group in a 40 µm bin of free rows near the centre of
its tile's logic and left the groups to legalization. On release 2.0's global
placement, groups in the SRAM pin channels pushed read-data flops up to 750 µm
away in legalization, so the first layout kept groups out of every placement
blockage, the channels included. It routed (setup +0.321 ns, hold +0.099 ns at
the end of the flow), but the read-data flops in the channels were then far
from any group, and the spares check failed on the routed layout::

    spares: sg13g2_inv_2     worst distance  689.4 um from u_core.u_pool_mem.bank_data[59]$_DFF_P_, 1008 cells beyond 400 um
    spares: FAIL 1008 logic cells have no sg13g2_inv_2 within 400 um, u_core.u_pool_mem.bank_data[59]$_DFF_P_ at 689.4 um

The channel blockages hold no logic after legalization, which treats them as
full, so they have room for a group that is fixed before legalization. The
script now fixes every group on the sites of its bin, opens the channels to
groups on rows that hold no fixed flop, and keeps only the keep-out and the
gaps between the SRAM columns closed.

Second layout: fixed cells under a blockage
-------------------------------------------

Global placement passed, and placement stopped in its placement check::

    [WARNING DPL-9532] 231 of them are fixed and lie under a placement blockage, first spare_21_inv_0. Make the blockage -soft, or leave these cells out of it.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The channel blockages only steer global placement, which is over when the
groups are placed, so the script now cuts each channel blockage around the
groups in it (four blockages cut).

Third layout: complete, on release 2.0's RTL
--------------------------------------------

The third layout reached GDS with no routing rule markers and no antenna
violations. Its 79 groups hold 1,659 spares and 553 tie cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Third layout
     - Source
   * - Spare groups
     - none
     - 79 (plan at least 75)
     - ``make spares``
   * - Spares, ties (µm²)
     - none
     - 26,517, 4,013
     - ``make spares``
   * - Spares' share of standard-cell area, routed
     - none
     - 1.45%
     - ``make spares``
   * - Worst distance to a spare of one kind (reach 400 µm)
     - none
     - 368.9 µm (``sg13g2_xor2_1``)
     - ``make spares``
   * - Utilization at global placement
     - 52.19%
     - 52.69%
     - ``make utilization``
   * - Utilization of the routed layout
     - 54.15%
     - 54.68%
     - ``make utilization UTILIZATION_LAYOUT=build/ruidoso/final.def``
   * - Worst setup, slow, ``func``, flow's final timing
     - +0.441 ns
     - +0.085 ns
     - ``build/ruidoso/final.log``
   * - Worst setup, slow, ``test``
     - +1.67 ns
     - +0.93 ns
     - ``final_test_setup.rpt``
   * - Worst hold, fast, ``func`` and ``test``
     - +0.10 ns
     - +0.10 ns
     - ``final_hold.rpt``, ``final_test_hold.rpt``
   * - Global route overflow, last pass
     - 492 tracks
     - 592 tracks
     - ``build/ruidoso/route_global.log``
   * - Design area (µm²)
     - 3,297,127
     - 3,329,496
     - ``build/ruidoso/final.log``

These checks passed on the third layout: ``make spares`` (every spare tied and
open, none removed, resized or moved since global placement, every logic cell
within 400 µm of each kind), ``make spares-selftest`` (a spare output
connected, and a group and an inverter removed, each failed on its own fault),
``make check_floorplan`` (38 items), ``make equivalence`` on the netlists of
global placement and of the routed layout, both with the spares, ``make scan_shift`` and ``make reset_xcheck``
on the final netlist, and both again on the netlist of global placement as CI
runs them. The equivalence proof drops 301 instances of the netlist, as it
does on release 2.0's netlist.

The worst setup path at the slow corner fell from +0.441 to +0.085 ns. It is
the resequencer's rejected-fragment counter behind the in-order release
logic, and no spare lies on it. Twenty groups sit among the resequencer's
logic, and the placement around them differs from release 2.0's. Sign-off has
read the longest paths up to 0.2 ns slower than the flow, so this margin may
not hold in sign-off timing.

Not run: the sign-off command, so DRC, LVS, extracted timing, IR drop and the
power of the layout with spares are unchecked, and neither are the hand-off
views.
