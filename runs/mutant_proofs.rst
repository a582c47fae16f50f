Mutant survivors
================

Sign-off's mutants check has left two survivors in control logic since release 1.1: survivor 4 in
the pool writer and survivor 9 in the link queues. Release 3.0's draw adds survivor 91 in the pool
writer and survivor 94 in the transmit engine. Each is judged here by a miter. The module and a
copy with the mutant's change run side by side on the same inputs, start from the reset state, and
are compared at every output in every cycle, with every input free. ``formal/mutants.py`` makes the
copy at run time by one exact text edit of the module's RTL, so ``rtl/`` holds no mutant. PDR then
proves the miter equal or returns a counterexample, which ``formal/miter_trace.py`` prints cycle by
cycle.

The link queues' two memories are cut out of both copies. Their pins become outputs, which the
miter compares, and their read data becomes one set of inputs that both copies share. Equal pins
give equal read data, so a proof of this miter holds with the memories in place. When the pins
differ, a second miter that compares only the module's own outputs looks for a difference there.

Every figure below comes from one run of ``make mutant_proof mutant_proof-selftest`` and one of
``make mutant_trace mutant_trace-selftest`` side by side, one PDR process each. The rows of 91 and
94 come from ``formal/mutant_miter.sh`` run by hand, two at a time. A counterexample's
step varies from run to run (33 and 38 for survivor 4, 6 and 10 for survivor 9 in two runs each).
A time gives both miters where a run needed the second.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Compared
     - Result
     - Time
   * - ``4``
     - ``new_block[0]`` stuck at 0 in the ``LOAD`` branch (``pool_writer.sv`` line 191)
     - every output
     - differs at ``desc_wdata[0]`` in step 38
     - 34 s and 51 s
   * - ``4-written``
     - the same
     - ``desc_wdata`` as the descriptor memory takes it, the other outputs in full
     - proved equal
     - 56 s
   * - ``4-allocate``
     - ``new_block[0]`` stuck at 0 in the ``ALLOCATE`` branch (line 193)
     - as ``4-written``
     - differs at ``desc_wdata`` in step 40, in ``LINK``
     - 43 s and 46 s
   * - ``9``
     - ``eligible_after[3]`` stuck at 0 (``link_queues.sv`` line 128)
     - every output and memory pin
     - differs at ``queued_words`` in step 10
     - 4 s and 8 s
   * - ``9-same``
     - line 128 with its comparison turned round, which keeps its function
     - every output and memory pin
     - proved equal
     - 59 s
   * - ``91-writer``
     - ``frame_end[8]`` loaded when ``status_valid[8]`` is low instead of high (``pool_writer.sv``
       line 175)
     - as ``4-written``
     - differs at ``desc_wdata`` in step 4, in ``CLOSE_HEAD``
     - 26 s and 26 s
   * - ``91``
     - the same, with receive engine 8 behind its gate driving link 8
     - as ``4-written``, and the engine's own outputs
     - no answer
     - 900 s
   * - ``94``
     - ``bit_work || fetch_work`` stuck at 1 in the transmit engine's clock request
       (``e1_tx_engine.sv`` line 295)
     - ``tx_data`` and ``word_request`` of the engine behind its gate
     - no answer
     - 900 s
   * - ``94-stopped``
     - the same term stuck at 0
     - as ``94``
     - differs at ``tx_data`` in step 4
     - 1 s and 1 s

``mutant_proof`` passes on ``4-written``, and its self-test passes because ``4-allocate`` gives a
counterexample under the same comparison. ``mutant_trace`` passes on ``4`` and ``9``, and its
self-test passes because the trace target fails on ``4-written``, which has no counterexample.

Survivor 4
----------

The record *ECO 1 and release 1.1* argues that survivor 4 cannot be seen, because ``new_block`` is
read only in ``LINK`` and ``LINK`` follows the ``ALLOCATE`` cycle that loads it. That holds for
what the descriptor memory stores, not for the pool writer's outputs. ``desc_wdata`` carries
``new_block`` in its low nine bits in every cycle. When an earlier ``ALLOCATE`` left bit 0 at 1,
the mutant clears it at the next ``LOAD``, and the word differs from the ``DECIDE`` cycle on:

.. code-block:: text

   step 38:   differs: desc_wdata design 0x20000001 mutant 0x20000000

In that cycle ``desc_request`` is low. In ``CLOSE_TAIL`` and ``CLOSE_HEAD`` the word is requested,
but ``desc_mask`` leaves those nine bits out. The descriptor arbiter passes ``writer_wdata`` to its
memory only under its grant, which follows ``desc_request``, and the memory writes only the bits
that the mask sets. ``4-written`` therefore compares ``desc_wdata & desc_mask`` in cycles with
``desc_request`` high, and every other output in every cycle, and PDR proves the mutant equal under
that comparison. The arbiter's use of the word is read from its RTL, not proved. Sign-off compares
every output in every cycle, so survivor 4 stays a survivor in its count, and a test at the chip's
pins cannot be expected to catch it.

Survivor 9
----------

Survivor 9 changes the order in which the link queues serve waiting links, so it can be seen.
Link 3 is skipped whenever another link is eligible above it, or below the rotation start, in the
same cycle. A plain case, with every link enabled and no link reset, is below. ``make
mutant_scenario`` replays it on the miter and checks cycles 6 and 8. Its self-test replays it on a
rewrite of line 128 that keeps its function (``9-same``), where no output differs.

.. list-table::
   :header-rows: 1

   * - Cycle after reset
     - Inputs
     - Design
     - Mutant
   * - 0
     - one-word entry for link 5 (``queue_write``, ``queue_first``, ``queue_last``)
     -
     -
   * - 1
     - one-word entry for link 3
     -
     -
   * - 3
     - ``word_request`` on links 3 and 5 in the same cycle, for one cycle
     -
     -
   * - 4
     -
     - links 3 and 5 eligible, rotation start 0, link 3 granted
     - link 5 granted
   * - 6
     -
     - ``frame_ready`` and ``queued_words`` show link 5 with one word
     - link 3 with one word
   * - 8
     -
     - ``word_valid[3]``
     - ``word_valid[5]``
   * - 9
     -
     - ``word_valid[5]``
     - ``word_valid[3]``

A test catches the mutant if link 3 and a higher link have words queued and request in the same
cycle, with no lower link waiting, and it checks which link is answered first. If a link below
the rotation start and a link above 3 were eligible in every cycle, link 3 would never be served.
Whether the changed order reaches the chip's pins was not examined.

Survivors 91 and 94
-------------------

Both miters need part of the design around the mutated module, so ``formal/mutants.py`` can wrap
it in a harness from ``formal/``. ``pool_writer_link8.sv`` feeds link 8 of the pool writer from a
receive engine, and ``e1_tx_gated.sv`` puts the transmit engine behind its clock gate, each as the
core connects them. Both copies start from their reset state, because the harness holds reset in
the first cycle, and every input is free after it, reset and the gate's test enable included. The
proof steps every flop in every cycle, so ``formal/gated_flops.py`` moves each flop behind a gate
to the free clock with the gate's enable (its ``GATE`` or ``SCE`` pin), which is what the gate
cell lets through. ``94-stopped`` shows that this model is live: with the request term stuck at 0
the engine no longer follows its enable, and the miter finds it in 1 s.

Survivor 94 keeps the transmit engine's gate open in every cycle. The gate proof shows that every
register of the engine holds in a cycle without a clock request, so the mutant should change
power only. The miter of design against mutant, comparing ``tx_data`` and ``word_request`` in
every cycle, gave no answer within 900 s (PDR at frame 40). A run of the same circuit through
signal correspondence and PDR merged only 2 of 229 flops and reached frame 38 with no answer when
its 600 s budget ran out. The engine's equal registers are not inductive alone, because a cycle without a
request holds them only in states that the planning flops have made consistent. Survivor 94
therefore stays a survivor, with no proof and no counterexample.

Survivor 91 loads the end mark of link 8 (``frame_end[8]``) in every cycle where
``status_valid[8]`` is low, and holds it in the status cycle. With ``status_end[8]`` free, the
pool writer alone differs in the descriptor word that it writes at ``CLOSE_HEAD``:

.. code-block:: text

   step 0: inputs alloc_exhausted=1, alloc_valid=1, desc_grant=1, rst_n=1, status_end={8}, write_request={8}
   step 4:   differs: desc_wdata design 0x80000000 mutant 0x84000000

Bit 26 of that word is the frame's end mark, which the mask of ``CLOSE_HEAD`` writes. A receive
engine never sends ``status_end`` like this. It holds ``end_bit`` from the fifth byte of a frame
until the fifth byte of the next one, pulses ``status_valid`` after the closing flag of a good
frame, and asks for ``WRITE_END`` only after that flag. The mutant's mark trails ``status_end`` by
a cycle, so it equals the design's whenever the ``WRITE_END`` of link 8 is loaded before the next
frame's fifth byte has arrived. A test catches survivor 91 if it holds that ``WRITE_END`` off for
longer, with a good frame followed at once by a frame whose end bit differs, for example by
keeping the descriptor grant low or every other engine busy, and then checks the end mark of the
stored frame. At the fastest line clock, one bit in two cycles, the hold-off is about 80 cycles,
and at the E1 rate about 2,300. The miter with receive engine 8 in place leaves the pool writer's
grants and the descriptor grant free, so that counterexample exists there too, but it needs a
frame whose FCS checks, and PDR reached frame 129 without it in 900 s.

Engine equivalence self-test
----------------------------

The engine equivalence had never been seen to fail. With ``crc_busy`` taken out of the receive
engine's clock request, as the held proof's self-test does, it ended with no answer (exit 2) after
238 s of a 300 s budget, having found registers that differ but no port that shows it. That
damage shows only with a slow line clock and a frame whose FCS checks. ``make
engine_equivalence-selftest`` therefore takes out ``setting_change``. The gated copy then keeps its
settle register at reset when the link is enabled and never sees a line bit, and the check reports
a difference at ``count_abort`` in frame 72 (exit 1, with a trace). The whole self-test, synthesis
included, takes 6 s. It fails on a copy whose clock request only has its terms reordered, which
the check proves equal (exit 0) in a run of 4 s.

Unchecked
---------

``make mutant_open`` runs the miters of 91 and 94, and it fails while both end with no answer.
No test for either survivor has been written, and neither case was replayed on the chip's pins.

Registers without a reset start at zero in both copies, as in sign-off's own proof, and reset may
come again at any cycle. ``make engine_equivalence`` on the unchanged engine was not run again,
since its job asks for four threads.
