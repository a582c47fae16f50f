ECO 1 and release 1.1
=====================

Release 1.0 dropped a register request that arrived while four replies waited with no effect,
no reply and no count (review table N3), so the host could not tell it from a frame lost on the
wire. Release 1.1 counts each such request in counter 123 and changes nothing else. The RTL and
scripts of release 1.0 stay as they are. The change is ECO 1: a patch to a copy of the RTL
(``eco/eco1/rtl.patch``), a patch to a copy of the testbench (``eco/eco1/tb.patch``), and a
script stage on release 1.0's routed database (``eco/eco1/layout.tcl``), judged by a sign-off
configuration of its own (``signoff/ruidoso_eco1.toml``). Every figure below comes from the
release 1.1 runs on a clean checkout of commit ``e5917c3`` with an empty build folder, unless a
line says otherwise.

The change
----------

The patch adds one output to the configuration unit, ``count_refused``, which is high for a
request that the unit does not accept (``config_request`` while ``request_valid`` is set or
``reply_count`` is 4), and ORs it into counter 123's event beside the classifier's
``count_ethertype_drop``. Worked through the release 1.0 netlist before the layout work, it reads
five register outputs and drives one pin: the input of ``rebuffer10612``, the buffer by which the
ethertype drop reaches counter 123's pending count. It needs three cells and no flop.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Function
     - Place (µm)
   * - ``eco1_count_low_zero_gate``
     - ``sg13g2_nor2_1``
     - ``reply_count[1:0]`` is 0
     - 2575.68, 1780.38
   * - ``eco1_refusing_gate``
     - ``sg13g2_a21o_2``
     - ``request_valid``, or ``reply_count`` is 4
     - 2540.16, 1791.72
   * - ``eco1_event_123_gate``
     - ``sg13g2_a21o_2``
     - the ethertype drop, or a refused request
     - 2429.28, 2252.88

The script finds the five registers' nets by name and checks that a register drives each, and
finds the counter path's buffer as the one load of ``count_ethertype_drop`` besides the scan
chain. Each new cell takes the site of a row filler of exactly its width (one ``fill_4`` and two
``fill_8``), so no filler is added and no other cell moves. The two gates that read the
configuration unit's registers sit beside those registers, and the gate that feeds counter 123
sits beside the counter path's buffer, its load. ``eco1_refusing_gate`` therefore lies 0.6 mm
from its own load: placed beside it instead, five weak register outputs would each drive that
distance, where now one ``a21o_2`` does. The script then routes the nine nets whose pins changed
anew, in the router's incremental mode, and checks the result.

Layout
------

``make final THREADS=8`` from the empty build took 13 minutes to GDS and gave release 1.0's final
DEF and netlist byte for byte. ``make eco1 THREADS=8`` then took 18 minutes: about one for the
layout stage, seven for the GDS, eight for the timing below and one for each proof. The stage
gave the same DEF in this run and in two builds before it. The router left no marker and no
antenna violation.

Against release 1.0's final DEF, three fillers (``FILLER_381_4663``, ``FILLER_384_4589``,
``FILLER_506_4358``) gave way to the three cells, and ten nets have new wiring: the six register
outputs that gained or lost a pin, the three new nets, and ``_022484_``, a neighbour of
``eco1_refusing_gate`` whose Metal3 jogs the router moved by 0.4 to 0.8 µm. No other net, no cell
and no supply wire changed. The GDS is merged, filled and sealed as release 1.0's, with the
keep-out's fill in its own cell. Sign-off's ``frozen`` check, from release 1.0's final DEF:

==================  ======  ====
Figure              Value   Goal
==================  ======  ====
``cells_added``     3       ≤ 3
``cells_removed``   0       ≤ 3
``cells_resized``   0
``cells_moved``     0       0
``nets_rerouted``   10      ≤ 10
==================  ======  ====

Its six items (ports, pins, pin order, outline, clock trees, placement) show no change. The
check does not count the replaced fillers as removed cells, so ``[frozen]`` needs no exception.

Timing
------

The ECO's timing step extracts both final DEFs as the hand-off package does, each corner in a
session of its own, and times every mode. Worst slack in ns:

=======  ======  ==================  ===========  =================  ==========
Mode     Corner  Setup, release 1.0  Setup, ECO   Hold, release 1.0  Hold, ECO
=======  ======  ==================  ===========  =================  ==========
func     slow    +0.260              +0.260       +0.316             +0.316
func     fast    +1.612              +1.612       +0.098             +0.098
capture  slow    +1.413              +1.413       +0.316             +0.316
capture  fast    +5.888              +5.888       +0.098             +0.098
shift    slow    +1.413              +1.413       +0.317             +0.317
shift    fast    +5.888              +5.888       +0.098             +0.098
=======  ======  ==================  ===========  =================  ==========

Nothing broke, so nothing was repaired. The paths that the change made all end at counter 123's
pending count. Timed from the same parasitics in a session run by hand, ``func`` mode, through
``rebuffer10612``:

======  ==================  ==========  =================  =========
Corner  Setup, release 1.0  Setup, ECO  Hold, release 1.0  Hold, ECO
======  ==================  ==========  =================  =========
slow    +6.505              +5.579      +0.802             +0.911
fast    +7.545              +7.180      +0.320             +0.365
======  ==================  ==========  =================  =========

Sign-off's own timing of both layouts gave the same worst figures: setup +0.259 ns and hold
+0.098 ns in ``func``, +1.414 ns setup in ``capture`` and ``shift``.

Function and proofs
-------------------

The equivalence checker proved the ECO's final netlist equal to the patched RTL, and the
synthesis of the patched RTL (76,961 cells) equal to it too. Release 1.0's final netlist against
the patched RTL ended with no answer after 521 s (exit 2), which fails the step but gives no
counterexample. Sign-off's ``equiv`` and ``rtl`` checks of the ECO pass against the patched
synthesis and the patched RTL.

The test patch changes the N3 case of ``+test=skew``: the fifth request must raise counter 123 by
exactly one and leave 126 alone. On release 1.0's RTL the run fails (``counter 123 rose by 0 with
the dropped request, expected 1``), and on the patched RTL all eleven runs pass. A probe of every
request that the configuration unit drops, over all eleven runs, found only that one.

Sign-off
--------

``make signoff THREADS=4 SIGNOFF_JOBS=14`` judged both designs side by side, seven jobs each.

==========================  ========================================  ========================================
Figure                      Release 1.0                               ECO 1 (release 1.1)
==========================  ========================================  ========================================
Verdict                     ``SIGNOFF OPEN``, 28 passed               ``SIGNOFF OPEN``, 29 passed
Open                        routing, its tool row                     routing, its tool row
Run time                    6,843 s                                   6,948 s
Setup, hold (worst)         +0.259 ns, +0.098 ns                      +0.259 ns, +0.098 ns
DRC, LVS                    0 markers, 25 of 25                       0 markers, 25 of 25
Power, IR drop              86.58 mW, 0.51%                           86.58 mW, 0.51%
Bench                       11 runs pass, 385 s                       11 runs pass, 402 s
Coverage, lines, branches   98.46%, 97.57%                            98.46%, 97.57%
Mutants                     29 of 30, 18 of 20 in control             28 of 30, 18 of 20 in control
Placed cells                105,716                                   105,719
==========================  ========================================  ========================================

The routing check's layer item reads the 61 port pins on the bond pads' TopMetal2 as wires
above Metal5 in both, with sign-off 1.6d, the newest on this machine; both tool rows stay, and the
signal layer check stands in. The ECO's goals pass (7 of 7). The survivors of release 1.0's
mutants are 9, 92 and 99, as before. The ECO's run drew a different set, since its RTL differs,
and adds survivor 4: ``new_block[0]`` of the pool writer stuck at 0 in the ``LOAD`` branch.
``new_block`` is read only in the ``LINK`` state and at its grant, and ``LINK`` is entered only
from the ``ALLOCATE`` cycle that loads ``new_block``, so a value taken in ``LOAD`` is never read.
The mutant is therefore equivalent at the pins and no test can catch it; sign-off did not prove
it so.

``make handoff check_handoff`` then wrote both packages, 15 files each, and every check passed on
both: both netlists of each equal their RTL, each corner's parasitics give their own sign-off
run's 18 worst-slack figures within 5 ps, each timing model passes the view check at every
corner, and both pinouts hold the 79 pads in the specification's order. The clean checkout
stayed unchanged after all of this but for ``runs/signoff.csv``, which the two ``--record`` runs
extended; the routed layout picture came out identical to the committed one.

The project checks passed on both layouts: utilization 53.23%, transmit pin spread 2.233 ns and
1.167 ns, clock trees, hold buffers 0.87%, shift IR at most 0.537%, scan flush with no delay and
with the slow and fast SDF, the reset check with the RTL, netlist and three four-state bench runs
(the ECO's with the patched RTL and bench), and signal layers. The floorplan and utilization
checks of the ECO read release 1.0's placed design, which the ECO keeps.

Unchecked
---------

The kit's extra DRC decks were left out, as in every earlier run. No testbench run sends refused
requests back to back at the frame rate (review table E2). CI of the release commit did not apply the ECO's patches;
commit ``3179ecf`` adds them and the patched bench to ``make ci``.
