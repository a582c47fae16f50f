Placement of the trial netlist
==============================

Runs ``F0`` to ``F2`` took the first netlist (71,614 cells, commit ``68e4b15``) through the
floorplan, global placement with scan stitching, and placement with repair, with eight threads.
The die is 3,055 µm square: the netlist's 1,326,542 µm² of cells, 243,768 µm² more once its
16,794 flip-flops become scan flops, and 1,435,571 µm² of SRAMs make 3,005,881 µm², which at 53%
utilization needs a core of 2,381 µm, and each side adds 337 µm of seal ring, bond pad, pad and
core ring.

Unconstrained scan enables
--------------------------

``F0`` stopped after global placement, as the flow must on an unconstrained endpoint. The layout
constraints leave ``scan_en`` free, so that the shift paths get hold repair, but gave it no input
delay, and the timer listed all 17,370 scan-enable pins. ``scan_en`` now has an input delay
against ``core_clk`` in the layout constraints. The check also listed the 32 first stages of the
line synchronizers and the eight chain heads, which only a ``set_max_delay`` from an unclocked
port bounds. The flow now fails on an endpoint whose worst slack is infinite, and a scan-enable
pin without the input delay was seen to fail it.

SRAM read-data flops
--------------------

In ``F1`` the worst ``core_clk`` path was the pool read, from ``B_DOUT[27]`` at 6.97 ns through a
capacitance buffer (0.415 ns) and a second buffer (0.357 ns) to the read-data flop, slack
+0.236 ns. The 320 read-data flops sat 140 to 530 µm from their SRAMs on average, and up to
690 µm, although the floorplan puts them at the macro pins. A placement step now fixes each of
them in the first rows outside the halo, in front of its output pin.

==========================================  ==========  ==========
Figure                                      ``F1``      ``F2``
==========================================  ==========  ==========
Worst setup slack                           +0.236 ns   +0.641 ns
SRAM output nets over capacitance limit     152         22
Utilization after placement                 55.0%       55.3%
==========================================  ==========  ==========

The worst paths in ``F2`` are the release loop into reassembly (+0.64 ns) and the E1 transmit
pad paths. Hold misses of up to 0.43 ns at the SRAM data inputs, with ideal clocks, are left to
repair after the clock trees. The output pads carry the 10 pF board load with a 3.75 ns slew,
beyond their Liberty limits but inside their tables, which the sign-off configuration lists.
