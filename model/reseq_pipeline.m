-- Resequencer pipeline model

const
  LINKS: 2;
  WINDOW: 2;
  MODULUS: 8;
  HALF: 4;
  FRAGMENTS: 7;
  BLOCKS: 3;
  JOBS: 2;
  QUEUE: 2;
  LOSSES: 1;

type
  link_t: 0..LINKS-1;
  pick_t: 0..LINKS;
  seq_t: 0..MODULUS-1;
  slot_t: 0..WINDOW-1;
  fragment_t: 0..FRAGMENTS-1;
  number_t: 0..FRAGMENTS+WINDOW;
  block_t: scalarset(BLOCKS);

  descriptor_t: record
    next: block_t;
    tail: block_t;
    first: boolean;
    last: boolean;
    fragment: fragment_t;
    current: boolean;
  end;

  engine_t: record
    writing: boolean;
    block: block_t;
    fragment: fragment_t;
  end;

  status_t: record
    valid: boolean;
    written: boolean;
    seq: seq_t;
    head: block_t;
  end;

  slot_entry_t: record
    valid: boolean;
    head: block_t;
  end;

  job_kind_t: enum { RELEASE, LOSS, FREE, RESET_PACKET };

  job_t: record
    kind: job_kind_t;
    head: block_t;
  end;

  packet_state_t: enum { IDLE, ASSEMBLING, DISCARDING };

  queue_entry_t: record
    head: block_t;
    tail: block_t;
  end;

  outcome_t: enum { NONE, HOLD, LEARN, WRITE, REJECT, BEYOND };

var
  -- peer
  next_send: 0..FRAGMENTS;
  in_packet: boolean;
  losses: 0..LOSSES;

  -- descriptor memory and free list
  descriptor: array[block_t] of descriptor_t;
  free: array[block_t] of boolean;

  -- receive engines and their status registers
  engine: array[link_t] of engine_t;
  status: array[link_t] of status_t;

  -- ingest stage 2
  stage_valid: boolean;
  stage_link: link_t;

  -- window and release
  learning: boolean;
  expected: seq_t;
  window: array[slot_t] of slot_entry_t;
  ahead: array[link_t] of boolean;
  ahead_slot: array[link_t] of slot_t;
  flush: boolean;
  expired: boolean;
  newest: seq_t;
  newest_link: link_t;
  resync_pending: boolean;
  stale_run: boolean;
  stale_expired: boolean;
  reset_pending: boolean;
  reset_done: boolean;
  clearing: boolean;

  -- job queues to reassembly
  job_count: 0..JOBS;
  job: array[0..JOBS-1] of job_t;
  side_valid: boolean;
  side_head: block_t;

  -- reassembly
  packet_state: packet_state_t;
  packet_head: block_t;
  packet_tail: block_t;

  -- egress queue
  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of queue_entry_t;

  -- checker state
  expected_number: number_t;
  last_delivered: fragment_t;

-- Free list

procedure forget_block(b: block_t);
begin
  undefine descriptor[b].tail;
  undefine descriptor[b].first;
  undefine descriptor[b].last;
  undefine descriptor[b].fragment;
  undefine descriptor[b].current;
end;

procedure free_chain(head: block_t; tail: block_t);
var
  b: block_t;
  next: block_t;
begin
  b := head;
  while b != tail do
    next := descriptor[b].next;
    forget_block(b);
    undefine descriptor[b].next;
    free[b] := true;
    b := next;
  end;
  forget_block(tail);
  undefine descriptor[tail].next;
  free[tail] := true;
end;

-- Ownership

function block_count(target: block_t): 0..BLOCKS * 4;
var
  count: 0..BLOCKS * 4;
  b: block_t;
  steps: 0..BLOCKS + 1;
begin
  count := 0;

  -- free list
  if free[target] then
    count := count + 1;
  endif;

  -- frames in writing and in status registers
  for l: link_t do
    if engine[l].writing & engine[l].block = target then
      count := count + 1;
    endif;
    if (status[l].valid | status[l].written) & status[l].head = target then
      count := count + 1;
    endif;
  endfor;

  -- window
  for s: slot_t do
    if window[s].valid & window[s].head = target then
      count := count + 1;
    endif;
  endfor;

  -- jobs
  for i := 0 to JOBS-1 do
    if i < job_count & (job[i].kind = RELEASE | job[i].kind = FREE) & job[i].head = target then
      count := count + 1;
    endif;
  endfor;
  if side_valid & side_head = target then
    count := count + 1;
  endif;

  -- packet chain
  if packet_state = ASSEMBLING then
    b := packet_head;
    steps := 0;
    while b != packet_tail & steps <= BLOCKS do
      if b = target then
        count := count + 1;
      endif;
      b := descriptor[b].next;
      steps := steps + 1;
    end;
    if packet_tail = target then
      count := count + 1;
    endif;
  endif;

  -- egress queue
  for i := 0 to QUEUE-1 do
    if i < queue_count then
      b := queue[i].head;
      steps := 0;
      while b != queue[i].tail & steps <= BLOCKS do
        if b = target then
          count := count + 1;
        endif;
        b := descriptor[b].next;
        steps := steps + 1;
      end;
      if queue[i].tail = target then
        count := count + 1;
      endif;
    endif;
  endfor;

  return count;
end;

-- Window helpers

function window_empty(): boolean;
begin
  return forall s: slot_t do !window[s].valid end;
end;

function all_ahead(): boolean;
begin
  return forall l: link_t do ahead[l] end;
end;

-- Track the link that delivered the highest number
procedure note_newest(l: link_t; seq: seq_t);
var
  distance: seq_t;
begin
  distance := (seq + MODULUS - newest) % MODULUS;
  if distance > 0 & distance < HALF then
    newest := seq;
    newest_link := l;
  endif;
end;

procedure enter_learning();
begin
  learning := true;
  undefine expected;
  undefine expected_number;
  flush := false;
  expired := false;
  for l: link_t do
    ahead[l] := false;
    undefine ahead_slot[l];
  endfor;
  undefine newest;
  undefine newest_link;
  resync_pending := false;
  stale_run := false;
  stale_expired := false;
end;

procedure push_job(kind: job_kind_t);
begin
  job[job_count].kind := kind;
  job_count := job_count + 1;
end;

procedure push_block_job(kind: job_kind_t; head: block_t);
begin
  job[job_count].kind := kind;
  job[job_count].head := head;
  job_count := job_count + 1;
end;

-- Oldest fragment number on its way through the resequencer
function floor(): number_t;
var
  oldest: number_t;
begin
  oldest := next_send;
  for l: link_t do
    if engine[l].writing & engine[l].fragment < oldest then
      oldest := engine[l].fragment;
    endif;
    if status[l].valid | status[l].written then
      if descriptor[status[l].head].fragment < oldest then
        oldest := descriptor[status[l].head].fragment;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if window[s].valid then
      if descriptor[window[s].head].fragment < oldest then
        oldest := descriptor[window[s].head].fragment;
      endif;
    endif;
  endfor;
  return oldest;
end;

-- Oldest fragment number held anywhere
function oldest_held(): number_t;
var
  oldest: number_t;
begin
  oldest := floor();
  for b: block_t do
    if !isundefined(descriptor[b].fragment) then
      if descriptor[b].fragment < oldest then
        oldest := descriptor[b].fragment;
      endif;
    endif;
  endfor;
  return oldest;
end;

-- Forget what no later step can look at
procedure forget();
begin
  if !isundefined(last_delivered) then
    if last_delivered + 1 < oldest_held() then
      undefine last_delivered;
    endif;
  endif;
end;

procedure initialize();
begin
  next_send := 0;
  in_packet := false;
  losses := 0;
  for b: block_t do
    undefine descriptor[b];
    free[b] := true;
  endfor;
  for l: link_t do
    engine[l].writing := false;
    undefine engine[l].block;
    undefine engine[l].fragment;
    status[l].valid := false;
    status[l].written := false;
    undefine status[l].seq;
    undefine status[l].head;
  endfor;
  stage_valid := false;
  undefine stage_link;
  for s: slot_t do
    window[s].valid := false;
    undefine window[s].head;
  endfor;
  reset_pending := false;
  reset_done := false;
  clearing := false;
  job_count := 0;
  for i := 0 to JOBS-1 do
    undefine job[i];
  endfor;
  side_valid := false;
  undefine side_head;
  packet_state := IDLE;
  undefine packet_head;
  undefine packet_tail;
  queue_count := 0;
  for i := 0 to QUEUE-1 do
    undefine queue[i];
  endfor;
  undefine last_delivered;
  enter_learning();
end;

startstate
begin
  initialize();
end;

-- Peer starts a fragment on a link
-- The peer keeps the numbers in flight within half the number space. A run
-- of lost fragments may still reach half of it, and the next fragment then
-- reads as old.
ruleset l: link_t; ends: boolean; b: block_t do
  rule "start fragment"
    next_send < FRAGMENTS & next_send < floor() + HALF & !engine[l].writing & free[b] & (ends | (!in_packet & next_send < FRAGMENTS - 1))
  ==>
  begin
    free[b] := false;
    descriptor[b].first := !in_packet;
    descriptor[b].last := ends;
    descriptor[b].fragment := next_send;
    engine[l].writing := true;
    engine[l].block := b;
    engine[l].fragment := next_send;
    in_packet := !ends;
    next_send := next_send + 1;

    forget();
  end;
end;

-- Pool has no free block and drops the fragment
-- Line and pool losses share one budget, so that no run of lost
-- fragments reaches half the number space.
ruleset ends: boolean do
  rule "pool drop"
    next_send < FRAGMENTS & next_send < floor() + HALF & losses < LOSSES & (forall b: block_t do !free[b] end) & (ends | (!in_packet & next_send < FRAGMENTS - 1))
  ==>
  begin
    in_packet := !ends;
    next_send := next_send + 1;
    losses := losses + 1;

    forget();
  end;
end;

-- Line loses the next fragment
ruleset ends: boolean do
  rule "line loss"
    next_send < FRAGMENTS & next_send < floor() + HALF & losses < LOSSES & (ends | (!in_packet & next_send < FRAGMENTS - 1))
  ==>
  begin
    in_packet := !ends;
    next_send := next_send + 1;
    losses := losses + 1;

    forget();
  end;
end;

-- Engine ends its frame and sends its status
-- The status register is free again long before the next frame ends,
-- because ingest takes far less than the shortest frame.
ruleset l: link_t do
  rule "end of frame"
    engine[l].writing & !status[l].valid & !status[l].written
  ==>
  begin
    status[l].valid := true;
    status[l].seq := engine[l].fragment % MODULUS;
    status[l].head := engine[l].block;
    engine[l].writing := false;
    undefine engine[l].block;
    undefine engine[l].fragment;

    forget();
  end;
end;

-- Pool writer closes the frame and reports it written
-- The tail field of the head block is written only here, so a release that
-- ran ahead of the written flag would read it undefined.
ruleset l: link_t do
  rule "written"
    status[l].valid & !status[l].written
  ==>
  begin
    descriptor[status[l].head].tail := status[l].head;
    status[l].written := true;
  end;
end;

-- Loss timer of the bundle expires
rule "loss timer"
  !learning & !clearing & !expired & !window[expected % WINDOW].valid & !window_empty()
==>
begin
  expired := true;
end;

-- Loss timer runs out during a run of old fragments
-- Outside a wait the timer times the run from its first old fragment.
rule "stale timer"
  stale_run & !stale_expired & (window[expected % WINDOW].valid | window_empty())
==>
begin
  stale_expired := true;
end;

-- Host resets the bundle
rule "bundle reset"
  !reset_done & !reset_pending
==>
begin
  reset_pending := true;
  reset_done := true;
end;

-- Core clock edge: ingest stage 2, release and ingest stage 1
ruleset turn: boolean; pick: pick_t do
  rule "clock"
    pick = LINKS | (status[pick].valid & status[pick].written & !(stage_valid & stage_link = pick))
  ==>
  var
    outcome: outcome_t;
    link: link_t;
    seq: seq_t;
    slot: slot_t;
    distance: seq_t;
    head: block_t;
    release_slot: slot_t;
    bypass: boolean;
    slot_valid: boolean;
    release_head: block_t;
    released: boolean;
    lost: boolean;
    resync: boolean;
    walk_done: boolean;
    advance: boolean;
    start_reset: boolean;
  begin
    -- Classify the fragment in stage 2
    outcome := NONE;
    if stage_valid then
      link := stage_link;
      seq := status[link].seq;
      head := status[link].head;
      slot := seq % WINDOW;
      if clearing then
        outcome := HOLD;
      elsif learning then
        outcome := LEARN;
      else
        distance := (seq + MODULUS - expected) % MODULUS;
        if distance >= HALF then
          if side_valid then
            outcome := HOLD;
          else
            outcome := REJECT;
          endif;
        elsif distance < WINDOW then
          assert !window[slot].valid "ingest meets an occupied slot";
          outcome := WRITE;
        else
          outcome := BEYOND;
        endif;
      endif;
    endif;

    -- Test the slot at the expected number
    released := false;
    lost := false;
    resync := false;
    walk_done := false;
    advance := false;
    bypass := false;
    if turn & !learning & !clearing then
      release_slot := expected % WINDOW;
      if outcome = WRITE then
        bypass := distance = 0;
      endif;
      slot_valid := window[release_slot].valid | bypass;
      if slot_valid then
        if job_count < JOBS then
          if window[release_slot].valid then
            release_head := window[release_slot].head;
          else
            release_head := head;
          endif;
          released := true;
          advance := true;
        endif;
      elsif (flush | resync_pending) & window_empty() then
        if outcome != WRITE & job_count < JOBS then
          resync := true;
        endif;
      elsif (all_ahead() | expired | flush) & job_count < JOBS then
        lost := true;
        advance := true;
      endif;
    endif;

    -- Walk the window after a bundle reset
    -- The walk runs one step past the last slot, so that the step that
    -- drops the partial packet never shares a cycle with a freed slot.
    if turn & clearing & job_count < JOBS then
      if expected = WINDOW then
        walk_done := true;
      else
        release_slot := expected % WINDOW;
        if window[release_slot].valid then
          push_block_job(FREE, window[release_slot].head);
          window[release_slot].valid := false;
          undefine window[release_slot].head;
        endif;
        expected := expected + 1;
      endif;
    endif;

    -- Start a pending bundle reset
    start_reset := reset_pending & !clearing;

    -- Apply stage 2
    if outcome = LEARN then
      learning := false;
      undefine last_delivered;
      for b: block_t do
        if !isundefined(descriptor[b].current) then
          descriptor[b].current := false;
        endif;
      endfor;
      expected := seq;
      expected_number := descriptor[head].fragment;
      window[slot].valid := true;
      window[slot].head := head;
      newest := seq;
      newest_link := link;
      stale_run := false;
      stale_expired := false;
    elsif outcome = WRITE then
      if !(bypass & released) then
        window[slot].valid := true;
        window[slot].head := head;
      endif;
      if distance > 0 then
        ahead[link] := true;
        ahead_slot[link] := slot;
      endif;
      stale_run := false;
      stale_expired := false;
      note_newest(link, seq);
    elsif outcome = REJECT then
      assert descriptor[head].fragment < expected_number | descriptor[head].fragment >= expected_number + HALF "a later fragment is read as old";
      side_valid := true;
      side_head := head;
      cover link = newest_link "the newest link delivers an old fragment";
      cover link != newest_link & stale_expired "an old fragment after a stale period resynchronizes";
      if link = newest_link | stale_expired then
        resync_pending := true;
      endif;
      stale_run := true;
    elsif outcome = BEYOND then
      flush := true;
      stale_run := false;
      stale_expired := false;
      note_newest(link, seq);
    endif;
    if outcome = LEARN | outcome = WRITE | outcome = REJECT then
      status[link].valid := false;
      status[link].written := false;
      undefine status[link].seq;
      undefine status[link].head;
    endif;

    -- Apply the release
    if released then
      assert descriptor[release_head].fragment = expected_number "released fragment is not the expected one";
      push_block_job(RELEASE, release_head);
      descriptor[release_head].current := true;
      window[release_slot].valid := false;
      undefine window[release_slot].head;
    endif;
    if lost then
      push_job(LOSS);
    endif;
    if advance then
      for k: link_t do
        if ahead[k] then
          if ahead_slot[k] = release_slot & !(outcome = WRITE & k = link & ahead_slot[k] != release_slot) then
            ahead[k] := false;
            undefine ahead_slot[k];
          endif;
        endif;
      endfor;
      flush := false;
      expired := false;
      expected := (expected + 1) % MODULUS;
      expected_number := expected_number + 1;
    endif;
    if resync then
      push_job(LOSS);
      enter_learning();
    endif;
    if walk_done then
      clearing := false;
      push_job(RESET_PACKET);
      enter_learning();
    endif;
    if start_reset then
      reset_pending := false;
      clearing := true;
      expected := 0;
      undefine expected_number;
      flush := false;
      expired := false;
      resync_pending := false;
      stale_run := false;
      stale_expired := false;
    endif;

    -- Pick a complete status for stage 2
    if pick = LINKS then
      stage_valid := false;
      undefine stage_link;
    else
      stage_valid := true;
      stage_link := pick;
    endif;

    forget();
  end;
end;

-- Reassembly takes one job
rule "reassembly"
  (side_valid | job_count > 0) & queue_count < QUEUE
==>
var
  kind: job_kind_t;
  head: block_t;
  tail: block_t;
  first: boolean;
  last: boolean;
begin
  if side_valid then
    kind := FREE;
    head := side_head;
    side_valid := false;
    undefine side_head;
  else
    kind := job[0].kind;
    if kind = RELEASE | kind = FREE then
      head := job[0].head;
    endif;
    for i := 0 to JOBS-2 do
      job[i] := job[i+1];
    endfor;
    undefine job[JOBS-1];
    job_count := job_count - 1;
  endif;

  if kind = FREE then
    free_chain(head, descriptor[head].tail);
  elsif kind = LOSS then
    if packet_state = ASSEMBLING then
      free_chain(packet_head, packet_tail);
      undefine packet_head;
      undefine packet_tail;
    endif;
    packet_state := DISCARDING;
  elsif kind = RESET_PACKET then
    if packet_state = ASSEMBLING then
      free_chain(packet_head, packet_tail);
      undefine packet_head;
      undefine packet_tail;
    endif;
    packet_state := IDLE;
  else
    tail := descriptor[head].tail;
    first := descriptor[head].first;
    last := descriptor[head].last;
    if first then
      if packet_state = ASSEMBLING then
        free_chain(packet_head, packet_tail);
      endif;
      packet_state := ASSEMBLING;
      packet_head := head;
      packet_tail := tail;
    elsif packet_state = ASSEMBLING then
      descriptor[packet_tail].next := head;
      packet_tail := tail;
    else
      free_chain(head, tail);
      if last then
        packet_state := IDLE;
      else
        packet_state := DISCARDING;
      endif;
    endif;
    if packet_state = ASSEMBLING & last then
      descriptor[packet_head].tail := packet_tail;
      queue[queue_count].head := packet_head;
      queue[queue_count].tail := packet_tail;
      queue_count := queue_count + 1;
      packet_state := IDLE;
      undefine packet_head;
      undefine packet_tail;
    endif;
  endif;

  forget();
end;

-- Egress sends the oldest packet and frees its chain
rule "egress"
  queue_count > 0
==>
var
  b: block_t;
  previous: fragment_t;
begin
  b := queue[0].head;
  assert descriptor[b].first "packet does not start with a B fragment";
  -- Order holds between two learning states
  if !isundefined(last_delivered) & descriptor[b].current then
    assert descriptor[b].fragment > last_delivered "packets leave out of order";
  endif;
  previous := descriptor[b].fragment;
  while b != queue[0].tail do
    b := descriptor[b].next;
    assert descriptor[b].fragment = previous + 1 "packet chain skips or repeats a fragment";
    assert !descriptor[b].first "packet chain holds a second B fragment";
    previous := descriptor[b].fragment;
  end;
  assert descriptor[b].last "packet does not end with an E fragment";
  if descriptor[queue[0].head].current then
    last_delivered := previous;
  endif;
  free_chain(queue[0].head, queue[0].tail);
  for i := 0 to QUEUE-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;

  forget();
end;

invariant "every block is on exactly one list"
  forall b: block_t do block_count(b) = 1 end;

invariant "a stored fragment sits in its own slot"
  forall s: slot_t do
    window[s].valid -> descriptor[window[s].head].fragment % WINDOW = s
  end;

cover "an ingest lands in the slot that the release tests"
  stage_valid & !learning & !clearing & status[stage_link].seq = expected & !window[expected % WINDOW].valid & (expired | flush | all_ahead());

cover "a packet of two fragments leaves"
  queue_count > 0 & queue[0].head != queue[0].tail;

cover "a bundle reset walks a full window"
  clearing & !window_empty();

-- Start again once traffic has drained
-- Every state then has a successor, so that a stuck pipeline shows as a
-- deadlock.
rule "traffic drained"
  next_send = FRAGMENTS & !stage_valid & job_count = 0 & !side_valid & queue_count = 0 & window_empty() & !clearing & !reset_pending
  & (forall l: link_t do !engine[l].writing & !status[l].valid & !status[l].written end)
==>
begin
  initialize();
end;
