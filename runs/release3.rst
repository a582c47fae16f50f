Release 3.0
===========

Release 3.0 is the next base layer of the chip: release 2.0's function with the receive edge fix
(review finding G10), the same pads, memories, clocks, limits and die, and 78 groups of spare
cells, so that the next change can be made in Metal1 to Metal5 alone (specification, section
Spare cells). Every figure below comes from the release run unless its row names another: a clean
checkout of commit ``db90d52`` with an empty build folder, ``make final THREADS=8`` (359 s),
``make signoff THREADS=8 SIGNOFF_JOBS=12`` with ``--record`` (3,514 s, the sign-off run and the project checks), ``make handoff``
and ``make check_handoff`` (149 s together). The kit's extra DRC rules ran in a sign-off run of
their own (``make extra_drc``), as the section Extra DRC rules says.

The change
----------

Both flops of the clock bit of each receive engine's line synchronizer and the engine's edge flop
now reset to 1, so after any reset an engine takes its first bit only at a rising line clock edge
whose low sample was taken after the release (specification, section Line sampling after a reset).
``sync_2ff`` takes the reset value as a parameter, and its other users keep 0. Synthesis builds the
48 flops as reset scan flops with inverted storage: 64,898 cells and 17,759 registers against
release 2.0's 64,893 and 17,759.

The spare groups are placed after the scan chains are stitched at global placement
(``flow/spares.tcl``), so the netlist of global placement, which CI's scan flush and reset check
read, already holds them. Each group has 21 spares and about seven tie cells, all fixed, with the
gates and ties under dont_touch. The first full layout of the spare scripts, on release 2.0's RTL,
is in the run record *Spare cells for release 3.0*.

The first layout with the fix missed setup by 7.6 ns. Synthesis of the changed RTL laid out the
counters' selection differently, and global placement spread the counters' registers after their
event sources, so the path from the group register through the two 128-way selections to
``amount`` crossed the SRAM block four times::

    place: worst setup slack -4.482 ns, target -0.43 ns, missed
    final: worst setup -7.603 ns, worst hold 0.099 ns

``flow/counter_region.tcl`` now holds the counters' registers, during global placement only, in a
band 250 µm wide beside the descriptor SRAM, whose words they read and write. Placement then ended
at +0.779 ns and the routed layout at +0.431 ns (specification, section Logic).

RTL freeze
----------

The RTL of release 3.0 was frozen at commit ``d9cd481`` (the receive edge fix) after the first full
layout with the fix and the spares, the freeze layout at commit ``8900830``. Its flow and RTL equal
the release commit's, and the release build gave the same DEF byte for byte and the same layer
digest (``runs/release3_layers.txt``). No RTL changed after the freeze. On the freeze layout a
sign-off run of the logic, layout, timing and deck groups passed 21 checks, open only on the
routing tool row, with DRC passing in 1,649 s and LVS 25 of 25 in 2,769 s.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Flow's final setup, hold (ns)
     - Result
   * - First with the fix
     - ``f60dffd``
     - −7.603, +0.099
     - counters' selection across the SRAM block
   * - Counters' band
     - ``cad21e7``
     - +0.431, +0.093
     - timing met, no spares
   * - Freeze, with spares
     - ``8900830``
     - +0.304, +0.102
     - spares check passes, 78 groups
   * - Release run
     - ``db90d52``
     - +0.304, +0.102
     - same DEF as the freeze layout

Sign-off
--------

The whole sign-off run ends open on the routing check's layer item alone, the tool row that
``signoff/pending`` lists since release 1.0 (61 port pins on the bond pads' TopMetal2)::

    SIGNOFF OPEN ruidoso (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_bit=57 synth_cells=64870 die_area_um2=9.891e+06 core_area_um2=6.0888e+06 cell_area_um2=1.9125e+06 wire_length_um=9.6986e+06 power_mw=40.257 period_ns=8.566 setup_slack_ns=0.29291 hold_slack_ns=0.092165 timed_endpoints=1.4584e+05 exceptions=20 excepted_endpoints=42120 max_delays_ns=8.566 multicycles=-1

The goals pass (power 40.257 mW, at most 60; the die area; 57 cycles per bit). ``equiv`` and
``rtl`` pass with the spares in the final netlist. Every project check passes: floorplan,
utilization, transmit pin spread, clock tree, hold buffers, shift IR, the scan flush through all
eight chains with and without the slow and fast delays, the reset check (20 outputs and 2,163 gate
enables known after reset on the final netlist, 576 on the RTL, and three bench runs in four
states), signal layers, the gating proof, the edge proof, the spare check and the mutant proof.
``check_handoff`` passes its four checks: both hand-off netlists equal the RTL, the parasitics give
sign-off's 18 worst-slack figures within 5 ps, each corner's timing model passes the view check,
and the pinout matches the specification.

Layout and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``e0eaf49``)
     - Release 3.0 (``db90d52``)
     - Source
   * - Cells (sign-off's count of the synthesized netlist), registers
     - 64,865, 17,759
     - 64,870, 17,759
     - sign-off ``size``, synthesis log
   * - Spare groups, spares, tie cells
     - none
     - 78, 1,638 (26,182 µm²), 546 (3,963 µm²)
     - ``make spares``
   * - Spares' share of the routed standard-cell area
     - none
     - 1.42%, 1.64% with their ties
     - ``make spares``
   * - Worst distance from a logic cell to a spare of each kind (reach 400 µm)
     - none
     - 354.1 to 368.9 µm
     - ``make spares``
   * - Utilization at global placement, die
     - 52.19%, 3,145 µm
     - 52.77%, 3,145 µm
     - ``make utilization``, ``make check_floorplan``
   * - Global route overflow, last pass; design area (µm²)
     - 492 tracks; 3,297,127
     - 592 tracks; 3,348,079
     - ``route_global.log``, ``final.log``
   * - Wire length
     - 8,740,530 µm
     - 9,698,570 µm
     - sign-off ``routing``
   * - Setup, slow, ``func`` / ``capture`` / ``shift``
     - +0.438 / +1.739 / +1.740 ns
     - +0.293 / +1.091 / +1.091 ns
     - sign-off ``slack``
   * - Hold, fast, worst of the modes
     - +0.095 ns
     - +0.092 ns
     - sign-off ``slack``
   * - Flow's final setup and hold
     - +0.441, +0.098 ns
     - +0.304, +0.102 ns
     - ``final.log``
   * - ``core_clk`` insertion from the pad and skew, slow
     - 3.083, 0.478 ns
     - 3.073, 0.409 ns
     - ``make clock_tree``
   * - Scan clocks' insertion and skew, slow, worst
     - not repeated here
     - 2.792 ns (``scan_clk1``), 0.408 ns
     - ``make clock_tree``
   * - Clock slew, worst sink
     - 134.6 ps
     - 129.8 ps
     - sign-off ``clocks``
   * - Hold buffers
     - 1.13%
     - 0.96%
     - ``make hold_buffers``
   * - E1 transmit pin spread, slow and fast
     - 1.947, 1.026 ns
     - 2.110, 1.055 ns
     - ``make tx_spread``
   * - Static IR at full load, ``VDD`` and ``VSS``
     - 0.265%
     - 0.270%, 0.254%
     - sign-off ``ir``
   * - Static IR of each shift group alone, worst
     - 0.468%
     - 0.535% (group 2)
     - ``make shift_ir``
   * - DRC, LVS
     - 0 markers, 25 of 25
     - 0 markers, 25 of 25 (256,673 instances compared)
     - sign-off ``drc`` and ``lvs``

The worst setup path moved from the counters to the resequencer (``reset_pending[7]`` to
``release_slot_valid``) and lost 0.145 ns. The capture and shift figures, 0.65 ns lower, are on the
path from ``rst_n`` to a receive engine's clock gate enable, which the tester holds still while
the scan clocks run.

Power
-----

Release 3.0 draws 40.26 mW at the sustained workload (goal at most 60 mW), 0.27 mW more than
release 2.0. The spares toggle nothing, and the power report gives the 2,184 spares and ties
0.33 µW of leakage together. The
difference is in the clock tree (0.16 mW), which clocks the same sinks through 28 more trunk
buffers, and in combinational logic (0.10 mW).

.. list-table::
   :header-rows: 1

   * - Class (sign-off)
     - Release 2.0 (mW)
     - Release 3.0 (mW)
   * - Clock (tree and gates)
     - 17.502 (14.917, 2.584)
     - 17.665 (15.081, 2.584)
   * - Sequential
     - 19.146
     - 19.158
   * - Combinational
     - 0.843
     - 0.939
   * - Macro
     - 1.061
     - 1.061
   * - Pad
     - 1.433
     - 1.434
   * - Total
     - 39.984
     - 40.257

The clock power of release 3.0 by level, for the next power job, is below. The figures come from
``scripts/clock_power_levels.py`` on the release run's power outputs, and sum to sign-off's clock
class for the tree and the gates. The flops' clock pins take the flops' internal energy per edge,
measured on the flops whose other pins stay still. Half of the clock power (18.36 mW) is spent in
the clock pins of the 3,886 flops that no gate covers, and 10.88 mW in the leaf buffers that feed
the gates. Nothing was changed for it in this release. Release 2.0's levels are in the run record
*Clock power by level, release 2.0*.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells or pins
     - Release 3.0 (mW)
     - Release 2.0 (mW)
   * - Pad cells, buffers to the clock selects, clock selects
     - 9
     - 0.104
     - 0.120
   * - Trunk buffers above the gates
     - 208
     - 3.775
     - 3.520
   * - Leaf buffers above the gates
     - 988
     - 10.877
     - 10.968
   * - Clock gates
     - 2,163
     - 2.584
     - 2.584
   * - *Pad to the gates*
     - 3,368
     - 17.340
     - 17.192
   * - Buffers below the gates
     - 3,427
     - 0.341
     - 0.325
   * - Flop clock pins behind a gate
     - 13,873
     - 0.567
     - 0.566
   * - Flop clock pins, ungated
     - 3,886
     - 18.359
     - 18.352
   * - SRAM clock pins (each macro's whole internal power)
     - 10
     - 1.057
     - 1.057
   * - *Gates to the sinks*
     - 21,196
     - 20.325
     - 20.301
   * - ``e1_tx_clk`` forwarding flop and pad
     - 2
     - 0.253
     - 0.253
   * - *All clock power*
     - 24,566
     - 37.918
     - 37.747

The whole tables, by unit and class and by clock, group and level, are in the section Tables.

Bench
-----

The bench keeps its eleven runs. New cases were added to three of them, and each was seen to fail
on a bad input:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Seen to fail on
   * - A link reset, a disable and enable, and a pad reset, each released in mid-traffic with
       link 12's line clock held high on a one, then a flagless frame and the real first frame
     - ``resets``
     - none of release 2.0's RTL: these resets reach neither the synchronizer nor the edge flop
       there, as the specification says
   * - A datapath reset released the same way
     - ``domains``
     - release 2.0's RTL (commit ``5f77357``), which passes the flagless frame to the host
   * - Twelve register requests back to back behind a 1,500-byte packet, eight refused (review
       finding E2)
     - ``skew``
     - a copy of the register unit without the refusal count, and one that allows a fifth reply

The failing lines of ``domains`` on release 2.0's RTL::

    [1500150000] ERROR: control frame of link 12 differs at byte 19: expected ffffffffffff02000000000188b5200cc02109780008123456780000000000000000000000000000... got ffffffffffff02000000000188b5200cc02109770008deadbeef0000000000000000000000000000...
    [1542990000] ERROR: unexpected control frame from link 12: 200cc0210978000812345678000000000000000000000000...
    [1886092000] ERROR: counter 12 is 2, expected 1 to 1
    BENCH FAIL: 4 errors in test domains

In the release run all eleven runs pass (35.75 ms of chip time, 209 s together against 159 s for
release 2.0's), gatesim passes them on both netlists (22 of 22), coverage is 98.45% of lines and
97.57% of branches, and the bench gives 57 cycles per bit. ``bench_time`` stays listed in
``signoff/pending``.

Mutants
-------

Sign-off's mutants check catches 28 of 30 over all modules and 18 of 20 in control logic (bars 26
and 14). Release 3.0's RTL draws survivors 4 and 9 again, and 91 and 94 in place of release 2.0's
other two. Each has a miter in ``formal/`` (run record *Mutant survivors*), and each stays a listed survivor:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - What is shown
   * - 4
     - ``pool_writer``: ``new_block[0]`` stuck at 0 in ``LOAD``
     - Proved equal with ``desc_wdata`` compared as the descriptor memory takes it (``make
       mutant_proof``). Not equal when every output counts in every cycle, as sign-off counts them
   * - 9
     - ``link_queues``: ``eligible_after[3]`` stuck at 0
     - Differs at the link queues' outputs: links 3 and 5 asking in one cycle are served in the
       wrong order (``make mutant_trace``, ``make mutant_scenario``). No pin-level test was found,
       since the transmit engines' words are not late for the line
   * - 91
     - ``pool_writer``: engine 8's status valid inverted where the frame's end mark is latched
     - No answer from the miter in 900 s. With the engine's end flag free, a counterexample shows the
       test it needs: a good frame on link 8, a second one at once whose end bit differs, and the
       end write held off by a busy descriptor port for about 2,300 cycles. That test was not written
   * - 94
     - Transmit engine 12's clock request stuck at 1 in its work term
     - No answer from the miter in 900 s. The gating proof suggests it costs only power

Extra DRC rules
---------------

The kit's extra rules ran once, in a sign-off run of their own (``signoff/ruidoso_extra_drc.toml``,
``make extra_drc``), with ``-j 3`` in the background from 18:45 on 2026-12-22. It read the final GDS
of the freeze layout, whose layer digest equals the release build's (the GDS files differ only in
their header's time stamp), and passed in 5,235 s with no marker::

    PASS  drc          3 of 3 items passed, 5235 s
            note: not counted: 917 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Time (s)
   * - Front end
     - 0
     - 530
   * - Back end
     - 0 counted (917 Pad.fR markers inside the kit's pad cells)
     - 638
   * - Wells
     - 0
     - 460
   * - Density
     - 0
     - 1,005
   * - Extra rules, part 0
     - 0
     - 4,827
   * - Extra rules, parts 1 to 5
     - 0 each
     - 482, 1,105, 1,057, 1,417, 909

A first run of the same configuration on release 2.0's GDS was stopped after the other decks had
passed, because that layout is not the release.

Review
------

A reviewer who had no part in the plan worked six cases through the spare plan and the receive fix,
from the requirements and the plan alone. The findings, R1 to R19, are in *Ruidoso-IWF design
review*, section Release 3.0, with their fixes. Two were high: R1 (the reach at the slower edge
and on the release loop), which the plan now states and which stays open in part, since no trial
change was timed in sign-off, and R3 (no record of the masks), which the layer digest closes.

Unchecked
---------

- No trial metal-only change was made or timed, so the reach and the checks of a change are planned
  and not exercised. The spare check does not yet take a list of used spares.
- Survivors 91 and 94 have neither a proof nor a test. A scratch bench run with long aborts on the
  other fifteen links held link 8's close back 1,131 cycles at most, short of the 1,600 or so that
  survivor 91 needs at the fastest specified line rate, so no bench run was found that catches it.
  The same run showed that the pool writer can wait far longer than the specification's 240-cycle
  round while it returns aborted chains; whether a receiving engine can then lose a word is not
  tested (review table, R20).
- No capture patterns exist, so capture coverage with the spares present is not measured.
- The extra DRC run read the freeze build's GDS file, not the release build's own file; the two have
  the same layer digest.
- The release run's hand-off ``pinout.csv`` leaves the scan-in use of pads 5 and 8 blank, because
  the generator did not follow the inverter pairs that repair put on those nets, and the pinout
  check compares only the order of the pads. The generator was fixed after the run (commit
  ``dfbe354``), and on the release layout it now gives the committed pinout exactly. The hand-off
  package was not built again.
- ``make ci`` on commit ``d2c8672`` took 2,480 s, against the 20-minute aim, while the release run
  shared the machine. On commit ``ca56f3d`` with the machine to itself, ``.ci/run`` passed all 13
  steps in 713 s.

Tables
------

Generated by ``scripts/power_by_unit.py`` and ``scripts/clock_power_levels.py`` from the release
run's sign-off folder and final netlist.

.. include:: release3_tables.rst

.. include:: clock_power_release3_tables.rst
