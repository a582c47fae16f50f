First synthesis and the choice of WINDOW
========================================

Run ``synth-1`` synthesized the complete RTL at commit ``c3104aa`` with the project's synthesis
script (``make synth``), at the slow corner and the 8.566 ns clock, with every register kept by
name. ``WINDOW`` was 64.

==============================  ==============
Figure                          ``synth-1``
==============================  ==============
Cells                           71,614
Registers                       16,794
Area, with pads and SRAMs       3,899,713 µm²
Worst slack, ideal clocks       −1.459 ns
Total negative slack            −169.36 ns
==============================  ==============

Flip-flops by unit, counted from the instance names of the netlist:

=====================  =========
Unit                   Flip-flops
=====================  =========
``reseq``              6,508
``e1_rx_engine`` ×16   3,040
``e1_tx_engine`` ×16   1,760
``config_regs``        948
``fragmenter``         630
``staging``            570
``pool_writer``        561
other units            2,773
=====================  =========

Decision
--------

The rule of the plan picks the power of two from 32 to 128 that comes nearest 32,000 cells.
By count alone that would be 32, but the second review of the plan (case 6) showed that a
window of 32 declares a fragment of a 16-link bundle lost when one link is 2 ms late and
fragment lengths are mixed, so the choice is restricted to 64 or 128. 128 doubles the
resequencer's window tables, which already hold most of its registers, so ``WINDOW`` stays 64.

The design is 2.2 times the planned 32,000 cells. The window tables (eight bundles of 64 slots
with a 9-bit head each) and the sixteen engines in each direction account for most of the
difference. The die is therefore sized from this netlist at 53% utilization, and again at RTL
freeze.

Not done in this run: no layout, no timing with wires. The long paths are listed in the
synthesis timing report and are being shortened in the RTL.
