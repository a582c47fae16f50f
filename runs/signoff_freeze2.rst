Second sign-off run of the frozen design
========================================

The first whole run (*First sign-off run of the frozen design*) left seven checks failing. Five
changes followed, each from its report, and the layout was built again from a clean clone.

Changes
-------

RTL check
   The netlist named the bits of unpacked arrays by element (``window_valid[0][0]``), and the
   check's reader counts them over the whole array (``window_valid[448]``), so 1,579 registers
   found no partner and their fan-out was compared against free inputs. Synthesis now reads the
   RTL with array bits named as the check reads them, and every one of the 17,791 registers
   carries one of its RTL names. Two RTL edits came with it: ``reseq`` declared two signals
   below their first use, which only a compatibility mode accepts, and ``staging`` read a table
   through a function in a continuous assignment, which an event-driven simulator need not wake
   on. Neither changes the function, and equivalence passes.

Fill
   The router's metal fill knew only the pads' abstracts and added no Activ or GatPoly. Fill is
   now drawn in the GDS against every shape of the merged layout, in tiles of 200 µm, clear of
   cell outlines for the front-end layers and of the SRAMs on every layer. The kit's extra DRC
   decks are left out, as a release of this size leaves them out.

Test modes in the flow
   The flow timed the functional mode alone. With the pad budgets counted from the clock pad,
   the freeze-1 layout read −1.04 ns of hold on the tester inputs and −1.23 ns of recovery on
   the test-mode reset. The capture constraints with ``scan_en`` free now join the repair as
   scenes of their own once the trees are built. Slew and load are repaired again after hold,
   because hold buffers 400 µm from an SRAM address pin broke its slew limit, and the tree aims
   at 0.22 ns of clock slew.

Routed ECO
   ``flow/eco.tcl`` repairs the routed design on its own extraction, scaled by the 12% RC spread
   of the corners and without the port nets, which sign-off leaves unannotated. In ``freeze-3``
   it also buffers every gate with an edge slower than 0.6 ns on a path within 0.35 ns of
   failing, since sign-off read those paths up to 0.3 ns slower than the ECO did.

Clock insertion
   The clock check counted insertion from the port's edge, which held about 1.04 ns of the board
   driver charging the pad (1.87 pF at the slow corner). It now counts from the input pad cell,
   as the requirement states, and prints the figure from the port beside it.

Runs
----

Both layouts were built by ``make final THREADS=8`` from clean clones. ``freeze-3`` took the
routed design of ``freeze-2`` and ran the changed ECO stage and the stages after it. Sign-off ran
every check but gatesim, with ``--record``.

==============  ==================  =====================================  =====================================
Check           freeze-1            freeze-2 (``cdafa49``)                 freeze-3 (``04c0f04``)
==============  ==================  =====================================  =====================================
slack           setup −0.060 ns,    setup −0.242 ns in ``func`` at slow,   met in every mode and corner
                hold −0.026 ns      4 endpoints; hold met
electrical      2 SRAM pins         met                                    met
clocks          1 clock pin slew    met                                    met
sdc             budgets, bound      met                                    met
rtl             1,579 unpaired      pass                                   pass
drc             not ended           pass (3 of 3)                          pass (3 of 3)
lvs             pass                pass (25 of 25)                        pass (25 of 25)
mutants         run apart, 25/30    29 of 30; control 16 of 20             29 of 30; control 16 of 20
routing         top layer (tool)    top layer (tool)                       top layer (tool)
==============  ==================  =====================================  =====================================

Run 2 (``freeze-2``) ended with ``FAIL``: setup at −0.242 ns on four endpoints, and rows of
``signoff/pending`` that it passed (test-mode hold, SRAM and clock pin slews, port budgets), which
were then removed. Its figures went into ``runs/signoff.csv`` (``--record``), which run 3 then replaced. Its other figures:
bench 57.000 cycles per bit, coverage 98.49% of lines and 97.66% of branches, 76,781 cells by
sign-off's count, utilization 55.24% with taps and repair buffers, 86.6 mW at the workload, IR
drop 0.50%, clock latency 2.97 ns and skew 0.46 ns by sign-off's clock check, hold slack +0.103 ns,
0 DRC markers.

The worst setup path of run 2::

   u_core.u_config_regs.link_bundle[33]$_DFFE_PN0P_/Q to u_core.u_reseq.ahead[9]$_DFFE_PN0P_/D
     _117504_/Y (sg13g2_nand4_1)   68.7 fF   slew 1.247   delay 1.037
     _119376_/Y (sg13g2_nand4_1)   49.1 fF   slew 0.920   delay 0.944
     slack -0.2418 (VIOLATED)

The ECO of run 2 had seen −0.150 ns on its own extraction and no need to act on these gates.
The buffering pass of ``freeze-3`` put a buf_4 behind 42 such gates, the ECO read +0.195 ns, and
run 3 met setup and hold in every mode and corner. Run 3 failed slack only on the setup row of
``signoff/pending``, which it showed to be obsolete; the row was then removed, and slack alone was
run again on ``freeze-3`` (``--only slack``): 57 of 57 items pass, worst setup slack +0.064 ns
(``func``, slow corner) and worst hold slack +0.103 ns (fast corner). Run 3 passed the other
26 checks it ran, LVS (25 of 25), DRC (0 markers) and mutants (29 of 30) included, and wrote
``runs/signoff.csv`` in place of run 2's: 76,781 cells, 86.6 mW, setup +0.064 ns and hold
+0.103 ns. Its verdict line::

   SIGNOFF FAIL ruidoso (not signed off): 26 passed; failed: slack; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; not run: gatesim

The project's own checks passed on both layouts with the same figures: utilization 53.23% at
global placement, transmit pin spread 2.12 ns, clock insertion 3.03 ns from the ``core_clk`` pad
(4.07 ns from the port), skew at most 0.45 ns, hold buffers 0.96% of cell area, shift-group IR at
most 0.51%, all eight chains flushed, outputs known after reset on the RTL and the netlist, and no
signal wire above Metal5.

Not run: gatesim, because each netlist would repeat the bench of over ten minutes from four
starts at gate level, and the kit's extra DRC decks.

