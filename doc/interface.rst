Ruidoso-IWF interface
=====================

Ruidoso-IWF joins sixteen E1 links to one RMII Ethernet port. This page gives
everything that you can see at the pins: the ports, the line and frame
formats, the host protocol, the registers and the counters. A testbench can be
written from it alone. Internal structure is in the specification.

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
     - Transmit data, changing with the rising edge of ``e1_tx_clk``. In
       test mode bits 0 to 7 are the scan outputs of chains 0 to 7.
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
pairs) and the pad order are given in the specification's floorplan section.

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

A received frame is dropped and counted when its FCS is wrong, when it is
aborted, when it is shorter than address, control, protocol and FCS, when it
does not start with ``0xFF 0x03``, when an MP fragment is shorter than its
header, when more than ``MAX_FRAME`` bytes would be stored, or when the pool
has no free block.

Each transmitted frame carries ``0xFF 0x03``, the protocol and information
(for MP, ``0x003D``, the MP header and the fragment data), the FCS of the
link's setting, zero insertion, and flags between frames. A disabled link
holds its transmit pin at 1.

Ethernet frames
---------------

All frames that the chip sends carry the destination ``DEST_MAC`` and the
source ``CHIP_MAC``. Frames shorter than 60 bytes are padded, and every frame
ends with the Ethernet FCS. The chip accepts a frame only if its destination
is ``CHIP_MAC`` and its FCS is good.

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
(``BUNDLE_CONFIG.vlan``). The PPP protocol field is removed from IP packets
on the way to Ethernet and added on the way to the line.

Host protocol
-------------

Host frames use EtherType ``0x88B5``, untagged. The payload starts with a
two-byte header. Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Opcode
     - Direction
     - Rest of the payload
   * - ``0x01``
     - host to chip
     - tag, address (2 bytes), data (4 bytes): register write
   * - ``0x02``
     - host to chip
     - tag, address (2 bytes): register read
   * - ``0x81``
     - chip to host
     - tag, address, data written: write done
   * - ``0x82``
     - chip to host
     - tag, address, data read
   * - ``0x10``
     - host to chip
     - link number, PPP protocol and information: sent on that link as one
       frame
   * - ``0x11``
     - host to chip
     - bundle number, PPP protocol and information: sent on that bundle as
       MP fragments
   * - ``0x20``
     - chip to host
     - link number, PPP protocol and information of a received control frame
   * - ``0x21``
     - chip to host
     - bundle number, PPP protocol and information of a reassembled packet
       that is not IPv4 or IPv6

The tag of a register request is returned unchanged in its reply. Requests
are executed in the order received, and every request gets one reply.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reads of unused addresses
return 0, and writes to them or to read-only registers are ignored.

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
       reset. The bit reads 1 until the domain is out of reset and
       initialized.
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
     - [10:0] largest received frame that is stored, in bytes (1600)
   * - ``0x0024``
     - ``STATUS``
     - RO
     - [8:0] free pool blocks, [15:9] free staging blocks, [16] pool
       initialized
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
     - [11:0] loss timeout in units of 1024 core cycles (342, about 3.0 ms)
   * - ``0x1000`` + 4i
     - ``COUNTER`` i
     - RO
     - 32-bit event counter i, wrapping

A link takes part in bundle ``bundle`` when ``enable`` and ``member`` are both
1 and the bundle is enabled. A link with ``member`` 0 still passes its control
frames to the host, so LCP can run before the link joins a bundle.

Counters
--------

The counters are cleared by the chip reset and by the datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Index
     - Event
   * - 0 + l
     - Good frame received on link l
   * - 16 + l
     - FCS error on link l
   * - 32 + l
     - Abort on link l
   * - 48 + l
     - Length or header error on link l (short, overlong, no ``0xFF 0x03``)
   * - 64 + l
     - Frame on link l dropped for want of a free pool block
   * - 80 + b
     - Fragment of bundle b declared lost
   * - 88 + b
     - Fragment of bundle b rejected (old, duplicate, or from a link that is
       not a member)
   * - 96 + b
     - Packet of bundle b delivered
   * - 104 + b
     - Packet of bundle b dropped because a fragment was lost
   * - 112 + b
     - Packet sent on bundle b
   * - 120
     - Ethernet frame received with a good FCS
   * - 121
     - Ethernet frame with an FCS error
   * - 122
     - Ethernet frame for another address or an unknown VLAN
   * - 123
     - Ethernet frame with an EtherType that the chip does not carry
   * - 124
     - Ethernet frame dropped because staging was full
   * - 125
     - Ethernet frame sent
   * - 126
     - Register request executed
   * - 127
     - Packet dropped because its bundle had no enabled member link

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
       that cycle. A fragment whose number the release passes in that cycle is
       rejected, freed and counted in 88 + b.
   * - Resequencer status
     - Statuses of several links in one cycle
     - Each link has its own status register, so none is lost. Ingest takes one
       complete status per cycle, in turn after the last link served, and the
       order is free. A status is complete only once its frame is written to
       the pool.
   * - Egress
     - Complete packets, control frames and register replies
     - A reply and a queue entry alternate while both wait. Packets of one
       bundle leave in sequence order, and packets of different bundles in the
       order in which they complete.
   * - Counters
     - An event and a read of the same counter
     - A read returns the count without the events still pending for that
       counter. With every counter changing at once, a count can lag its event
       by up to about 2,000 core cycles (17 µs), so read counters when traffic
       has stopped.
   * - Register requests
     - A request while four replies wait to be sent
     - The request is dropped with no effect and no reply. Keep at most four
       requests without replies.

A register write takes effect at most 4 cycles after its frame's FCS is
checked, and its reply leaves after that. Settings written during traffic take
effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Takes effect
   * - ``LINK_CONFIG.enable``
     - At once. A frame in progress is dropped on receive and ended on
       transmit, as in a link reset.
   * - ``LINK_CONFIG.fcs32``, ``MAX_FRAME``, ``BUNDLE_CONFIG.long_seq`` on
       receive
     - From the next frame of each link, since an engine takes its settings
       at each flag
   * - ``LINK_CONFIG.fcs32`` on transmit
     - From the next frame that the link starts
   * - ``LINK_CONFIG.bundle``, ``member``, ``BUNDLE_CONFIG.enable``
     - At once for received fragments, and from the next fragment for the
       link choice on transmit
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
while that logic is in reset. Nothing that a reset discards is counted.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What you see
   * - Chip (``rst_n``)
     - Every register and counter takes its reset value, every link is
       disabled, every transmit pin is at 1 and ``rmii_tx_en`` is 0. The
       chip answers register requests once the RMII side is out of reset, and
       ``STATUS`` bit 16 reads 1 about 512 core cycles after the release.
   * - Datapath (``CONTROL.datapath_reset``)
     - The settings are kept and the counters are cleared. Every frame and
       packet inside the chip is lost. A transmit frame in progress is cut and
       its pin goes to 1, which the far end takes as an abort. Received
       frames that close before the pool is initialized count as pool drops
       (64 + l). Every bundle learns its expected number again, and transmit
       numbering restarts at 0. The RMII domain is reset with it.
       ``CONTROL.datapath_reset`` reads 1 until the pool is initialized.
   * - RMII (``CONTROL.rmii_reset``)
     - A frame leaving on RMII is cut and its packet is lost, although it was
       counted as delivered (96 + b). A frame arriving on RMII is lost,
       register requests in it included. The reply to the write that started
       the reset leaves after it. ``CONTROL.rmii_reset`` reads 1 until both
       ends of both FIFOs are open again.
   * - Link (``LINK_RESET`` bit l)
     - A receive frame in progress is dropped. A transmit frame in progress
       ends with an abort, followed by flags, and the fragments queued for the
       link are lost, so the far end declares them lost. The settings are
       kept.
   * - Bundle (``BUNDLE_RESET`` bit b)
     - The bundle's window and partial packet are dropped and it learns its
       expected number again from the next fragment. Transmit numbering
       restarts at 0 with the next packet, and staged packets and queued
       fragments are kept.

In the first cycle after a reset ends the chip takes a new transfer as it
would at any time. A receive frame whose opening flag follows a link reset is
received, and an RMII frame whose preamble starts in the first cycle after an
RMII reset is received. After a chip or datapath reset, frames are stored
once ``STATUS`` bit 16 reads 1.

Lossless region
---------------

Inside the region below each direction carries full load with no loss. Outside
it the chip drops whole frames and counts them: pool drops (64 + l), lost
fragments (80 + b) and dropped packets (104 + b) on the way to Ethernet, and
staging full (124) on the way to the line. The specification derives the
region in its section Sizes and margins.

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
       766-byte packets
   * - Receive window
     - (n − 1)·(256·Δ / F̄ + 1) < ``WINDOW`` for each bundle
     - One 16-link bundle at 2 ms, average fragment 160 bytes at ``WINDOW``
       64
   * - Loss timer
     - ``BUNDLE_TIMER`` at least Δ + F / 256 ms for each bundle
     - 3 ms for 2 ms at 256-byte fragments
   * - Transmit staging
     - s(P_max) + Σ max(0, β − n·Q) ≤ 2,048 bytes, each VLAN shaped to its
       bundle's line rate with burst β
     - 14-link bundle with 1,500-byte and 2-link bundle with 474-byte
       packets, or eight 2-link bundles with 410-byte packets, at F = 128
   * - Transmit full load
     - β ≥ s(P) + n × 256 × (P + 42) / 12,500 bytes for each VLAN
     -

Here n is the number of member links, Δ the delay in milliseconds between the
earliest and the latest member, F the largest fragment, F̄ the average fragment
of the other links, P the IP length of the largest packet and
s(P) = 32·⌈(P + 6)/32⌉ its size in staging. β is the most that the host lets
be outstanding on a VLAN, sent but not yet on the line, each packet counted as
s(P). Q is the fragment data that a full member queue holds, which depends on
F (124 bytes at F = 128 with 12-bit numbers, and about 120 from 32 to 128).
A line rate is n × 256 bytes per millisecond less the framing, MP header and
inserted zeros of the fragments.
