First sign-off run of the frozen design
=======================================

Sign-off ran on the layout of run ``freeze-1`` (commit ``3fe010c``, RTL ``4eebcbf``) with eight
threads, every check but gatesim and mutants. Gatesim was left out because each netlist would
repeat the 587 s bench from four starts at gate level. The mutants ran on their own (25 of 30
caught over all modules, against 26; the control draw passed).

Results at landing
------------------

==============  ========  ===========================================================
Check           Verdict   Figure or first failing item
==============  ========  ===========================================================
lock, design    pass
bench           pass      15 of 15 items, eleven runs, ``bench_cycles_per_bit`` 57
coverage        pass      98.49% of lines, 97.57% of branches
size            pass      76,723 cells against 1.5 times the locked 64,000
equiv           pass      final netlist against the synthesized one
structure       pass
crossings       pass      10 of 10 schemes
placement       pass
grid, macros    pass
antenna         pass
parasitics      pass
corners         pass
constrained     pass
exceptions      pass
power           pass      workload activity on the final netlist
slack           fail      setup −0.060 ns in ``func`` at the slow corner (1 endpoint);
                          hold −0.026 ns in ``capture`` and ``shift`` at the fast corner
                          (12 tester inputs)
electrical      fail      two SRAM address pins over the slew limit (0.858 ns and
                          0.647 ns against 0.595 ns)
clocks          fail      one clock pin at 150.14 ps against 150 ps, typical corner
sdc             fail      RMII and tester pin delays counted from the mean register
                          arrival, and the test-mode reset bound at 10 ns
routing         fail      61 port nets read as above Metal5 at their bond pads
ir              pass      0.52% on VDD, 0.48% on VSS at the workload's power
lvs             pass      25 of 25 items
drc             no        stopped with the session after 2 h 20 min, one extra-rule
verdict                   deck unfinished; the finished decks found fill markers
                          (see below)
rtl             fail      1,579 registers on each side unpaired by name, first the
                          configuration registers; 11,124 next states then differ
goals           no        stopped with the session, before the verdict
verdict
==============  ========  ===========================================================

Excerpts
--------

From the sign-off log::

   FAIL  slack        54 of 57 items passed, 1890 s
         fail setup/func/slow_1p08V_125C: -0.0595 ns (at least 0), u_core.u_link_queues.word_data[3]
         to u_core.g_tx[12].u_engine.words_left[1]; 1 of 36738 endpoints miss, by 0.0595 ns in all
         fail hold/capture/fast_1p32V_m40C: -0.026089 ns (at least 0), e1_rx_clk[14] to
         u_core.g_rx[14].u_engine.u_line_sync.meta[1]; 12 of 36682 endpoints miss, by 0.1923 ns in all
   FAIL  sdc          25 of 33 items passed, 2654 s
         fail input_delay/func: rmii_crs_dv, rmii_rx_er, rmii_rxd[0] and 1 more: [2.869, 10.87] ns
         against the pin edge at slow_1p08V_125C (min at most 2, max at least 10)
         fail limits/capture: set_max_delay: 10 (at most 8.566)

Diagnosis and fixes
-------------------

The port budgets of the pads count from the clock's edge at its pad, and the constraints counted
them from the mean arrival at the registers, 2.4 to 2.9 ns later at the slow corner. The
constraints now give the delays against the clock itself. The test-mode bound on ``rst_n`` had
been raised to the tester's 10 ns window after the first routed timing, which the locked limits
do not allow, and it is back at 8.566 ns. The test-mode reset reaches every flop through a chain
of about thirty repair buffers that the flow never times, because it repairs the functional mode
only, so its recovery is expected to miss again. Both changes came after this run. The early sign-off passes with
them in every mode, and the layout has not been timed with them. The remaining setup and hold misses are a few endpoints each and are
left for an ECO on the routed database.

DRC decks that ended
--------------------

The run stopped with the session before its verdict, so its DRC figures come from the markers
of the decks that had ended. The main deck's back-end part found 3,236 fill spacing markers
(M1Fil.c to M5Fil.c, TM1Fil.c, TM2Fil.c), all in the pad ring, where the router's fill knew only
the pads' abstracts. Pad.fR markers of the kit's bond pad against its I/O cell, which sign-off
notes and does not count, came on top. The density deck found the global Activ (31.60%, at least
35), GatPoly (11.92%, at least 15) and Metal2 (28.52%, at least 35) densities short, and 31
windows of 800 µm under 25% on Metal2 to Metal5 and Activ. The front-end, well and five extra
decks found nothing; the sixth extra deck had not ended. The record *Second sign-off run of the
frozen design* gives the fill that replaced it.
