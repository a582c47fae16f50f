Ruidoso-IWF design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review
then asked for rules on six cases at limits and resets. The tables below keep
each failing case, its severity, the fix or the reason for none, and the test
or run that covers it. The testbench's runs are listed with the testbench and
named here in code type. None of them has run against the whole chip yet,
because its top level and resequencer are not complete.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 2-link bundle with one link 2 ms late fills its 192-word pool ring
       with the first half of a 1,500-byte packet, and the next packet finds
       no room.
     - high
     - One pool of 384 blocks shared by all links, with chains linked through
       the descriptor SRAM. The specification states the receive region.
     - ``skew`` (one 16-link bundle at 2 ms, then pool exhaustion) and
       ``edge`` (eight 2-link bundles at 2 ms), both to be set at the edge of
       the receive region (see N1)
   * - R2
     - An LCP frame released as (link, control) pops another fragment's
       descriptor from the link's FIFO, and every later packet of the bundle
       carries the wrong payload.
     - high
     - Every release names the frame's own head block, and control frames
       keep their own chains.
     - ``control`` (LCP between two fragments of one link with 0.5 ms of
       differential delay)
   * - R3
     - A 2-link bundle's B fragment holds the single release queue for 2 ms,
       and a 14-link bundle behind it overflows.
     - high
     - Reassembly per bundle, and only complete packets enter the egress
       queue, in completion order.
     - ``workload`` (a 2-link and a 14-link bundle at full load in both
       directions)
   * - R4
     - A 2-link bundle's packet holds the head of one staging ring for 2 ms,
       the other bundle's links go idle and its packets overflow staging.
     - high
     - One staging list per bundle, and the fragmenter serves every list with
       a packet and a member link with room. The specification states the
       transmit region.
     - ``workload``, kept inside the transmit region (see N2)
   * - R5
     - A peer's IPCP Configure-Request arrives as MP fragments, has no
       EtherType and is dropped, so IPCP never opens.
     - high
     - Reassembled packets of other protocols go to the host in ``0x88B5``
       frames tagged with their bundle, and the host can send NCP frames on a
       bundle.
     - ``control`` (IPCP from the far end as MP fragments, and from the host
       to the bundle)
   * - R6
     - The loss timer expires in the cycle in which the expected fragment is
       ingested, so it is stranded and later read as a phantom fragment
       WINDOW numbers on.
     - high
     - The release test sees the ingest write to its slot, and a fragment
       whose number the release passes in that cycle is rejected and freed.
     - Resequencer pipeline model, and ``sequence`` (a fragment aimed at the
       loss timer's expiry)
   * - R7
     - After 2,101 fragments on link 0 only, link 1's last number 100 reads
       as later than the expected 2201 with 12-bit numbers, so 2201 is
       declared lost.
     - medium
     - A per-link ahead flag, set when the link delivers a number beyond the
       expected one and cleared when the release passes it.
     - Resequencer message model, and ``sequence`` (link 9 idle while link 8
       crosses the 12-bit wrap, then 0.4 ms late)
   * - R8
     - 337 µm per side around a 2.05 mm core need a 2.73 mm die, and a
       2.6 mm die leaves a 1.93 mm core at 60% utilization.
     - medium
     - A 2.73 mm die, with 26 pad slots per side against 23 on the west.
     - CI floorplan check (utilization, pad sides), and the die area goal at
       RTL freeze
   * - R9
     - Two 685 µm columns of 2P macros leave the east column at most 683 µm,
       about 425 µm after halos and the engine band, too narrow for macros.
     - medium
     - All ten SRAMs in one block in the centre and west, north of the
       keep-out, and only logic in the east column.
     - CI floorplan check (legal macros, keep-out), and the placed design's
       picture
   * - R10
     - SRAM clock pins 1 ns ahead of the read flops are 1 ns of skew, against
       0.6 ns.
     - medium
     - No advance. The read path keeps about 1.0 ns after clock-to-output,
       setup and uncertainty, and hold into the SRAM inputs is met with delay
       cells.
     - Skew script with the SRAM clock pins included, and sign-off timing at
       both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 18 40

   * - #
     - Case
     - Status
     - Covered by
   * - 1
     - A frame's status reaches the resequencer while its last word still
       waits for the pool writer, so release could hand out a chain that is
       not yet written.
     - Not built yet. The pool writer raises the written flag, and the
       resequencer that waits for it is not in the RTL yet.
     - ``clocks`` (sixteen links ending fragments in the same bit)
   * - 2
     - A bundle loses its last working link while packets for it wait in
       staging or keep arriving.
     - Fixed. Staged and new packets are discarded and counted in 127.
     - ``errors`` (the only link of a backed-up bundle disabled with packets
       staged)
   * - 3
     - A link is disabled or reset in mid-frame, and its engine's clock stops
       with a request pending or a partial chain allocated.
     - Fixed. The engine finishes or cancels its request and returns the
       chain before its clock gate closes.
     - ``resets`` (link reset and link disable in mid-frame, with every block
       free afterwards)
   * - 4
     - After a reset the expected number is unknown, and a peer that
       restarted its numbering sends only numbers that read as old.
     - Not built yet. Learning and resynchronization are in the message
       model, and the resequencer RTL is not in the tree yet.
     - Resequencer message model, ``resets`` (bundle reset in mid-traffic) and
       ``domains`` (datapath reset near number 9,000,000)
   * - 5
     - A reset of the RMII domain alone leaves FIFO pointers that disagree,
       and stale or partial frames cross.
     - Fixed. Both pointers of both FIFOs clear on both sides, each end stays
       closed until the other is out of reset, and data up to the next start
       of frame is dropped.
     - ``domains`` (RMII domain reset while frames pass both ways)
   * - 6
     - A window of 32 cannot absorb 2 ms on a 16-link bundle: with equal
       256-byte fragments the worst alignment puts 45 numbers ahead of the
       expected one, and shorter fragments put more.
     - Fixed in the specification, which allows ``WINDOW`` 64 or 128 only.
       The resequencer RTL is not in the tree yet.
     - ``skew`` (mixed packet lengths at 2 ms), and a synthesis at both window
       sizes

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A 16-link bundle at 2 ms with 256-byte fragments and 1,500-byte
       packets, its latest member first in each round, holds
       15 × 768 + 1,502 = 13,022 bytes, 407 blocks against 384. The estimate
       of 9.7 KB left out the fragment that the other links send while the
       late fragment is still on its line.
     - high
     - None in hardware, since the pool size is fixed. The specification
       states the region, which at 2 ms and 256-byte fragments covers packets
       up to 766 bytes in any bundle mix, and 1,500-byte packets at 192-byte
       fragments on one bundle. Still open, because the requirement to absorb
       2 ms at 256-byte fragments holds only for those packets.
     - ``skew`` with link 0 late, so that the peer's ties favour the late
       link, and ``edge`` at 766-byte packets
   * - N2
     - The R4 case at full load with 1,500-byte packets on both bundles. The
       2-link bundle keeps about 1,351 bytes in staging while the 14-link
       bundle's next 1,536-byte packet arrives, 3,129 bytes against 2,048.
     - medium
     - None in hardware. The specification states the transmit region, and
       the run for R4 uses packets of at most 474 bytes on the small bundle.
     - ``workload`` within the region, and a run beyond it that counts
       staging full drops
   * - N3
     - The host sends five register reads while the egress sends 1,500-byte
       packets. The fifth finds four replies queued and is dropped without a
       reply, although every request was to get one.
     - low
     - The interface limits the host to four requests without replies.
     - ``registers`` with five requests in flight, expecting four replies
