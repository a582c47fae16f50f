Ruidoso-IWF interface
=====================

Ruidoso-IWF joins sixteen E1 links to one RMII Ethernet port. This page gives
everything that you can see at the pins: the ports, the line and frame
formats, the host protocol, the registers and the counters. A testbench can be
written from it alone. The structure behind it is given in
*Ruidoso-IWF specification*. The page describes releases 1.1, 2.0 and 3.0,
which have the same function but for the first line bit after a datapath
reset. Release 1.0 differs only in what counter 123 counts, as the section
Releases says.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - 116.736 MHz core clock, 57 times the E1 rate
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts at once and is released inside on
       each clock.
   * - ``test_mode``
     - in
     - static
     - 0 in operation. 1 selects the scan clocks and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - in
     - static
     - 0 in operation. 1 shifts the scan chains when ``test_mode`` is 1.
   * - ``e1_rx_clk[15:0]``
     - in
     - async
     - Receive clock of each link, 2.048 MHz. In test mode bits 0 to 2 are
       the shift clocks of scan groups 0 to 2.
   * - ``e1_rx_data[15:0]``
     - in
     - ``e1_rx_clk``
     - Receive data. The line interface changes it on the falling edge of
       ``e1_rx_clk``, and the chip samples it on the rising edge. In test
       mode bits 0 to 7 are the scan inputs of chains 0 to 7.
   * - ``e1_tx_data[15:0]``
     - out
     - ``e1_tx_clk``
     - Transmit data, changing with the rising edge of ``e1_tx_clk``, except
       that a datapath reset sets it to 1 at once, inside the bit and any
       frame that the reset cuts. In test mode bits 0 to 7 are the scan
       outputs of chains 0 to 7.
   * - ``e1_tx_clk``
     - out
     - ``core_clk``
     - Shared transmit clock, ``core_clk`` divided by 57 (2.048 MHz), high
       for 28 core cycles and low for 29. The line interface samples
       ``e1_tx_data`` on its falling edge.
   * - ``rmii_ref_clk``
     - in
     - own
     - 50 MHz RMII reference clock. In test mode it is the shift clock of
       scan group 3.
   * - ``rmii_crs_dv``, ``rmii_rxd[1:0]``, ``rmii_rx_er``
     - in
     - ``rmii_ref_clk``
     - RMII receive, 100 Mbit/s full duplex
   * - ``rmii_tx_en``, ``rmii_txd[1:0]``
     - out
     - ``rmii_ref_clk``
     - RMII transmit

The supply pads (five ``VDD``/``VSS`` core pairs and four ``IOVDD``/``IOVSS``
pairs) and the pad order are given in *Ruidoso-IWF specification*, section
Floorplan, and the pad positions in *Ruidoso-IWF integration notes*.

E1 line format
--------------

Every link carries HDLC frames as RFC 1662 describes them for bit-synchronous
links. Frames are separated by one or more flags (``0x7E``). Bytes are sent
least significant bit first. A zero is inserted after five consecutive ones
inside a frame. Seven or more ones abort a frame. The FCS is FCS-16 or FCS-32,
chosen per link (``LINK_CONFIG.fcs32``), sent complemented with its least
significant byte first.

Every frame begins with address and control ``0xFF 0x03`` followed by a
two-byte PPP protocol field. Address and control field compression and
protocol field compression are not supported, so the host must reject them in
LCP. A frame with protocol ``0x003D`` is an MP fragment (RFC 1990). Its MP
header follows the protocol field:

.. list-table::
   :header-rows: 1

   * - Format
     - Bundle setting
     - Bytes
   * - Long sequence numbers (24 bits)
     - ``BUNDLE_CONFIG.long_seq`` = 1
     - ``[B E 0 0 0 0 0 0]``, then the number, most significant byte first
   * - Short sequence numbers (12 bits)
     - ``BUNDLE_CONFIG.long_seq`` = 0
     - ``[B E 0 0 s11 s10 s9 s8]``, then ``s7`` to ``s0``

Any other protocol makes a control frame (LCP and the like), which the chip
passes to the host whole.

The chip stores the fragment data of an MP fragment, and the protocol and
information fields of a control frame. A received frame is dropped when its
FCS is wrong, when it is aborted, when it is shorter than address, control,
protocol and FCS, when it does not start with ``0xFF 0x03``, when an MP
fragment is shorter than its header, when more than ``MAX_FRAME`` bytes would
be stored, or when the pool has no free block for it. The Counters section
gives the counter of each case. An overlong frame is dropped at the byte that
would exceed ``MAX_FRAME``, and the engine then waits for the next flag.

Each transmitted frame carries ``0xFF 0x03``, the protocol and information
(for MP, ``0x003D``, the MP header and the fragment data), the FCS of the
link's setting, zero insertion, and flags between frames. A disabled link
holds its transmit pin at 1.

Ethernet frames
---------------

All frames that the chip sends carry the destination ``DEST_MAC`` and the
source ``CHIP_MAC``. Frames shorter than 60 bytes are padded with zeros, and
every frame ends with the Ethernet FCS. The chip accepts a frame only if its
FCS is good, no receive error was signalled in it, and its destination is
exactly ``CHIP_MAC``. Broadcast and multicast frames are not accepted.

Frames that arrive on RMII must be separated by at least two
``rmii_ref_clk`` edges at which ``rmii_crs_dv`` is low (40 ns). The MAC ends a
frame only on two low samples in a row, because ``rmii_crs_dv`` toggles at the
end of a frame while the PHY still holds data. Two frames with a shorter gap
are taken as one, which fails its FCS. The interframe gap of IEEE 802.3
(960 ns) always meets this.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Traffic
     - Line to Ethernet
     - Ethernet to line
   * - IPv4 (PPP protocol ``0x0021``)
     - 802.1Q tag with the bundle's VLAN, EtherType ``0x0800``
     - Same, accepted if the VLAN belongs to an enabled bundle
   * - IPv6 (PPP protocol ``0x0057``)
     - 802.1Q tag with the bundle's VLAN, EtherType ``0x86DD``
     - Same
   * - Any other protocol reassembled on a bundle (IPCP, IPV6CP)
     - Untagged, EtherType ``0x88B5``, opcode ``0x21``
     - Opcode ``0x11``
   * - Control frames of one link (LCP)
     - Untagged, EtherType ``0x88B5``, opcode ``0x20``
     - Opcode ``0x10``
   * - Register access
     - Replies ``0x81`` and ``0x82``
     - Requests ``0x01`` and ``0x02``

The tag carries priority 0, DEI 0 and the VLAN ID of the bundle
(``BUNDLE_CONFIG.vlan``). If two enabled bundles have the same VLAN, the lower
bundle number takes the frames. The PPP protocol field is removed from IP
packets on the way to Ethernet and added on the way to the line.

On the way to the line an IP packet is taken up to the length in its IPv4 or
IPv6 header, so Ethernet padding is not sent. The chip can stop only after the
length field, so an IPv4 packet whose total length is below 4 is sent as its
first 4 bytes. An IP packet of more than 1,536
bytes, a frame relayed to a link (opcode ``0x10``) with more than 252 bytes
of protocol and information, or one relayed to a bundle (opcode ``0x11``)
with more than 1,538, is dropped and counted with the staging drops.
A relayed frame carries every byte between its number and its FCS, so the
padding of a short relay frame is sent on the line after the PPP information.
PPP allows such padding, and LCP and the NCPs ignore it by their length
fields.

A frame that a link receives without an MP header is a control frame, whatever
its protocol, and goes to the host with opcode ``0x20``.

Host protocol
-------------

Host frames use EtherType ``0x88B5``, untagged. Byte 14 of the frame, the
first after the EtherType, is the opcode, and multi-byte fields are sent most
significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - Opcode
     - Direction
     - Bytes 15 to 17
     - From byte 18
   * - ``0x01``
     - host to chip
     - tag, register address
     - data (4 bytes): register write
   * - ``0x02``
     - host to chip
     - tag, register address
     - nothing: register read
   * - ``0x81``
     - chip to host
     - tag, register address
     - the data of the write request: write done
   * - ``0x82``
     - chip to host
     - tag, register address
     - the data read
   * - ``0x10``
     - host to chip
     - link number, PPP protocol
     - PPP information, sent on that link as one frame
   * - ``0x11``
     - host to chip
     - bundle number, PPP protocol
     - PPP information, sent on that bundle as MP fragments
   * - ``0x20``
     - chip to host
     - link number, PPP protocol
     - PPP information of a control frame received on that link
   * - ``0x21``
     - chip to host
     - bundle number, PPP protocol
     - PPP information of a reassembled packet that is not IPv4 or IPv6

Every frame from the chip is padded to 60 bytes, so a reply carries padding
after its data and the host finds the end of a relayed PPP frame by its own
length field. A write request needs bytes 14 to 21 and a read request bytes
14 to 17. A shorter request, an unknown opcode, or a link number above 15 or
bundle number above 7 in a relay frame, is dropped and counted in 123.

The tag of a register request is returned unchanged in its reply, and
requests are executed in the order received. The configuration unit holds
up to four replies that wait for the egress. A reply waits until the egress
has written its last byte, about 16 bytes before its frame ends on RMII, so
the reply being sent counts among the four. A request that arrives while four
replies wait is dropped with no effect and no reply, and is counted in 123,
so keep at most four requests without a reply. A reply and an Ethernet packet take turns
at the egress, so with long packets in the queue each reply waits for one
packet, up to 123 µs for a 1,522-byte frame. Every other request gets exactly
one reply, except as the Resets section states for an RMII domain reset.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reads of unused or
unaligned addresses return 0, and writes to them or to read-only registers are
ignored. Write-only registers read 0. Bits outside the listed fields read 0,
and every field of a RW register other than ``CONTROL`` reads back as
written.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x52495746``
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - [0] ``rmii_reset``, [1] ``datapath_reset``. Writing 1 starts that
       reset, and writing 0 has no effect. Bit 0 reads 1 until the core ends
       of the RMII FIFOs are open again, bit 1 until the pool and the
       counters are initialized again.
   * - ``0x0008``
     - ``LINK_RESET``
     - WO
     - [15:0] each bit written with 1 resets that link
   * - ``0x000C``
     - ``BUNDLE_RESET``
     - WO
     - [7:0] each bit written with 1 resets that bundle
   * - ``0x0010``
     - ``CHIP_MAC_HIGH``
     - RW
     - [15:0] first two bytes of the chip's address (``0x0200``)
   * - ``0x0014``
     - ``CHIP_MAC_LOW``
     - RW
     - [31:0] last four bytes (``0x00000001``)
   * - ``0x0018``
     - ``DEST_MAC_HIGH``
     - RW
     - [15:0] first two bytes of the destination of every frame sent
       (``0xFFFF``)
   * - ``0x001C``
     - ``DEST_MAC_LOW``
     - RW
     - [31:0] last four bytes (``0xFFFFFFFF``)
   * - ``0x0020``
     - ``MAX_FRAME``
     - RW
     - [10:0] most bytes that a received frame may store, counting the
       fragment data of an MP fragment, or protocol and information of a
       control frame (1600)
   * - ``0x0024``
     - ``STATUS``
     - RO
     - [8:0] free pool blocks, [15:9] free staging blocks, [16] pool and
       counters initialized
   * - ``0x0100`` + 4l
     - ``LINK_CONFIG`` l
     - RW
     - [0] ``enable``, [1] ``fcs32``, [6:4] ``bundle``, [7] ``member``
       (all 0)
   * - ``0x0200`` + 4b
     - ``BUNDLE_CONFIG`` b
     - RW
     - [0] ``enable`` (0), [1] ``long_seq`` (0), [15:8] ``frag_size``, the
       fragment data size in bytes, 8 to 244 (128), [27:16] ``vlan`` (0)
   * - ``0x0240`` + 4b
     - ``BUNDLE_TIMER`` b
     - RW
     - [11:0] loss timeout T in units of 1024 core cycles (8.77 µs). The
       expected fragment is declared lost between T − 1 and T units after
       the bundle began to wait for it (373, 3.26 to 3.27 ms), or at once
       when T is written below the time already waited.
   * - ``0x1000`` + 4i
     - ``COUNTER`` i
     - RO
     - 32-bit event counter i, wrapping

A link takes part in bundle ``bundle`` when ``enable`` and ``member`` are both
1 and the bundle is enabled. A link with ``member`` 0 still passes its control
frames to the host, so LCP can run before the link joins a bundle.

Counters
--------

The counters are cleared by the chip reset and by the datapath reset. Each
event adds one to its counter, within the limits given after the table, and a
counter wraps from 2\ :sup:`32` − 1 to 0.
One frame can count in more than one receive counter: a frame that found no
free pool block counts in 64 + l and also in the counter of how it ended.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Index
     - Event
   * - 0 + l
     - Frame received on link l with a good FCS and a good header, whether it
       is then stored, dropped for want of a pool block, or rejected by the
       resequencer
   * - 16 + l
     - Frame on link l with a wrong FCS, or whose length is not a whole
       number of bytes
   * - 32 + l
     - Abort (seven or more ones) inside a frame on link l
   * - 48 + l
     - Frame on link l that is shorter than address, control, protocol and
       FCS, or that has a good FCS but lacks ``0xFF 0x03`` or has a short MP
       header, and every frame that exceeds ``MAX_FRAME``
   * - 64 + l
     - Frame on link l that needed a pool block when none was free, counted
       once per frame
   * - 80 + b
     - Fragment of bundle b declared lost, and each return to learning
   * - 88 + b
     - Fragment of bundle b rejected: older than the expected number, a
       duplicate, or from a link that is not an enabled member of an enabled
       bundle (b is then the bundle in the link's settings)
   * - 96 + b
     - Packet of bundle b reassembled and queued for Ethernet, IP or not
   * - 104 + b
     - Packet of bundle b dropped because a fragment was lost or its B and E
       bits did not form a packet
   * - 112 + b
     - Packet sent on bundle b, host relays with opcode ``0x11`` included
   * - 120
     - Ethernet frame received with a good FCS and no receive error
   * - 121
     - Ethernet frame with an FCS error or a receive error
   * - 122
     - Ethernet frame with a good FCS for another address, or tagged with a
       VLAN of no enabled bundle
   * - 123
     - Ethernet frame for the chip with an EtherType or opcode that the chip
       does not carry, an untagged IP frame, a malformed host frame, or a
       register request that the configuration unit drops without a reply
   * - 124
     - Ethernet frame dropped because staging was full, or because its
       packet was too long for staging or a link queue
   * - 125
     - Ethernet frame sent, replies included
   * - 126
     - Register request executed
   * - 127
     - Packet discarded from staging because its bundle was disabled or had
       no enabled member link, or because the link of a relay was disabled

Each counter collects the events that are not yet added in a saturating
count of 4 bits for counters 80 to 111 and 2 bits for the others. The chip
adds the whole count to the counter with one read and one write of the
descriptor SRAM, one counter at a time, which takes about 6 to 14 core cycles.
An event in the cycle in which its count is taken is kept for the next
update. Between two updates of one counter, a burst of up to 15 events
(counters 80 to 111) or 3 events (the others) is counted without loss, and
further events in that time are lost. While one counter alone changes it is
updated about every 14 cycles or faster, so only the resequencer's counters,
which can see an event in every cycle, come near their limit. With every
counter changing at once a counter waits up to about 2,000 core cycles
(17 µs) for its update, so a read can miss recent events and a longer burst
of losses or rejects can be undercounted. Read the counters when traffic has
stopped.

Transmit sequence numbers
-------------------------

Each bundle numbers its fragments in its own sequence space, 12 or 24 bits as
``BUNDLE_CONFIG.long_seq`` sets it. After a chip reset or a datapath reset the
first fragment of every bundle carries 0, and each later fragment carries the
next number, wrapping to 0 after 4095 or 16,777,215. The first fragment of a
packet has B set and the last has E set, and a packet that fits in one
fragment has both.

The chip cuts the packet with its PPP protocol field in front. Every fragment
carries ``frag_size`` bytes of it except the last, which carries the rest. A
``frag_size`` below 8 acts as 8 and one above 244 as 244. Fragment size and
sequence format take effect from the next packet that the chip begins to cut.
The numbering goes on, modulo the new space. The next number is counted in the
old space, so a bundle that changes to 24 bits after number 4095 goes on from
0.
A bundle reset restarts the numbering at 0 with the next packet, and a packet
already begun keeps its numbers. Packets that the host relays to a bundle
(opcode ``0x11``) take numbers from the same space, and frames relayed to a
link (opcode ``0x10``) carry no MP header.

Each fragment goes to the member link with the fewest queued words among
those with room for a full fragment, and ties go to the lower link number.

Requests that meet
------------------

Where two requests can meet on one address or resource, the table gives the
outcome that you can see at the ports. Where the order is free, a testbench
must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Resource
     - Requests
     - Outcome
   * - Pool free list
     - A block allocation while chains are being returned
     - A returned chain counts as free only once it is linked back into the
       list, so an allocation that finds the list empty while a chain is
       still being returned drops its frame (counter 64 + l). ``STATUS`` free
       pool blocks counts the list only. Which block numbers a frame gets is
       free.
   * - Pool free list
     - Returns from reception, the resequencer, reassembly and the egress
     - Served one chain at a time, in turn. The order is free.
   * - Pool writer
     - Words and closes of several links
     - Served one command at a time, in turn after the last link served. The
       order is free, and no link waits longer than one round.
   * - Descriptor SRAM
     - The pool writer, the free list, the resequencer and reassembly, the
       egress and the counters
     - One access per cycle, each client in turn after the last one served.
       A descriptor word belongs to one unit at a time, and the counter words
       only to the counters unit, so no two clients use one word at once and
       their order is free.
   * - Resequencer slot
     - Ingest and release on one slot in one cycle
     - The release test sees the fragment being ingested and releases it in
       that cycle. A fragment that arrives after the release has passed its
       number is rejected, freed and counted in 88 + b.
   * - Resequencer status
     - Statuses of several links in one cycle
     - Each link has its own status register, so none is lost. Ingest takes one
       complete status per cycle, in turn after the last link served, and the
       order is free. A status is complete only once its frame is written to
       the pool.
   * - Egress
     - Complete packets, control frames and register replies
     - A reply and a queue entry alternate while both wait. Packets of one
       bundle leave in sequence order between two returns to learning, and
       packets of different bundles in the order in which they complete.
   * - Counters
     - An event and a read of the same counter
     - A read returns the count without the events still pending for that
       counter. With every counter changing at once, a count can lag its event
       by up to about 2,000 core cycles (17 µs), so read counters when traffic
       has stopped.
   * - Register requests
     - A request while four replies wait to be sent
     - The request is dropped with no effect and no reply, and counted once
       in 123 but not in 126. Keep at most four requests without replies.
   * - Register requests
     - A request and an RMII domain reset
     - A request whose frame is still arriving when the reset starts is lost
       with its frame, with no reply and no count. One whose frame starts
       after the reset is executed.
   * - Settings
     - A register write while traffic passes
     - As the table below gives for each setting

A register write takes effect within 10 core cycles after the last byte of its
frame leaves the receive FIFO, and its reply leaves after that. Settings written during traffic take
effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Takes effect
   * - ``LINK_CONFIG.enable``
     - At once. A frame in progress is dropped on receive and ended on
       transmit, as in a link reset. After the enable rises, the receive
       side ignores the line for two core cycles and then hunts for a flag,
       so a frame is received only from the first flag after that.
   * - ``LINK_CONFIG.fcs32``, ``MAX_FRAME``, ``BUNDLE_CONFIG.long_seq`` on
       receive
     - From the next frame of each link, since an engine takes its settings
       at each flag
   * - ``LINK_CONFIG.fcs32`` on transmit
     - From the next frame that the link starts
   * - ``LINK_CONFIG.bundle``, ``member``, ``BUNDLE_CONFIG.enable``
     - At once for received fragments, and from the next fragment for the
       link choice on transmit. Disabling a bundle also resets its receive
       side, as a bundle reset does.
   * - ``BUNDLE_CONFIG.frag_size``, ``long_seq`` on transmit
     - From the next packet that the bundle begins to cut
   * - ``BUNDLE_CONFIG.vlan``
     - From the next frame whose tag the chip reads, in both directions
   * - ``BUNDLE_TIMER``
     - At once
   * - ``CHIP_MAC``, ``DEST_MAC``
     - Byte by byte, so change them only while no frame is passing

Resets
------

Each reset stops the logic behind its ports, and no port accepts a transfer
while that logic is in reset. Nothing that a reset discards is counted, except
as the RMII row states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What you see
   * - Chip (``rst_n``)
     - Every register and counter takes its reset value and every link is
       disabled. The E1 transmit pins are held at 1, ``e1_tx_clk`` at 0 and
       ``rmii_tx_en`` at 0. About 512
       core cycles after the release ``STATUS`` bit 16 reads 1.
   * - Datapath (``CONTROL.datapath_reset``)
     - The settings are kept and the counters are cleared, the counts of the
       write that starts it included. Every frame and
       packet inside the chip is lost, and the RMII domain is reset with the
       datapath. A transmit frame in progress is cut and its pin goes to 1,
       while ``e1_tx_clk`` runs on. After the reset every enabled link sends
       eight ones before its first flag, so the far end sees the cut frame
       end with an abort.
       Every bundle learns its expected number again, and transmit numbering
       restarts at 0. Replies already queued, and the reply to the write that
       started the reset, are sent after it. A reply leaving on RMII when the
       reset starts is cut, and may be sent again whole after it.
       ``CONTROL.datapath_reset`` reads 1 until the pool and the counters are
       initialized.
   * - RMII (``CONTROL.rmii_reset``)
     - The frame leaving on RMII is cut, and the one that the egress has
       begun behind it is dropped too. Their packets are lost, although
       counted as delivered (96 + b), and a reply among them is lost as well.
       The cut frame is counted as sent (125) if the egress had written its
       last byte. A frame arriving on RMII is lost, register requests in it
       included. The reply to the write that started the reset leaves after
       it. Send the reset write with no other request outstanding, so that
       no other reply is lost.
       ``CONTROL.rmii_reset`` reads 1 until the core ends of the FIFOs are
       open again.
   * - Link (``LINK_RESET`` bit l)
     - A receive frame in progress is dropped. A transmit frame in progress
       ends with an abort, followed by flags, and the fragments queued for the
       link are lost, so the far end declares them lost. The settings are
       kept. Clearing ``LINK_CONFIG.enable`` has the same effect, and the pin
       then rests at 1.
   * - Bundle (``BUNDLE_RESET`` bit b)
     - The bundle's stored fragments and partial packet are dropped, and it
       learns its expected number again from the first fragment after the
       reset. Fragments that arrive in the 4.5 µs that the clearing takes
       are held, not lost. Transmit numbering restarts at 0 with the next
       packet, and staged packets and queued fragments are kept.

In the first cycle after a reset ends the chip takes a new transfer as it
would at any time, with these limits:

* A frame on a link is received if its opening flag starts after a link
  reset ends. After a chip or datapath reset it is also stored, because its
  first pool block is needed 35 µs or more after the flag, when the pool is
  ready.
* An RMII frame is received only if ``rmii_crs_dv`` is low at the first two
  ``rmii_ref_clk`` edges after the reset ends. A frame whose ``rmii_crs_dv``
  is already high then, or that was under way in the reset, is ignored whole
  and not counted, because the chip cannot tell where it began. After a chip
  reset the RMII side's reset ends two or three ``rmii_ref_clk`` edges after
  ``rst_n`` rises.
* A register request is executed if its frame is received by that rule.

A datapath or RMII reset has ended before the reply to the write that started
it begins on RMII, so a frame that starts after that is received, and one that
starts between the write and its reply may be lost.

Lossless region
---------------

Inside the region below each direction carries full load with no loss. Outside
it the chip drops whole frames and counts them: pool drops (64 + l), lost
fragments (80 + b) and dropped packets (104 + b) on the way to Ethernet, and
staging full (124) on the way to the line. *Ruidoso-IWF specification*
derives the region in its section Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Limit
     - Condition, summed over bundles
     - Edge for a testbench run
   * - Receive pool
     - (n − 1)·(256·Δ + F) + P + 2 ≤ 12,288 bytes, each fragment counted in
       whole 32-byte blocks
     - Sixteen links at 2 ms with 256-byte fragments, any bundle mix,
       766-byte packets. 1,500-byte packets at 2 ms and 256-byte fragments
       need 407 blocks when the far end starts the late link's fragment
       first in every round, and lie outside.
   * - Receive window
     - (n − 1)·⌊(256·Δ + 1.2·(F + 13)) / (F\ :sub:`min` + h)⌋ +
       ⌊256·Δ / (F\ :sub:`min` + h)⌋ < ``WINDOW`` for each bundle
     - One 16-link bundle at 1 ms with 64-byte fragments, 24-bit numbers and
       FCS-32 at ``WINDOW`` 64. At 2 ms the same bundle needs every fragment
       to carry 154 bytes or more.
   * - Loss timer
     - (``BUNDLE_TIMER`` − 1) × 8.77 µs ≥ Δ + (F + 13) × 8 × 1.2 / 2,048 ms
       for each bundle. A member that lags by more than the loss timer can
       look like a restarted peer, so the bundle can learn again and a late
       packet leave after later ones.
     - 373, the reset value, for 2 ms at 256-byte fragments
   * - Transmit staging
     - s(P_max) + Σ max(0, β − n·Q) ≤ 2,048 bytes, each VLAN shaped to its
       bundle's line rate with burst β
     - 14-link bundle with 1,500-byte and 2-link bundle with 474-byte
       packets, or eight 2-link bundles with 410-byte packets, at F = 128
   * - Transmit full load
     - β ≥ s(P) + n × 256 × (P + 42) / 12,500 bytes for each VLAN
     -

Here n is the number of member links, Δ the delay in milliseconds between the
earliest and the latest member, F the largest fragment, F\ :sub:`min` the
smallest and h the bytes that frame a fragment on the line (13 with 24-bit
numbers and FCS-32, 2 fewer for each of 12-bit numbers and FCS-16). The
window condition holds for a far end that numbers fragments in the order in
which it starts to send them. P is the IP length of the largest packet and
s(P) = 32·⌈(P + 6)/32⌉ its size in staging. β is the most that the host lets
be outstanding on a VLAN, sent but not yet on the line, each packet counted as
s(P). Q is the fragment data that a full member queue holds, which depends on
F (124 bytes at F = 128 with 12-bit numbers, and about 120 from 32 to 128).
A line rate is n × 256 bytes per millisecond less the framing, MP header and
inserted zeros of the fragments.

Releases
--------

All releases have the same pins, pads, outline and port timing. Release 1.1
is an ECO on the layout of release 1.0. Release 2.0 is a new layout of
release 1.1's function, which clocks registers only when they can take a new
value, so it draws less power. Release 3.0 is a new layout with spare cells
for later changes in the metal layers, and release 3.1 a new layout again.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Difference
   * - 1.0
     - A register request that arrives while four replies wait is dropped
       with no effect, no reply and no count. Counter 123 counts Ethernet
       frames only.
   * - 1.1
     - Such a request is also counted once in 123, and has no other effect.
       Counter 126 still counts executed requests only.
   * - 2.0
     - As 1.1 at the pins. Scan capture results differ, because registers
       behind a closed clock gate keep their loaded value, so test patterns
       are generated for each release's netlist.
   * - 3.0
     - As 2.0, except that after a datapath reset a link takes its first bit
       only at a rising edge of ``e1_rx_clk`` that follows a low level seen
       after the release. Releases 1.0 to 2.0 can take one bit that the line
       did not send when ``e1_rx_clk`` is high at the release of a datapath
       reset on an enabled link. The spare cells have no function.
   * - 3.1
     - As 3.0, except in the resequencer. A peer that restarts its numbering
       on the link with the newest number while a fragment is still on
       another link costs one rejected fragment and one lost count once the
       window is empty; release 3.0 rejects its fragments for up to a
       loss-timer period. A ``BUNDLE_TIMER`` written below the time already
       waited declares the fragment lost at once; release 3.0 waits until
       the timer's 12-bit count wraps, 35.9 ms.
