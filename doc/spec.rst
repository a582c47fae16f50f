Ruidoso-IWF specification
=========================

Ruidoso-IWF carries IP traffic between sixteen clear-channel E1 links and one
100 Mbit/s Ethernet port on RMII. The links form up to eight multilink PPP
bundles (RFC 1990). Fragments received on the links are put back in sequence
order, joined into packets and sent on Ethernet as frames tagged with the
bundle's VLAN. Tagged frames from Ethernet are cut into fragments and spread
over the member links of their bundle. A host on the Ethernet side sets the
chip up and runs PPP negotiation through frames of EtherType ``0x88B5``. The
chip is one flat level in IHP SG13G2 with about 32,000 cells and ten SRAMs,
and it runs from a 116.736 MHz core clock, 57 times the E1 bit rate.

What you can see at the pins, the registers and the counters is specified in
*Ruidoso-IWF interface*, and a testbench is written from that document. This
one gives the structure behind it and derives the sizes and margins that the
fixed memories allow. The resequencer's protocol, its models and their
counterexamples are in the resequencer document.

Data flow
---------

Line to Ethernet
~~~~~~~~~~~~~~~~

Each receive engine (``e1_rx_engine``) passes its link's clock and data through
one two-flop synchronizer and takes a bit at each rising edge of the
synchronized clock. It finds flags and aborts, deletes stuffed zeros, checks
FCS-16 or FCS-32 and parses address, control, protocol and, for an MP fragment,
the MP header. It stores only what leaves the chip: the fragment data of an MP
fragment, or the protocol and information fields of a control frame. The bytes
go to the pool writer in 32-bit words, with one request outstanding per
engine.

The pool writer (``pool_writer``) serves the engines in turn. It takes a
32-byte block from the free list whenever a frame needs one, and links the
blocks of a frame into a chain through the descriptor SRAM, which holds one
word per block. When the engine closes a good frame, the pool writer writes the
byte count of the last block and the tail, B, E, control and link fields of the
head block, and then raises the link's written flag. A frame that is bad, or
that found no free block, goes back to the free list whole.

At the closing flag the engine also sends the frame's status (control or
fragment, B and E bits, sequence number) to its own status register in the
resequencer (``reseq``). A status takes part in ingest only when the written
flag of the same frame has arrived. Ingest stores a fragment's head block in
slot ``seq mod WINDOW`` of its bundle's window. Release tests the slot at the
bundle's expected number and releases the fragment, declares it lost, or
waits. A control frame bypasses the window and goes straight to the egress
queue. Reassembly (``reassembly``) joins the released fragments of each bundle
into one packet chain and puts only complete packets into the egress queue
(``egress_queue``), in the order in which they complete, so one bundle never
holds up another.

The egress (``egress``) serves the egress queue and the register replies in
turn. It walks each chain through the descriptor SRAM, reads the pool on its
second port, builds the Ethernet frame and writes its bytes into the transmit
FIFO (``cdc_fifo``). It returns the chain to the free list once the frame's
last byte is in the FIFO. The transmit side of the MAC (``rmii_mac_tx``) in the
RMII domain adds preamble, SFD and gap.

Ethernet to line
~~~~~~~~~~~~~~~~

The receive side of the MAC (``rmii_mac_rx``) finds the SFD and passes bytes,
with first, last and error marks, through the receive FIFO into the core. The
classifier (``eth_classifier``) checks the FCS and the destination, maps the
VLAN of a tagged IPv4 or IPv6 frame to its bundle, and hands host frames to
the configuration unit or to a relay list. It writes a packet into staging
(``staging``) as it arrives, with the PPP protocol field in front, and the
packet joins its list only after a good FCS. Staging keeps nine lists, one per
bundle and one for frames that the host relays to a single link.

The fragmenter (``fragmenter``) serves in turn every list that has a packet
and a member link with room. It cuts the head packet into fragments of the
bundle's fragment size, numbers them in the bundle's sequence space, and
writes each into the queue of the member link with the fewest queued words.
Each transmit engine (``e1_tx_engine``) fetches its queue entry a word at a
time and sends flags, address and control, the entry, the FCS and stuffed
zeros, one bit on each transmit enable.

The configuration unit (``config_regs``) executes the register requests that
the classifier hands it, queues a reply for each, and holds the settings and
the soft reset requests. The counters unit (``counters``) keeps 128 counters in
the spare words of the descriptor SRAM and adds one for each event with a read
and a write.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Count
     - Scan group
     - Contents
   * - ``e1_rx_engine``
     - 16
     - 0
     - Synchronizer, HDLC receive, FCS check, MP header parse, word packing
   * - ``pool_writer``
     - 1
     - 0
     - Engine arbitration, block chains, pool port A
   * - ``free_list``, ``desc_arbiter``
     - 1
     - 1
     - Pool free list, descriptor SRAM and its five clients
   * - ``reseq``, ``reassembly``, ``egress_queue``
     - 1
     - 1
     - Status registers, windows, release, loss timers, packet chains
   * - ``egress``
     - 1
     - 1
     - Ethernet framing, pool port B, FCS
   * - ``config_regs``, ``counters``
     - 1
     - 1
     - Registers, replies, soft resets, 128 counters in the descriptor SRAM
   * - ``eth_classifier``, ``staging``
     - 1
     - 2
     - Ethernet receive checks, staging lists
   * - ``fragmenter``, ``link_queues``
     - 1
     - 2
     - Fragmenting, link choice, sixteen link queues
   * - ``e1_tx_engine``, ``tx_clock``
     - 16, 1
     - 2
     - HDLC transmit, FCS, bit timing and the forwarded clock
   * - ``rmii_mac``, RMII ends of ``cdc_fifo``
     - 1
     - 3
     - RMII receive and transmit in the RMII domain

SRAMs, clock gates, synchronizers and clock selects sit behind the wrappers
``sram_2p_512x32``, ``sram_1p_512x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync`` and ``clock_mux``. Every engine runs on its own clock gate,
which stays open while the link is enabled, while the engine is busy and
while a link reset is pending.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 36 20 20

   * - Memory
     - Macros
     - Contents
     - Port A
     - Port B
   * - Pool
     - 6 × 2P
     - 384 blocks of 8 words, shared by all links
     - ``pool_writer``
     - ``egress``
   * - Descriptors
     - 1 × 1P
     - One word per pool block, then 128 counters
     - ``desc_arbiter``
     -
   * - Staging
     - 1 × 2P
     - 64 blocks of 8 words, nine packet lists
     - ``eth_classifier``
     - ``fragmenter``
   * - Link queues
     - 2 × 2P
     - Links 0 to 7 and 8 to 15, 64 words per link
     - ``fragmenter``
     - ``e1_tx_engine``

The 2P macro is ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the 1P macro
``RM_IHPSG13_1P_512x32_c2_bm_bist``. Every macro is clocked by ``core_clk``
through its unit's group clock, with the delay inputs tied high and the BIST
inputs tied off. Read data goes into a flop at the macro with no logic in
front of it, and any bank select follows that flop.

Sizes and margins
-----------------

In what follows, a link carries 2.048 Mbit/s, which is 256 bytes per
millisecond. P is a packet's IP length, so the chip stores P + 2 bytes with
the PPP protocol field. F is a fragment's data length, and Δ the differential
delay of a bundle in milliseconds.

Pool
~~~~

Each 512-word bank holds 64 blocks of 8 words, so the six banks hold
6 × 64 = 384 blocks, 384 × 32 = 12,288 bytes. A block number takes 9 bits,
which leaves ``0x1FF`` free as the chain end. The descriptor SRAM has
512 words, 384 for the blocks and 128 for the counters. An engine stores
fragment data only, so a fragment of F bytes takes ⌈F/32⌉ blocks. A 256-byte
fragment fills exactly 8 blocks, and fragment sizes that are multiples of 32
use the pool best.

Staging
~~~~~~~

Staging is one 512-word SRAM, 64 blocks of 32 bytes, 2,048 bytes. Word 0 of a
packet's first block holds its length and relay link, so a packet takes
s(P) = 32·⌈(P + 6)/32⌉ bytes of staging. A 1,500-byte packet takes 48 blocks,
and the longest accepted packet (1,536 bytes, 1,538 with the protocol field)
takes 49. A block returns to the free list as soon as the fragmenter has read
its last byte.

Link queues
~~~~~~~~~~~

The two queue SRAMs give each link 512 / 8 = 64 words. An entry is one header
word and the bytes after address and control, so it takes
W = 1 + ⌈(F + h)/4⌉ words, where h is 4 with 12-bit and 6 with 24-bit numbers
(protocol field and MP header). The largest entry is 64 words, which carries
63 × 4 = 252 bytes, so F may reach 248 bytes with 12-bit numbers and 246 with
24-bit numbers. ``BUNDLE_CONFIG.frag_size`` is limited to 8 to 244 bytes, which
fits both formats. The fragmenter writes a fragment only when the link's queued
words plus W stay within 64.

While a bundle has data waiting in staging, none of its member queues has room,
so each of them holds at least 65 − W words. The fragment data in those words,
Q, is what a member queue is sure to take off staging.

.. list-table::
   :header-rows: 1

   * - F (bytes)
     - h
     - W (words)
     - Entries in an empty queue
     - Q (bytes)
   * - 64
     - 4
     - 18
     - 3
     - 172
   * - 116
     - 4
     - 31
     - 2
     - 128
   * - 128
     - 4
     - 34
     - 1
     - 124
   * - 192
     - 4
     - 50
     - 1
     - 60
   * - 244
     - 6
     - 64
     - 1
     - 2

Q stays near 120 bytes from F = 32 to 128 and falls towards nothing as one
entry fills the queue. Large fragments therefore leave the queues as a single
buffer, and staging carries the backlog.

Receive region
~~~~~~~~~~~~~~

The egress drains the pool at 100 Mbit/s, 12,500 bytes per millisecond. Even a
20-byte IP packet, which is 31 bytes on the line and 84 bytes on the wire,
leaves at least 12,500 × 31 / 84 = 4,613 bytes of line data per millisecond
against the 16 × 256 = 4,096 that the links deliver, so the pool holds only
what waits for its sequence.

Take a bundle of n links whose latest member is Δ behind the others. In the
worst alignment every other link starts a fragment just after the latest
member starts the expected one. Until the expected fragment has arrived,
Δ plus its own F/256 milliseconds later, each other link delivers
256·Δ + F bytes that must wait. The packet that the expected fragment belongs
to adds up to P + 2 bytes. The bundle therefore holds at most

   H = (n − 1)·(256·Δ + F) + P + 2 bytes,

with each fragment counted in whole blocks. The receive direction is lossless
at full load while the sum of H over all bundles stays within 12,288 bytes.

A 16-link bundle with Δ = 2 ms, 256-byte fragments and 1,500-byte packets
holds 15 × (512 + 256) + 1,502 = 13,022 bytes, 407 blocks, which is 23 blocks
more than the pool. A count of 2 ms on every link plus one packet
(16 × 512 + 1,500, about 9.7 KB) leaves out the one fragment time in which the
other links keep sending while the expected fragment is still on its line.
The bound is reached when the latest member's fragment starts first in a round
of equal fragments. The shorter last fragment of each packet moves the links
out of step and makes that alignment rarer, but not impossible, so the region
does not count on it. Eight 2-link bundles with 2 ms each and 1,500-byte
packets need 8 × (768 + 1,502) = 18,160 bytes.

With 256-byte fragments and Δ = 2 ms every busy link needs
256 × 2 + 256 = 768 bytes, exactly one sixteenth of the pool. So with all
sixteen links in bundles at 2 ms, each bundle gives up one link's 768 bytes
and spends them on its packet. Every bundle mix is then lossless when each
packet carries at most 768 bytes with its protocol field, a 766-byte IP
packet, and a packet one byte larger can overflow. That is the edge that a
testbench run can aim at. A 1,500-byte packet absorbs 2 ms only with smaller
fragments or fewer bundles:

.. list-table::
   :header-rows: 1

   * - Bundles
     - Δ (ms)
     - F
     - P
     - Sum of H in whole blocks (bytes)
     - Blocks of 384
   * - one of 16 links
     - 2
     - 256
     - 766
     - 12,288
     - 384
   * - eight of 2 links
     - 2
     - 256
     - 766
     - 12,288
     - 384
   * - one of 16 links
     - 2
     - 256
     - 1,500
     - 13,024
     - 407
   * - one of 16 links
     - 2
     - 192
     - 1,500
     - 12,064
     - 377
   * - two of 8 links
     - 2
     - 128
     - 1,500
     - 11,968
     - 374
   * - one of 16 links
     - 1.8
     - 256
     - 1,500
     - 12,256
     - 383
   * - four of 4 links
     - 1
     - 256
     - 1,500
     - 12,160
     - 380

Control frames also take pool blocks, so a run at the edge keeps LCP traffic
off the bundles it measures.

Resequencer window
~~~~~~~~~~~~~~~~~~

A fragment's number may lead the expected number by as many fragments as the
other links complete while the expected one is late. With an average fragment
of F̄ bytes on the other links that is at most

   D = (n − 1)·(256·Δ / F̄ + 1),

where the one counts the round in which the expected fragment started. D must
stay below WINDOW, or the fragment falls beyond the window and forces the
expected one to be declared lost. A 16-link bundle at 2 ms with 256-byte
fragments gives D = 15 × 3 = 45. With the best alignment D is 30, which is why
a window of 32 looks sufficient, but any mix of lengths breaks it. A bundle of
1,500-byte packets in 256-byte fragments ends every packet with a 222-byte
fragment (F̄ = 250), and short packets between the long ones lower F̄ much
further. WINDOW is therefore 64 or 128 and nothing else. A window of 64 takes
a 16-link bundle at 2 ms down to F̄ = 512 / (63/15 − 1) = 160 bytes, and 128
takes it down to 69 bytes. The windows are flops, 8 × WINDOW slots of a valid
bit and a 9-bit head block, which is 5,120 flops at 64 and 10,240 at 128.

The loss timer of a bundle must outlast the wait for a late fragment, which is
Δ plus one fragment time, 2 + 256 / 256 = 3 ms for 2 ms at 256-byte fragments.
The timer counts in units of 1,024 core cycles (8.77 µs), and the reset value
of ``BUNDLE_TIMER`` is 342 units, 342 × 1,024 × 8.566 ns = 3.0 ms.

Transmit region
~~~~~~~~~~~~~~~

A packet stays in staging whole from its first byte until its FCS is checked,
and only then can the fragmenter move it to the link queues. The host must
therefore shape each VLAN. It keeps the bytes of a VLAN that it has sent but
the bundle has not yet put on the line, each packet counted as s(P), within a
burst β. It sends at no more than the bundle's line rate, which is n × 256
bytes per millisecond less the HDLC framing, MP header and stuffed zeros of
its fragments.

Staging then holds the arriving packet and, for every bundle, what its member
queues cannot take, which is at most max(0, β − n·Q). The transmit direction
is lossless while

   s(P_max) + Σ max(0, β − n·Q) ≤ 2,048 bytes,

where P_max is the largest packet of any VLAN. This bound counts the arriving
packet twice and takes Q at its least, so it errs on the safe side. A bundle
stays at full load only if its burst also covers one packet and the line time
that the next packet spends arriving, β ≥ s(P) + n × 256 × t(P), where t(P) is
the time of a P-byte frame on Ethernet, (P + 42) / 12,500 ms with preamble,
tag, FCS and gap. At F = 128 with 12-bit numbers (Q = 124):

.. list-table::
   :header-rows: 1

   * - Bundles at full load
     - P
     - β
     - Staging
     - Lossless
   * - one of 16 links
     - 1,500
     - 2,041
     - 1,536 + 57 = 1,593
     - yes
   * - 14 and 2 links
     - 1,500 and 1,500
     - 1,978 and 1,599
     - 1,536 + 242 + 1,351 = 3,129
     - no
   * - 14 and 2 links
     - 1,500 and 474
     - 1,978 and 501
     - 1,536 + 242 + 253 = 2,031
     - yes
   * - eight of 2 links
     - 410
     - 435
     - 416 + 8 × 187 = 1,912
     - yes

A small bundle carries its packet at 512 bytes per millisecond, so it holds a
1,500-byte packet in staging for about 2 ms, which leaves no room for a large
packet of any other VLAN. The edges for a testbench run are 474-byte packets
on the small bundle next to 1,500-byte packets on a 14-link bundle, and
410-byte packets on eight 2-link bundles.

End-of-fragment status
~~~~~~~~~~~~~~~~~~~~~~

The line changes data on the falling edge of its clock, and the engine takes
the last bit of the closing flag at the rising edge. The first core edge after
the pin's edge captures it, the synchronizer's second flop passes it one cycle
later (two with a metastable first flop), and the engine decides the flag in
that cycle. ``status_valid`` rises from a flop at most four core cycles after
the pin's edge, and the resequencer's status register holds the status one
cycle later, inside the 10 cycles that the requirements allow. Each engine
has its own status register, so statuses never contend.

The frame's last word and its close reach the pool later. The pool writer
takes at least five cycles for a word and seven for a close, and the close
waits for two descriptor writes. With all sixteen engines requesting, one
round costs at most about 16 × 15 = 240 cycles, which is less than the
8 × 40 = 320 cycles between bytes at the fastest line that an engine accepts,
so no engine overruns its word. Release must not free a chain, or hand it to
the egress, before its last word is in the pool. A status therefore takes part
in ingest only once the written flag of its frame has arrived.

Transmit pin spread
~~~~~~~~~~~~~~~~~~~

Every transmit engine's output, and the ``e1_tx_clk`` output of ``tx_clock``,
is a flop on ``core_clk`` that changes on the same edge, once in 57 cycles.
Each is placed by its pad, and all seventeen pads are the same output cell with
the same 10 pF load. The constraints hold every data pin within 2.5 ns of the
clock pin, so the seventeen pins switch within 5 ns. Of each 2.5 ns the clock
skew takes 0.6 ns, and 1.9 ns is left for differences in clock-to-output, the
net to the pad and the pad itself. The line interface samples on the falling
edge of ``e1_tx_clk``, 28 core cycles (240 ns) after the data changed.

Special cases
-------------

The second review of the plan asked for six rules. The chip follows them as
stated here.

Status before the last word
   The status can arrive before the frame's last word is written, because the
   engine sends it at the flag while the word and the close still wait for the
   pool writer. Release waits for the written flag, as the previous section
   describes. A frame that lost data to an empty pool is marked dropped with
   its written flag and is never ingested.

Bundle with no working link
   When a bundle is enabled but none of its member links is enabled, the
   fragmenter discards its staged packets block by block and counts each one
   in counter 127. New packets for the bundle are still staged and discarded
   the same way, so they are counted too. A packet that the host relays to a
   disabled link is discarded and counted in the same counter. A disabled
   bundle has no VLAN, so its frames count as VLAN misses (counter 122).

Link disabled or reset in mid-frame
   A receive engine that loses its enable, or gets a link reset, in the middle
   of a frame first completes the word request it has outstanding, then sends
   an abort that returns the frame's partial chain, and only then goes idle.
   Its clock gate stays open until the engine is no longer busy. A transmit
   engine that gets a link reset ends the frame in progress with an abort and
   goes on with flags. One that loses its enable holds its pin at 1, which the
   far end also takes as an abort. Either way the link's queue is emptied.

Expected number after a reset
   After any reset a bundle is learning. The first fragment that it ingests
   sets the expected number. A bundle whose links deliver only old fragments
   for a whole loss-timer period, while fragments keep arriving, returns to
   learning, so that a peer that restarted its numbering is followed.

RMII domain reset
   A reset of either side clears both pointers of both FIFOs on both sides.
   Each end stays closed, full to the writer and empty to the reader, until
   the other side is out of reset. The classifier drops the frame in progress
   and then every entry up to the next start of frame, and the egress abandons
   the frame it was sending and returns its chain uncounted.

Window size
   ``WINDOW`` is 64 or 128. The Resequencer window section shows why 32 cannot
   absorb 2 ms.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 22 22

   * - Clock
     - Source
     - Period
     - Modes
     - Registers
   * - ``core_clk``
     - pad ``core_clk``
     - 8.566 ns
     - func
     - Scan groups 0 to 2 through their clock selects
   * - ``rmii_clk``
     - pad ``rmii_ref_clk``
     - 20.0 ns
     - func
     - RMII domain
   * - ``e1_tx_clk``
     - flop on ``core_clk``, pad ``e1_tx_clk``
     - 488.3 ns
     - func
     - None inside the chip
   * - ``scan_clk0`` to ``scan_clk2``
     - pads ``e1_rx_clk[0]`` to ``[2]``
     - 40 ns, rising at 0, 10, 20 ns
     - capture, shift
     - Scan groups 0 to 2
   * - ``scan_clk3``
     - pad ``rmii_ref_clk``
     - 40 ns, rising at 30 ns
     - capture, shift
     - Scan group 3

``core_clk`` and ``rmii_clk`` are asynchronous. They meet only in the two FIFOs,
whose Gray-coded pointers cross through two-flop synchronizers, and in the
reset synchronizers. The E1 receive clocks are data to the chip. There is no
divided clock inside the chip. Every slow rate is an enable, and the forwarded
transmit clock is a flop output that the constraints describe as a clock
generated at the pad.

There are three modes, each with its own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``rmii_clk``, ``e1_tx_clk``
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, one pulse each
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3`` at 25 MHz

Each core scan group has its own clock select at the root of its tree, the same
cell for all three, so the functional trees balance against each other. It
passes ``core_clk`` when ``test_mode`` is 0 and the group's scan clock when it
is 1. The RMII domain has no select, because its pad carries the group 3 scan
clock. In test mode the E1 pins that carry scan clocks and scan data are gated
off before the receive synchronizers, and the reset synchronizers pass
``rst_n`` straight through.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock edge
     - Chains
     - Units
   * - 0
     - 0 ns
     - 0, 1, 2
     - Receive engines, pool writer
   * - 1
     - 10 ns
     - 3, 4
     - Free list, descriptors, resequencer, reassembly, egress, registers,
       counters
   * - 2
     - 20 ns
     - 5, 6
     - Classifier, staging, fragmenter, link queues, transmit engines,
       bit timing
   * - 3
     - 30 ns
     - 7
     - RMII domain

Chain k takes scan-in on ``e1_rx_data[k]`` and drives scan-out on
``e1_tx_data[k]`` through a ``test_mode`` select. No chain crosses a group, so
no lockup latch is needed, and no chain ends on the first flop of a
synchronizer. The four group edges are 10 ns apart to spread the tester's
supply current. Capture pulses the groups once each in the same order, so a
path between groups has the time from its launching edge to the next edge of
the capturing group, 10, 20 or 30 ns. A path to a later group must settle
within that time, and a path to an earlier group is captured before it
launches. At-speed capture is not part of the test plan.

Resets
------

``rst_n`` asserts asynchronously and is released in each domain by its own
synchronizer. The configuration unit can reset the RMII domain, the datapath,
one link or one bundle. No port accepts a transfer while the logic behind it
is in reset. The effect of each reset at the pins is given in
*Ruidoso-IWF interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Source
     - Reaches
   * - Pad
     - ``rst_n``
     - ``core_rst_n`` (configuration registers), ``dp_rst_n`` (every other
       core unit) and ``rmii_rst_n``
   * - Datapath
     - ``CONTROL.datapath_reset``
     - ``dp_rst_n`` and ``rmii_rst_n``. The configuration registers keep
       their values, and the counters are cleared.
   * - RMII domain
     - ``CONTROL.rmii_reset``
     - ``rmii_rst_n`` only. The core ends of both FIFOs close.
   * - Link
     - ``LINK_RESET`` bit l
     - Receive engine, transmit engine and queue of link l
   * - Bundle
     - ``BUNDLE_RESET`` bit b
     - Window, chains, ahead flags and partial packet of bundle b, and its
       transmit numbering

A soft reset request is held for 16 core cycles (137 ns), which is more than
the three cycles of the RMII clock (60 ns) that the far end of a FIFO needs to
see it. The request comes from a scan flop, so it is blocked in test mode.

After a pad or datapath reset the free list writes the next field of all 384
descriptors while the counters unit clears its 128 words. Both share the
descriptor SRAM, so this takes about 512 cycles, 4.4 µs, and
``CONTROL.datapath_reset`` reads 1 and ``STATUS`` bit 16 reads 0 until it is
done. A frame that arrives meanwhile finds no free block and counts as a pool
drop.

A link reset cuts the frame in progress in both directions, as the Special
cases section states, and empties the link's queue. A bundle reset clears the
bundle's window, frees every chain in it and its partial packet, clears its
ahead flags and puts it into learning. On the transmit side it restarts the
bundle's numbering at 0 with the next packet that the fragmenter takes up. The
packet being fragmented keeps its numbers, and staged packets and queued
fragments are kept.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is sized for 53% utilization at RTL freeze, counted as standard cells
and macros over the core area with the keep-out included. The nine 2P macros
take 9 × 685.49 × 219.77 µm² and the 1P macro 416.64 × 191.34 µm², 1.436 mm²
in all. With an estimated 0.8 mm² of cells the core is
(0.8 + 1.436) / 0.53 = 4.22 mm², 2.054 mm on a side. Each side adds 70 µm of
seal ring offset, the 70 µm bond pad, the 180 µm pad cell and about 17 µm of
core ring (a 4.5 µm offset and two 5 µm rings 2 µm apart), 337 µm in all, so
the die is 2.054 + 2 × 0.337 = 2.73 mm square, and the core 2,730 − 674 =
2,056 µm. The cell area is an estimate
until the first synthesis of the whole chip, and the core is derived again
from the placed area at RTL freeze.

Between the corner cells each side has 2,730 − 2 × (140 + 180) = 2,090 µm of
pad row, room for 26 pad cells of 80 µm. The west side, the fullest, needs 23.

Pads
~~~~

The E1 pads keep the line interface's board order. Link 0 starts at the east
end of the north side and the links run counter-clockwise, each as
``rx_clk``, ``rx_data``, ``tx_data``. Pads are spread evenly along each side.

.. list-table::
   :header-rows: 1
   :widths: 10 58 8 8 8 8

   * - Side
     - Order, counter-clockwise
     - Signal
     - Core pairs
     - I/O pairs
     - Pads
   * - North
     - Links 0 to 2, ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, links 3 and 4
     - 15
     - 1
     - 1
     - 19
   * - West
     - Links 5 to 7, ``VDD``, ``IOVDD``, ``e1_tx_clk``, ``IOVSS``, ``VSS``,
       links 8 to 10
     - 19
     - 1
     - 1
     - 23
   * - South
     - Links 11 to 13, ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, links 14 and 15
     - 15
     - 1
     - 1
     - 19
   * - East
     - ``VDD``, ``VSS``, ``rst_n``, ``test_mode``, ``scan_en``, ``IOVDD``,
       ``core_clk``, ``IOVSS``, ``rmii_ref_clk``, ``rmii_crs_dv``,
       ``rmii_rxd[1:0]``, ``rmii_rx_er``, ``rmii_tx_en``, ``rmii_txd[1:0]``,
       ``VDD``, ``VSS``
     - 12
     - 2
     - 1
     - 18

Supply pads sit on every side because thirty supply and signal pads on the east
side alone would need a die of about 3.04 mm.

Keep-out
~~~~~~~~

The process monitor's keep-out takes 6% of the core at its south-east corner,
a square of √0.06 × 2,056 = 504 µm, rounded up to 134 rows (506.5 µm). It
holds no cells and a routing blockage on Metal1 to Metal5, and the core grid
crosses it.

SRAM block
~~~~~~~~~~

All ten SRAMs form one block in the centre and west of the core, north of the
keep-out, in two columns of five rows. Every pin of these macros lies on one
long edge, so rows are turned in pairs to face each other across a 120 µm
channel, back to back rows are 40 µm apart, and the top row faces the north
band. The columns are 40 µm apart.

.. list-table::
   :header-rows: 1

   * - Row, south to north
     - West column
     - East column
     - Faces
   * - 1
     - Queue 8 to 15
     - Pool bank 3
     - north
   * - 2
     - Pool bank 0
     - Pool bank 4
     - south
   * - 3
     - Pool bank 1
     - Descriptors
     - north
   * - 4
     - Pool bank 2
     - Staging
     - south
   * - 5
     - Queue 0 to 7
     - Pool bank 5
     - north

The block starts 10 µm above the keep-out and is
5 × 219.77 + 2 × 120 + 2 × 40 = 1,419 µm tall. In the 2,056 µm core that
leaves a south band of about 516 µm over the keep-out's height and a north
band of about 120 µm. The west column starts 195 µm from the west core edge.
The channels hold the pool writer, the staging and queue logic and the read
data flops.

Logic
~~~~~

The receive and transmit engines lie in a band along the north, west and south
core edges, each near its own pads. The east column, 450 µm wide and free of
macros, holds the RMII MAC by its pads, the egress, the classifier, the
fragmenter and the configuration unit. Each E1 transmit flop, the
``e1_tx_clk`` flop and each RMII output flop is placed by its pad.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The core grid is a TopMetal1 and TopMetal2 mesh
of 2.2 µm stripes at a 75.6 µm pitch, joined to a core ring that only the five
core pad pairs feed. Metal1 rails carry it to the cells. Over each SRAM, 3 µm
Metal5 straps at a 30 µm pitch reach the macro's Metal4 supply pins, since the
macros block Metal1 to Metal4.

Timing plan
-----------

Setup is checked at the slow corner (1.08 V, 125 °C), hold at the slow and
fast corners, in every mode, with 5% on-chip variation. The uncertainty is 3%
of the period for setup and 50 ps for hold.

Core stages
~~~~~~~~~~~

Of the 8.566 ns period, 0.257 ns goes to uncertainty and the rest to
clock-to-output, setup, 5% derate and the scan mux, which leaves about 6 ns of
logic per stage at the slow corner. No multicycle path is used inside
``core_clk``. The release loop (slot select with the ingest bypass, loss test,
24-bit increment) is the critical stage, so it is written and synthesized
before the other units.

SRAM reads
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.566
   * - Clock-to-output, slow corner, small load
     - 6.60
   * - With 5% derate
     - 6.93
   * - Setup of the capturing flop
     - 0.34
   * - Setup uncertainty
     - 0.257
   * - Left for the net and the local skew
     - 1.04

Read data therefore goes into a flop at the macro's pins. The SRAM clock pins
are sinks of their group clock like any flop and stay within its 0.6 ns skew,
with no advance. Hold into the SRAM inputs (0.85 ns on the address, 1.03 ns on
data and mask at the slow corner) is met with delay cells, about 1 to 2% of
the cell area.

Clock trees and ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Insertion delay from the pad
     - 3.5 ns
   * - Skew per domain and per scan group
     - 0.6 ns
   * - RMII input delay
     - 2 to 10 ns
   * - RMII output delay, receiver hold
     - 8 ns, 2 ns
   * - E1 transmit pins
     - within 2.5 ns of ``e1_tx_clk``, 5 ns in all
   * - Board load on every output
     - 10 pF
   * - Hold buffers
     - under 8% of cell area

The E1 receive pins and ``rst_n`` enter synchronizers, so their paths are bound
to one core period with no hold check. The two clocks are bound to one core
period in each direction with no hold check, so that pointer bits reach their
synchronizer within one sample of each other.

Power and IR drop
-----------------

The static drop must stay within 2% on each rail at 1.25 times the power of two
cases. For full load the sign-off checks the testbench's sustained workload at
1.6%, since 1.6 × 1.25 = 2. For each shift group alone, at 50% data activity as
if clocked at 100 MHz with the other groups idle, a project script checks the
four cases at 1.25 times their power against 2%. Shift toggles nearly every
flop of a group, and the SRAM strips cut Metal1 to Metal4, so the shift cases
are the ones to watch.

Test plan
---------

The testbench is self-checking and written from *Ruidoso-IWF interface* by
someone other than the RTL's author, with a reference model. Its runs are
listed with the testbench. They cover at least:

* sustained full load in both directions, which measures the cycles per bit of
  every engine and gives the activity for power
* the receive and transmit region edges of this document, and one run beyond
  each edge that must show the drops in the counters
* each reset alone in mid-traffic, and an access in the first cycle after each
  reset ends
* each case of the plan review and of the Special cases section, and each
  counterexample of the resequencer models

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where
   * - Testbench on RTL and netlists, mutants, coverage
     - Sign-off, and CI on every landing
   * - Equivalence of the placed netlist with the RTL
     - CI
   * - Floorplan and scan targets on the placed design
     - CI floorplan check
   * - Clock crossings, timing in three modes at both corners, port budgets,
       electrical rules, routing, power grid, static IR drop, DRC, LVS
     - Sign-off
   * - Resequencer message and pipeline models
     - ``make model``, outside CI
   * - Staggered shift through every chain on the final netlist
     - Project script
   * - No control output unknown after reset, four-state simulation
     - Project script
   * - Insertion delay, skew, E1 pin spread, hold buffers, utilization,
       shift-group IR drop
     - Project scripts
