Resequencer models
==================

The resequencer's protocol is checked in two Murphi models before and beside
its RTL. The message model follows numbered fragments from the peer over the
links into one bundle's window and out of it, and asks whether the numbering
rules (window, ahead flags, loss timer, learning and resynchronization) hold
for every order in which the links deliver. The pipeline model follows the
same bundle through ingest, release and reassembly clock by clock, with the
status registers, the window, the job queues, the packet state, the egress
queue, the descriptors and the free list, and asks whether every pool block
stays accounted for and every packet leaves whole and in order. Both models
are small, two links and a handful of fragments, which is the smallest size
at which two links can race for one slot and numbers can wrap.

The models describe the resequencer as the *Ruidoso-IWF specification*
states it in its sections Resequencer and reassembly and Special cases. Where
the RTL and a model differ, the specification decides, and the difference is
a fault of one of them. Both models hold all three rules by which a bundle
learns again, including the one for a run of old fragments (M1).

Running the models
------------------

``make model`` translates each model with rumur into C, compiles it with
``-O2 -mcx16`` and runs the verifier on four threads. It runs both models even
when the first one fails, prints each model's result and state count, and
fails if either model fails or runs longer than five minutes. The full output
of each run, with the error trace of any failure, is in
``build/model/NAME.log``. The target is not part of CI.

The message model is checked with deadlock detection of the stuck kind, so a
state without any successor is an error. The pipeline model uses the
stuttering kind, because its clock rule always has a successor and a stuck
pipeline shows as a state that only repeats itself.

Every field that no later step reads is undefined (``undefine``) as soon as it
goes idle: a free block's descriptor, an empty slot's head block, an empty
job's fields, the checker's record of fragments that can no longer arrive.
Without this the same situation is counted many times over and the state
space grows by orders of magnitude.

Message model
-------------

The peer numbers fragments in one sequence space and sends each on a link of
its choice. Each link is a FIFO, so fragments keep their order per link but
not across links. A link may stay idle for any length of time, and a fragment
may be lost on the line. The resequencer ingests the fragment at the head of
any link, and releases, declares lost or resynchronizes whenever the rules of
the specification allow. The loss timer may expire at any moment while the
bundle waits with a stored fragment, so every timer setting is covered. The
peer may restart its numbering once, and the host may reset the bundle once,
though not both in one run.

The peer may restart while fragments of the old numbering are still on the
lines, provided that each of them lies in the window, at or after the
expected number. Until the last of them has arrived, the peer puts at most
one new fragment on a line (``OVERTAKING_SENDS``). The new numbers start half
the sequence space after the expected number, so they read as old for as long
as they can.

A bundle also returns to learning after a run of old fragments. The first old
fragment that the bundle rejects starts the run, and a store, a learn, a
fragment beyond the window, a resynchronization or a bundle reset ends it.
Outside a wait the loss timer times the run, and here too the model lets it
run out at any moment. An old fragment that arrives after the timer has run
out marks the bundle for resynchronization, whichever link delivers it, and
the bundle learns again once its window is empty. A period without arrivals
never does this. The pending resynchronization, from this rule or from an old
fragment on the newest link, stands until the bundle learns. A store ends the
run but leaves it pending. Until the bundle follows a restarted peer, the
peer puts at most two new fragments on a line before the timer has run out
(``PERIOD_SENDS``, counted from the restart) and sends at most ``HALF`` −
``WINDOW`` in all, lost ones included.

The loss timer outlasts the differential delay, and the model holds it to
that in two places, both during a run of old fragments. The timer never
declares lost a fragment that is still on a line, and the run is not timed
out while a fragment sent before the expected one is still on a line. Outside
a run the timer may still pass a fragment on a line, so late fragments remain
in the model (see M5).

A checker numbers the fragments in sending order and follows each one (unsent,
on a line, lost on the line, in the window, released, rejected). The sequence
number that the resequencer sees is the checker's number modulo the small
sequence space, so the space wraps within a run.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Constant
     - Value
     - Meaning
   * - ``LINKS``
     - 2
     - Member links of the bundle
   * - ``WINDOW``
     - 4
     - Window slots
   * - ``MODULUS``, ``HALF``
     - 16, 8
     - Sequence space and the distance from which a number reads as old
   * - ``FRAGMENTS``
     - 18
     - Fragments the peer sends, so the expected number wraps once
   * - ``DEPTH``
     - 2
     - Fragments on one line at a time
   * - ``LINE_LOSSES``
     - 1
     - Fragments lost on the lines in one run
   * - ``RESETS``
     - 1
     - Bundle resets in one run
   * - ``PERIOD_SENDS``
     - 2
     - New fragments that a restarted peer puts on a line before the loss
       timer has timed the run of old fragments
   * - ``OVERTAKING_SENDS``
     - 1
     - New fragments that a restarted peer sends while a fragment of the old
       numbering is still on a line

The checks are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Failing state
   * - Data
     - A released fragment is not the expected one, a stored fragment is not
       the one its distance names, or a fragment sits in a slot other than its
       own
   * - Order
     - A later fragment reads as old or as beyond the window, or an old
       fragment is rejected that was never declared lost and lies after the
       bundle's learning point
   * - Loss by links
     - A fragment is declared lost because every link is ahead while it is
       still on a line
   * - Ahead flags
     - An ahead link points at an empty slot
   * - Resynchronization
     - The link with the newest number delivers an old fragment although the
       peer never restarted. This is asserted when the fragment is rejected,
       because a run of old fragments can also set the pending
       resynchronization.
   * - Restart on the newest link
     - The link with the newest number has delivered a fragment of the
       restarted peer, and the window is empty, but the bundle neither learns
       nor has a resynchronization pending
   * - Restart
     - The bundle stores a fragment under the other numbering, a new one
       under the old numbering or an old one under the new
   * - Deadlock
     - Fragments remain to be sent or delivered and no rule can fire

Covers show that the model reaches the cases it exists for: the expected
number wrapping while a link is idle, a fragment beyond the window forcing a
loss, every link ahead of an empty slot, a fragment beyond an empty window
resynchronizing, the bundle following a restarted peer, a run of old
fragments returning the bundle to learning, a fragment stored after the newest
link has delivered a fragment of the restarted peer, and the bundle learning
again after a reset. A cover that is never reached fails the run.

Pipeline model
--------------

One rule is one edge of ``core_clk`` for the resequencer. In that edge the
fragment in ingest stage 2 is classified against the bundle, the release tests
the slot at the expected number, a bundle reset walks one slot, and stage 1
picks a complete status for the next edge, in the same order and with the same
bypass as the RTL. The release may take the bundle's turn or not in any edge,
which covers the eight-bundle round robin. The receive engines, the pool
writer's written flag, the loss timer, the host's bundle reset, reassembly and
egress are separate rules that can fire between any two edges. A further
timer rule marks a run of old fragments as expired at any edge in which the
bundle does not wait. A store ends the run but leaves a pending
resynchronization standing. Only learning clears it, and the start of a bundle
reset clears it together with the run, as in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - Descriptors
     - One entry per block: next block, tail, B and E marks. The tail of a
       fragment's head block is written with the written flag, as the pool
       writer does when it closes the frame.
   * - Free list
     - A free bit per block
   * - Status registers
     - One per link: valid, written, sequence number, head block
   * - Ingest stage 2
     - The link whose status is being classified
   * - Window
     - Valid bit and head block per slot, ahead flag and slot per link,
       expected number, learning, flush, expired, newest number and link,
       resynchronization pending, run of old fragments and its expiry, reset
       pending and clearing
   * - Job queue and side register
     - Release, loss, free and reset-packet jobs in order, and one rejected
       chain waiting to be freed
   * - Reassembly
     - Packet state (idle, assembling, discarding), head and tail
   * - Egress queue
     - Head and tail of each complete packet

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Constant
     - Value
     - Meaning
   * - ``LINKS``
     - 2
     - Member links of the bundle
   * - ``WINDOW``
     - 2
     - Window slots
   * - ``MODULUS``, ``HALF``
     - 8, 4
     - Sequence space and the distance from which a number reads as old
   * - ``FRAGMENTS``
     - 7
     - Fragments the peer sends before traffic drains and starts again
   * - ``BLOCKS``
     - 3
     - Pool blocks, one per fragment, declared as a scalarset
   * - ``JOBS``, ``QUEUE``
     - 2, 2
     - Depth of the job queue and of the egress queue
   * - ``LOSSES``
     - 1
     - Fragments lost on the line or dropped for want of a block

The checks are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Failing state
   * - Ownership
     - A block is on no list or on more than one. The lists are the free
       list, the engines, the status registers, the window, the jobs, the side
       register, the packet being assembled and the egress queue.
   * - Data
     - A released fragment is not the expected one, a stored fragment sits in
       another slot, a read finds a descriptor field that was never written,
       or a packet at the egress does not start with B, end with E and hold
       consecutive fragments
   * - Order
     - Packets leave out of sequence order, or a later fragment reads as old
   * - Deadlock
     - The pipeline stops before traffic has drained. Once it has drained
       the model starts again, so every state has a successor.

Its covers are an ingest that lands in the slot that the release tests, a
packet of two fragments leaving, the newest link delivering an old fragment,
an old fragment after an expired run resynchronizing the bundle, and a bundle
reset walking a window that holds fragments.

What the models leave out
-------------------------

* More than two links and one bundle. The other bundles only share the
  release's turns and the job queue, which the models cover by letting the
  turn be taken or not in any edge and by a full job queue.
* Control frames, which pass ingest on the side path and never touch the
  window.
* Fragments of more than one block and the pool writer's word writes. A
  fragment is one block, and its close is one step.
* The real lengths of the window, the sequence space and the loss timer. A
  window of 64 against a 12-bit space behaves as one of 4 against 16 for
  every rule, because the rules use only the distance from the expected number
  and its comparison with ``WINDOW`` and half the space.
* The pipeline model's numbers do not wrap (7 fragments in a space of 8),
  which keeps its run within five minutes. With the run of old fragments in
  the model, 8 fragments took 359 s. The message model covers the wrap.
* A restarted peer whose new numbers read as a number inside the window, and
  a fragment of the old numbering that reads as one inside the new window
  once the bundle has followed. Nothing in the fragments tells them from real
  ones. To keep them out, the peer restarts only while every fragment on a
  line lies in the window at or after the expected number, and lets at most
  one new fragment overtake an old one on a line. Without the first limit the
  model stores a fragment under the other numbering at once. A second
  overtaking fragment uses up the new numbers that the peer needs after the
  run has been timed, and the model then stops.
* A restarted peer that sends more than ``HALF`` − ``WINDOW`` − 1 new
  fragments in one loss-timer period. Its new numbers then reach the window
  before the bundle follows. With 12-bit numbers and a window of 64 that is
  1,983 fragments, which cannot happen at the default timer of 373 units
  (3.27 ms). At the largest setting (4,095 units, 35.9 ms) a 16-link bundle
  can carry that many if its fragments take about 74 bytes or less on the
  line.
* How the RTL shares one timer between a wait and a run of old fragments. A
  run that starts during a wait is not timed from its first fragment, because
  the timer counts for the wait and restarts at each release or loss. The
  model lets the timer run out at any moment instead.
* The loss timer's count and its comparison with ``BUNDLE_TIMER``. Neither
  model counts the timer. Each lets it run out at any moment at which the
  RTL could expire it, so the expiry at or above the limit and a limit
  written below a count already reached are outside both models.
* A fragment later than the loss timer during a run of old fragments (M5).
* A bundle reset within one differential delay of the previous learning. The
  bundle may then learn a fragment older than one already delivered and
  deliver a packet out of order.
* Order across a learning point. Each learning starts a new order, so the
  models check order between two learning points only. A needless return to
  learning, which costs one lost fragment, therefore breaks no check, unless
  the bundle learns a late fragment in it (M5). Because the timer may run out
  at any moment, a run left expired also looks like one whose timer has just
  run out. The pipeline model with the fault of M3 built in (a store that
  leaves the run expired) still passes. The message model with that fault
  now stops after 50 steps, because the needless return to learning comes
  once the window is empty and takes a fragment that the loss timer passed
  while it was on a line.
* Configuration changes, link enables and resets other than the bundle reset.
* How the RTL meets the clock. It measures the distance of a fragment a stage
  before it classifies it, writes the newest number a cycle late and reads
  the release slot a cycle early, each with a bypass for a change in between.
  The model uses the values that these copies stand for, and assertions in
  the RTL check that the copies equal them.

Decisions
---------

The models had to settle the following, and the RTL does the same.

* A complete status takes part in ingest only after the written flag of its
  frame, so that no release reads a chain before its close is written.
* An ingest of the expected number in the cycle in which the release tests
  that slot is released in that cycle. A fragment whose number the release
  passes in that cycle reads as old in the next and is rejected and freed.
* The ahead flag of a link is cleared when the release passes the slot of the
  link's last stored number, and a flag set in the same cycle wins.
* A rejected chain waits in one side register, and ingest holds the next
  reject while it is full, so the reject and the resynchronization flag are
  never separated.
* A fragment beyond the window is held in stage 2, and forces losses until it
  fits. If it still lies beyond once the window is empty, the bundle learns
  again instead.
* A bundle reset walks the window one slot per turn of the bundle and one step
  more, so the job that drops the partial packet never shares a cycle with a
  freed slot.
* The peer keeps its fragments in flight within half the sequence space, as
  every modular comparison requires.
* A store ends a run of old fragments but leaves a pending resynchronization
  standing. Only learning clears it (entering learning, or a bundle reset).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - #
     - Case
     - Model
     - Outcome
   * - M1
     - The peer restarts its numbering and then sends only on links other
       than the one that delivered the newest number. Every fragment reads as
       old and is rejected, the window stays empty and no fragment lands
       beyond it, so the bundle never learns again. With 24-bit numbers this
       lasts until the new numbers reach the old expected one.
     - Message, deadlock
     - Fixed in the RTL. A bundle with an empty window learns again when an
       old fragment arrives a whole loss-timer period after the first of a
       run of old fragments, and learning clears every cause. Both models
       hold the rule and pass. The testbench's ``model`` run plays this case
       and passes. The restarted fragments are rejected for about one
       loss-timer period and then delivered, with one lost count.
   * - M2
     - A release that ran ahead of the written flag reads the tail of a head
       block that the pool writer has not yet written.
     - Pipeline, with the written flag taken out of the ingest pick
     - The design waits for the written flag, and the model passes.
   * - M3
     - A fragment is stored after a run of old fragments has expired. The
       store ends the run, but the loss timer, which holds at its limit,
       marks the run expired again in the same cycle. The next old fragment,
       however late and on whichever link, then makes the bundle learn again
       with one lost fragment.
     - None. Found beside the models and shown by a unit simulation of the
       resequencer.
     - Fixed in the RTL. The end of a run (a store, a learn, a fragment
       beyond the window, a resynchronization or the end of a bundle reset)
       now wins over the timer, and the assertion ``stale_consistent``
       allows an expired run only while the run lasts. The unit simulation
       failed at all eight alignments of the store against the release turn
       and now passes at all eight. The pipeline model passes with and
       without the fault, and the message model now stops with it (see What
       the models leave out).
   * - M4
     - The peer restarts while a fragment of the old numbering is still on
       the other link, and its first new fragment arrives on the link with
       the newest number, which marks the bundle for resynchronization. The
       old fragment then arrives and is stored. The store cleared the pending
       resynchronization, so once the window was empty the bundle went on
       rejecting new fragments, for a whole loss-timer period when they came
       on the other link.
     - Message, with the peer restarting while a fragment is on a line
     - Fixed in the RTL, and in both models a store now leaves the pending
       resynchronization standing. With the store clearing it, the message
       model breaks the check Restart on the newest link after 15 steps.
       While the peer restarted only with empty lines, the model never
       reached the case and passed with the fault, with this check too.
       Without the check the fault costs no deadlock, because the peer
       goes on sending, so the model passes.
   * - M5
     - During a run of old fragments, the loss timer passes a fragment that
       is still on a line, or the run is timed out while a fragment sent
       before the expected one is still on a line. That fragment arrives
       after the run has been timed and marks the bundle for
       resynchronization, which stands until the window is empty. The bundle
       learns again much later, can take another late fragment as its
       expected number, and releases it after fragments that it has already
       released. The model stops there, because its peer keeps within half
       the sequence space of the expected number.
     - Message, deadlock after 44 steps once the store no longer cleared the
       pending resynchronization, with the peer restarting only with empty
       lines
     - Left out of the model, and the RTL is unchanged. The case needs a
       fragment later than the loss timer, which the *Ruidoso-IWF
       specification*, section Resequencer window, sets above the
       differential delay and the line time of a fragment.

Most of these cases and covers have a directed test in the testbench. The
restart on the newest link, the restart on the other link while the newest
stays idle (M1), and a loss with both links ahead are in the ``model`` run.
The M1 case also returns the bundle to learning through a run of old
fragments. Ingest and release on one slot, an idle link across a wrap and
fragments beyond the window are in the ``sequence`` run, a close before its
written flag in the first part of ``clocks``, and a bundle reset in service in
``resets``. The ``model`` run also plays a restarted peer that sends two new
fragments and then pauses for several loss-timer periods, during which no
fragment may be lost, and M3, which it was seen to fail on the resequencer
from before the fix, and M4 in both of its forms (the other link's old
fragment empties the window, or a later one does after the old one is lost),
which it was seen to fail on release 3.0's resequencer. M5 has no directed
test.

Results
-------

Both rows are from one run of ``make model`` on the models as they stand, on
four threads, which took 3 min 16 s in all. Times depend on the load that
other work puts on the machine. The message model alone took 85 s in another
run, and the pipeline model alone 109 s.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - Message
     - Passes, every cover reached
     - 16,261,918
     - 52,528,038
     - 82 s
   * - Pipeline
     - Passes, every cover reached
     - 9,956,746
     - 52,457,761
     - 109 s
