Ruidoso-IWF integration notes
=============================

Ruidoso-IWF comes to you as a whole die: a 2.73 mm square in IHP SG13G2 with
its pad ring, bond pads, seal ring and fill, built as one flat level named
``ruidoso``. It joins sixteen E1 line interfaces to one RMII Ethernet PHY.
These notes give what you need to place it in a package and on a board, to
time it in your own analysis and to test it. The function is specified in
*Ruidoso-IWF interface* and the structure in *Ruidoso-IWF specification*.

Pad ring
--------

The ring holds 79 pads: 61 signal pads, five ``VDD``/``VSS`` core pairs and four
``IOVDD``/``IOVSS`` I/O pairs. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, and the supplies ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Each
pad cell is 80 µm wide and 180 µm deep, with a 70 µm bond pad on its outer
side, 70 µm inside the die edge. The pads of a side are spread evenly over its
2,090 µm between the corner cells, at 110.0 µm on north and south, 90.9 µm on
the west and 116.1 µm on the east.

The E1 pads follow the line interface's board order, counter-clockwise from
the east end of the north side, with ``rx_clk``, ``rx_data`` and ``tx_data``
for each link. The core grid is fed only by the five core pairs, so every
``VDD`` and ``VSS`` pad must be bonded. The table numbers the pads
counter-clockwise and gives each pad's centre along its side, in µm from the
die's south-west corner. The positions follow the floorplan for the current
die and move if the die is sized again at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 10 26 18 14 16

   * - Pad
     - Side
     - Signal
     - Cell
     - Centre
     - Test use
   * - 1
     - North
     - ``e1_rx_clk[0]``
     - IOPadIn
     - x = 2355
     - scan_clk0
   * - 2
     - North
     - ``e1_rx_data[0]``
     - IOPadIn
     - x = 2245
     - scan in 0
   * - 3
     - North
     - ``e1_tx_data[0]``
     - IOPadOut16mA
     - x = 2135
     - scan out 0
   * - 4
     - North
     - ``e1_rx_clk[1]``
     - IOPadIn
     - x = 2025
     - scan_clk1
   * - 5
     - North
     - ``e1_rx_data[1]``
     - IOPadIn
     - x = 1915
     - scan in 1
   * - 6
     - North
     - ``e1_tx_data[1]``
     - IOPadOut16mA
     - x = 1805
     - scan out 1
   * - 7
     - North
     - ``e1_rx_clk[2]``
     - IOPadIn
     - x = 1695
     - scan_clk2
   * - 8
     - North
     - ``e1_rx_data[2]``
     - IOPadIn
     - x = 1585
     - scan in 2
   * - 9
     - North
     - ``e1_tx_data[2]``
     - IOPadOut16mA
     - x = 1475
     - scan out 2
   * - 10
     - North
     - ``VDD``
     - IOPadVdd
     - x = 1365
     -
   * - 11
     - North
     - ``VSS``
     - IOPadVss
     - x = 1255
     -
   * - 12
     - North
     - ``IOVDD``
     - IOPadIOVdd
     - x = 1145
     -
   * - 13
     - North
     - ``IOVSS``
     - IOPadIOVss
     - x = 1035
     -
   * - 14
     - North
     - ``e1_rx_clk[3]``
     - IOPadIn
     - x = 925
     -
   * - 15
     - North
     - ``e1_rx_data[3]``
     - IOPadIn
     - x = 815
     - scan in 3
   * - 16
     - North
     - ``e1_tx_data[3]``
     - IOPadOut16mA
     - x = 705
     - scan out 3
   * - 17
     - North
     - ``e1_rx_clk[4]``
     - IOPadIn
     - x = 595
     -
   * - 18
     - North
     - ``e1_rx_data[4]``
     - IOPadIn
     - x = 485
     - scan in 4
   * - 19
     - North
     - ``e1_tx_data[4]``
     - IOPadOut16mA
     - x = 375
     - scan out 4
   * - 20
     - West
     - ``e1_rx_clk[5]``
     - IOPadIn
     - y = 2365
     -
   * - 21
     - West
     - ``e1_rx_data[5]``
     - IOPadIn
     - y = 2274
     - scan in 5
   * - 22
     - West
     - ``e1_tx_data[5]``
     - IOPadOut16mA
     - y = 2183
     - scan out 5
   * - 23
     - West
     - ``e1_rx_clk[6]``
     - IOPadIn
     - y = 2092
     -
   * - 24
     - West
     - ``e1_rx_data[6]``
     - IOPadIn
     - y = 2001
     - scan in 6
   * - 25
     - West
     - ``e1_tx_data[6]``
     - IOPadOut16mA
     - y = 1910
     - scan out 6
   * - 26
     - West
     - ``e1_rx_clk[7]``
     - IOPadIn
     - y = 1819
     -
   * - 27
     - West
     - ``e1_rx_data[7]``
     - IOPadIn
     - y = 1728
     - scan in 7
   * - 28
     - West
     - ``e1_tx_data[7]``
     - IOPadOut16mA
     - y = 1638
     - scan out 7
   * - 29
     - West
     - ``VDD``
     - IOPadVdd
     - y = 1547
     -
   * - 30
     - West
     - ``IOVDD``
     - IOPadIOVdd
     - y = 1456
     -
   * - 31
     - West
     - ``e1_tx_clk``
     - IOPadOut16mA
     - y = 1365
     -
   * - 32
     - West
     - ``IOVSS``
     - IOPadIOVss
     - y = 1274
     -
   * - 33
     - West
     - ``VSS``
     - IOPadVss
     - y = 1183
     -
   * - 34
     - West
     - ``e1_rx_clk[8]``
     - IOPadIn
     - y = 1092
     -
   * - 35
     - West
     - ``e1_rx_data[8]``
     - IOPadIn
     - y = 1002
     -
   * - 36
     - West
     - ``e1_tx_data[8]``
     - IOPadOut16mA
     - y = 911
     -
   * - 37
     - West
     - ``e1_rx_clk[9]``
     - IOPadIn
     - y = 820
     -
   * - 38
     - West
     - ``e1_rx_data[9]``
     - IOPadIn
     - y = 729
     -
   * - 39
     - West
     - ``e1_tx_data[9]``
     - IOPadOut16mA
     - y = 638
     -
   * - 40
     - West
     - ``e1_rx_clk[10]``
     - IOPadIn
     - y = 547
     -
   * - 41
     - West
     - ``e1_rx_data[10]``
     - IOPadIn
     - y = 456
     -
   * - 42
     - West
     - ``e1_tx_data[10]``
     - IOPadOut16mA
     - y = 365
     -
   * - 43
     - South
     - ``e1_rx_clk[11]``
     - IOPadIn
     - x = 375
     -
   * - 44
     - South
     - ``e1_rx_data[11]``
     - IOPadIn
     - x = 485
     -
   * - 45
     - South
     - ``e1_tx_data[11]``
     - IOPadOut16mA
     - x = 595
     -
   * - 46
     - South
     - ``e1_rx_clk[12]``
     - IOPadIn
     - x = 705
     -
   * - 47
     - South
     - ``e1_rx_data[12]``
     - IOPadIn
     - x = 815
     -
   * - 48
     - South
     - ``e1_tx_data[12]``
     - IOPadOut16mA
     - x = 925
     -
   * - 49
     - South
     - ``e1_rx_clk[13]``
     - IOPadIn
     - x = 1035
     -
   * - 50
     - South
     - ``e1_rx_data[13]``
     - IOPadIn
     - x = 1145
     -
   * - 51
     - South
     - ``e1_tx_data[13]``
     - IOPadOut16mA
     - x = 1255
     -
   * - 52
     - South
     - ``VDD``
     - IOPadVdd
     - x = 1365
     -
   * - 53
     - South
     - ``VSS``
     - IOPadVss
     - x = 1475
     -
   * - 54
     - South
     - ``IOVDD``
     - IOPadIOVdd
     - x = 1585
     -
   * - 55
     - South
     - ``IOVSS``
     - IOPadIOVss
     - x = 1695
     -
   * - 56
     - South
     - ``e1_rx_clk[14]``
     - IOPadIn
     - x = 1805
     -
   * - 57
     - South
     - ``e1_rx_data[14]``
     - IOPadIn
     - x = 1915
     -
   * - 58
     - South
     - ``e1_tx_data[14]``
     - IOPadOut16mA
     - x = 2025
     -
   * - 59
     - South
     - ``e1_rx_clk[15]``
     - IOPadIn
     - x = 2135
     -
   * - 60
     - South
     - ``e1_rx_data[15]``
     - IOPadIn
     - x = 2245
     -
   * - 61
     - South
     - ``e1_tx_data[15]``
     - IOPadOut16mA
     - x = 2355
     -
   * - 62
     - East
     - ``VDD``
     - IOPadVdd
     - y = 378
     -
   * - 63
     - East
     - ``VSS``
     - IOPadVss
     - y = 494
     -
   * - 64
     - East
     - ``rst_n``
     - IOPadIn
     - y = 610
     -
   * - 65
     - East
     - ``test_mode``
     - IOPadIn
     - y = 726
     -
   * - 66
     - East
     - ``scan_en``
     - IOPadIn
     - y = 842
     -
   * - 67
     - East
     - ``IOVDD``
     - IOPadIOVdd
     - y = 959
     -
   * - 68
     - East
     - ``core_clk``
     - IOPadIn
     - y = 1075
     -
   * - 69
     - East
     - ``IOVSS``
     - IOPadIOVss
     - y = 1191
     -
   * - 70
     - East
     - ``rmii_ref_clk``
     - IOPadIn
     - y = 1307
     - scan_clk3
   * - 71
     - East
     - ``rmii_crs_dv``
     - IOPadIn
     - y = 1423
     -
   * - 72
     - East
     - ``rmii_rxd[0]``
     - IOPadIn
     - y = 1539
     -
   * - 73
     - East
     - ``rmii_rxd[1]``
     - IOPadIn
     - y = 1655
     -
   * - 74
     - East
     - ``rmii_rx_er``
     - IOPadIn
     - y = 1771
     -
   * - 75
     - East
     - ``rmii_tx_en``
     - IOPadOut16mA
     - y = 1888
     -
   * - 76
     - East
     - ``rmii_txd[0]``
     - IOPadOut16mA
     - y = 2004
     -
   * - 77
     - East
     - ``rmii_txd[1]``
     - IOPadOut16mA
     - y = 2120
     -
   * - 78
     - East
     - ``VDD``
     - IOPadVdd
     - y = 2236
     -
   * - 79
     - East
     - ``VSS``
     - IOPadVss
     - y = 2352
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Frequency
     - Source and requirement
   * - ``core_clk``
     - 116.736 MHz
     - A board oscillator at 57 times the E1 rate. Every transmit link and
       ``e1_tx_clk`` are divided from it, so its accuracy is the transmit
       accuracy of every link and must meet the E1 limit of ±50 ppm. The
       constraints allow 0.257 ns of setup uncertainty for its jitter and
       skew.
   * - ``rmii_ref_clk``
     - 50 MHz
     - The RMII reference, shared with the PHY. It is asynchronous to
       ``core_clk``.
   * - ``e1_rx_clk[15:0]``
     - 2.048 MHz
     - From each line interface, with any phase. The chip samples it as data
       and accepts bit periods down to 40 core cycles (2.9 MHz).
   * - ``e1_tx_clk``
     - 2.048 MHz
     - Output, high for 28 core cycles and low for 29. Every
       ``e1_tx_data`` pin changes within 2.5 ns of its rising edge, and the
       line interface samples on its falling edge.

The pin timing of each mode is set in the constraints below. Outputs drive
10 pF. RMII inputs arrive 2 to 10 ns after ``rmii_ref_clk``, and RMII outputs
are valid 8 ns before the next edge and held 2 ns after it.

Reset and test pins
-------------------

``rst_n`` is active low and asserts at once. Hold it for at least 60 ns (three
cycles of ``rmii_ref_clk``) with both clocks running, so that both domains and
both ends of every FIFO see it. Each domain releases it through its own
synchronizer. About 4.4 µs after the release ``STATUS`` bit 16 reads 1 and the
chip stores frames.

In the application tie ``test_mode`` and ``scan_en`` low. For test, set
``test_mode`` high. The reset synchronizers are then bypassed, so ``rst_n``
reaches every flop directly, and the tester must move it only while the scan
clocks are stopped. Eight chains in four clock groups shift at 25 MHz:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pin
     - Rising edge in the 40 ns cycle
     - Chains
   * - 0
     - ``e1_rx_clk[0]``
     - 0 ns
     - 0, 1, 2
   * - 1
     - ``e1_rx_clk[1]``
     - 10 ns
     - 3, 4
   * - 2
     - ``e1_rx_clk[2]``
     - 20 ns
     - 5, 6
   * - 3
     - ``rmii_ref_clk``
     - 30 ns
     - 7

Chain k shifts in on ``e1_rx_data[k]`` and out on ``e1_tx_data[k]``, with
``scan_en`` high. Capture holds ``scan_en`` low and pulses each group clock
once in the same order. The constraints give the tester 10 ns for every scan
input and output against its group's clock. The staggered edges spread the
supply current of the shift, and the static IR drop is checked for each group
alone. At-speed capture is not supported.

Constraints
-----------

There is one constraint file per mode, arranged by clock and interface. Each
sets ``test_mode`` and ``scan_en`` by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 14 20 32 34

   * - Mode
     - File
     - Clocks
     - Interfaces
   * - func
     - ``constraints/func.sdc``
     - ``core_clk`` 8.566 ns, ``rmii_clk`` 20 ns, ``e1_tx_clk`` generated at
       its pad
     - RMII delays, E1 transmit window, E1 receive and ``rst_n`` bound to one
       core period, the two clocks bound to one core period each way
   * - capture
     - ``constraints/capture.sdc``
     - ``scan_clk0`` to ``scan_clk3``, 40 ns at 0, 10, 20 and 30 ns
     - Scan pins 0 to 10 ns, other pins against their group's clock
   * - shift
     - ``constraints/shift.sdc``
     - As capture
     - As capture

The functional constraints describe the forwarded clock and the E1 transmit
window only once the clock tree is built, when the variable
``clock_tree_built`` is 1. Before that, all seventeen E1 transmit pins get one
clock-to-pad budget against ``core_clk``, because an ideal forwarded clock
would leave out its own pad path. Set the variable when you time the routed
die. Every timing exception in the files carries its reason.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Contents
     - State
   * - GDS
     - The whole die with pad ring, seal ring and fill
     - Named in the sign-off configuration, not built yet
   * - LEF
     - Outline, pads and blockages of the die
     - Not built yet
   * - Liberty
     - Pin timing at the slow, typical and fast corners
     - Not built yet
   * - Netlist
     - Gate-level Verilog with stitched scan chains
     - Built through detailed placement by ``make place``
   * - SPEF
     - Extracted parasitics at each corner
     - Not built yet
   * - SDC
     - The three mode files above
     - In the repository

``make place`` runs synthesis, the floorplan with pads, keep-out, SRAMs, scan
flops and power grid, global placement with chain stitching, and detailed
placement. ``make ci`` runs the functional checks, the flow through global
placement, the floorplan check, equivalence and the early sign-off. The clock
tree, routing, the views above and the target that writes them are not yet in
the Makefile, so ``make signoff``, which rebuilds every stage from a clean
checkout and runs the sign-off, cannot run yet. The tools that each step uses
are listed in the tools folder.

Not signed off
--------------

Nothing is signed off yet. The chip's top level and resequencer are not
complete in the RTL, so no testbench run, synthesis or layout has covered the
whole design, and every target of the specification is still open. The
following are known already:

* The cell area behind the die size is an estimate until the first synthesis
  of the whole chip. The die and the pad positions are sized again at RTL
  freeze.
* The static IR drop needs the feed points of the five core pad pairs in the
  sign-off configuration, which are added once the pad ring is placed.
* The receive pool absorbs 2 ms of differential delay at 256-byte fragments
  only for packets up to 766 bytes. The region in which each direction is
  lossless is given in *Ruidoso-IWF interface*, section Lossless region, and
  your host software must keep the per-VLAN shaping that it states.
