Ruidoso-IWF integration notes
=============================

Ruidoso-IWF comes to you as a whole die: a 3.145 mm square in IHP SG13G2 with
its pad ring, bond pads, seal ring and fill, built as one flat level named
``ruidoso``, with the keep-out's fill in one child cell. It joins sixteen E1 line interfaces to one RMII Ethernet PHY, and
it holds ten 512x32 SRAMs and 65,155 cells by sign-off's count. These notes give
what you need to place it in a package and on a board, to time it in your own
analysis and to test it. The function is specified in *Ruidoso-IWF
interface* and the structure in *Ruidoso-IWF specification*.

The figures below come from the sign-off run, the project's checks and the
hand-off checks of the release 3.1 run, a clean checkout of commit
``ba645e5``. Release 3.1 is a new layout with the same pads, SRAMs, clocks,
limits and die as release 3.0. It mends two faults of the resequencer, so
that a store no longer cancels a pending return to learning and the loss
timer expires at any count at or above ``BUNDLE_TIMER`` (*Ruidoso-IWF
interface*, section Releases). It carries 76 groups of spare cells (section
Spare cells) and keeps the receive edge fix of release 3.0. Like releases 2.0
and 3.0, it clocks registers only in cycles in which they can take a new
value. Each line engine has a clock gate that its own requests open, and
synthesis gates the register banks that load under one enable (*Ruidoso-IWF
specification*, section Clock gates). Its whole sign-off run passes 28
checks, among them timing in all three modes at both corners (clock gate
enables included), DRC, LVS, static IR drop, equivalence, the power goal and
the testbench on the final netlist, and it ends open on one item, which the
section Not signed off describes.

Releases 1.0, 1.1, 2.0 and 3.0 have the same pads, pins, outline and
constraints, so you can place and constrain any release with these notes
(*Ruidoso-IWF interface*, section Releases). Release 1.1 is the release 1.0
layout with three more gates, added by an ECO so that counter 123 also counts
the register requests that the chip drops. Both draw 86.58 mW at the
sustained workload, against 39.9 mW for release 3.1, and their scan capture
results differ from those of release 2.0 and later (section Test). Their
hand-off packages are built from commit ``e5917c3``, where ``make handoff``
writes release 1.0's in ``build/handoff`` and release 1.1's in
``build/eco1/handoff``. Their own figures stand in the run records *Closure
and release 1.0* and *ECO 1 and release 1.1*. The packages of releases 2.0
and 3.0 are built from commits ``e0eaf49`` and ``db90d52``, and their figures
stand in the run records *Release 2.0* and *Release 3.0*.

Pad ring
--------

The ring holds 79 pads: 61 signal pads, five ``VDD``/``VSS`` core pairs and four
``IOVDD``/``IOVSS`` I/O pairs. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, and the supplies ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Each
pad cell is 80 µm wide and 180 µm deep, with a 70 µm bond pad on its outer
side, 70 µm inside the die edge. The pads of a side are spread evenly over its
2,505 µm between the corner cells, at 131.8 µm on the north and 108.9 µm on the
west. The south and east rows stop at the keep-out at the core's south-east
corner, which leaves the pad slots in front of it to the process monitor. The
south pads are therefore spread over 1,883 µm at 99.1 µm, and the east pads
over 1,880 µm at 104.4 µm.

The E1 pads follow the line interface's board order, counter-clockwise from
the east end of the north side, with ``rx_clk``, ``rx_data`` and ``tx_data``
for each link. The table numbers the pads counter-clockwise and gives each
pad's centre along its side, in µm from the die's south-west corner. The
positions are those of the floorplan sized from the RTL freeze netlist, which
every later layout keeps.

===  =====  ==================  ============  ===========  ==========
Pad  Side   Signal              Cell          Centre (µm)  Test use
===  =====  ==================  ============  ===========  ==========
1    North  ``e1_rx_clk[0]``    IOPadIn       x = 2759     scan_clk0
2    North  ``e1_rx_data[0]``   IOPadIn       x = 2627     scan in 0
3    North  ``e1_tx_data[0]``   IOPadOut16mA  x = 2495     scan out 0
4    North  ``e1_rx_clk[1]``    IOPadIn       x = 2364     scan_clk1
5    North  ``e1_rx_data[1]``   IOPadIn       x = 2232     scan in 1
6    North  ``e1_tx_data[1]``   IOPadOut16mA  x = 2100     scan out 1
7    North  ``e1_rx_clk[2]``    IOPadIn       x = 1968     scan_clk2
8    North  ``e1_rx_data[2]``   IOPadIn       x = 1836     scan in 2
9    North  ``e1_tx_data[2]``   IOPadOut16mA  x = 1704     scan out 2
10   North  ``VDD``             IOPadVdd      x = 1572
11   North  ``VSS``             IOPadVss      x = 1441
12   North  ``IOVDD``           IOPadIOVdd    x = 1309
13   North  ``IOVSS``           IOPadIOVss    x = 1177
14   North  ``e1_rx_clk[3]``    IOPadIn       x = 1045
15   North  ``e1_rx_data[3]``   IOPadIn       x = 913      scan in 3
16   North  ``e1_tx_data[3]``   IOPadOut16mA  x = 781      scan out 3
17   North  ``e1_rx_clk[4]``    IOPadIn       x = 650
18   North  ``e1_rx_data[4]``   IOPadIn       x = 518      scan in 4
19   North  ``e1_tx_data[4]``   IOPadOut16mA  x = 386      scan out 4
20   West   ``e1_rx_clk[5]``    IOPadIn       y = 2771
21   West   ``e1_rx_data[5]``   IOPadIn       y = 2662     scan in 5
22   West   ``e1_tx_data[5]``   IOPadOut16mA  y = 2553     scan out 5
23   West   ``e1_rx_clk[6]``    IOPadIn       y = 2444
24   West   ``e1_rx_data[6]``   IOPadIn       y = 2335     scan in 6
25   West   ``e1_tx_data[6]``   IOPadOut16mA  y = 2226     scan out 6
26   West   ``e1_rx_clk[7]``    IOPadIn       y = 2117
27   West   ``e1_rx_data[7]``   IOPadIn       y = 2008     scan in 7
28   West   ``e1_tx_data[7]``   IOPadOut16mA  y = 1899     scan out 7
29   West   ``VDD``             IOPadVdd      y = 1790
30   West   ``IOVDD``           IOPadIOVdd    y = 1681
31   West   ``e1_tx_clk``       IOPadOut16mA  y = 1572
32   West   ``IOVSS``           IOPadIOVss    y = 1464
33   West   ``VSS``             IOPadVss      y = 1355
34   West   ``e1_rx_clk[8]``    IOPadIn       y = 1246
35   West   ``e1_rx_data[8]``   IOPadIn       y = 1137
36   West   ``e1_tx_data[8]``   IOPadOut16mA  y = 1028
37   West   ``e1_rx_clk[9]``    IOPadIn       y = 919
38   West   ``e1_rx_data[9]``   IOPadIn       y = 810
39   West   ``e1_tx_data[9]``   IOPadOut16mA  y = 701
40   West   ``e1_rx_clk[10]``   IOPadIn       y = 592
41   West   ``e1_rx_data[10]``  IOPadIn       y = 483
42   West   ``e1_tx_data[10]``  IOPadOut16mA  y = 374
43   South  ``e1_rx_clk[11]``   IOPadIn       x = 370
44   South  ``e1_rx_data[11]``  IOPadIn       x = 469
45   South  ``e1_tx_data[11]``  IOPadOut16mA  x = 568
46   South  ``e1_rx_clk[12]``   IOPadIn       x = 667
47   South  ``e1_rx_data[12]``  IOPadIn       x = 766
48   South  ``e1_tx_data[12]``  IOPadOut16mA  x = 865
49   South  ``e1_rx_clk[13]``   IOPadIn       x = 964
50   South  ``e1_rx_data[13]``  IOPadIn       x = 1063
51   South  ``e1_tx_data[13]``  IOPadOut16mA  x = 1162
52   South  ``VDD``             IOPadVdd      x = 1262
53   South  ``VSS``             IOPadVss      x = 1361
54   South  ``IOVDD``           IOPadIOVdd    x = 1460
55   South  ``IOVSS``           IOPadIOVss    x = 1559
56   South  ``e1_rx_clk[14]``   IOPadIn       x = 1658
57   South  ``e1_rx_data[14]``  IOPadIn       x = 1757
58   South  ``e1_tx_data[14]``  IOPadOut16mA  x = 1856
59   South  ``e1_rx_clk[15]``   IOPadIn       x = 1955
60   South  ``e1_rx_data[15]``  IOPadIn       x = 2055
61   South  ``e1_tx_data[15]``  IOPadOut16mA  x = 2154
62   East   ``VDD``             IOPadVdd      y = 997
63   East   ``VSS``             IOPadVss      y = 1102
64   East   ``rst_n``           IOPadIn       y = 1206
65   East   ``test_mode``       IOPadIn       y = 1311
66   East   ``scan_en``         IOPadIn       y = 1415
67   East   ``IOVDD``           IOPadIOVdd    y = 1519
68   East   ``core_clk``        IOPadIn       y = 1624
69   East   ``IOVSS``           IOPadIOVss    y = 1728
70   East   ``rmii_ref_clk``    IOPadIn       y = 1833     scan_clk3
71   East   ``rmii_crs_dv``     IOPadIn       y = 1937
72   East   ``rmii_rxd[0]``     IOPadIn       y = 2042
73   East   ``rmii_rxd[1]``     IOPadIn       y = 2146
74   East   ``rmii_rx_er``      IOPadIn       y = 2251
75   East   ``rmii_tx_en``      IOPadOut16mA  y = 2355
76   East   ``rmii_txd[0]``     IOPadOut16mA  y = 2459
77   East   ``rmii_txd[1]``     IOPadOut16mA  y = 2564
78   East   ``VDD``             IOPadVdd      y = 2668
79   East   ``VSS``             IOPadVss      y = 2773
===  =====  ==================  ============  ===========  ==========

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - Pin
     - Pad
     - Frequency
     - Source and requirement
   * - ``core_clk``
     - 68
     - 116.736 MHz
     - A board oscillator at 57 times the E1 rate. Every transmit link and
       ``e1_tx_clk`` are divided from it, so its accuracy is the transmit
       accuracy of every link and must meet the E1 limit of ±50 ppm. The
       constraints allow 0.257 ns of setup uncertainty for its jitter.
   * - ``rmii_ref_clk``
     - 70
     - 50 MHz
     - The RMII reference, shared with the PHY. It is asynchronous to
       ``core_clk``.
   * - ``e1_rx_clk[15:0]``
     - 1 to 59
     - 2.048 MHz
     - From each line interface, with any phase. The chip samples it as data
       and accepts bit periods down to 40 core cycles (2.9 MHz).
   * - ``e1_tx_clk``
     - 31
     - 2.048 MHz
     - Output, high for 28 core cycles and low for 29. Every
       ``e1_tx_data`` pin changes within 2.5 ns of its rising edge, except
       that a datapath reset sets it to 1 at once, inside the bit and any
       frame that the reset cuts. The line interface samples on its falling
       edge.

``core_clk`` and ``rmii_ref_clk`` meet only in the two FIFOs between the
domains and in the reset synchronizers, so you need no phase relation between
them. In operation the E1 receive clocks are sampled as data and clock no
flop.

Outputs drive 10 pF. RMII inputs must arrive 2 to 10 ns after the rising edge
of ``rmii_ref_clk``, and RMII outputs are valid 8 ns before the next edge and
held 2 ns after it. The chip needs ``rmii_crs_dv`` low at two
``rmii_ref_clk`` edges (40 ns) between received frames, which any PHY that
keeps the Ethernet interframe gap meets.

Each clock enters through its input pad and a tree inside the die. Insertion
delay is counted from the input pad cell, and the figure from the port adds the
board driver's delay into the pad (``sg13g2_buf_8`` in the constraints). The
figures come from the project's clock check on the release 3.1 layout, with
extracted wires and no derates. The scan clocks are those of the test modes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 26 26 22

   * - Clock
     - Sinks
     - Insertion, slow corner (from the port)
     - Insertion, fast corner (from the port)
     - Skew, slow and fast
   * - ``core_clk``
     - 17,507
     - 3.343 ns (4.383 ns)
     - 1.658 ns (2.092 ns)
     - 0.552 ns, 0.306 ns
   * - ``rmii_clk``
     - 290
     - 1.067 ns (2.108 ns)
     - 0.486 ns (0.920 ns)
     - 0.079 ns, 0.035 ns
   * - ``scan_clk0``
     - 6,772
     - 2.468 ns (3.509 ns)
     - 1.278 ns (1.712 ns)
     - 0.432 ns, 0.297 ns
   * - ``scan_clk1``
     - 5,806
     - 2.822 ns (3.863 ns)
     - 1.385 ns (1.819 ns)
     - 0.324 ns, 0.193 ns
   * - ``scan_clk2``
     - 4,929
     - 2.593 ns (3.633 ns)
     - 1.277 ns (1.711 ns)
     - 0.515 ns, 0.290 ns
   * - ``scan_clk3``
     - 290
     - 1.067 ns (2.108 ns)
     - 0.486 ns (0.920 ns)
     - 0.079 ns, 0.035 ns

Every figure is within the targets of 3.5 ns of insertion from the pad and
0.6 ns of skew. Every flop behind a clock gate counts as a sink, and the sinks
of ``core_clk`` include the clock pins of the ten SRAMs. The seventeen E1
transmit pins switch within 2.098 ns of each other at the slow corner and
1.068 ns at the fast corner (the project's pin spread check on the same
layout), against 5 ns.

Resets
------

``rst_n`` (pad 64) is active low and asserts at once. Bring the chip up in
this order:

1. Tie ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk`` and ``rmii_ref_clk`` with ``rst_n`` low.
3. Hold ``rst_n`` low for at least 60 ns (three cycles of ``rmii_ref_clk``)
   with both clocks running, so that both domains and both ends of every
   FIFO see it.
4. Release ``rst_n`` at any phase of either clock.
5. Wait until ``STATUS`` bit 16 reads 1, about 4.4 µs (512 core cycles)
   after the release, while the pool and the counters are initialized.

The release reaches three domain resets, each through its own two-flop
synchronizer: the configuration registers and transmit bit timing, the rest
of the core datapath, and the RMII domain. They may come out of reset in any
order, because each end of a FIFO between the domains stays closed until the
other side is out of reset. The constraints bound the path from ``rst_n`` to
the synchronizers by one core period and check no removal, since the
synchronizers take the release at any phase.

Each domain reset reaches its flops through a buffer tree of at most eight
loads per buffer, rooted at the test bypass mux of its synchronizer. The
figures come from the flow's reset report on the final release 3.1 layout,
with its routed parasitics, and the insertion delays are counted from that mux.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 20 12 20 12

   * - Reset
     - Loads
     - Buffers
     - Insertion, slow corner
     - Skew, slow
     - Insertion, fast corner
     - Skew, fast
   * - ``core_rst_n``
     - 956
     - 162
     - 0.780 to 2.376 ns
     - 1.596 ns
     - 0.303 to 0.994 ns
     - 0.691 ns
   * - ``dp_rst_n``
     - 9,349
     - 1,365
     - 1.014 to 2.467 ns
     - 1.452 ns
     - 0.400 to 0.987 ns
     - 0.587 ns
   * - ``rmii_rst_n``
     - 112
     - 17
     - 0.500 to 0.559 ns
     - 0.059 ns
     - 0.203 to 0.229 ns
     - 0.026 ns

After a chip reset every link is disabled, and your host software enables
links and bundles with register writes. A register request is taken in the
first cycle after the reset, provided that ``rmii_crs_dv`` is low at the first
five ``rmii_ref_clk`` edges after the release (two or three for the reset
synchronizer, then two samples). A frame already under way on
RMII when the reset ends is ignored whole.

The host can also reset the datapath alone with the settings kept, the RMII
domain alone, one link or one bundle. What each of these does at the pins is
given in *Ruidoso-IWF interface*, section Resets. Send the write that resets
the RMII domain with no other request outstanding, because a reply being sent
when the reset starts is lost with its frame.

Test
----

Scan data and scan clocks share functional pads. Set ``test_mode`` high for
test. The clock selects then pass the scan clocks to the three core groups,
the reset synchronizers are bypassed so that ``rst_n`` reaches every flop
directly, and the E1 pins that carry scan clocks and scan data are cut off
from the receive engines. ``core_clk`` is not used in test mode, so hold it
low. ``scan_en`` high shifts the chains and holds every clock gate open.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 22 22 14

   * - Chain
     - Group
     - Clock pin (pad)
     - Scan in (pad)
     - Scan out (pad)
     - Flops
   * - 0
     - 0
     - ``e1_rx_clk[0]`` (1)
     - ``e1_rx_data[0]`` (2)
     - ``e1_tx_data[0]`` (3)
     - 2,258
   * - 1
     - 0
     - ``e1_rx_clk[0]`` (1)
     - ``e1_rx_data[1]`` (5)
     - ``e1_tx_data[1]`` (6)
     - 2,258
   * - 2
     - 0
     - ``e1_rx_clk[0]`` (1)
     - ``e1_rx_data[2]`` (8)
     - ``e1_tx_data[2]`` (9)
     - 2,256
   * - 3
     - 1
     - ``e1_rx_clk[1]`` (4)
     - ``e1_rx_data[3]`` (15)
     - ``e1_tx_data[3]`` (16)
     - 2,890
   * - 4
     - 1
     - ``e1_rx_clk[1]`` (4)
     - ``e1_rx_data[4]`` (18)
     - ``e1_tx_data[4]`` (19)
     - 2,890
   * - 5
     - 2
     - ``e1_rx_clk[2]`` (7)
     - ``e1_rx_data[5]`` (21)
     - ``e1_tx_data[5]`` (22)
     - 2,459
   * - 6
     - 2
     - ``e1_rx_clk[2]`` (7)
     - ``e1_rx_data[6]`` (24)
     - ``e1_tx_data[6]`` (25)
     - 2,458
   * - 7
     - 3
     - ``rmii_ref_clk`` (70)
     - ``e1_rx_data[7]`` (27)
     - ``e1_tx_data[7]`` (28)
     - 290

The chain lengths are those of the final netlist of the release 3.1 layout.
No chain inverts, so each scan-out bit equals the bit shifted in as many
cycles earlier as its chain has flops. The project's scan shift checks
flushed all eight chains on that netlist with the staggered clocks below,
without delays and with the routed delays of the slow and fast corners, with no
timing check violation.

Tester timing
~~~~~~~~~~~~~

The chains shift at 25 MHz. In each 40 ns cycle the four group clocks rise
10 ns apart, group 0 first and the RMII group last, and each stays high for
20 ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Rising edge
     - Falling edge
   * - ``scan_clk0``
     - ``e1_rx_clk[0]``
     - 0 ns
     - 20 ns
   * - ``scan_clk1``
     - ``e1_rx_clk[1]``
     - 10 ns
     - 30 ns
   * - ``scan_clk2``
     - ``e1_rx_clk[2]``
     - 20 ns
     - 40 ns
   * - ``scan_clk3``
     - ``rmii_ref_clk``
     - 30 ns
     - 50 ns

Drive each scan input 0 to 10 ns after the rising edge of its group's clock.
It is taken at the next rising edge. Strobe each scan output in the last
10 ns before its group's next rising edge, at that edge at the latest. The
other inputs and outputs have the same 0 to 10 ns budgets against the group
whose flops capture or launch them: the E1 receive pins of links 3 to 15 that
carry no scan data against ``scan_clk1``, ``e1_tx_clk`` and ``e1_tx_data[15:8]``
against ``scan_clk2``, and the RMII pins against ``scan_clk3``. The staggered
edges spread the supply current of the shift, and a path between groups has
10, 20 or 30 ns.

Sequence
~~~~~~~~

1. Stop ``core_clk`` low, hold the four scan clocks low and ``rst_n`` high,
   and set ``test_mode`` high and ``scan_en`` high.
2. Shift in the first pattern, 2,890 cycles for the longest chain (116 µs).
3. Stop the scan clocks low, set ``scan_en`` low, and pulse each group clock
   once in the same staggered order to capture.
4. Stop the scan clocks low, set ``scan_en`` high, and shift the captured
   state out while the next pattern shifts in.

Change ``scan_en`` and ``rst_n`` only while every scan clock stands low, and
leave at least one 40 ns cycle before the next rising edge. Sign-off holds
``scan_en`` constant in each test mode, and the layout times its tree within
one core period (8.566 ns). The test constraints bound ``rst_n`` to every
flop by the same 8.566 ns and check no removal, because no scan clock runs
while it changes. Capture is stuck-at only, and at-speed capture is not
supported.

In capture ``scan_en`` is low, and every clock gate follows its enable as the
loaded state sets it. A flop behind a closed gate keeps its loaded value. The
gates of the line engines are new in release 2.0, so capture results from
release 2.0 on differ from those of releases 1.0 and 1.1, and test patterns
must be generated for the netlist of the release that you test. The enables
come from scan flops, configuration flops and synchronizers, so a pattern can
open or close any gate (*Ruidoso-IWF specification*, section Clock gates).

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
die. Every timing exception in the files carries its reason. The two files
``constraints/layout.sdc`` and ``constraints/layout_test.sdc`` serve the
layout flow only, which leaves ``scan_en`` free to repair the shift paths, and
are not meant for your analysis.

Power and IR drop
-----------------

The core runs from 1.2 V (1.08 to 1.32 V at the corners) and the pad ring from
3.3 V (3.0 to 3.6 V).

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Supply
     - Pad cell
     - Pads
     - Feeds
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 10, 29, 52, 62, 78
     - Core ring and grid
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 11, 33, 53, 63, 79
     - Core ring and grid
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 12, 30, 54, 67
     - Pad ring
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 13, 32, 55, 69
     - Pad ring

The core grid is a TopMetal1 and TopMetal2 mesh joined to a core ring, and
only the five core pairs feed it. Bond every ``VDD`` and ``VSS`` pad, because
the IR figures below assume all five pairs.

Release 3.1 draws 39.9 mW at the testbench's sustained workload in sign-off's
power check, within the 60 mW that the specification sets. Releases 1.0 and
1.1 draw 86.58 mW at the same workload, because most of their flops take a
clock edge in every core cycle (run record *Power at the sustained workload,
release 1.1*).

The static drop must stay within 2% on each rail at 1.25 times the power of
two cases, full load and each shift group alone. Sign-off checks the full-load
workload at its own power against 1.6%, which is the same limit because static
drop scales with current. The project's shift IR check takes each scan group
alone at 50% data activity as if clocked at 100 MHz, four times the tester's
rate, and checks 1.25 times that power against 2%.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Case
     - Power
     - ``VDD``
     - ``VSS``
     - Run
   * - Full load, the workload
     - 39.9 mW
     - 0.259%
     - 0.244%
     - Sign-off
   * - Shift group 0 alone, at 1.25 times
     - 50.0 mW
     - 0.397%
     - 0.376%
     - Shift IR check
   * - Shift group 1 alone, at 1.25 times
     - 77.8 mW
     - 0.451%
     - 0.426%
     - Shift IR check
   * - Shift group 2 alone, at 1.25 times
     - 74.6 mW
     - 0.557%
     - 0.504%
     - Shift IR check
   * - Shift group 3 alone, at 1.25 times
     - 2.8 mW
     - 0.059%
     - 0.058%
     - Shift IR check

Every figure comes from the sign-off run and the shift IR check of the release
3.1 build. Each drop is measured from the core pads to the cells. At 1.25
times the full-load power the die's own drop is 1.25 × 0.259% = 0.32% of
``VDD``. The drops of the die, the package, the bond wires and the board add,
so those outside the die must stay within about 1.68% at that power. The
figures of releases 1.0 and 1.1 stand in their own hand-off packages.

Keep-out
--------

The process monitor's keep-out is a square of 604.8 µm at the core's
south-east corner, 6% of the core, from (2,203.2, 340.2) to (2,808.0,
945.0) µm in die coordinates. It holds no standard cells or macros and has a
placement blockage and routing blockages on Metal1 to Metal5. The core grid on
TopMetal1 and TopMetal2 crosses it. The south pad row ends at x = 2,194 µm and
the east pad row begins at y = 957 µm, so the pad row in front of the keep-out
on both sides is free for the process monitor's own pads.

Keep-out fill
~~~~~~~~~~~~~

The process monitor's keep-out, from (2203.2, 340.2) to (2808.0, 945.0) µm,
holds fill only in the cell ``ruidoso_keepout_fill``, which is placed once in
``ruidoso`` without offset. The cell contains fill on Activ and Metal1 to Metal5
(datatype 22) and nothing else. The keep-out covers half of the 800 µm density
window from (2000, 400) to (2800, 1200) µm, and without this fill that window
falls below the kit's 25% minimum on all six layers. GatPoly and the two top
metals are not filled there, because their density rules count the whole die
only.

Delete the cell before you place the monitor, for example with KLayout's Python
module::

    import klayout.db as db
    layout = db.Layout()
    layout.read("ruidoso.gds")
    layout.delete_cell(layout.cell("ruidoso_keepout_fill").cell_index())
    layout.write("ruidoso_open.gds")

The monitor must then bring enough Activ and Metal1 to Metal5 over the
keep-out, evenly spread, for that window to reach 25% again on each layer. On
the release 3.1 layout the kit's density deck passes with the cell in place.
The density of that window alone, with and without the cell, is not reported
for this layout, so run the density deck on the die with the monitor in
place.

Spare cells
-----------

The release 3.1 die carries 76 groups of spare cells, so that a later release
can change the function in the metal layers alone. You will find them
in the netlist, the DEF, the GDS and the parasitics as ordinary kit cells. The
mix of a group, their places and the reach that sizes them are given in
*Ruidoso-IWF specification*, section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Name
     - Object
   * - ``spare_<group>_<kind>_<n>``
     - Spare gate or flop, for example ``spare_12_nand2_0`` or
       ``spare_40_dfrbp_2``
   * - ``spare_<group>_tielow_<n>``, ``spare_<group>_tiehigh_<n>``
     - Tie cell of a group
   * - ``spare_<group>_low_<n>``, ``spare_<group>_high_<n>``
     - Tie net, at most eight spare inputs

Every spare input is on a tie net, every output is open, and the flops have
``CLK`` and ``D`` tied low and ``RESET_B`` tied high. In your own analysis the
spares draw leakage only, start and end no timed path and need no timing
exception. An unconnected spare flop is not a scan flop and is on no chain.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares keeps every cell of release 3.1 where it is and
redraws only Metal1 to Metal5 and Via1 to Via4.
The front-end layers (Activ, GatPoly, Cont, nSD, pSD, NWell, PWell,
ThickGateOx, SalBlock and nBuLay) and the grid on TopMetal1 and TopMetal2 stay
as they are. No cell is added, removed, resized or moved, fillers included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Connection
     - How it changes
   * - Spare input
     - Cut from its tie net in Metal1 and routed to the new signal
   * - Spare output
     - Routed to the loads that the change moves, whose old connections are
       cut
   * - Spare flop ``CLK``
     - Cut from its tie net and routed to a leaf net of the clock tree of the
       flop's own clock group, from a leaf buffer near the group that drives
       registers of the same group and behind the same clock gate
   * - Spare flop ``RESET_B``
     - Cut from its tie net and routed to a leaf buffer of the reset tree of
       the flop's reset domain near the group
   * - Spare flop ``D``
     - Routed to the new next-state logic. For a start value of 1, ``D``
       comes through a spare inverter and the logic reads ``Q_N``

A spare flop that a change uses is not scanned, because the kit's scan flops
cannot be added in metal. The scan flush does not cover it, and capture
patterns must mask every capture that it reaches, since its state after a
shift is unknown. A change that loads a clock leaf or a reset leaf must pass
the clock tree and reset tree checks again, because the leaf's delay grows
with its load and no leaf keeps a free load for a spare.

A change is judged as a release is, on its own routed layout:

* the whole sign-off run and every project check, so timing, hold and skew
  in every mode and corner, the clock and reset trees, the scan flush, the
  reset check and IR drop are all rerun;
* ``make gate_proof``, ``make edge_proof`` and the engine equivalence on the
  patched RTL, when the change adds a register behind an engine's gate,
  whose clock request must then gain a term for every cycle in which the new
  register loads;
* equivalence of the changed netlist with the patched RTL, with each used
  spare flop mapped to its register and ``Q_N`` read where the flop starts
  at 1;
* sign-off's antenna check, which a change must pass by layer jumps alone,
  because no diode is among the spares;
* a new crossing built from spare flops, declared to the crossings check
  like the synchronizers of the RTL, and the port budgets of any changed port
  rerun.

The masks of release 3.1 are recorded in a digest, ``runs/release31_layers.txt``,
which is what ``make layer_digest`` writes (``build/scripts/layer_digest.txt``)
from the final GDS and DEF of the release build. It holds one SHA-256 for each
item below. Shapes, instances and wires are sorted and given in database
units, so the digest does not depend on the order in which a tool writes them.
The files themselves are not hashed, because a GDS header carries the time at
which it was written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Contents
   * - Layer
     - The top cell's own shapes on one layer and datatype, named as in the
       kit's layer properties (for example ``Metal3.filler`` for 30/22)
   * - Instances
     - The placements of one cell in the top cell (cell name and
       transformation)
   * - Cell
     - One cell definition under the top cell, with the layers that it and
       its subcells draw on
   * - Components
     - The DEF components of one master (name, master, status, location and
       orientation)
   * - Special net
     - The connections and wiring of one DEF special net, which covers the
       supply rails, straps and grid

``make metal_only`` digests ``build/ruidoso/final.gds`` and
``build/ruidoso/final.def`` of your change and compares them with the digest
of release 3.1 (set ``METAL_ONLY_REFERENCE`` for another, such as release
3.0's ``runs/release3_layers.txt``). Every difference is printed, and the
change passes only if each lies in Metal1 to Metal5 or Via1 to Via4.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - May differ
     - Must be identical
   * - Every datatype of Metal1 to Metal5 and Via1 to Via4 (drawing, pin,
       text and filler)
     - Every other layer, which includes the front-end layers, TopVia1,
       TopMetal1, TopVia2, TopMetal2 and the pad openings (Passiv)
   * - The instances of a cell that draws on those layers alone, such as the
       router's via cells, and such a cell added or removed
     - The instances of every other cell (standard cells, fillers, pads,
       SRAMs and the vias up to the top metals)
   * - The regular nets of the DEF
     - Every cell definition, the DEF components and the special nets

A failing line names the layer, cell, master or net that differs, but not the
shape, because the digest holds hashes only. You can find the shape by an XOR
of the two GDS files on that layer. Note that the comparison is only as good
as the reference, so the release 3.1 build must itself pass ``make
metal_only`` before the digest is used for a change.

``make metal_only-selftest`` compares damaged copies of the build with the
build's own digest. Each of these copies must fail: a standard cell moved by
one site in the GDS, a square added on TopMetal1, a Metal1 square added inside
a standard cell's definition, a component moved in the DEF, a supply stripe
moved in the DEF, and a truncated GDS, which cannot be read. A square added on
Metal3 and an extra Via2 must pass.

The spares check fails on a spare whose pins are no longer tied and open. A change must list the spares that it uses and hold
the remaining spares to the same rules. That list is not yet in the
repository.

Hand-off views
--------------

The die is handed to chip integration as one block. Once ``make final`` has
written the routed layout, ``make handoff`` writes every view into
``build/handoff`` from it and from the committed files, and ``make
check_handoff`` holds each view to the layout.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File in ``build/handoff``
     - Contents
   * - GDS
     - ``ruidoso.gds``
     - The whole die with pad ring, bond pads, seal ring and fill
   * - LEF
     - ``ruidoso.lef``
     - The die outline, one pin on each bond pad, and obstructions that leave
       the process monitor's keep-out open
   * - Liberty
     - ``lib/ruidoso_CORNER.lib``
     - Pin timing of the routed die in functional mode at one locked corner
   * - Netlist
     - ``netlist/ruidoso.v``, ``netlist/ruidoso_physical.v``
     - Routed gate-level Verilog with stitched scan chains, without and with
       the physical-only cells
   * - SPEF
     - ``spef/ruidoso_CORNER.spef``
     - Parasitics of the routed wires at the corner's RC
   * - SDC
     - ``sdc/MODE.sdc``, ``sdc/written/MODE.sdc``
     - The constraints of each mode, as committed and as the timer reads them
       on the routed die
   * - Pinout
     - ``pinout.csv``
     - Each pad's signal, direction, side, order, position, cell and test use
   * - IR drop
     - ``ir/summary.csv``, ``ir/CASE/RAIL.png``
     - The worst static drop on each rail at full load and for each shift
       group alone, with a map of each

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and
MODE is ``func``, ``capture`` or ``shift``.

Abstract
~~~~~~~~

The LEF holds one block macro, ``ruidoso``, of the die's full size (3,145 µm
square). Each signal port has one pin, the 70 µm bond pad on TopMetal2 in front
of its pad cell. ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` have one pin on each
of their bond pads. Every layer from Metal1 to TopMetal2 is blocked over the
die, except that Metal1 to Metal5 are open over the process monitor's keep-out,
from (2203.2, 340.2) to (2808.0, 944.0) µm. The layout has no cell and no wire
on those layers there. The core grid crosses the keep-out on TopMetal1 and
TopMetal2, which stay blocked. The opening ends 1 µm below the next cell row,
because the rail on that row's edge has vias there. The TopMetal2 obstruction
covers the bond pads too, so the pins are meant for bonding, not for routing.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``ruidoso_physical.v`` holds every instance of the layout. ``ruidoso.v`` leaves
out the cells that have no logic: row fill, antenna diodes, bond pads, pad ring
fill and the corner cells (166,369 instances of 13 cells). The supply pads stay
in both, because they carry the die's supply ports. The layout has no decap
cells.

Each corner's parasitics are extracted from the routed DEF in a session of
their own, with the kit's extraction rules. The kit gives one nominal rule set,
so the slow corner is extracted with 12% more capacitance and the fast corner
with 12% less, which is the spread that the sign-off timing uses. Resistance is
nominal at every corner. The nets between the ports and their pad cells are
left out, as in the sign-off extraction, because the extraction would count
the pad cell's own pin shapes on them as about 1.5 pF of wire. Read each SPEF
with ``ruidoso_physical.v``, whose antenna diodes it names.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's
libraries and its corner's SPEF loaded. The netlist is the routed netlist, and
the constraints are ``constraints/func.sdc`` without its ``set_driving_cell``
line, so that no model counts the board's driver into its arcs. Your
chip-level constraints give that driver once.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - Standard cells
     - Pads
     - SRAMs
   * - ``ruidoso_slow_1p08V_125C.lib``
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
   * - ``ruidoso_typ_1p20V_25C.lib``
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
   * - ``ruidoso_fast_1p32V_m40C.lib``
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C

The kit has no fast SRAM view at -40 C, so the fast model uses the one at
-55 C, as the flow does.

Each model is one cell with the capacitance of every port, setup and hold
arcs from the RMII inputs to ``rmii_ref_clk``, clock-to-output arcs from
``core_clk`` and ``rmii_ref_clk``, the clock tree latency of both clocks and a
minimum period for each. Every clock-to-output arc has two timing groups. The
one with an ``sdf_cond`` holds the early values and the other the late ones,
so a timer that takes the lesser for hold and the greater for setup reads them
right.

Note that the setup, hold and minimum period arcs already contain the 5%
on-chip derates of the paths inside the die, and the minimum period also
contains the 0.257 ns setup uncertainty of ``core_clk``. The clock-to-output
and latency arcs carry no derate. Apply the 5% cell derates of the functional
constraints to the instance at the chip level, so that both kinds of arc come
out as in flat timing.

Constraints and pinout
~~~~~~~~~~~~~~~~~~~~~~

``sdc/MODE.sdc`` are the committed files, which the sign-off timing reads with
the variable ``clock_tree_built`` set to 1. They read no file from outside the
repository. ``sdc/written/MODE.sdc`` is the timer's reading of the same file on
the routed die, written out as plain SDC with the forwarded clock, the E1
transmit window and its multicycle paths in place, for a timer that does not
take the variable. Only the committed files carry the reasons for
the exceptions.

The pinout is generated from the routed DEF and is also committed as
``doc/pinout.csv`` and *Ruidoso-IWF pinout*. Each position is the centre of
the pad's bond pad. The test use names the scan chain of each scan input and
output, the group of each scan clock, the two test control pins and the reset,
which reaches every flop directly in test mode. ``make pinout`` renews the
committed tables after a layout change.

On the release 3.1 layout the generated ``pinout.csv`` equals the committed
tables. The package of release 3.0 leaves the test use of pads 5 and 8 (scan
in 1 and 2) blank in its ``pinout.csv``, so take the test use of that release
from the committed tables. Note that the pinout check compares the order of
the pads alone and does not read the test use.

Static IR drop
~~~~~~~~~~~~~~

The drop is solved for each case at the typical corner at 1.25 times its power,
with the core grid fed only at the five core pad pairs through the pad row's
rails, and held to 2% on each rail. Full load takes the power of each instance
at the testbench's sustained workload, as the sign-off power check lists it
(39.9 mW, of which the core grid carries 38.5 mW). Each shift group toggles its
own flops at 50% data activity as if clocked at 100 MHz, with the other groups
idle. Each map shows the largest drop in every 5 µm square, with the worst pin
circled.

.. list-table:: Static drop of the release 3.1 layout, at 1.25 times the power
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Case
     - Power (mW)
     - ``VDD`` (mV, %)
     - ``VSS`` (mV, %)
     - Worst place, ``VDD`` and ``VSS`` (µm)
   * - Full load
     - 48.1
     - 3.70, 0.31
     - 3.57, 0.30
     - (1628, 2506), (1617, 2510)
   * - Shift group 0
     - 50.0
     - 4.76, 0.40
     - 4.51, 0.38
     - (1520, 964), (1509, 967)
   * - Shift group 1
     - 77.8
     - 5.41, 0.45
     - 5.11, 0.43
     - (816, 2053), (1564, 2488)
   * - Shift group 2
     - 74.6
     - 6.69, 0.56
     - 6.05, 0.50
     - (815, 1916), (814, 1913)
   * - Shift group 3
     - 2.8
     - 0.71, 0.06
     - 0.69, 0.06
     - (2653, 2469), (2778, 2374)

The sign-off drop check on the same layout feeds the grid at the bond pads
themselves and gives 0.259% (3.10 mV) on ``VDD`` and 0.244% (2.92 mV) on
``VSS`` at the unscaled workload power. The SRAMs and the keep-out carry no
standard cells and stay blank in the maps.

Checks
~~~~~~

``make check_handoff`` runs four checks, and ``make check_handoff_selftest``
gives each of them a damaged input, on which it must fail with the fault
found. A check that can't run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Check
     - Passes when
     - Self-test, which must fail
   * - Equivalence
     - The equivalence check proves each netlist equal to the RTL in
       functional mode
     - Twenty AND gates of ``ruidoso.v`` turned into OR gates
   * - Slack
     - Each SPEF, read with the committed SDC of each mode, gives the worst
       setup and hold slack of the sign-off report within 5 ps. The report is
       ``build/signoff/ruidoso/report.json`` (``HANDOFF_REPORT``), and a
       missing report fails.
     - The typical SPEF read at the slow corner, and a missing report
   * - Liberty
     - ``make check_views`` finds every derated figure of each model within
       0.025 ns of the routed netlist at its corner
     - The fast model read as the slow one
   * - Pinout
     - Every side holds the pads of the specification's pad order
       (*Ruidoso-IWF specification*, section Pads), in that order
     - Two RMII pads exchanged

On the release 3.1 layout, with the sign-off run of the same build, all four
checks passed. The core netlist was proved equal to the core's RTL, both
netlists of the die were proved equal to the RTL with it, and the pinout check
found the 79 pads in the specification's order. The 18 slack figures were all
within 1 ps of the sign-off report, for example 0.2005 ns of setup in
``func`` at the slow corner against 0.2008 ns and 0.0942 ns of hold at the
fast corner against 0.0941 ns.

The self-tests were run on a copy of the release 3.1 build and took 494 s.
The slack, Liberty and pinout self-tests failed on their damaged inputs, as
they must. The equivalence self-test fails. On the damaged netlist the
equivalence check ended undecided after 469 s, with no difference found, so
the self-test does not show that this check finds a damaged netlist. The
damaged netlist did not pass either, because an undecided proof fails.

.. list-table:: Routed netlist of the release 3.1 layout, and the model's difference from it, derated, in ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``e1_tx_data[0]`` clock to output, late
     - 9.028, 0.000
     - 5.583, +0.001
     - 3.813, +0.001
   * - ``e1_tx_data[0]`` clock to output, early
     - 7.979, -0.007
     - 4.759, 0.000
     - 3.147, 0.000
   * - ``e1_tx_clk`` clock to output, late
     - 8.621, 0.000
     - 5.380, 0.000
     - 3.704, 0.000
   * - ``e1_tx_clk`` clock to output, early
     - 7.394, -0.007
     - 4.432, -0.001
     - 2.969, 0.000
   * - ``rmii_rxd[0]`` setup slack
     - 17.053, -0.007
     - 17.948, 0.000
     - 18.474, 0.000
   * - ``rmii_rxd[0]`` hold slack
     - 1.053, 0.000
     - 0.618, 0.000
     - 0.396, 0.000
   * - ``core_clk`` minimum period
     - 8.366, 0.000
     - 5.282, 0.000
     - 3.676, 0.000

The check gives both netlists the same board constraints: the functional clocks
and uncertainties, test mode and scan enable held low, an ``sg13g2_buf_8``
driving each input, 10 pF on each output and the RMII inputs at the edge of
``rmii_ref_clk``. A fast model written with the slow and fast libraries
loaded together took the slow minimum period and failed this check.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* Test modes. The models hold ``test_mode`` and ``scan_en`` low, so shift and
  capture have no arcs. They can't be modelled in a Liberty cell, because the
  paths that bind in those modes run between the four scan groups inside the
  die, clocked 10 ns apart, and a model keeps only the arcs at its pins. Time
  capture and shift flat, with ``ruidoso_physical.v``, the corner's SPEF and
  ``capture.sdc`` or ``shift.sdc``, as the slack check does.
* Exceptions that name a ``-through`` or ``-to`` point. The E1 transmit
  multicycle paths and the ``e1_tx_clk`` generated clock must be given again
  at the chip level, as ``func.sdc`` gives them.
* Hold arcs on the asynchronous inputs. ``e1_rx_clk``, ``e1_rx_data`` and
  ``rst_n`` have setup arcs only, from their one-period bounds.
* RC resistance. The kit has no minimum or maximum extraction rules, so only
  the capacitance moves between corners.
* Output load limits. Each output pin keeps its pad's Liberty limit (2.1 pF at
  the slow corner, 6.5 pF at the fast one), below the 10 pF board load. A
  chip-level electrical check flags these pins unless you exempt them, as the
  sign-off configuration exempts the pads' own pins.
* Power. The models have no supply pins, leakage or switching power.

Building
~~~~~~~~

``make place`` runs synthesis, the floorplan with pads, keep-out, SRAMs, scan
flops and power grid, global placement with chain stitching, and detailed
placement. ``make final`` adds the clock trees, global and detailed routing
with a repair round on the extracted wires, fill, the seal ring and the GDS.
``make handoff`` then writes the views above, and ``make check_handoff``
checks them against a sign-off run of the same layout. The two took 134 s
together on the release 3.1 build, whose sign-off run had already written the
slow and fast parasitics. ``make
views`` and ``make check_views`` write and check the timing models alone.
``make ci`` runs the functional checks, the flow through global placement, the
floorplan check, equivalence, the early sign-off, the scan flush, the reset
check and the proof that each line engine's registers hold without a clock
request. ``make signoff`` rebuilds every stage from a clean checkout and runs the
sign-off and the project's own checks. The tools that each step uses are
listed in the tools folder.

Limits of the design
--------------------

Your host software must keep to these limits:

* The receive pool absorbs 2 ms of differential delay at 256-byte fragments
  for packets of up to 766 bytes. With 1,500-byte packets it loses frames
  when the far end starts the late link's fragment first in every round, so
  that requirement is not met in the worst alignment. The region in which
  each direction is lossless is given in *Ruidoso-IWF interface*, section
  Lossless region, together with the shaping per VLAN that the host must
  keep.
* The reset value of ``BUNDLE_TIMER``, 373, covers 2 ms at 256-byte
  fragments. For a larger delay or longer fragments, write the value that the
  loss timer rule of *Ruidoso-IWF interface*, section Lossless region, gives.
* Keep at most four register requests without a reply. A fifth is dropped
  with no reply while four replies wait, and counted only in counter 123.

Not signed off
--------------

The design is not signed off. The sign-off of the release 3.1 layout ends
``SIGNOFF OPEN`` with one item failing, and the open items stand in the
sign-off's list of pending misses:

* The routing check reads the 61 port nets as wired above Metal5, because
  each net's pin lies on its bond pad's TopMetal2 at the die edge. The nets
  have no wire above Metal5. The project's signal layer check stands in for
  this item: it reads every signal wire and via of the final layout and finds
  none above Metal5 on the release 3.1 layout. The item is a fault of
  the check, and nothing is signed off while it stands.
* The testbench misses the sign-off's 40 s budget. Its eleven runs simulate
  35.8 ms of chip time and took 225 s together in the sign-off of the release
  3.1 layout, where all eleven pass on the RTL, and in the gatesim check on
  the synthesized and the final netlist from four starts each, 88 runs in
  all.

Sign-off leaves out the kit's extra DRC decks, which ``make extra_drc`` runs
on their own. On the release 3.1 layout the main and density decks pass with
no marker, and LVS passes 25 of 25 items. The extra decks have no result on
that layout: their run had not ended when the release was recorded. No run with
the release bars was made on this layout. On release 1.0 that run ended
``SIGNOFF FAIL`` on the routing item alone, since a release allows no open
item (run record *Closure and release 1.0*).
