Ruidoso-IWF design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review
later worked six cases at limits and resets through the plan. The project's
own findings, from deriving the sizes and margins of the specification and
from checking the resequencer, follow the two reviews.

Each row gives the failing case, its severity, the fix or the reason for none,
and what covers it. Testbench runs are named as you select them,
``+test=NAME``, and the column names them as the testbench now stands. All
eleven runs pass on the RTL in the whole sign-off run of release 1.0, and its
gatesim check passes them on the synthesized and the final netlist from four
starts each, 88 runs in all (run record *Closure and release 1.0*). The
resequencer models are described in *Resequencer models*.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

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
       the descriptor SRAM. The specification states the receive region,
       which is smaller than the plan assumed (N1).
     - ``+test=skew`` (passes): a 16-link bundle with one link 2 ms late at
       the 766-byte edge of the receive region, then 1,500-byte packets of
       mixed length, then pool exhaustion counted and recovered. The worst
       alignment with 1,500-byte packets is outside the region and is not
       met (N1).
   * - R2
     - An LCP frame released as (link, control) pops another fragment's
       descriptor from the link's FIFO, and every later packet of the bundle
       carries the wrong payload.
     - high
     - Every release names the frame's own head block, and control frames
       keep their own chains.
     - ``+test=control`` (passes): LCP between two fragments of one link
       with 0.5 ms of differential delay
   * - R3
     - A 2-link bundle's B fragment holds the single release queue for 2 ms,
       and a 14-link bundle behind it overflows.
     - high
     - Reassembly per bundle, and only complete packets enter the egress
       queue, in completion order.
     - ``+test=mix`` (passes): a 2-link and a 14-link bundle at full load in
       both directions, with no loss and no idle link
   * - R4
     - A 2-link bundle's packet holds the head of one staging ring for 2 ms,
       the other bundle's links go idle and its packets overflow staging.
     - high
     - One staging list per bundle, and the fragmenter serves every list with
       a packet and a member link with room. The specification states the
       transmit region. At 128-byte fragments its edge is a 14-link bundle
       with 1,500-byte packets beside a 2-link bundle with packets of up to
       474 bytes, or eight 2-link bundles with packets of up to 410 bytes.
       1,500-byte packets on both bundles are outside it (N2).
     - ``+test=mix`` (passes) at that edge, 474-byte and 1,500-byte packets
       in fragments of 119 and 108 bytes, and ``+test=errors`` (passes)
       beyond it, staging full counted in 124
   * - R5
     - A peer's IPCP Configure-Request arrives as MP fragments, has no
       EtherType and is dropped, so IPCP never opens.
     - high
     - Reassembled packets of other protocols go to the host in ``0x88B5``
       frames tagged with their bundle, and the host can send NCP frames on a
       bundle.
     - ``+test=control`` (passes): IPCP from the far end as MP fragments, and
       from the host to the bundle
   * - R6
     - The loss timer expires in the cycle in which the expected fragment is
       ingested, so it is stranded and later read as a phantom fragment
       ``WINDOW`` numbers on.
     - high
     - The release test sees the ingest write to its slot, and a fragment
       that arrives after the release has passed its number is rejected and
       freed.
     - The pipeline model (passes), and ``+test=sequence`` (passes). A
       bisection between one and two loss-timer units finds the last offset
       at which fragment n+1 is still released, where its ingest meets the
       release test that would declare it lost. A try at that offset must
       end released and one a cycle later rejected, or the run fails (1,522
       and 1,523 cycles after n+2 in every run). A runt frame counted on a
       link outside the bundle keeps n+1's close from waiting for the
       descriptor SRAM, so every try at one offset lands in the same cycle.
       With the same-cycle bypass taken out of a copy of the resequencer, the
       run fails. The model's case of ingest and release on one slot runs as
       well.
   * - R7
     - After 2,101 fragments on link 0 only, link 1's last number 100 reads
       as later than the expected 2201 with 12-bit numbers, so 2201 is
       declared lost.
     - medium
     - A per-link ahead flag, set when the link delivers a number beyond the
       expected one and cleared when the release passes it.
     - ``+test=sequence`` (passes): link 9 idle while link 8 crosses the
       12-bit wrap, then 1 ms late. The message model (passes) reaches its
       cover for the wrap.
   * - R8
     - 337 µm per side around a 2.05 mm core need a 2.73 mm die, and a
       2.6 mm die leaves a 1.93 mm core at 60% utilization.
     - medium
     - The die is the core plus 674 µm. Sized from the RTL freeze netlist at
       53%, the core is 2,471 µm and the die 3,145 µm, with room for 31 pad
       cells per side against 23 on the west.
     - The floorplan check in CI (utilization, pad sides), 53.23% on the
       release 1.0 layout. The die area of 9,891,025 µm² is locked as a goal
       with the outline at RTL freeze, and the release layout has exactly
       that area.
   * - R9
     - Two 685 µm columns of 2P macros leave the east column at most 683 µm,
       about 425 µm after halos and the engine band, too narrow for macros.
     - medium
     - All ten SRAMs in one block in the centre and west, north of the
       keep-out, and only logic in the east column.
     - The floorplan check in CI (legal macros, keep-out), and the placed
       design's picture
   * - R10
     - SRAM clock pins 1 ns ahead of the read flops are 1 ns of skew, against
       0.6 ns.
     - medium
     - No advance. The read path keeps about 1.0 ns after clock-to-output,
       setup and uncertainty, and hold into the SRAM inputs is met with delay
       cells.
     - The clock check, which counts the SRAM clock pins as sinks: 0.36 ns
       of skew on ``core_clk`` at the slow corner and 0.20 ns at the fast
       corner on the release 1.0 layout. Its sign-off run meets setup
       (+0.259 ns) and hold (+0.098 ns) in every mode at both corners, with
       hold buffers at 0.87% of the cell area.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 38 27

   * - #
     - Case
     - Outcome
     - Covered by
   * - 1
     - Sixteen links close fragments in the same bit. The last one's status
       reaches the resequencer while its last word and descriptor still wait
       for the pool writer, so release could hand out a chain that is not yet
       written.
     - Handled. The resequencer ingests only a status whose frame the pool
       writer has reported written, and discards the status of a frame that
       the pool writer dropped.
     - ``+test=clocks`` (passes): sixteen fragments closing in the same bit,
       six rounds. The pipeline model (passes, and fails as it must without
       the written flag, M2).
   * - 2
     - A bundle loses its last working link while a large packet for it sits
       in staging, and the other bundles are starved of staging.
     - Handled. The fragmenter discards the staged packets of a bundle that
       is disabled or has no enabled member link, block by block, and counts
       them in 127. New packets for it are discarded the same way.
     - ``+test=errors`` (passes): the only link of a backed-up bundle
       disabled with packets staged, the other bundle going on
   * - 3
     - A link is disabled or reset in mid-frame, and its engine's clock stops
       with a pool request pending or a partial chain allocated, so the pool
       drains.
     - Handled. The engine completes its pending request and sends an abort
       that returns the partial chain before it goes idle. Its clock gate is
       enabled by the link enable and the enable one cycle late, the busy
       flag and the busy flag one cycle late, the link reset and the
       datapath reset.
     - ``+test=resets`` (passes): a link reset and a link disable in
       mid-frame, with all 384 blocks free afterwards
   * - 4
     - After a datapath reset the expected number is 0 while the peer goes on
       from 9,000,000 with 24-bit numbers, so every fragment reads as old for
       about an hour.
     - Fixed. Every bundle is learning after a reset and takes the expected
       number from its first fragment. With an empty window it also learns
       again when the link with the newest number goes back, when a fragment
       lies beyond the window, or when an old fragment arrives after a whole
       loss-timer period of old fragments only (N5). Learning clears every
       one of these causes, and the end of a run of old fragments wins over
       the loss timer (N6).
     - ``+test=domains`` (passes): a datapath reset near 9,000,000, delivery
       again within four loss-timer periods. ``+test=resets`` (passes): a
       bundle reset in service. ``+test=model`` (passes): the peer's restart
       on the newest link and on the other link.
   * - 5
     - A reset of the RMII domain alone leaves the FIFO pointers of the two
       sides apart, so stale words or a stale frame cross.
     - Handled. A reset of either side clears both pointers of both FIFOs,
       each end stays closed until the other side is out of reset, and the
       classifier drops every entry up to the next start of frame.
     - ``+test=domains`` (passes): ten RMII domain resets, each followed by a
       read 40 to 940 ns after the reset write, refused or answered whole
   * - 6
     - A window of 32 cannot hold a 16-link bundle with one link 2 ms late
       when a short last fragment overtakes, so a fragment inside the 2 ms
       is declared lost.
     - Handled. ``WINDOW`` is 64 or 128, and 64 was chosen after the first
       synthesis (71,614 cells).
     - ``+test=skew`` (passes) with 1,500-byte packets of mixed length at
       2 ms, and the run record *First synthesis and the choice of WINDOW*

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A 16-link bundle at 2 ms with 256-byte fragments and 1,500-byte
       packets, its latest member first in each round, holds
       15 × 768 + 1,502 = 13,022 bytes, 407 blocks against 384. The plan's
       9.7 KB left out the fragment that the other links send while the late
       fragment is still on its line.
     - high
     - None in hardware, since the pool size is fixed. The specification
       states the receive region: at 2 ms and 256-byte fragments every bundle
       mix is lossless for packets of up to 766 bytes. 1,500-byte packets
       need 192-byte fragments, or at most 1.8 ms. In the worst alignment the
       requirement to absorb 2 ms at 256-byte fragments with 1,500-byte
       packets is not met. It stays open as the
       sign-off pending row ``pool_2ms_worst_alignment``.
     - ``+test=skew`` (passes): 766-byte packets with the late link first in
       every round and no loss, then 1,500-byte packets at the E1 rate with
       no loss only because the far end spreads its fragments by queue depth,
       then the pool run out with the drops counted in 64 + l. No run holds
       the worst alignment with 1,500-byte packets, which would lose frames.
   * - N2
     - The R4 case at full load with 1,500-byte packets on both bundles. The
       2-link bundle keeps about 1,351 bytes in staging while the 14-link
       bundle's next 1,536-byte packet arrives, 3,129 bytes against 2,048.
     - medium
     - None in hardware. The specification states the transmit region and
       the shaping per VLAN that the host must keep.
     - ``+test=mix`` (passes) at the edge, ``+test=errors`` (passes) beyond
       it
   * - N3
     - The host sends five register reads while the egress sends 1,500-byte
       packets. The fifth finds four replies queued and is dropped without a
       reply.
     - low
     - The interface limits the host to four requests without replies.
       Release 1.1 also counts each dropped request in counter 123, so the
       host can tell it from a frame lost on the wire (ECO 1).
     - ``+test=skew`` (passes): five requests behind a 1,500-byte packet
       while the window's release backs up the egress. The four reads of
       counter 126 are answered, each counting the requests executed before
       it. The fifth, a write of ``BUNDLE_TIMER`` 0, gets no reply and has no
       effect, and counter 126 does not count it. Release 1.0's bench checks
       that 123 does not count it either; release 1.1's bench (the ECO's test
       patch) checks that 123 rises by exactly one, and fails on the release
       1.0 RTL. With the four-reply limit taken out of a copy of the register
       unit, the run fails.
   * - N4
     - A 2-link bundle at 2 ms with 256-byte fragments of all-ones data. The
       late fragment takes up to 1.26 ms on its line, so the wait is up to
       3.26 ms, and the first reset value of ``BUNDLE_TIMER`` declared it
       lost after 2.99 ms.
     - medium
     - Fixed. The reset value of ``BUNDLE_TIMER`` is 373, which covers
       3.26 ms, and the specification gives the rule for other delays.
     - ``+test=registers`` (passes) reads the reset value. No run aims at
       the worst zero insertion.
   * - N5
     - The peer restarts its numbering and then sends only on links other
       than the one that delivered the newest number. Every fragment reads as
       old and is rejected, the window stays empty and nothing lands beyond
       it, so the bundle never learns again. With 24-bit numbers that lasts
       until the new numbers reach the old expected one, up to about
       70 minutes.
     - medium
     - Fixed. A bundle with an empty window also learns again when an old
       fragment arrives after a whole loss-timer period of old fragments
       only. A single late fragment followed by silence never does this.
     - ``+test=model`` (passes): a restart on the link that did not deliver
       the newest number, while the newest link stays idle, is rejected for
       about one loss-timer period and then delivered. Both models hold the
       rule and pass (M1 of *Resequencer models*). The same run plays a
       restarted peer that sends two fragments within one loss-timer period
       and pauses for three periods: nothing is lost in the pause, and the
       next fragment is rejected with one loss before the bundle learns
       again.
   * - N6
     - A run of old fragments has lasted a whole loss-timer period, and then
       a fragment is stored. The store ends the run, but the loss timer,
       which holds at its limit, marks the run expired again. The next old
       fragment, however late and on whichever link, sends the bundle back to
       learning and costs one lost fragment.
     - medium
     - Fixed. A store, a learn, a fragment beyond the window, a return to
       learning or the end of a bundle reset ends the run and wins over the
       timer in the same cycle. The assertion ``stale_consistent`` allows an
       expired run only while the run lasts.
     - A unit simulation of the resequencer, which failed at all eight
       alignments of the store against the release turn and now passes at
       all eight, and the ``model`` run, which fails on the resequencer from
       before the fix. The models pass with and without the fault (M3 of
       *Resequencer models*).

ECO 1, release 1.1
------------------

Release 1.1 counts in counter 123 every register request that the
configuration unit drops without a reply, and changes nothing else. The change
was worked through the release 1.0 netlist before the layout work. It reads
five register outputs: the classifier's ``config_request`` and
``count_ethertype_drop``, and the configuration unit's ``request_valid`` and
``reply_count[2:0]``. A request is refused when it arrives while
``request_valid`` is set or ``reply_count`` is 4. It drives one pin: the input
of the buffer by which ``count_ethertype_drop`` reaches counter 123's pending
count, which then takes the ethertype drop or a refused request. It needs
three cells (a NOR2 for the low count bits and two AND-OR gates, A21O), no
flop, and no change to the clock trees, scan chains, ports or pins. Six
existing nets gain or lose a pin, and three nets are new.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A refused request and an ethertype drop in the same cycle would add
       only one event to counter 123.
     - low
     - None needed. The classifier raises ``config_request`` and
       ``count_ethertype_drop`` from one decision about one frame, under
       opposite results of its format test, so they are never high in the
       same cycle.
     - The equivalence proof of the ECO netlist against the patched RTL
       (passes), which ORs the two events as the netlist does
   * - E2
     - Counter 123's pending count holds three events between updates, and
       refused requests could arrive faster than the other events.
     - low
     - None needed. A refused request is one host frame, like every other
       event of counter 123, so the counter still sees at most one event per
       minimum Ethernet frame (786 core cycles), as before.
     - Reasoning only. No run sends refused requests back to back at the
       frame rate.
   * - E3
     - A new cell on the counter path could break timing or hold in a test
       mode.
     - low
     - None needed. The new paths run from five registers of ``clk_group2``
       to counter 123's pending count on ``clk_group1``, both branches of
       ``core_clk``, through two gates and about 0.6 mm of wire.
     - The ECO's timing with sign-off's extraction and the release 1.1
       sign-off, in every mode at both corners (both pass, with every worst
       slack equal to release 1.0's)

Release 2.0
-----------

Release 2.0 clocks registers only in cycles in which they can take a new
value (specification, section Clock gates). The plan was reviewed by a
reviewer who had no part in it and worked only from the requirements and the
plan. The review worked the cases that the release asks for: a line bit in
the cycle in which an engine's gate closes, a link reset or disable while
gated, reset release with gates closed, a register write in the first cycle
after reset, and shift and capture in each group. The bench is locked for
this release, so a finding that needs a new bench run stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A line edge in the cycle in which a receive engine's last handshake
       ends, or right after a status pulse, could find the gate closed.
     - none
     - None needed. The edge detector runs on the free clock and the edge
       opens the gate by its own term, in the same cycle as the handshake.
     - Reasoning, and the locked bench (every run passes)
   * - G2
     - The plan used two readings of "the gate opens for cycle N", under one
       of which a pulse would last two cycles and count twice.
     - medium
     - The plan states the convention: a request in cycle N lets the flops
       load at the edge that ends N, and a pulse raises its own request, so
       it lasts exactly one cycle.
     - The gating proof on both engines (section Clock gates) and the
       locked bench's counter checks
   * - G3
     - A receive engine might miss a link reset or disable, or a
       re-enable, while its gate is closed.
     - none
     - None needed. The link reset and every difference between the link
       enable and its two settle stages open the gate, and the engine
       restarts its hunt on the settle edges.
     - The locked bench (``+test=resets``) and the gating proof
   * - G4
     - An abort due after a disable or a late word grant had no term in the
       enable table, so the engine could freeze with its partial chain.
     - medium
     - The table now names it. The close or abort is due from the cycle of
       the disable or of the grant, and the pool writer term covers it
       until its grant.
     - The locked bench (``+test=resets``, the pool whole afterwards) and the
       gating proof
   * - G5
     - A transmit link reset between bit enables, with no fetch state,
       seemed to find the gate closed, so the engine would send no abort.
     - high as read, none in the design
     - The plan's wording was wrong. The stop term is on in every cycle of a
       disable or link reset unless the engine is already quiet from one
       within the last two bits, and the quiet count then cancels the frame
       at the next bit.
     - The gating proof on the transmit engine and the locked bench
   * - G6
     - A transmit disable shorter than one bit could go unseen.
     - none
     - None needed, for the same reason as G5.
     - The gating proof
   * - G7
     - A queue word asked for before a disable or link reset could be taken
       after it.
     - none
     - None needed. The engine takes a word only with its request pending,
       the stop clears the request, and the engine fetches nothing for two
       bits. The plan now says so.
     - The gating proof
   * - G8
     - "At rest" was not defined for the transmit bit term.
     - low
     - The plan now says idle with the pin at 1.
     - Text only
   * - G9
     - Release of a pad or datapath reset with the gates closed.
     - none
     - None needed. Every gate is open while the datapath reset is asserted.
     - The reset check (RTL and netlist, every gate enable known after reset)
   * - G10
     - After a reset that is released with ``e1_rx_clk`` high, the
       synchronizer output rises from its reset value 0 while the edge flop
       holds 0, so the engine takes one line bit that the line did not send.
     - low
     - Open. Release 1.x behaves the same. The bit is taken while the engine
       hunts, so at most it shifts where the hunt looks, one bit before a
       real flag. Resetting the edge flop to 1 would remove it, but no run of
       the locked bench can show the change.
     - Reasoning only. Needs a new bench run, so it stays open for this
       release.
   * - G11
     - The reset style of the engines was not stated.
     - low
     - The plan states that the engines reset asynchronously and why the
       gate stays open in the datapath reset.
     - Text only
   * - G12
     - A synthesis gate's enable could be unknown after reset in the netlist
       while the RTL, which keeps the old value on an unknown enable, hides
       it.
     - medium
     - The reset check reads the enable of every gate cell in the netlist,
       2,163, as well as of every ``clock_gate`` in the RTL, and
       fails on any unknown one.
     - The reset check on the netlist, and its self-test with one undriven
       enable
   * - G13
     - A register write in the first cycle after reset, behind a synthesis
       gate.
     - none
     - None needed. The write flag is cleared by the reset, so the latch
       holds a known 0, and the bank loads at the end of the first cycle in
       which the flag is set. No register request can arrive in the first
       cycle after a pad, datapath or RMII reset (section Resets).
     - Reasoning, and the reset check
   * - G14
     - A gate whose test enable was left unconnected still shifts whenever
       its functional enable happens to be 1.
     - low
     - Synthesis leaves the test enable of its gates low, and the core
       netlist step connects every one to ``scan_en``, failing on a gate
       without the pin. The scan flush runs every chain through the final
       netlist.
     - The scan flush on the final netlist
   * - G15
     - "As it did behind the enable multiplexer" is wrong for engine flops,
       which had none.
     - low
     - Reworded. Capture results differ from release 1.x, and test patterns
       must be generated for this netlist.
     - Text only
   * - G16
     - The clock reaches a gate earlier than its flops, so an enable has
       less than a period, which synthesis, with ideal clocks, does not see.
     - medium
     - Sign-off times every gate's enable as a clock gating check in every
       mode at both corners on the routed layout, with the real tree.
     - Sign-off's slack check (see the release 2.0 run record)
   * - G17
     - No equivalence proof can show that an engine's clock request covers
       every cycle in which one of its registers changes, since the RTL has
       the gate on both sides.
     - medium
     - A formal check proves, for each engine clocked in every cycle, that
       no register and no output changes in a cycle without a clock request.
       It first found the transmit engine's ``plan_due`` loading on a
       disabled line at rest, which now loads only after a bit that the
       engine takes. Five receive registers still change there and are read
       only after a requested edge, so the receive engine behind its gate is
       also proved equal at its outputs to itself clocked in every cycle.
     - ``make gate_proof`` (passes, in the project checks and CI); with one
       term taken out of each engine's clock request on a copy, the register
       proof fails with a counterexample
   * - G18
     - The plan said both that synthesis gates only registers on a port's
       clock and that its gates sit behind engine gates.
     - low
     - Reworded: a port's clock, directly or through a gate of the RTL.
     - Text only
   * - G19
     - The datapath reset term of an engine gate changes asynchronously.
     - low
     - The plan gives the reason it is harmless: every register behind the
       gate is cleared by the same reset.
     - Text only
   * - G20
     - Sign-off might not time the gate cells' enables.
     - low
     - The kit's Liberty marks ``sg13g2_slgcp_1`` as an integrated clock gate
       with setup and hold on ``GATE`` and ``SCE``, so the timer infers a
       clock gating check on every gate.
     - Sign-off's slack check
   * - G21
     - Glitches, enables from another domain, the resequencer's existing
       gates.
     - none
     - None needed. The gates are latch based, and every core gate's enable
       comes from the core clock.
     - The crossings check

Release 3.0
-----------

Release 3.0 is the next base layer: release 2.0's function with the receive
edge fix (G10), spare cell groups for changes in the metal layers alone
(specification, section Spare cells), and new bench cases. The plan for both
was reviewed by a reviewer who had no part in it and worked only from the
requirements and the plan. The review worked these cases: a flop added to
the resequencer's release path, one behind a line engine's clock gate and one
on the RMII clock, a spare flop's clock and reset taken in a metal-only
change, the scan chains and the capture mode with spares present, and each
reset released with the line clock high. Its findings are R1 to R19. The rows
from release 2.0 that this release closes come first, and R20, the
project's own, was found after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G10
     - After a datapath reset released with ``e1_rx_clk`` high, an enabled
       receive engine took one line bit that the line did not send.
     - low
     - Both flops of the line synchronizer's clock bit and the edge flop
       reset to 1. Release 2.0's proposed fix, the edge flop alone, was
       wrong, because the synchronizer passes two low samples after the
       release.
     - ``make edge_proof`` (in CI and the project checks), whose self-test
       fails on release 2.0's reset values and on the edge flop alone;
       ``+test=resets`` and ``+test=domains`` release every reset with the
       line clock held high, and release 2.0's RTL fails ``+test=domains``
   * - E2
     - Register requests refused back to back at the frame rate.
     - low
     - None needed in the design.
     - ``+test=skew`` sends twelve requests behind a 1,500-byte packet:
       four replies, eight refused with no effect, counter 123 up by exactly
       8. It fails on a copy without the refusal count and on one that
       allows a fifth reply
   * - R1
     - The 400 µm reach took the average output resistance and the first
       percentile of slack. On the slower edge a detour at 300 µm already
       costs 1.32 ns, and the release loop has under 0.5 ns.
     - high
     - The plan now gives the reach on the slower edge (95% of endpoints at
       400 µm) and states that a change on the release loop or the counters'
       selection fits only within about 100 µm or needs a new base layer.
       No groups were added.
     - Open in part. No trial change has been timed in sign-off. The first
       change after release 3.0, F1 and F2 of release 3.1, took a new layout
   * - R2
     - A spare flop's clock and reset connections add wire and load to a
       leaf, which can break skew or hold, and no leaf keeps a free load.
     - medium
     - The integration notes require the clock, reset, hold and project
       clock checks after such a change. No free load is reserved.
     - Open. The checks run on the change when it is made
   * - R3
     - Nothing recorded the masks of release 3.0, so a metal-only change
       could be compared with a rebuild that differs from them.
     - high
     - ``make layer_digest`` records a SHA-256 of each layer, cell
       definition, cell's instances, the DEF's components and each supply
       net. Release 3.0's digest is committed with its generator, and a
       second build from the same commit gave the same digest.
     - ``make metal_only`` and its self-test (a moved cell, a TopMetal1
       shape, a changed cell, a moved component or supply stripe fail; a
       Metal3 shape and a Via2 pass)
   * - R4
     - The planned XOR left out the top vias and the pad openings, and a
       comparison of cells alone would pass a change to the supply wiring.
     - medium
     - Every layer but Metal1 to Metal5 and Via1 to Via4 is compared, and so
       are the supply nets.
     - ``make metal_only-selftest``
   * - R5
     - A metal-only change cannot add antenna diodes.
     - medium
     - The integration notes allow layer jumps only. No diode spares are
       placed.
     - Open. Sign-off's antenna check on the change
   * - R6
     - The mix has no one-stage OR or AND, no delay cell, no clock buffer
       and no clock gate, so some changes need two spares in series.
     - medium
     - None in this release. The mix covers the changes that releases 1.1
       and 3.0 needed.
     - Open
   * - R7
     - A flop added behind an engine's gate may need a new term in the clock
       request, and the engine proofs and the equivalence must be rerun.
     - medium
     - The integration notes list these steps for a metal-only change.
     - Open until a change uses them
   * - R8
     - A used spare flop is on no chain, so it is an X source in capture.
     - medium
     - The integration notes require the patterns to mask what it reaches.
       No capture patterns exist for any release yet.
     - Open
   * - R9
     - Spare flops stay at X in every simulation, and carry no dont_touch.
     - low
     - None. Their outputs are open, so no check sees the X, and the spare
       check fails on any spare removed, resized or moved.
     - ``make spares``
   * - R10
     - Only the formal check covered G10, and no bench run released a reset
       with the line clock high.
     - medium
     - ``make edge_proof`` runs in CI and the project checks, and two bench
       runs release every reset with the line clock high.
     - As for G10
   * - R11
     - The plan's reason why a pad reset gave no phantom bit was inverted.
     - low
     - Reworded: a pad reset clears the enables, and the write that enables
       a link again comes microseconds later.
     - Text only
   * - R12
     - The line sampling text named one synchronizer flop and was loose
       about the settle stages.
     - low
     - Reworded: both flops of the clock bit and the edge flop reset to 1,
       and the proof is stated against the second settle stage.
     - ``make edge_proof``
   * - R13
     - The plan did not say how the reset-to-1 flops are built.
     - medium
     - The plan now says: ``sync_2ff`` takes a reset value, and synthesis
       builds the flops as reset scan flops with inverted storage.
     - The scan flush, sign-off's crossings check and the reset check on
       release 3.0's netlist
   * - R14
     - The specification gave scan group 1's chains 2,906 flops, the
       integration notes 2,890.
     - medium
     - The specification now gives 2,890, the length on release 3.0's
       layout.
     - ``make check_floorplan`` (chains 3 and 4, 2,890 flops each)
   * - R15
     - The spare area shares did not agree with the utilization rise.
     - low
     - Recomputed on release 3.0's layout: 1.42% of the standard cells for
       the spares, 1.64% with their ties.
     - ``make spares``
   * - R16
     - The plan did not say how the reach is measured, where the check runs,
       or why 75 groups.
     - low
     - The check measures Manhattan distance on the routed layout, in the
       project checks, and on the global placement in CI. The 75 groups
       are the count that the 300 µm tiles give with some tiles empty.
     - ``make spares``, CI
   * - R17
     - The mix is not checked against a change made in every engine.
     - low
     - None.
     - Open
   * - R18
     - A spare flop on the RMII clock has no checked reset leaf nearby, and a
       synchronizer built from spares would not be seen by the crossings
       check.
     - medium
     - The integration notes require a new synchronizer to be declared to
       the crossings check and the port budgets to be rerun.
     - Open until a change uses them
   * - R19
     - The list of checks to rerun after a metal-only change was short.
     - low
     - The integration notes now require the whole sign-off run and every
       project check.
     - ``make signoff`` on the change
   * - R20
     - The pool writer can wait on the free list while it returns an aborted
       frame's chain, at about four cycles a block. In a scratch run with
       long aborts on fifteen links, link 8's close waited 1,131 cycles,
       while the specification's round of at most 240 cycles is what keeps
       an engine from overrunning its word (one byte every 320 cycles).
     - medium
     - Open. Found while looking for a test of mutant survivor 91, outside
       the review. No run receives on one link while many others abort long
       frames, so whether an engine can lose a word is not known.
     - Open. Needs a bench run of that case

Release 3.1
-----------

Release 3.1 mends two faults of the resequencer and is a new layout, since the
mend did not fit the spare cells of release 3.0. The rows below are the
project's own, from the faults, the documents and the layout of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A peer restarts its numbering while a fragment is still on the other
       link. Its first new fragment, from the link with the newest number,
       marks the bundle to learn again, and the old fragment then arrives
       and is stored. The store cleared the mark, so the bundle rejected the
       peer's fragments for a loss-timer period.
     - medium
     - A store leaves the mark standing, in the RTL and in both models.
     - ``+test=model`` in both forms (the old fragment empties the window,
       or a later one does after it is lost), which release 3.0's RTL fails;
       the message model's check Restart on the newest link (M4)
   * - F2
     - ``BUNDLE_TIMER`` written below the time already waited did not
       expire until the 12-bit count wrapped, 35.9 ms later.
     - medium
     - The timer expires at any count at or above the limit, in a wait and
       in a run of old fragments.
     - ``+test=model``: the limit lowered to 5 after 20 units, which release
       3.0's RTL fails, and raised to 30, timed within its unit
   * - F3
     - The lossless region's window condition took the average fragment
       length. Fragments of 64 and 256 bytes in turn met it and still put
       a fragment beyond the window.
     - medium
     - The condition now takes the shortest fragment (specification,
       section Resequencer window). The design is unchanged, and 2 ms at
       256-byte fragments leads by 46 of the 63 allowed.
     - Open in part. The second phase of ``+test=skew`` lies outside the new
       condition and passes only by the order of its lengths, and no run
       sits at the edge that the interface names
   * - F4
     - A fragment later than the loss timer during a run of old fragments
       marks the bundle to learn again long after the window emptied, and
       its packet can leave after later ones (models, M5).
     - low
     - None. The case is outside the lossless region, whose loss timer
       condition the interface states, and the interface says that such a
       packet can leave late.
     - Open. No directed test
   * - F5
     - The first layout of release 3.1 put a repair inverter where the gap
       between the SRAM columns meets a back-to-back gap, 413 µm from the
       nearest spare of one kind.
     - low
     - The column gap's blockage runs through both back-to-back gaps.
     - ``make spares``
   * - F6
     - Register clock pins over the 150 ps limit at the typical corner: one
       register moved off a sagging rail by repair, 287 µm from its leaf,
       and one whose gated bank's clock the router took 2.2 mm round the
       SRAM block.
     - low
     - The flow returns a moved register to its leaf or joins it to a
       nearer one of its tree, and the routed ECO buffers a clock pin over
       0.23 ns at the slow corner beside its register.
     - Sign-off's ``clocks`` check
