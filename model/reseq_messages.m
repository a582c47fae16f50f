-- Resequencer message model

const
  LINKS: 2;
  WINDOW: 4;
  MODULUS: 16;
  HALF: 8;
  FRAGMENTS: 18;
  DEPTH: 2;
  LINE_LOSSES: 1;
  RESETS: 1;
  PERIOD_SENDS: 2;
  OVERTAKING_SENDS: 1;

type
  link_t: 0..LINKS-1;
  seq_t: 0..MODULUS-1;
  slot_t: 0..WINDOW-1;
  fragment_t: 0..FRAGMENTS-1;
  number_t: 0..FRAGMENTS+WINDOW;
  fate_t: enum { UNSENT, IN_FLIGHT, DROPPED, IN_WINDOW, RELEASED, REJECTED };

  channel_t: record
    count: 0..DEPTH;
    item: array[0..DEPTH-1] of fragment_t;
  end;

  slot_entry_t: record
    valid: boolean;
    fragment: fragment_t;
  end;

var
  -- peer and lines
  next_send: 0..FRAGMENTS;
  line_losses: 0..LINE_LOSSES;
  channel: array[link_t] of channel_t;
  restarted: boolean;
  restart_at: number_t;
  restart_seq: seq_t;
  period_sends: 0..PERIOD_SENDS;

  -- resequencer state
  learning: boolean;
  expected: seq_t;
  window: array[slot_t] of slot_entry_t;
  ahead: array[link_t] of boolean;
  ahead_slot: array[link_t] of slot_t;
  flush: boolean;
  newest: seq_t;
  newest_link: link_t;
  resync_pending: boolean;
  stale_run: boolean;
  stale_expired: boolean;
  resets: 0..RESETS;

  -- checker state
  fate: array[fragment_t] of fate_t;
  lost: array[fragment_t] of boolean;
  expected_number: number_t;
  epoch_start: fragment_t;
  followed: boolean;
  restart_seen: boolean;

-- Sequence number that the peer gives a fragment
function seq_of(fragment: fragment_t): seq_t;
begin
  if restarted then
    if fragment >= restart_at then
      return (restart_seq + fragment - restart_at) % MODULUS;
    endif;
  endif;
  return fragment % MODULUS;
end;

-- The resequencer's numbering applies to this fragment
function in_step(fragment: fragment_t): boolean;
begin
  if !restarted then
    return true;
  endif;
  return followed = (fragment >= restart_at);
end;

-- A fragment of the old numbering is still on a line
function old_on_line(): boolean;
begin
  if !restarted then
    return false;
  endif;
  return exists l: link_t do channel[l].count > 0 & channel[l].item[0] < restart_at end;
end;

-- A fragment sent before the expected one is still on a line
function late_on_line(): boolean;
begin
  return exists l: link_t do channel[l].count > 0 & channel[l].item[0] < expected_number end;
end;

-- The expected fragment of the bundle's numbering is still on a line
function expected_on_line(): boolean;
begin
  if expected_number >= FRAGMENTS then
    return false;
  endif;
  return in_step(expected_number) & fate[expected_number] = IN_FLIGHT;
end;

function window_empty(): boolean;
begin
  return forall s: slot_t do !window[s].valid end;
end;

function all_ahead(): boolean;
begin
  return forall l: link_t do ahead[l] end;
end;

function beyond(fragment: fragment_t): boolean;
var
  distance: seq_t;
begin
  distance := (seq_of(fragment) + MODULUS - expected) % MODULUS;
  return distance >= WINDOW & distance < HALF;
end;

-- Oldest number that the resequencer can still meet
-- The peer's own limit leaves out the expected number while the bundle has
-- not yet followed a restart, because the peer no longer knows it.
function floor(peer: boolean): number_t;
var
  oldest: number_t;
begin
  oldest := next_send;
  if !learning & !(peer & restarted & !followed) & expected_number < oldest then
    oldest := expected_number;
  endif;
  for l: link_t do
    if channel[l].count > 0 & channel[l].item[0] < oldest then
      oldest := channel[l].item[0];
    endif;
  endfor;
  for s: slot_t do
    if window[s].valid & window[s].fragment < oldest then
      oldest := window[s].fragment;
    endif;
  endfor;
  return oldest;
end;

-- Peer may send another fragment
-- Until the bundle follows a restart the peer sends at most HALF - WINDOW
-- new fragments. More would bring the new numbers round to the old expected
-- one, or leave the bundle more than HALF behind once it has followed, which
-- takes thousands of fragments in a 12-bit space but few in this one. Of
-- these, at most OVERTAKING_SENDS go out while a fragment of the old
-- numbering is still on a line, so that this fragment can't read as one in
-- the new window once the bundle has followed. At most PERIOD_SENDS of them
-- are put on a line before the loss timer has timed the run of old
-- fragments, so that some are left to show the bundle that the run went on.
-- A fragment lost on the line does not count there, because it starts no run.
-- At the default timer a real peer sends far fewer in one period than a
-- 12-bit space allows.
function may_send(): boolean;
begin
  if next_send >= FRAGMENTS | next_send >= floor(true) + HALF then
    return false;
  endif;
  if old_on_line() then
    return next_send < restart_at + OVERTAKING_SENDS;
  endif;
  if restarted & !followed & !learning then
    if !stale_expired then
      return period_sends < PERIOD_SENDS;
    endif;
    return next_send < restart_at + HALF - WINDOW;
  endif;
  return true;
end;

-- Count a new fragment put on a line against the loss-timer period
procedure count_send();
begin
  if restarted & period_sends < PERIOD_SENDS then
    period_sends := period_sends + 1;
  endif;
end;

-- Forget what no later step can look at
procedure forget();
var
  oldest: number_t;
begin
  oldest := floor(false);
  for f: fragment_t do
    if f < oldest then
      undefine fate[f];
      lost[f] := false;
    endif;
  endfor;
  if !isundefined(epoch_start) then
    if epoch_start <= oldest then
      undefine epoch_start;
    endif;
  endif;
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

procedure pop(l: link_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < channel[l].count then
      channel[l].item[i] := channel[l].item[i+1];
    endif;
  endfor;
  channel[l].count := channel[l].count - 1;
  undefine channel[l].item[channel[l].count];
end;

procedure enter_learning();
begin
  learning := true;
  undefine expected;
  undefine expected_number;
  flush := false;
  for l: link_t do
    ahead[l] := false;
    undefine ahead_slot[l];
  endfor;
  undefine newest;
  undefine newest_link;
  resync_pending := false;
  restart_seen := false;
  stale_run := false;
  stale_expired := false;
end;

-- Pass the expected number
procedure advance(slot: slot_t);
begin
  for l: link_t do
    if ahead[l] & ahead_slot[l] = slot then
      ahead[l] := false;
      undefine ahead_slot[l];
    endif;
  endfor;
  flush := false;
  expected := (expected + 1) % MODULUS;
  expected_number := expected_number + 1;
end;

-- Declare the expected fragment lost
procedure lose(by_links: boolean);
begin
  if expected_number < FRAGMENTS then
    if by_links & in_step(expected_number) then
      assert fate[expected_number] != IN_FLIGHT "fragment declared lost by its links is still on a line";
    endif;
    lost[expected_number] := true;
  endif;
  advance(expected % WINDOW);
end;

startstate
begin
  next_send := 0;
  line_losses := 0;
  for l: link_t do
    channel[l].count := 0;
    for i := 0 to DEPTH-1 do
      undefine channel[l].item[i];
    endfor;
  endfor;
  for s: slot_t do
    window[s].valid := false;
    undefine window[s].fragment;
  endfor;
  for f: fragment_t do
    fate[f] := UNSENT;
    lost[f] := false;
  endfor;
  undefine epoch_start;
  restarted := false;
  undefine restart_at;
  undefine restart_seq;
  undefine period_sends;
  followed := false;
  resets := 0;
  enter_learning();
end;

-- Peer sends the next fragment on a link
-- The peer keeps the numbers in flight within half the number space, as
-- any modular comparison requires.
ruleset l: link_t do
  rule "send"
    channel[l].count < DEPTH & may_send()
  ==>
  begin
    channel[l].item[channel[l].count] := next_send;
    channel[l].count := channel[l].count + 1;
    fate[next_send] := IN_FLIGHT;
    count_send();
    next_send := next_send + 1;

    forget();
  end;
end;

-- Line loses the next fragment
rule "line loss"
  line_losses < LINE_LOSSES & may_send()
==>
begin
  fate[next_send] := DROPPED;
  next_send := next_send + 1;
  line_losses := line_losses + 1;

  forget();
end;

-- Ingest the fragment at the head of a link
ruleset l: link_t do
  rule "ingest"
    channel[l].count > 0 & !(flush & !learning & beyond(channel[l].item[0]))
  ==>
  var
    fragment: fragment_t;
    seq: seq_t;
    distance: seq_t;
    slot: slot_t;
  begin
    fragment := channel[l].item[0];
    seq := seq_of(fragment);
    slot := seq % WINDOW;

    if learning then
      -- Learn the expected number
      learning := false;
      expected := seq;
      expected_number := fragment;
      epoch_start := fragment;
      if restarted then
        followed := fragment >= restart_at;
      endif;
      newest := seq;
      newest_link := l;
      window[slot].valid := true;
      window[slot].fragment := fragment;
      fate[fragment] := IN_WINDOW;
      pop(l);
    else
      distance := (seq + MODULUS - expected) % MODULUS;
      if distance >= HALF then
        -- Reject an old fragment
        if in_step(fragment) then
          assert fragment < expected_number "a later fragment is read as old";
          assert lost[fragment] | (!isundefined(epoch_start) & fragment < epoch_start) "an old fragment was never declared lost";
        endif;
        fate[fragment] := REJECTED;
        if l = newest_link then
          assert restarted & !followed "the newest link delivers an old fragment although the peer never restarted";
          resync_pending := true;
          restart_seen := true;
        elsif stale_expired then
          cover window_empty() "a run of old fragments returns the bundle to learning";
          resync_pending := true;
        endif;
        stale_run := true;
        pop(l);
      elsif distance < WINDOW then
        -- Store a fragment in the window
        assert in_step(fragment) "the bundle stores a fragment under the other numbering";
        cover restart_seen "a fragment is stored after the newest link delivered a restarted one";
        assert fragment = expected_number + distance "window number aliases another fragment";
        assert !window[slot].valid "ingest meets an occupied slot";
        window[slot].valid := true;
        window[slot].fragment := fragment;
        fate[fragment] := IN_WINDOW;
        stale_run := false;
        stale_expired := false;
        note_newest(l, seq);
        if distance > 0 then
          ahead[l] := true;
          ahead_slot[l] := slot;
        endif;
        pop(l);
      else
        -- Hold a fragment beyond the window
        if in_step(fragment) then
          assert fragment >= expected_number + WINDOW "a fragment in the window is read as beyond it";
        endif;
        flush := true;
        stale_run := false;
        stale_expired := false;
        note_newest(l, seq);
      endif;
    endif;

    forget();
  end;
end;

-- Release the expected fragment, or declare it lost
rule "release"
  !learning & (window[expected % WINDOW].valid | flush | all_ahead())
==>
var
  slot: slot_t;
  fragment: fragment_t;
begin
  slot := expected % WINDOW;
  if window[slot].valid then
    fragment := window[slot].fragment;
    assert fragment = expected_number "released fragment is not the expected one";
    assert fate[fragment] = IN_WINDOW "released fragment is not in the window";
    fate[fragment] := RELEASED;
    window[slot].valid := false;
    undefine window[slot].fragment;
    advance(slot);
  elsif flush & window_empty() then
    -- Resynchronize on a fragment far beyond an empty window
    enter_learning();
  else
    lose(!flush);
  endif;

  forget();
end;

-- Loss timer expires
-- During a run of old fragments the timer passes no fragment that is still
-- on a line. The timer outlasts the differential delay, and a later fragment
-- could set a resynchronization that stands until the window is empty.
rule "loss timer"
  !learning & !window[expected % WINDOW].valid & !window_empty() & !(stale_run & expected_on_line())
==>
begin
  lose(false);

  forget();
end;

-- Loss timer runs out during a run of old fragments
-- Outside a wait the timer times the run from its first old fragment. It
-- does not run out while a fragment sent before the expected one is still on
-- a line, because such a fragment arrives within the differential delay.
rule "stale timer"
  stale_run & !stale_expired & (window[expected % WINDOW].valid | window_empty()) & !late_on_line()
==>
begin
  stale_expired := true;
end;

-- Resynchronize on an old fragment from the newest link, or after a stale period
rule "resynchronize"
  !learning & window_empty() & resync_pending
==>
begin
  enter_learning();

  forget();
end;

-- Peer restarts its numbering
-- The new numbers read as old for as long as they can. Fragments already on
-- a line keep the old numbering and lie in the window, as inside the lossless
-- region. A number of either numbering that reads as one in the other's
-- window can't be told from a real one, so the model leaves that out.
rule "peer restart"
  !restarted & resets = 0 & !learning & next_send < FRAGMENTS
  & (forall l: link_t do forall i: 0..DEPTH-1 do
       i < channel[l].count -> (channel[l].item[i] >= expected_number & channel[l].item[i] < expected_number + WINDOW)
     end end)
==>
begin
  restarted := true;
  restart_at := next_send;
  restart_seq := (expected + HALF) % MODULUS;
  followed := false;
  period_sends := 0;

  forget();
end;

-- Host resets the bundle
-- A run has either a reset or a restart of the peer, not both. The reset
-- comes in service, when no fragment older than the expected one is still on
-- a line, as inside the lossless region. Earlier, the bundle can learn a
-- stale fragment, which the model leaves out.
rule "bundle reset"
  resets < RESETS & !restarted & !learning
  & (forall l: link_t do forall i: 0..DEPTH-1 do i < channel[l].count -> channel[l].item[i] >= expected_number end end)
==>
begin
  for s: slot_t do
    if window[s].valid then
      fate[window[s].fragment] := REJECTED;
      window[s].valid := false;
      undefine window[s].fragment;
    endif;
  endfor;
  resets := resets + 1;
  enter_learning();

  forget();
end;

-- Traffic is over and every fragment has left
-- Every other rule moves a fragment or the expected number on, or fires at
-- most once, so this is the only cycle, and a bundle that stops making
-- progress shows as a deadlock.
rule "finished"
  next_send = FRAGMENTS & (forall l: link_t do channel[l].count = 0 end) & window_empty()
==>
begin
end;

invariant "a fragment in the window sits in its own slot"
  forall s: slot_t do
    window[s].valid -> (fate[window[s].fragment] = IN_WINDOW & seq_of(window[s].fragment) % WINDOW = s)
  end;

invariant "a restart on the newest link resynchronizes once the window is empty"
  (restart_seen & !learning & window_empty()) -> resync_pending;

invariant "an ahead link points at a stored fragment"
  forall l: link_t do
    ahead[l] -> window[ahead_slot[l]].valid
  end;

cover "expected wraps while a link is idle"
  !learning & expected_number >= MODULUS + 1 & !ahead[1] & channel[1].count > 0;

cover "a fragment beyond the window forces a loss"
  !learning & flush & !window[expected % WINDOW].valid & !window_empty();

cover "every link is ahead of an empty slot"
  !learning & all_ahead() & !window[expected % WINDOW].valid;

cover "a fragment beyond an empty window resynchronizes"
  !learning & flush & window_empty();

cover "the bundle follows a restarted peer"
  restarted & followed & !learning;

cover "the bundle learns again after a reset"
  resets = RESETS & !learning;
