First routes of the full design
===============================

Runs ``F5`` to ``F10`` took the netlists of the RTL as it was being fixed (76,633 to 87,943
cells) from placement through the clock trees, global and detailed routing, a repair round on the
extracted wires, fill, the seal ring and the GDS merge, with eight threads. They settled the
floorplan's channels, and the first sign-off timing of a routed layout came from ``F8`` and
``F10``.

Congestion
----------

The first global route (``F5``) overflowed by 16,398 tracks, at the SRAM pin channels (1,201 nets
leaving a 115 µm channel with 860 tracks at its ends), in the 40 µm gap between the SRAM columns,
and at the keep-out's north-west corner, which was at 202% of its tracks. The congestion report's
nets showed two causes. Placement repair had split the tie net of each two-port SRAM's BIST, mask
and unused data pins next to the old tie cell, 350 µm away below the next SRAM row, so every load
now gets its own tie cell beside it before global placement. The resequencer, 23% of the cell
area, wrapped round the SRAM block, and its window nets crossed the column gap and the passage
above the keep-out.

The column gap grew from 40 to 140 µm with hard blockages beside the SRAM rows, the pin channels
beyond the read-data flop rows got 30% partial blockages, and a passage was left between the
keep-out and the lowest SRAM row. A guide region that held the resequencer in the south band was
tried once and dropped, because placement wire length went from 9 to 27 million µm and setup
slack to −2.2 ns.

=============================  ==============  ==============
Figure                         Passage 70 µm   Passage 150 µm
=============================  ==============  ==============
Overflow after repair          12,533          2,208
Tightest area                  223%            129%
Detailed routing markers       not run         0
=============================  ==============  ==============

Global routing still ends with some overflow and a warning, and detailed routing then closes with
no markers and no antenna violation.

Sign-off timing of the routed layout
------------------------------------

``signoff run --only slack,electrical`` was run on the final layouts of ``F8`` and ``F10``.
The first found a missing part of the configuration: the layout export knew only the core cells
and SRAMs, and the pad ring's views were added. Two constraint faults followed from moving the
receive engines to scan group 1: their line synchronizers were still timed from ``scan_clk0`` in
the test modes (−2.72 ns), and the test-mode reset bound was the functional period (−0.52 ns).
``F10`` added a repair round on the extracted wires after detailed routing.

==============================  =========================  =========================
Check, mode and corner          ``F8``                     ``F10``
==============================  =========================  =========================
Setup, func, slow               −1.047 ns, 46 endpoints    −0.601 ns, 57 endpoints
Setup, capture and shift, slow  −2.724 ns                  met
Recovery, capture and shift     −0.520 ns                  met
Hold, capture and shift, fast   met                        −0.031 ns, 8 endpoints
Hold, func                      met                        met
Slew                            21 pins, worst 1.035 ns    1 pin, 0.766 ns
Capacitance                     1 pin                      met
==============================  =========================  =========================

The worst func path in ``F10`` runs from a configuration register, ``bundle_long_seq``, into the
resequencer's status registers, across two group trees. The capture and shift hold misses are
the tester inputs of the receive lines, with a minimum input delay of 0 ns, which the flow does
not repair because it times the functional mode only. The remaining slew miss is an address pin
of the staging SRAM.

The clock trees of ``F10`` meet 0.6 ns of skew in every group at both corners (0.24, 0.44 and
0.23 ns at the slow corner), but the insertion delay from the ``core_clk`` pad is 3.98 to
4.41 ns at the slow corner, against 3.5 ns. The path spends 0.56 ns in the buffer that drives the
three group muxes, 1.2 mm apart, and 0.45 ns in the mux.
