Sign-off of the rebuilt freeze-3 layout
=======================================

The machine that held the ``freeze-3`` databases was replaced, so the layout was built again
from committed files and judged again, with gatesim for the first time. The last of these runs,
run 5, is the first whole run with every check, and ends ``SIGNOFF OPEN`` with only the routing
tool row failing.

Rebuild
-------

``make final THREADS=8`` on a clean checkout of commit ``5c88ab5`` ran synthesis, floorplan,
placement, clock trees, routing, the routed ECO, fill, seal ring and GDS in about 14 minutes. The
layout came out as ``freeze-3`` did: 76,781 cells by sign-off's count, 10.79 m of wire, setup
+0.195 ns and hold +0.106 ns at the ECO, 42 weak drivers buffered, 0 router markers and 0
antenna violations.

Runs
----

Sign-off 1.6d judged the rebuilt layout in four runs, all on the same netlists and GDS. The two
parts of run 4 used commit ``5c88ab5``; CI used ``7b39234``, which only adds coverage to CI; run 5
used a checkout whose files equal commit ``0e203dd``, with the two new testbench phases.

==============  ===========================================  ==========================================
Run             Checks                                       Result
==============  ===========================================  ==========================================
run 4 layout    every check but the bench, coverage,         23 passed; routing open on its tool row
                mutants and gatesim                          (4,164 s on six threads)
run 4 gatesim   gatesim                                      88 runs pass, 44 on each netlist
                                                             (4,938 s on four threads)
CI on           lock, design, bench, coverage, mutants       all pass; bench 474 s, coverage 98.49%
``7b39234``                                                  and 97.66%, mutants 29 of 30 and 16 of 20
run 5           every check, ``--record``                    28 passed; routing open on its tool row
                                                             (6,198 s on ten jobs)
==============  ===========================================  ==========================================

Run 4 repeated the figures of run 3 to the last digit: setup +0.064 ns (``func``, slow corner),
hold +0.103 ns (fast corner), 86.6 mW at the workload, 0 DRC markers and 25 of 25 LVS items. Its
routing item again reads the 61 port pins on the bond pads' TopMetal2 as nets above Metal5::

   OPEN  routing      5 of 6 items passed, 2803 s
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 3040.000 1624.000 um,
           e1_rx_clk[0] on TopMetal2 at 2759.000 3040.000 um, ...

Gatesim built the bench on the synthesized and on the final netlist, and ran each of the eleven
runs from three random starts and from all ones. Every run ended in ``BENCH PASS``; the workload
reached 45 µs of chip time a second at gate level, about the speed of the RTL, so the row that
left gatesim out for its time was removed.

The function checks ran in CI, which now includes coverage::

   PASS  bench        15 of 15 items passed, 260 s
           note: the runs took 474 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 2251 s

CI passed all nine steps in 2,778 s on six threads, against its aim of 20 minutes.

Run 5 ran every check on one checkout. Its figures equal run 3's and run 4's, so
``runs/signoff.csv`` did not change; gatesim passed again with the new testbench phases, and the
mutants rose to 18 of 20 in control logic::

   PASS  bench        15 of 15 items passed, 226 s
           note: the runs took 473 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 5224 s
   PASS  drc          3 of 3 items passed, 5518 s
   PASS  lvs          25 of 25 items passed, 5554 s
   PASS  mutants      2 of 2 items passed, 6198 s
           note: survivor 9 (all): rtl/link_queues.sv:128: u_core.u_link_queues.eligible_after[3] stuck at 0
           note: survivor 92 (control): rtl/pool_writer.sv:175: ...
           note: survivor 99 (control): rtl/iwf_core.sv:88: ...
   SIGNOFF OPEN ruidoso (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

Mutants 90 (a transmit engine's busy flag) and 93 (the fragmenter's rotation) survived runs 3 and
4 and were caught in run 5 by the new phases of ``control`` and ``errors``. The three that
survive cannot change a pin in a way that the specification fixes (*Ruidoso-IWF testbench*,
section Mutants that survive).

The project's own checks ran on the rebuilt layout with freeze-3's figures: utilization 53.23%,
transmit pin spread 2.115 ns slow and 1.117 ns fast, clock trees within their bounds in ``func``
and ``shift`` at both corners (17,829 sinks), hold buffers 0.96%, shift-group IR 0.427%, 0.483%,
0.508% and 0.063%, all eight chains flushed, 20 outputs known after reset, and no signal net
wired above Metal5. The hand-off views, written again from this layout one corner a session,
came within 12 ps of flat timing in every derated figure at all three corners (worst: the
``e1_tx_data[0]`` late clock to output, 9.798 ns flat and 9.810 ns from the view, slow corner).

Bench time
----------

A profile of the workload run (Verilator with ``--prof-cfuncs`` and ``perf``) put 36% of the
time in the clock gates' models, most of it in the resequencer's 512 per-slot gates, 18 to 22% in
the simulator's scheduling, which grows with the number of derived clocks, and under 3% in the
testbench. Ending each run on events in place of fixed waits saved 4% of chip time, and a copy of
the RTL with enable flops in place of the per-slot gates ran the workload 40% faster. Neither
brings the eleven runs near 40 s, because the 2 ms delay runs must stay at the E1 rate and the
host's register traffic alone takes about 9 ms of chip time. The RTL is frozen and the gates save
power, so neither change was taken, and the miss stays in ``signoff/pending``.

Not run
-------

The kit's extra DRC decks, as in the earlier runs.
