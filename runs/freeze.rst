RTL freeze and the layout on its outline
========================================

The RTL was frozen at commit ``4eebcbf``. Before the freeze, all eleven bench runs passed in
sign-off's bench check, and its coverage check read 98.49% of the RTL's lines (2,810 of 2,853) and
97.57% of its branches (1,123 of 1,151), against 90%, with no exclusion. Run ``freeze-1``
(commit ``3fe010c``) then took the frozen RTL from synthesis to GDS with eight threads in about
nine minutes after synthesis.

Outline
-------

On the trial die of 3,055 µm the utilization check read 57.17% on the freeze netlist's global
placement, with 1,800,001 µm² of standard cells and 1,435,571 µm² of SRAMs. At 53% this needs a
core of 2,471 µm, and with 337 µm on each side a die of 3,145 µm (9,891,025 µm²), which the
floorplan uses from this run on. On the trial die the same design had left global routing from
7,757 to 12,598 tracks short, and one netlist had failed to route.

==========================================  ===============  ===============
Figure                                      Trial die        ``freeze-1``
==========================================  ===============  ===============
Die                                         3,055 µm         3,145 µm
Utilization after placement                 58 to 60%        54.0%
Worst setup slack at placement              +1.001 ns        +0.530 ns
Global route overflow at the end            2,208 to 12,598  771
Detailed routing markers, antenna faults    0, 0             0, 0
Setup and hold, flow's own extraction       −0.443, +0.098   +0.504, +0.102
==========================================  ===============  ===============

Synthesis of the frozen RTL gives 76,723 cells and 17,791 registers, with 3,982,035 µm² including
pads and SRAMs and an ideal-clock worst slack of +0.345 ns. The trial figures come from the runs
in *First routes of the full design*. The flow's own extraction uses nominal wire resistance with
both corners loaded, so its slack is not sign-off's, which follows in the run table.
