Ruidoso-IWF specification
=========================

Ruidoso-IWF carries IP traffic between sixteen clear-channel E1 links and one
100 Mbit/s Ethernet port on RMII. The links form up to eight multilink PPP
bundles (RFC 1990). Fragments received on the links are put back in sequence
order, joined into packets and sent on Ethernet as frames tagged with the
bundle's VLAN. Tagged frames from Ethernet are cut into fragments and spread
over the member links of their bundle. A host on the Ethernet side sets the
chip up and runs PPP negotiation through frames of EtherType ``0x88B5``. The
chip is one flat level in IHP SG13G2 with ten SRAMs, and it runs from a
116.736 MHz core clock, 57 times the E1 bit rate. The RTL was frozen at commit
``4eebcbf``. Three later edits change no function: two from reports (commit
``bb83e0d``) and the staging unit's link function, which now takes what it
reads as arguments (commit ``6972698``, whose synthesized netlist equals
``bb83e0d``'s). With a resequencer window of 64 it synthesizes to
76,809 cells, of which 17,791 are registers, as the Cell count section
derives. All eleven testbench runs pass on it in the sign-off of the release 1.0
layout (run record *Closure and release 1.0*), with 98.46% line and 97.57%
branch coverage. Release 1.1 adds three gates to that layout by an ECO, so
that counter 123 also counts the register requests that the configuration
unit drops (run record *ECO 1 and release 1.1*). Release 2.0 adds clock gates
(section Clock gates). Release 3.0 resets the receive line synchronizer's
clock bit and edge flop high (section Line sampling after a reset, RTL frozen
at commit ``d9cd481``) and carries spare cells for changes in the metal layers
(section Spare cells). It synthesizes to 64,898 cells, of which 17,759 are
registers, and all eleven runs pass on it in the sign-off of its layout (run
record *Release 3.0*). Release 3.1 mends two faults of the resequencer: a
pending return to learning now stands across a store, and the loss timer
expires at any count at or above ``BUNDLE_TIMER`` (section Resequencer and
reassembly). It synthesizes to 65,183 cells, of which 17,759 are registers,
and is a new layout with its own spare cells (run record *Release 3.1*).

What you can see at the pins, the registers and the counters is specified in
*Ruidoso-IWF interface*, and a testbench is written from that document. This
one gives the structure behind it and derives the sizes and margins that the
fixed memories allow. The resequencer's two protocol models, what they leave
out and their counterexamples are described in *Resequencer models*.

Data flow
---------

Line to Ethernet
~~~~~~~~~~~~~~~~

Each receive engine (``e1_rx_engine``) passes its link's clock and data through
one two-flop synchronizer and takes a bit at each rising edge of the
synchronized clock, which is a high sample that follows a low one. It finds
flags and aborts, deletes stuffed zeros, checks FCS-16 or FCS-32 and parses
address, control, protocol and, for an MP fragment, the MP header. It stores
only what leaves the chip: the fragment data of an MP fragment, or the
protocol and information fields of a control frame. The bytes go to the pool
writer in 32-bit words, with one request outstanding per engine.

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
waits. A control frame bypasses the window and goes through reassembly
straight to the egress queue. Reassembly (``reassembly``) joins the released fragments of each bundle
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
the classifier hands it and queues a reply for each, up to four. It drops a
request that finds four replies waiting, which release 1.1 counts in counter
123, and it holds the settings and the soft reset requests. The counters unit (``counters``) keeps 128 counters in
the spare words of the descriptor SRAM. Each counter collects its events in a
small saturating count, and the unit adds that count to the counter's word
with one read and one write.

Resequencer and reassembly
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has its own status register in the resequencer. It holds the control
mark and sequence number of the frame that the link closed last, and the head
block that arrives with the written flag. Ingest takes one complete status per
cycle, in turn after the last link served, and judges it in a second stage
against the bundle of the link.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Status
     - Outcome
   * - Control frame
     - Passed to reassembly as a frame of its link, whatever the link's
       bundle settings
   * - Fragment from a link that is not an enabled member of an enabled
       bundle
     - Rejected and freed, counted in 88 + b for the bundle in the link's
       settings
   * - First fragment of a learning bundle
     - Sets the expected number and is stored
   * - Number before the expected one
     - Rejected and freed (88 + b)
   * - Number less than ``WINDOW`` after the expected one, slot free
     - Stored in slot ``seq mod WINDOW``. The link's ahead flag is set unless
       the number is the expected one.
   * - Number less than ``WINDOW`` after the expected one, slot taken
     - Rejected and freed as a duplicate (88 + b)
   * - Number ``WINDOW`` or more after the expected one
     - Held in the second stage, while the release declares fragments lost
       until the number fits the window
   * - Fragment of a bundle that a bundle reset is clearing
     - Held until the clearing ends

Release visits the eight bundles in turn, one per cycle, and tests the slot at
the bundle's expected number. A stored fragment is released, and so is one
that ingest writes into that slot in the same cycle. An empty slot is declared
lost (80 + b) when every enabled member link is ahead, when the loss timer
has expired, or while a fragment beyond the window is held. Otherwise the
bundle waits. With no enabled member link the bundle waits for the loss
timer. Each release or loss adds one to the expected number, modulo
2\ :sup:`12` or 2\ :sup:`24`, and clears the ahead flag of every link whose
last stored number had that slot.

The loss timer counts in units of 1,024 core cycles while the bundle waits
with an empty expected slot and at least one stored fragment, and it restarts
at every release or loss. The unit counter runs freely, so with
``BUNDLE_TIMER`` set to T the expected fragment is declared lost between T − 1
and T units after the wait began. The timer expires at any count of T or
more, so a ``BUNDLE_TIMER`` written below the time already waited declares
the fragment lost at once.

Because the timer restarts at every loss, a gap of several missing numbers is
cleared one number per timer period while some enabled member link is not
ahead, for example one that has fallen idle. The fragments stored beyond the
gap keep their pool blocks until then, so a gap of N numbers can hold them for
N periods.

After every reset a bundle is learning, and its first fragment sets the
expected number. That fragment is also the newest number, and its link the
newest link. A bundle returns to learning, with one fragment counted lost
(80 + b), once its window is empty and one of three things has happened:

* The link that delivered the newest number delivered one before the expected
  number. Only a peer that restarted its numbering does this. Fragments stored
  after it do not cancel the return.
* A fragment beyond the window is held. This follows an outage of more than
  ``WINDOW`` fragments. A held fragment that fits once the last stored
  fragment is released is stored, and the bundle learns again only if it
  still lies beyond.
* A run of old fragments has lasted a whole loss-timer period, and another
  old fragment arrives after it. This follows a peer that restarted its
  numbering and sends only on links other than the newest one.

The run of old fragments starts with the first fragment rejected as old. A
fragment that is stored, learned or held beyond the window ends it, and so do
a return to learning and a bundle reset. While the bundle does not wait for a
missing fragment, the loss timer times the run and stops once it reaches T. An end of the
run wins over the timer in the same cycle, so after a store the next old
fragment starts a new run and never finds the old one expired. The rule needs
an old fragment after the whole period, so a single late fragment followed by
silence never sends the bundle back to learning. Entering learning clears
every cause (the pending resynchronization, the run and the timer), so one
return to learning costs one lost count and does not repeat by itself.

Reassembly keeps one packet state per bundle. A fragment with the B bit starts
a packet, and the fragments after it are linked to its chain until one with
the E bit closes it. The packet then joins the egress queue (96 + b). A lost
fragment drops the packet in progress, or the next one if none is in
progress, and counts it once in 104 + b. Fragments are then freed up to the
next fragment with the E bit, or the next one with the B bit. A further loss
while fragments are being freed adds no count, and a fragment without B
outside a packet counts one. A B fragment
that arrives while a packet is in progress drops that packet as well. Control
frames join the egress queue as they come.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Count
     - Scan group
     - Contents
   * - ``reseq``
     - 1
     - 0
     - Status registers, windows, release, loss timers
   * - ``e1_rx_engine``
     - 16
     - 1
     - Synchronizer, HDLC receive, FCS check, MP header parse, word packing
   * - ``pool_writer``, ``pool_mem``
     - 1
     - 1
     - Engine arbitration, block chains, the six pool banks
   * - ``free_list``, ``desc_arbiter``
     - 1
     - 1
     - Pool free list, descriptor SRAM and its five clients
   * - ``reassembly``, ``egress_queue``
     - 1
     - 1
     - Packet chains, complete packets in completion order
   * - ``egress``
     - 1
     - 1
     - Ethernet framing, pool reads, FCS, core end of the transmit FIFO
   * - ``counters``
     - 1
     - 1
     - 128 counters in the descriptor SRAM
   * - ``config_regs``
     - 1
     - 2
     - Registers, replies, soft resets
   * - ``eth_classifier``, ``staging``
     - 1
     - 2
     - Core end of the receive FIFO, Ethernet receive checks, staging lists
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
``reset_sync`` and ``clock_mux``. Every line engine runs on its own clock
gate, which opens only in cycles in which one of the engine's registers can
change. The engine asks for these cycles itself (``clock_request``), and the
gate also opens while the datapath reset is asserted, so that a simulation
that starts in reset applies it to every engine. A receive engine keeps its
line synchronizer and line clock edge detector on the free clock of its scan
group (``free_clk``), so that every line edge reaches it while the rest of the
engine is stopped. Section Clock gates gives the enables.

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

Cell count
~~~~~~~~~~

The requirements estimated about 32,000 cells, and the plan was sized from that
estimate. The first synthesis of the complete RTL (commit ``c3104aa``,
``WINDOW`` 64, slow corner, every register kept) gave 71,614 and decided the
window size, as the run record *First synthesis and the choice of WINDOW*
describes. The RTL grew after that with the fixes that the testbench, the models
and the reviews called for. The planned size is therefore corrected from the
estimate of 32,000 cells to about 77,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis, ``c3104aa``
     - Layout netlist, ``bb83e0d``
   * - Cells, with 79 pads and 10 SRAMs
     - 71,614
     - 76,809
   * - Registers
     - 16,794
     - 17,791
   * - Standard cell area
     - 1,326,542 µm²
     - 1,409,271 µm²
   * - SRAM area
     - 1,435,571 µm²
     - 1,435,571 µm²

The frozen RTL itself, commit ``4eebcbf``, gave 76,723 cells and the same
registers. The layout netlist differs only in names and in the edits
that change no function, and equivalence with the RTL passes.

The window size sets most of the difference from the estimate. A window of
32 declares a fragment of a 16-link bundle lost inside 2 ms when fragment
lengths are mixed, as the Resequencer window section shows, so 64 is the
smallest window that meets 2 ms. At 64 the window tables hold
8 × 64 slots of a valid bit and a 9-bit head block, 5,120 flops with one clock
gate per slot, and 128 would double them. The 32 line engines, sixteen in each
direction with their own HDLC framing, FCS and word packing, make up most of
the rest.

The table below counts the synthesized netlist of the release 1.0 layout by unit. Flops,
clock gates and SRAMs keep their instance paths in the flat netlist and are
counted by path. The combinational cells are only numbered, so each one is
counted with the unit whose flops, clock gates or SRAMs its output drives,
with the unit of most loads where it drives several units, and a cell that
drives only a pad is counted with the unit that drives it. The table is
generated from the netlist by ``scripts/cells_by_unit.py``.

.. include:: ../scripts/cells_by_unit.rst

The resequencer is the largest unit, with 28% of the cells and 38% of the
flops. The line engines in both directions hold another 31% of the cells.
The trial die was sized from the first synthesis and the final die from the
RTL freeze, as the Floorplan section describes.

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
Eight 2-link bundles with 2 ms each and 1,500-byte packets need
8 × (768 + 1,502) = 18,160 bytes.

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

The far end, not the chip, decides how the fragments of the links line up.
The bound H is reached in the worst alignment, in which the latest member
starts the expected fragment just before every other link starts one of its
own, round after round. For one 16-link bundle at 2 ms with 256-byte fragments
and 1,500-byte packets that alignment needs 407 blocks. The pool runs out 23
blocks short, frames that find no block are dropped (64 + l), and the packets
they belong to are lost (104 + b). The testbench's ``skew`` run holds this
alignment at the 766-byte edge (384 blocks) with no loss. Its second phase
sends 1,500-byte packets at the E1 rate and also passes with no loss, but only
because its far end spreads the fragments over the links by queue depth. The
222-byte last fragment of each packet then moves the links out of step, and
the latest member no longer starts first in every round. The requirement that a
bundle absorb 2 ms at 256-byte fragments is therefore met for packets of up
to 766 bytes in every alignment, and for 1,500-byte packets only in
alignments like the run's. With the fixed memories it is not met for
1,500-byte packets in the worst alignment. Those need 192-byte fragments or at
most 1.8 ms of delay, as the table shows.

Resequencer window
~~~~~~~~~~~~~~~~~~

The far end numbers its fragments in the order in which it starts to send
them (RFC 1990). Take the expected fragment E of a bundle, whose link the
other member links lead by at most Δ, and let L\ :sub:`E` be the line time of
E. A fragment that arrives before E with a higher number started after E and
ended less than Δ + L\ :sub:`E` after E started. Its lead on E counts every
fragment that the bundle's links started in between, including those that
arrive after E, such as the later fragments on the link of E. If no fragment
on the line is shorter than L\ :sub:`min`, the last fragment to arrive before
E started at most Δ + L\ :sub:`E` − L\ :sub:`min` after E. Each other link
starts at most ⌊(Δ + L\ :sub:`E`)/L\ :sub:`min`\ ⌋ fragments in that time,
and the link of E, whose next fragment starts L\ :sub:`E` after E, at most
⌊Δ/L\ :sub:`min`\ ⌋.

In bytes of the line, L\ :sub:`E` is at most a = 1.2·(F + 13) for the longest
fragment F with the worst zero insertion, as for the loss timer below.
L\ :sub:`min` is at least b = F\ :sub:`min` + h for the shortest fragment
F\ :sub:`min` without stuffed zeros, where h is the framing of one fragment
with a single flag. h is 13 bytes with 24-bit numbers and FCS-32, and 2 bytes
less for each of 12-bit numbers and FCS-16. The lead is therefore at most

   D = (n − 1)·⌊(256·Δ + a) / b⌋ + ⌊256·Δ / b⌋.

D must stay below WINDOW, because a fragment WINDOW or more after the expected
one is held beyond the window and forces the expected one to be declared lost.
A far end that numbers each fragment up to w milliseconds before it starts it
widens the count at both ends, so Δ + 2w takes the place of Δ.

A 16-link bundle at 2 ms with 256-byte fragments, 24-bit numbers and FCS-32
has a = 322.8 and b = 269, which gives D = 15 × ⌊834.8/269⌋ + ⌊512/269⌋ =
15 × 3 + 1 = 46. A window of 64 allows 63, so the required 2 ms at 256-byte
fragments is met with a margin of 17 numbers, and the same bundle stays inside
up to 3.99 ms. At 2 ms a window of 64 holds any mix of fragments of 154 bytes
or more (b = 167, D = 15 × 4 + 3 = 63), and 128 any mix of 80 bytes or more
(b = 93, D = 15 × 8 + 5 = 125). An average length cannot stand in for b. In
the same bundle, fragments of 64 and 256 bytes in turn on the other links
average 160 bytes but give D = 15 × 10 + 6 = 156. When every other link
starts a 64-byte fragment just after E, a fragment 77 numbers after E arrives
before it, even with no stuffed zeros.

The edge for a testbench run is a 16-link bundle at 1 ms with 64-byte
fragments, 24-bit numbers and FCS-32 (a = 92.4, b = 77,
D = 15 × 4 + 3 = 63), which needs only 150 pool blocks for the fragments. The
first phase of the testbench's ``skew`` run lies inside, with D = 46. Its
second phase lies outside, because its shortest fragment has 46 bytes
(b = 59, D = 15 × 14 + 8 = 218), so its clean result rests on the order in
which its far end sends the lengths.

A window of 32 cannot absorb 2 ms. Fragments of 256 bytes with no stuffed
zeros give D = 15 × 2 + 1 = 31, just inside a window of 32, but one 222-byte
last fragment of a 1,500-byte packet that ends just before E arrives lets
every other link start a third fragment and the link of E a second, which
raises the lead to 47. WINDOW is therefore 64 or 128 and nothing else. The
windows are flops, 8 × WINDOW slots of a valid bit and a 9-bit head block,
which is 5,120 flops at 64 and 10,240 at 128.

The loss timer of a bundle must outlast the wait for a late fragment. The wait
starts when a later fragment is stored, and that fragment started no earlier
than the late one, so the wait is at most Δ plus the line time L of the
longest fragment. On the line a fragment carries up to 13 bytes besides its
data (flag, address, control, protocol, a 4-byte MP header and FCS-32), and
zero insertion adds up to one bit in six. For F = 256 that is
(256 + 13) × 8 × 1.2 = 2,582 bits, L = 1.26 ms, and 1.05 ms without stuffed
zeros. The timer counts in units of 1,024 core cycles (8.77 µs) and expires
between T − 1 and T units, so ``BUNDLE_TIMER`` must satisfy
(T − 1) × 8.77 µs ≥ Δ + L.

.. list-table::
   :header-rows: 1

   * - Δ (ms)
     - F (bytes)
     - Δ + L, worst stuffing (ms)
     - Least T
   * - 2
     - 256
     - 3.26
     - 373
   * - 2
     - 128
     - 2.66
     - 305
   * - 1
     - 256
     - 2.26
     - 259

The reset value of ``BUNDLE_TIMER`` is 373 units, the first row of the
table, which expires after 3.26 ms at the earliest and covers 2 ms at
256-byte fragments with the worst zero insertion. For a larger Δ you must
write a larger value. A longer timer only delays the loss of a fragment that
is really missing, since a loss is declared at once when every member link is
ahead. It also sets how long a bundle rejects the fragments of a peer that
restarted its numbering on links other than the newest one, as the
Resequencer and reassembly section states.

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
Only a chip or datapath reset moves the data pins at another time, to 1, and
the far end then sees an abort whichever value it samples.
Each is placed by its pad, and all seventeen pads are the same output cell with
the same 10 pF load. The constraints hold every data pin within 2.5 ns of the
clock pin, so the seventeen pins switch within 5 ns. Of each 2.5 ns the clock
skew takes 0.6 ns, and 1.9 ns is left for differences in clock-to-output, the
net to the pad and the pad itself. The line interface samples on the falling
edge of ``e1_tx_clk``, 28 core cycles (240 ns) after the data changed.

Special cases
-------------

The second review of the plan worked six cases at limits and resets through
it. The chip follows the rules below, and the review table lists each case
with its outcome.

Status before the last word
   The status can arrive before the frame's last word is written, because the
   engine sends it at the flag while the word and the close still wait for the
   pool writer. Release waits for the written flag, as the End-of-fragment
   status section describes. A frame that lost data to an empty pool is marked dropped with
   its written flag and is never ingested.

Bundle with no working link
   When a bundle is disabled, or none of its member links is enabled, the
   fragmenter discards the packet at the head of its list block by block and
   counts it in counter 127, so the other lists keep their staging. New
   packets for the bundle are still staged and discarded the same way, so
   they are counted too. A packet that the host relays to a disabled link is
   discarded and counted in the same counter. A disabled bundle matches no
   VLAN, so tagged frames for it count as VLAN misses (counter 122).

Link disabled or reset in mid-frame
   A receive engine that loses its enable, or gets a link reset, in the middle
   of a frame first completes the word request it has outstanding, then sends
   an abort that returns the frame's partial chain, and only then goes idle.
   The engine's gate opens in the cycle in which the disable or reset
   arrives, and stays open through the outstanding word request, the abort
   and its grant. When the enable rises again, the engine ignores the line
   for two cycles and then hunts for a flag, so a frame is received only
   from the first flag after the enable. The two cycles are the depth of the
   line synchronizer, so the first bit comes from a line clock edge whose
   high sample is taken after the enable. A transmit engine that gets a link reset
   ends the frame in progress with an abort and goes on with flags. One that
   loses its enable holds its pin at 1, which the far end also takes as an
   abort. Either way the link's queue is emptied.

Transmit frame cut by a reset
   A transmit engine leaves every reset in its abort phase and sends eight
   ones before its first flag. A frame that a datapath reset cuts in its
   middle therefore ends as an abort at the far end, not as a runt or a frame
   with a bad FCS.

Expected number after a reset
   After any reset a bundle is learning, and the first fragment that it
   ingests sets the expected number. A peer that was not reset therefore
   goes on from its own numbers without a pause. A bundle also returns to
   learning once its window is empty, by the three rules of the Resequencer
   and reassembly section. An outage of more than ``WINDOW`` fragments costs
   one lost count, and a peer that restarts its numbering on the link with
   the newest number costs one rejected fragment and one lost count, with no
   wait in either case. A peer that
   restarts on other links only is rejected for one loss-timer period
   (T − 1 to T units) and one fragment more, and then followed with one lost
   count. Entering learning clears every cause, so a bundle never returns to
   learning twice for one restart.

RMII domain reset
   A reset of either side clears both pointers of both FIFOs on both sides.
   Each end stays closed, full to the writer and empty to the reader, until
   the other side is out of reset. The classifier drops the frame in progress
   and then every entry up to the next start of frame, and the egress abandons
   the frame it was sending and returns its chain uncounted.

Window size
   ``WINDOW`` is 64 or 128, and the chip is built with 64. The Resequencer
   window section shows why 32 cannot absorb 2 ms, and the Cell count section
   why 128 is not used.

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
     - Flops per chain
     - Units
   * - 0
     - 0 ns
     - 0, 1, 2
     - 2,258, 2,258, 2,256
     - Resequencer
   * - 1
     - 10 ns
     - 3, 4
     - 2,890, 2,890
     - Receive engines, pool writer and pool banks, free list, descriptor
       arbiter, reassembly, egress queue, egress, counters, core end of the
       transmit FIFO
   * - 2
     - 20 ns
     - 5, 6
     - 2,459, 2,458
     - Configuration registers, classifier, staging, fragmenter, link
       queues, transmit engines, bit timing, core end of the receive FIFO
   * - 3
     - 30 ns
     - 7
     - 290
     - RMII domain

The resequencer, with 6,772 scan flops, has group 0 and its three chains to
itself, which keeps every core chain between 2,256 and 2,890 flops. The
lengths are those of the placed netlist of the layout. The longest chain
takes 116 µs to load at 25 MHz.

Chain k takes scan-in on ``e1_rx_data[k]`` and drives scan-out on
``e1_tx_data[k]`` through a ``test_mode`` select. No chain crosses a group, so
no lockup latch is needed, and no chain ends on the first flop of a
synchronizer. The four group edges are 10 ns apart to spread the tester's
supply current. Capture pulses the groups once each in the same order, so a
path between groups has the time from its launching edge to the next edge of
the capturing group, 10, 20 or 30 ns. A path to a later group must settle
within that time, and a path to an earlier group is captured before it
launches. At-speed capture is not part of the test plan.

Clock gates
-----------

Registers are clocked only in cycles in which they can take a new value. All
gates are the kit's ``sg13g2_slgcp_1``, a latch-based integrated clock gate
with a test enable (``SCE``), and every one takes ``scan_en`` as its test
enable. There are two kinds.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Gates
     - Count
     - Enable
     - Registers behind each
   * - Receive engine, ``g_rx[l].u_clock_gate``
     - 16
     - ``clock_request`` of the engine, or the datapath reset
     - The engine, except its line synchronizer and edge detector
   * - Transmit engine, ``g_tx[l].u_clock_gate``
     - 16
     - ``clock_request`` of the engine, or the datapath reset
     - The engine
   * - Resequencer slot, status and block gates
     - 512, 16, 16
     - As release 1.0
     - One window slot, one link's status entry, one link's block entry
   * - Synthesis, ``u_core.clockgate$N``
     - 1,587
     - The load condition of a register bank
     - A bank of at least 4 bits that shares one enable

A line engine asks for its clock in the cycles below. A request in cycle N
lets the engine's flops load at the edge that ends cycle N, so a one-cycle
pulse set at the end of cycle P is cleared at the end of cycle P + 1 by the
request that the pulse itself raises in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Engine
     - The gate opens for
     - Cycles
   * - ``e1_rx_engine``
     - A line bit
     - The cycle of the synchronized line clock edge on an enabled, settled
       link, and the next
   * -
     - The FCS
     - Eight cycles after each byte
   * -
     - The pool writer
     - From the cycle in which a word, a close or an abort is due until its
       grant, including the cycle that takes the grant
   * -
     - A status or counter pulse
     - The cycle in which the pulse is high, so that it lasts exactly one
       cycle
   * -
     - A setting
     - A link reset, and each cycle in which the link enable differs from
       either settle stage
   * - ``e1_tx_engine``
     - A line bit
     - Each bit enable while the link is enabled or the engine is not idle
       with its pin at 1, and the cycle after, which refreshes the FCS plan
   * -
     - The link queue
     - From the cycle in which a word request is raised until its word
       arrives
   * -
     - A disable or link reset
     - Each cycle of it, unless the engine is already quiet from a disable or
       reset within the last two bits. The engine then empties its fetch
       state and ends a frame in progress with an abort at the next bit

At the sustained workload a receive gate is open about 5.3% of cycles and a
transmit gate about 3.9%. Every term of ``clock_request`` comes from a
register that a domain reset clears, or from a synchronizer on the free
clock, so no enable is unknown after reset. The engines' registers reset
asynchronously. The datapath reset term only keeps the gates open for a
simulation that starts with the reset asserted. As the reset asserts, the
latch can see that term change inside its setup window, and this is harmless
because every register behind the gate is cleared by the same reset. A queue
word that a transmit engine asked for before a disable or link reset is
ignored, because the engine takes a word only with its request pending and
fetches nothing for two bits afterwards.

Synthesis gates register banks in the core only. The core is synthesized
alone, with its three group clocks and the RMII clock as ports, because
synthesis gates only registers whose clock comes from a port, directly or
through a gate of the RTL, and in the chip the group clocks pass the clock
selects. A bank of at least 4 bits that
loads under one enable gets a gate, and a gate drives as many bits as its
drive and the tree allow. 6,929 bits get 1,587 gates. Banks of fewer bits
(1,222 bits) and banks whose enable arrives late at synthesis (801 bits) keep
their enable multiplexers. In the first build with the gates, the settings of
the configuration unit were among the late banks, because their write enable
waited for the counter read term of ``execute``, which a write never needs.
The write enable now leaves that term out, which gates 483 more bits. Registers outside the
core, such as the reset synchronizers, and registers that load in every
cycle are not gated. Where a bank is inside an engine, its synthesis gate
sits behind the engine gate, and the tree builder buffers both levels.

Test
~~~~

In shift, ``scan_en`` opens every gate, so every flop shifts in its own chain
and the chains are those of release 1.0. Each gate takes its clock from the
group tree of the registers that it gates, and no gate joins two groups, so
every gate sits in its flops' scan clock group. In capture, ``scan_en`` is 0
and each gate follows its enable, computed from the loaded state. A flop
behind a closed gate keeps its loaded value. Behind a synthesis gate this is
what the enable multiplexer that it replaces did. Behind an engine gate it is
new, so capture results differ from release 1.x and test patterns must be
generated for this netlist. The enables are built from scan
flops, configuration flops and synchronizers, so a pattern can open or close
any gate. A receive engine's synchronizer and edge flops, on the free clock,
capture on every pulse.

Enable timing and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's latch takes its enable while the clock is low, so the enable must
settle before the rising edge at the gate's ``CLK`` pin. The gate sits at the
root of its branch and takes the clock earlier than its flops, by the delay of
the buffers behind it, about 0.2 to 0.4 ns at the slow corner, so an enable
has that much less than a full period. Sign-off times these clock gating
checks like any other path, in every mode at both corners. The deepest
enables are the transmit engine's word request, through the link queue's
frame-ready compare, and the synthesis gates of the resequencer.

The placer puts each gate among its flops. The tree builder takes every gated
clock net as a branch of its own, buffers it below the gate and balances
gated and free branches within each group tree. Insertion delay from the pad
and skew are measured to every flop, behind a gate or not, against the same
3.5 ns and 0.6 ns as release 1.0.

Equivalence
~~~~~~~~~~~

Synthesis writes hints for the core. The core netlist is proved against the
core's RTL with those hints, the gates read as enables and ``scan_en`` held
at 0. Every later netlist of the die is proved against the top's RTL with
that core netlist in it, register by register, so the two proofs chain.
Sign-off proves the final netlist against the synthesized one (``equiv``) and
against the RTL (``rtl``) by its own means.

The engine gates are in the RTL, so these proofs have them on both sides and
cannot show that a clock request covers every change. A formal check proves
for each engine, clocked in every cycle from reset with every input free,
that no register and no output changes in a cycle without a clock request.
It holds for every register of the transmit engine. Five registers of the
receive engine (``at_limit``, ``data_bit``, ``ones_count``, ``store_window`` and
``stored_next``) may change there and keep an old value behind the gate. Each
is read only after an edge that the engine requests, which loads it again, so
the receive engine behind its gate is proved equal at its outputs to the same
engine clocked in every cycle, from reset.

Resets
------

``rst_n`` asserts asynchronously and is released in each domain by its own
synchronizer, two flops clocked by that domain's clock. The configuration
unit can also reset the RMII domain alone, the datapath alone with the
settings kept, one link or one bundle. What each reset does at the pins is
given in *Ruidoso-IWF interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Source
     - What it reaches and does
   * - Pad
     - ``rst_n``
     - All three domain resets: ``core_rst_n`` (configuration registers and
       the transmit bit timing), ``dp_rst_n`` (every other core unit) and
       ``rmii_rst_n`` (the MAC and the RMII ends of both FIFOs). Every
       setting takes its reset value.
   * - Datapath
     - ``CONTROL.datapath_reset``
     - ``dp_rst_n`` and ``rmii_rst_n``. The settings are kept, the counters
       are cleared, every buffered frame and packet is lost, and every bundle
       learns again. The transmit bit timing and ``e1_tx_clk`` run on, and
       every enabled transmit engine sends eight ones before its first flag,
       so a frame that the reset cuts ends as an abort.
   * - RMII domain
     - ``CONTROL.rmii_reset``
     - ``rmii_rst_n`` alone. Both FIFOs are emptied, their core ends close,
       the egress abandons the frame it was sending and the classifier drops
       the frame it was taking.
   * - Link
     - ``LINK_RESET`` bit l
     - Receive engine, transmit engine and queue of link l, for one cycle.
       The settings are kept.
   * - Bundle
     - ``BUNDLE_RESET`` bit b
     - Window, stored fragments, ahead flags and partial packet of bundle b,
       and its transmit numbering. Disabling the bundle does the same on the
       receive side.

A soft reset request is held for 16 core cycles (137 ns). The far end of a
FIFO needs three cycles of its own clock to see a reset (60 ns on the RMII
side), so both ends of both FIFOs always clear. The request comes from a scan
flop, so it is blocked in test mode, where the synchronizers pass ``rst_n``
straight through and the tester owns every reset.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Port
     - Behind it
     - While that logic is in reset
   * - ``e1_rx_clk``, ``e1_rx_data``
     - Receive engine
     - No bit is sampled. The line clock's synchronizer bit and edge flop
       are held at 1 and the data bit at 0. A link reset lasts one cycle and
       makes the engine hunt for the next flag.
   * - ``e1_tx_data``
     - Transmit engine
     - Held at 1
   * - ``e1_tx_clk``
     - Transmit bit timing
     - Low during a pad reset only
   * - ``rmii_crs_dv``, ``rmii_rxd``, ``rmii_rx_er``
     - MAC receive side
     - Ignored. Both carrier samples reset high, so after the reset a frame
       is taken only from a carrier that starts after two low samples, and a
       frame already under way is ignored whole.
   * - ``rmii_tx_en``, ``rmii_txd``
     - MAC transmit side
     - ``rmii_tx_en`` held at 0
   * - Register requests
     - Classifier and configuration unit
     - Not taken. Requests reach the configuration unit only through the
       classifier, which is in the datapath, and through the receive FIFO,
       whose core end is closed while either side is in reset.
   * - FIFO ends
     - ``cdc_fifo``
     - Each end stays closed, full to its writer and empty to its reader,
       until the other side is out of reset. Both pointers are then 0.
   * - Pool allocation
     - Free list
     - No block is given until all 384 are linked into the list

After a pad or datapath reset the free list writes the next field of all 384
descriptors while the counters unit clears its 128 words. Both share the
descriptor SRAM, so this takes about 512 cycles (4.4 µs), and
``CONTROL.datapath_reset`` reads 1 and ``STATUS`` bit 16 reads 0 until it is
done. A frame that needs a block meanwhile counts as a pool drop. A frame
whose opening flag starts after the reset needs its first block only after
its first stored word, at least 72 line bits (35 µs) later, so it is stored.

A link reset cuts the frame in progress in both directions, as the Special
cases section states, and empties the link's queue. A bundle reset makes the
resequencer walk the bundle's window slot by slot and free every stored
fragment, and reassembly free the partial packet. The ahead flags are cleared
and the bundle is learning again when the walk ends. The release visits the
bundle once in eight cycles, so the walk takes 8 × (``WINDOW`` + 1) cycles
(4.5 µs at 64), and longer while reassembly's job queue is full. Fragments that arrive meanwhile are held, not lost. On the
transmit side the bundle's numbering restarts at 0 with the next packet that
the fragmenter takes up. The packet being fragmented keeps its numbers, and
staged packets and queued fragments are kept.

Line sampling after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receive engine takes its first bit after a reset at a high sample of the
line clock that follows a low sample taken after the release. Both flops of
the clock bit in the line synchronizer (``sync_2ff``, which now takes a reset
value as a parameter) and the edge flop reset to 1 for this, and the data bit
still resets to 0. Synthesis builds these three flops as scan flops with an
asynchronous reset and inverted storage, so the chains and the synchronizer's
structure are unchanged. With all three at 0, as in release 2.0, a line clock
that was high at the release reached the edge detector as a rising edge two
cycles later, and the engine took a bit that the line did not send.
Resetting the edge flop to 1 alone is not enough, because the synchronizer
still passes its two low reset values after the release.

Of the resets that reach an engine, only the datapath reset could give that
bit, because it keeps the link enabled, so the settle stages open in the
same cycle as the synchronizer passes its first real sample. A chip reset
clears every link enable, and the first register write that enables a link
again arrives over RMII microseconds later, long after the synchronizer holds
real samples. A link reset, and a link disabled and enabled again, reach
neither the synchronizer nor the edge flop, which keep sampling the line.

After any reset no bit is taken twice. A real edge whose low sample falls
before the release is not taken, which costs at most one bit while the engine
hunts for a flag.

A formal check (``make edge_proof``, in CI and among the project checks)
proves the rule on the engine clocked in every cycle from reset, with
``rst_n``, the enable, the link reset and the line free. A bit is taken
exactly two cycles after each real edge of the line clock while the second
settle stage is set, and at no other time. A real edge is a low and then a
high sample of ``rx_clk``, both taken since the last reset. The settle stages
hold without a clock request, as the Equivalence section states, so the rule
also holds behind the gate. The same check fails on release 2.0's engine after
a release with the line clock high, and on a copy with only the edge flop
reset to 1. The testbench releases each reset in mid-traffic with the line
clock held high (``+test=resets`` and ``+test=domains``), and release 2.0's
RTL fails ``+test=domains`` there.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square, and its core is sized for 53% utilization, counted as
standard cells and macros over the core area with the keep-out included. The
die is sized from the global placement of the RTL freeze netlist, which holds
the scan flops and the tie cells but no clock tree or hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or length
   * - Standard cells in the global placement
     - 1,800,001 µm²
   * - Nine 2P macros (685.49 × 219.77 µm) and one 1P macro
       (416.64 × 191.34 µm)
     - 1,435,571 µm²
   * - Total
     - 3,235,572 µm²
   * - Core at 53%: 3,235,572 / 0.53 = 6.10 mm²
     - 2,471 µm square
   * - Each side: 70 µm seal ring offset, 70 µm bond pad, 180 µm pad cell,
       17 µm core ring (4.5 µm offset, two 5 µm rings 2 µm apart)
     - 337 µm
   * - Die: 2,471 + 2 × 337
     - 3,145 µm square, 9,891,025 µm²

The estimate that the plan began with, 0.8 mm² of cells for about 32,000
cells, gave a die of 2.73 mm. The trial floorplan was sized in the same way
from the first synthesis of the complete RTL, before placement. Its
1,326,542 µm² of cells, 243,768 µm² more for the swap of 16,794 flops to scan
flops at 14.515 µm² each, and the SRAMs came to 3,005,881 µm², which gave a
core of 2,381 µm and a die of 3,055 µm. The run record *Placement of the trial
netlist* takes the first netlist through placement on that die. On the trial
die the freeze netlist's global placement reaches 57.17%, and global routing
there runs short of tracks, as the run record *First routes of the full
design* shows.

Between the corner cells each side has 3,145 − 2 × (140 + 180) = 2,505 µm of
pad row, room for 31 pad cells of 80 µm. The west side, the fullest, needs 23.

Pads
~~~~

The E1 pads keep the line interface's board order. Link 0 starts at the east
end of the north side and the links run counter-clockwise, each as
``rx_clk``, ``rx_data``, ``tx_data``. Pads are spread evenly along each side,
except that the south and east rows stop short of the keep-out, so that the
pad slots in front of it stay free for the process monitor's own pads.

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
side alone would need 2,400 µm of pad row, and the east row between the
keep-out and the north-east corner is 1,880 µm long. The pitch is 131.8 µm on
the north side, 108.9 µm on the west, 99.1 µm on the south and 104.4 µm on the
east.

Keep-out
~~~~~~~~

The process monitor's keep-out takes 6% of the core at its south-east corner,
a square of √0.06 × 2,471 ≈ 605 µm. On the core as cut into rows
(2,470.6 × 2,464.6 µm) this is 604.4 µm, rounded up to 160 rows (604.8 µm). It
holds no cells and a routing blockage on Metal1 to Metal5, and the core grid
crosses it.

SRAM block
~~~~~~~~~~

All ten SRAMs form one block in the centre and west of the core, north of the
keep-out, in two columns of five rows. Every pin of these macros lies on one
long edge, so rows are turned in pairs to face each other across a 100 µm
channel, back to back rows are 40 µm apart, and the top row faces the north
band. The columns are 140 µm apart to leave room for the wires that cross the
block, and no cell comes within 30 µm of a macro. Cells enter the gap between
the columns only where it meets a pin channel, since a cell where it meets a
back-to-back gap would lie beyond the reach of the spare cells.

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

The block starts on the first cell row at least 150 µm above the keep-out,
which leaves a passage for the wires that reach the east column. It is
5 × 219.77 + 2 × 100 + 2 × 40 = 1,379 µm tall, 1,384 µm on the row grid. In the
freeze core that leaves a south band of 756 µm and a north band of 325 µm. The
east column is 450 µm wide, so the west column starts
2,470.6 − 450 − 2 × 685.49 − 140 = 510 µm from the west core edge, 509.3 µm
on the site grid.
The channels hold the pool writer, the staging and queue logic and the read
data flops.

Logic
~~~~~

The receive and transmit engines lie in a band along the north, west and south
core edges, each near its own pads. The east column, 450 µm wide and free of
macros, holds the RMII MAC by its pads, the egress, the classifier, the
fragmenter and the configuration unit. Each E1 transmit flop, the
``e1_tx_clk`` flop and each RMII output flop is placed by its pad.

The counters unit's registers are held, during global placement, in a band
250 µm wide beside the east edge of the descriptor SRAM, which is narrower
than the other macros of its column. Its selection path runs from the group
register through the 128 pending counts twice in one cycle. Left free, the
pending counts follow their event sources, and in the first layout of
release 3.0 that path crossed the SRAM block four times and missed setup by
7.6 ns. The events themselves are single bits with a whole cycle each.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The core grid is a TopMetal1 and TopMetal2 mesh
of 2.2 µm stripes at a 37.8 µm pitch, joined to a core ring that only the five
core pad pairs feed. Metal1 rails carry it to the cells. Over each SRAM, 3 µm
Metal5 straps at a 30 µm pitch reach the macro's Metal4 supply pins, since the
macros block Metal1 to Metal4.

Spare cells
~~~~~~~~~~~

Release 3.1 is the base layer for the releases that follow it, and it carries
groups of spare cells so that the next change (release 3.2) can be made in
Metal1 to Metal5 alone. Each group is a fixed cluster of unconnected gates and
flops with its own tie cells. A change cuts a net, takes it through the spares
of the nearest group and back, and leaves every cell where it is. How such a
change is drawn and checked is described in *Ruidoso-IWF integration notes*,
section Metal-only changes.

The mix of a group follows the changes that this design has needed or is
likely to need. Release 1.1's ECO took an OR into a counter event, which a
NOR and an inverter or an AND-OR gate make. The receive engine fix changes the
start value of a flop, which needs a flop that comes out of reset at 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 4
     - Inversion, an OR from a NOR, a flop that starts at 1
   * - ``sg13g2_buf_2``
     - 2
     - Repeater on a changed net, or a hold delay
   * - ``sg13g2_nand2_1``
     - 3
     - AND and OR terms
   * - ``sg13g2_nor2_1``
     - 3
     - OR into a counter event or an enable
   * - ``sg13g2_a21o_1``
     - 2
     - AND-OR, a qualified term added to an enable
   * - ``sg13g2_a22oi_1``
     - 1
     - Two-way select, inverted
   * - ``sg13g2_mux2_1``
     - 2
     - Select, a changed load value
   * - ``sg13g2_xor2_1``
     - 1
     - Compare, or an inversion under control
   * - ``sg13g2_dfrbp_1``
     - 3
     - Register with asynchronous reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6, 1
     - Ties of the 42 inputs held low and the 3 ``RESET_B`` pins held high

One group holds 21 spares of 335.7 µm² and 386.5 µm² with its ties. Each tie
cell drives at most 8 pins, the kit's default fanout limit. The kit's only
flop with a set input, ``sg13g2_sdfbbp_1``, is a scan flop, and an unconnected
one would count as a scan flop left off the chains. A flop that starts at 1 is
therefore made from ``sg13g2_dfrbp_1``: an inverter feeds ``D`` and the logic
takes ``Q_N``, which is 1 while ``RESET_B`` is asserted.

Reach
^^^^^

The reach is the distance from any logic cell within which a spare of every
kind must lie. It follows from the delay that a detour through a spare adds
and the slack that a path can give up.

A change through a spare at Manhattan distance *d* adds a wire of length *d*
from the old driver to the spare, the spare itself, and a wire of length *d*
back to the load. At the slow corner sign-off times the kit's extraction with
12% more capacitance. Metal2 then has 2.54 Ω and 0.189 fF per µm, and Metal3
has 1.54 Ω and 0.205 fF per µm, so a mix of the two gives *r* = 2.04 Ω/µm
and *c* = 0.197 fF/µm. The slow Liberty gives the small gates of the mix
(``nand2_1``, ``nor2_1``, ``a21o_1``, ``mux2_1``) 4.2 to 9.2 kΩ of output
resistance by edge, about *R* = 6 kΩ on average, and 0.07 to 0.18 ns of delay
at a light load, taken as *t* = 0.2 ns. The added delay is::

   Δ(d) = t + 2 R c d + r c d²
        = 0.2 ns + 2.36 ps/µm × d + 0.0004 ps/µm² × d²

Release 2.0's routed layout at the slow corner, timed with the spread
parasitics of sign-off (``scripts/slack_spread.tcl``), gives this spread of
setup slack over its 68,599 endpoints:

.. list-table::
   :header-rows: 1

   * - Share of endpoints
     - Slack below
   * - 0.1%
     - 1.04 ns
   * - 1%
     - 1.50 ns
   * - 5%
     - 2.27 ns
   * - 50%
     - 5.11 ns

A change may spend the slack of the first percentile, 1.5 ns, less the
0.3 ns by which sign-off reads the longest paths slower than the flow. The
budget of 1.2 ns gives Δ(400 µm) = 0.2 + 0.94 + 0.06 = 1.21 ns, so the reach
is 400 µm. A change at the full reach keeps 99% of endpoints met, and one
with a nearer spare keeps more.

The figures above take the average output resistance. On the slower edge
(9.2 kΩ) a detour of 400 µm adds 0.2 + 1.45 + 0.06 = 1.71 ns, which the
fifth percentile's 2.27 ns less 0.3 ns still covers, so at the slower edge the
full reach serves 95% of endpoints, and a detour of 300 µm (the tile pitch)
adds 1.32 ns. An endpoint among the slowest 5% needs a nearer spare or a gate
taken out elsewhere on its path. The resequencer's release loop and the
counters' selection path have under 0.5 ns of slack, so a change there fits
only within about 100 µm, or needs a new base layer. No trial change has been
timed in sign-off.

Groups and their places
^^^^^^^^^^^^^^^^^^^^^^^

The groups are placed at global placement, after the scan chains are
stitched (``flow/spares.tcl``), so the netlist of global placement already
holds them. The core is cut into tiles of 300 µm, and every tile that holds
logic gets one group, in the free bin nearest to the centre of its logic. A
bin is 40 µm wide and ten rows high, and it is free when its rows have room
for the group and three of them hold no fixed cell. The tile pitch lies
100 µm inside the reach because a group spreads over three rows and 40 µm,
and because the clock tree and the repairs add buffers after it. Any logic
cell that is then more than 300 µm from a group gets a group of its own in
the nearest free bin.

The keep-out and the gaps between the SRAM columns hold no group. The SRAM
pin channels do, because the read-data flops in them are more than 600 µm
from any bin outside the block. The channel blockages are cut around those
groups once global placement is done.

Release 3.1 has 76 groups, 69 by tile and 7 more for 83 cells beyond the
pitch. The table names, for each group, the unit with the most named cells in
its tile, as the flow reports it at global placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Groups
   * - Receive engines (``g_rx``)
     - 27
   * - Resequencer
     - 19
   * - Pool banks' read-data flops, transmit engines (``g_tx``)
     - 4 each
   * - Staging, link queues, counters, configuration registers
     - 3 each
   * - Fragmenter, classifier
     - 2 each
   * - Transmit FIFO, pool writer, free list, egress queue, descriptor
       arbiter, a clock gate's bank
     - 1 each

The flow must place at least 75 groups. On the routed layout of release 3.1
the groups hold 1,596 spares of 25,510 µm² and 532 tie cells of 3,861 µm²,
together 1.59% of the 1,851,934 µm² of standard cells there (the spares
alone 1.38%, as ``make spares`` reports). The utilization at global placement,
which the Die and core section counts, is 52.73% with them.

Every group and tie cell is fixed (FIXED in the DEF), and the gates, the tie
cells and the tie nets carry dont_touch, so that no repair resizes,
buffers or removes them. The spare flops carry no dont_touch, because the
clock tree builder stops on a flop that has one. They sit on no clock,
reset or scan net, so no step of the flow times or changes them. Filler
insertion fills around the fixed cells, and global connection puts them on
``VDD`` and ``VSS`` like any cell, so they appear in LVS and in the extracted
parasitics.

Why spares carry no function
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare has every input on a tie cell and no output connected, so it drives
nothing that the design reads. Equivalence checking finds no output that
depends on it, and the scan flush, the reset check and timing see no path
through it. Power and IR analysis see it only as a leakage cell with no load
and no toggling, and LVS sees it as a cell with tied inputs. The spares check
(``make spares``) holds the layout to these rules and to the count, mix and
reach above.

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

Release 1.1 drew 86.58 mW at the sustained workload, two thirds of it in
flops taking clock edges in which they keep their value (run record *Power at
the sustained workload, release 1.1*). Release 2.0 must draw at most 60 mW by
the same measure, which sign-off holds as a goal. That record estimates
53.1 mW for the synthesis gates alone, 56.4 mW for the engine gates alone and
39.2 mW for both. A trial layout with both, built from commit ``564cec2``
before the configuration write enable changed, read 42.4 mW in sign-off's
power check.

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
someone other than the RTL's author, with a reference model. Each run is
selected with ``+test=NAME`` and ends in ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Full load on one 16-link bundle in both directions. Prints
       ``FIGURE cycles_per_bit`` and gives the activity for power.
   * - ``mix``
     - A 2-link bundle with 474-byte and a 14-link bundle with 1,500-byte
       packets at full load in both directions, the transmit edge of the
       region, with no loss and no idle link
   * - ``skew``
     - A 16-link bundle with one link 2 ms late at the receive edge
       (766-byte packets, the late link first in each round), then mixed
       lengths up to 1,500 bytes, then pool exhaustion and recovery, and
       twelve register requests back to back behind a 1,500-byte packet, of
       which eight are refused
   * - ``control``
     - LCP between fragments under differential delay, IPCP through a bundle
       in both directions, LCP relayed to links
   * - ``sequence``
     - Idle link across a 12-bit wrap, a fragment aimed at the loss timer's
       expiry, loss by every link ahead, fragments beyond the window, and
       the models' cases of ingest and release on one slot
   * - ``model``
     - The models' restart cases (on the newest link, and on the other link
       while the newest stays idle) and a loss with both links ahead. The
       second restart returns the bundle to learning through a run of old
       fragments. It also plays a restarted peer that pauses for several
       loss-timer periods after its first new fragments, a lost fragment that
       arrives late followed by silence, a store after an expired run, a
       restart on the newest link while a fragment is still on the other
       link (stored, or overtaken so that it is lost at once), and
       ``BUNDLE_TIMER`` written during a wait, below the time already waited
       and to 30, with the loss timed at the pins.
   * - ``errors``
     - Every receive error on both sides, staging full, and a backed-up
       bundle whose only link is disabled
   * - ``registers``
     - Every register, reset values, unused addresses and all counters
   * - ``resets``
     - Link reset and disable in mid-frame, bundle reset in service, pad
       reset with transfers in the first cycle after it, and a link reset, a
       disable and enable and a pad reset each released with the line clock
       held high on a one
   * - ``domains``
     - RMII domain resets with requests 40 to 940 ns after the reset write,
       and a datapath reset with 24-bit numbers near 9,000,000, and a
       datapath reset released with a link's line clock held high on a one
   * - ``clocks``
     - Sixteen fragments closing in the same bit, and receive clocks at
       ±50 ppm

Receive line rate in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs other than ``workload``, ``mix``, ``skew`` and the ±50 ppm part of
``clocks`` drive the receive lines at 41 core cycles per bit, 1.39 times the
E1 rate. The receive engine accepts bit periods down to 40 core cycles, as the
End-of-fragment status section states, and a whole number of cycles keeps
every line edge at one phase of the core clock, so a directed case can be
aimed at one cycle and repeated. ``skew`` changes to 41 cycles only for its
pool exhaustion phase, after its two delay phases. Delays stay in line bits
(2 ms is 4,096 bits), and a ``BUNDLE_TIMER`` that must outlast a delay is
scaled by the same factor from the rule of the Resequencer window section.
Every transmit line runs at the E1 rate.

The sign-off gives the testbench 40 s, and it misses that budget by far. The
eleven runs simulate 35.8 ms of chip time and took 225 s together in the
sign-off of the release 3.1 layout (run record *Release 3.1*), at about
160 µs of chip time per second of simulation. The two delay
phases of ``skew`` alone need about 7 ms at the E1 rate, and reading all 128
counters takes about 0.86 ms, because every request and reply is a minimum
Ethernet frame.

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
   * - Staggered shift through every chain with the routed delays of the slow
       and fast corners, with scan-in changing at each group's edge and
       scan-out read 10 ns before the next edge
     - Project script
   * - No control output and no clock gate enable unknown after reset,
       four-state simulation of the RTL (every ``clock_gate`` instance) and the
       netlist (every gate cell), and the bench runs ``resets``, ``sequence``
       and ``model`` in four states with every assertion
     - Project script
   * - Insertion delay, skew, E1 pin spread, hold buffers, utilization,
       shift-group IR drop
     - Project scripts
