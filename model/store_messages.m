-- Store protocol, message level

const
  ONUS: 2;
  QUEUE_DEPTH: 2;
  TAP_BEATS: 2;
  GRANTS: 3;
  AHB_WRITES: 1;
  STAMPS: 2 * GRANTS + AHB_WRITES;

type
  onu_t: 0 .. ONUS - 1;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  job_slot_t: 0 .. GRANTS - 1;
  count_t: 0 .. QUEUE_DEPTH;
  beat_t: 0 .. TAP_BEATS - 1;
  beats_t: 0 .. TAP_BEATS;
  stamp_t: 0 .. STAMPS;
  grants_t: 0 .. GRANTS;
  part_t: enum { STATE, TAPS };

  -- Versions of one record: a stamp per part, and whether AHB wrote it last
  version_t: record
    stamp: array [part_t] of stamp_t;
    by_ahb: array [part_t] of boolean;
  end;

  grant_t: record
    valid: boolean;
    onu: onu_t;
    late: boolean;
  end;

  -- Burst that holds the shadows
  shadow_t: record
    busy: boolean;
    onu: onu_t;
    seq: grants_t;
    seeded: boolean;
  end;

  -- Burst past its refined swap, still running
  tail_t: record
    valid: boolean;
    onu: onu_t;
  end;

  entry_t: record
    valid: boolean;
    onu: onu_t;
    expired: boolean;
  end;

  state_buffer_t: record
    valid: boolean;
    onu: onu_t;
    stamp: stamp_t;
    seq: grants_t;
  end;

  tap_buffer_t: record
    beats: beats_t;
    onu: onu_t;
    stamp: stamp_t;
    full: boolean;
  end;

  seed_t: record
    valid: boolean;
    onu: onu_t;
    stamp: stamp_t;
  end;

  -- Equalizer bursts, oldest first
  job_t: record
    valid: boolean;
    onu: onu_t;
    ended: boolean;
    sending: boolean;
    stamp: stamp_t;
    sent: beats_t;
  end;

  ahb_t: record
    valid: boolean;
    write: boolean;
    onu: onu_t;
    part: part_t;
  end;

var
  initialised: boolean;
  grant: grant_t;
  grants_issued: grants_t;
  shadow: shadow_t;
  tail: tail_t;
  queue: array [slot_t] of entry_t;
  reserved: count_t;
  sram: array [onu_t] of version_t;
  newest: array [onu_t] of version_t;
  state_buffer: state_buffer_t;
  tap_buffer: tap_buffer_t;
  recall_buffer: seed_t;
  jobs: array [job_slot_t] of job_t;
  ahb: ahb_t;
  ahb_writes: 0 .. AHB_WRITES;
  next_stamp: stamp_t;
  last_state_seq: grants_t;

-- Queue helpers

function queue_used(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function oldest_of(onu: onu_t): 0 .. QUEUE_DEPTH;
begin
  for i: slot_t do
    if queue[i].valid & queue[i].onu = onu then return i; endif;
  endfor;
  return QUEUE_DEPTH;
end;

function newer_of(onu: onu_t; first: slot_t): boolean;
begin
  for i: slot_t do
    if i > first & queue[i].valid & queue[i].onu = onu then return true; endif;
  endfor;
  return false;
end;

-- Remove slot and close the gap, so that slot 0 is always the oldest entry
procedure remove_entry(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue[QUEUE_DEPTH - 1].valid := false;
end;

procedure push_entry(onu: onu_t);
var used: count_t;
begin
  used := queue_used();
  if used = QUEUE_DEPTH then
    error "write-back queue overflow at burst end";
  endif;
  queue[used].valid := true;
  queue[used].onu := onu;
  queue[used].expired := false;
end;

-- Equalizer job list helpers

function jobs_used(): grants_t;
var n: grants_t;
begin
  n := 0;
  for i: job_slot_t do
    if jobs[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure pop_job();
begin
  for i: job_slot_t do
    if i < GRANTS - 1 then jobs[i] := jobs[i + 1]; endif;
  endfor;
  undefine jobs[GRANTS - 1];
  jobs[GRANTS - 1].valid := false;
end;

-- The equalizer's burst of the oldest job not yet ended
procedure end_job();
var done: boolean;
begin
  done := false;
  for i: job_slot_t do
    if !done & jobs[i].valid & !jobs[i].ended then
      jobs[i].ended := true;
      done := true;
    endif;
  endfor;
end;

function fresh_stamp(): stamp_t;
begin
  if next_stamp = STAMPS then
    error "stamp range too small for the run";
  endif;
  next_stamp := next_stamp + 1;
  return next_stamp;
end;

-- Write one part into the SRAM and check it never goes back in time
procedure write_sram(onu: onu_t; part: part_t; stamp: stamp_t; by_ahb: boolean);
begin
  if !by_ahb & !sram[onu].by_ahb[part] & stamp < sram[onu].stamp[part] then
    error "commit older than the value it replaces";
  endif;
  sram[onu].stamp[part] := stamp;
  sram[onu].by_ahb[part] := by_ahb;
end;

procedure clear_all();
begin
  initialised := false;
  undefine grant;
  grant.valid := false;
  grants_issued := 0;
  undefine shadow;
  shadow.busy := false;
  undefine tail;
  tail.valid := false;
  for i: slot_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  for i: job_slot_t do
    undefine jobs[i];
    jobs[i].valid := false;
  endfor;
  reserved := 0;
  for n: onu_t do
    for p: part_t do
      sram[n].stamp[p] := 0;
      sram[n].by_ahb[p] := false;
      newest[n].stamp[p] := 0;
      newest[n].by_ahb[p] := false;
    endfor;
  endfor;
  undefine state_buffer;
  state_buffer.valid := false;
  undefine tap_buffer;
  tap_buffer.beats := 0;
  tap_buffer.full := false;
  undefine recall_buffer;
  recall_buffer.valid := false;
  undefine ahb;
  ahb.valid := false;
  ahb_writes := 0;
  next_stamp := 0;
  last_state_seq := 0;
end;

startstate "reset"
  clear_all();
end;

-- Store initialisation

rule "store initialisation ends"
  !initialised
==>
  initialised := true;
end;

-- Core reset, which also restarts the equalizer's tap channel

rule "core reset"
  initialised & (grants_issued > 0 | ahb.valid)
==>
  clear_all();
end;

-- MAC offers a grant

ruleset onu: onu_t; late: boolean do
  rule "MAC offers grant"
    !grant.valid & grants_issued < GRANTS
  ==>
    grant.valid := true;
    grant.onu := onu;
    grant.late := late;
  end;
end;

-- Burst control accepts a grant

rule "grant accepted"
  grant.valid & initialised & !shadow.busy & !recall_buffer.valid
  & queue_used() + reserved < QUEUE_DEPTH
==>
  grants_issued := grants_issued + 1;
  -- Close a missed-at-once grant with no recall and no commit
  if !grant.late then
    shadow.busy := true;
    shadow.onu := grant.onu;
    shadow.seq := grants_issued;
    shadow.seeded := false;
    reserved := reserved + 1;
  endif;
  undefine grant;
  grant.valid := false;
end;

-- Store recalls the record, newest complete source first

rule "recall"
  shadow.busy & !shadow.seeded
==>
var state_stamp: stamp_t;
    tap_stamp: stamp_t;
begin
  alias n: shadow.onu do
    if state_buffer.valid & state_buffer.onu = n then
      state_stamp := state_buffer.stamp;
    else
      state_stamp := sram[n].stamp[STATE];
    endif;
    if tap_buffer.full & tap_buffer.onu = n then
      tap_stamp := tap_buffer.stamp;
    else
      tap_stamp := sram[n].stamp[TAPS];
    endif;
    if state_stamp != newest[n].stamp[STATE] then
      error "recall returned a stale state";
    endif;
    if tap_stamp != newest[n].stamp[TAPS] then
      error "recall returned stale taps";
    endif;
    if jobs_used() = GRANTS then
      error "equalizer job list too small";
    endif;
    recall_buffer.valid := true;
    recall_buffer.onu := n;
    recall_buffer.stamp := tap_stamp;
    shadow.seeded := true;
  endalias;
end;

-- Equalizer takes the seed record

rule "equalizer takes seeds"
  recall_buffer.valid
==>
  alias job: jobs[jobs_used()] do
    job.valid := true;
    job.onu := recall_buffer.onu;
    job.ended := false;
    job.sending := false;
    job.stamp := 0;
    job.sent := 0;
  endalias;
  undefine recall_buffer;
  recall_buffer.valid := false;
end;

-- Burst closed as missed at its deadline

rule "burst missed"
  shadow.busy & shadow.seeded & !recall_buffer.valid & !tail.valid
  & !state_buffer.valid
==>
  if state_buffer.valid then
    error "state commit while the state buffer is full";
  endif;
  state_buffer.valid := true;
  state_buffer.onu := shadow.onu;
  state_buffer.stamp := fresh_stamp();
  state_buffer.seq := shadow.seq;
  newest[shadow.onu].stamp[STATE] := state_buffer.stamp;
  newest[shadow.onu].by_ahb[STATE] := false;
  reserved := reserved - 1;
  -- The equalizer is not told of the miss and may still return taps
  end_job();
  undefine shadow;
  shadow.busy := false;
end;

-- Refined state committed, shadows freed

rule "refined swap"
  shadow.busy & shadow.seeded & !recall_buffer.valid & !tail.valid
  & !state_buffer.valid
==>
  if state_buffer.valid then
    error "state commit while the state buffer is full";
  endif;
  state_buffer.valid := true;
  state_buffer.onu := shadow.onu;
  state_buffer.stamp := fresh_stamp();
  state_buffer.seq := shadow.seq;
  newest[shadow.onu].stamp[STATE] := state_buffer.stamp;
  newest[shadow.onu].by_ahb[STATE] := false;
  tail.valid := true;
  tail.onu := shadow.onu;
  undefine shadow;
  shadow.busy := false;
end;

-- Burst ends and enters the write-back queue

rule "burst ends"
  tail.valid
==>
  push_entry(tail.onu);
  reserved := reserved - 1;
  end_job();
  undefine tail;
  tail.valid := false;
end;

-- State commit reaches SRAM 0

rule "state commit written"
  state_buffer.valid
==>
  if state_buffer.seq < last_state_seq then
    error "state commits out of burst order";
  endif;
  last_state_seq := state_buffer.seq;
  write_sram(state_buffer.onu, STATE, state_buffer.stamp, false);
  undefine state_buffer;
  state_buffer.valid := false;
end;

-- Queue entries expire and are removed in the order they entered

ruleset i: slot_t do
  rule "entry expires"
    queue[i].valid & !queue[i].expired & (i = 0 | queue[i - 1].expired)
  ==>
    queue[i].expired := true;
  end;
end;

rule "oldest entry lost"
  queue[0].valid & queue[0].expired
==>
  remove_entry(0);
end;

-- Equalizer converges, sends, or never answers

rule "equalizer converges"
  jobs[0].valid & jobs[0].ended & !jobs[0].sending
==>
  jobs[0].sending := true;
  jobs[0].stamp := fresh_stamp();
end;

rule "equalizer gives up"
  jobs[0].valid & jobs[0].ended & !jobs[0].sending
==>
  pop_job();
end;

rule "tap beat in"
  initialised & jobs[0].valid & jobs[0].sending & !tap_buffer.full
==>
var slot: 0 .. QUEUE_DEPTH;
begin
  alias job: jobs[0] do
    if tap_buffer.beats != job.sent then
      error "tap beat out of place in the inbound stage";
    endif;
    if tap_buffer.beats = 0 then
      tap_buffer.onu := job.onu;
      tap_buffer.stamp := job.stamp;
    elsif tap_buffer.onu != job.onu | tap_buffer.stamp != job.stamp then
      error "beats of two records mixed";
    endif;
    tap_buffer.beats := tap_buffer.beats + 1;
    job.sent := job.sent + 1;
    if job.sent = TAP_BEATS then
      pop_job();
    endif;
  endalias;

  -- Match the complete record with the oldest entry of its ONU
  if tap_buffer.beats = TAP_BEATS then
    alias n: tap_buffer.onu do
      slot := oldest_of(n);
      if slot = QUEUE_DEPTH then
        undefine tap_buffer;
        tap_buffer.beats := 0;
        tap_buffer.full := false;
      elsif queue[slot].expired & newer_of(n, slot) then
        remove_entry(slot);
        undefine tap_buffer;
        tap_buffer.beats := 0;
        tap_buffer.full := false;
      else
        remove_entry(slot);
        tap_buffer.full := true;
        newest[n].stamp[TAPS] := tap_buffer.stamp;
        newest[n].by_ahb[TAPS] := false;
      endif;
    endalias;
  endif;
end;

-- Tap commit reaches SRAMs 1 to 12

rule "tap commit written"
  tap_buffer.full
==>
  write_sram(tap_buffer.onu, TAPS, tap_buffer.stamp, false);
  undefine tap_buffer;
  tap_buffer.beats := 0;
  tap_buffer.full := false;
end;

-- AHB record commands

ruleset onu: onu_t; part: part_t; write: boolean do
  rule "AHB record command"
    !ahb.valid & (!write | ahb_writes < AHB_WRITES)
  ==>
    ahb.valid := true;
    ahb.write := write;
    ahb.onu := onu;
    ahb.part := part;
  end;
end;

-- An AHB access is accepted only when no recall or commit is waiting for the port
rule "AHB access served"
  ahb.valid & initialised & !state_buffer.valid & !tap_buffer.full
  & !(shadow.busy & !shadow.seeded)
==>
  alias n: ahb.onu; p: ahb.part do
    if ahb.write then
      ahb_writes := ahb_writes + 1;
      write_sram(n, p, fresh_stamp(), true);
      newest[n].stamp[p] := sram[n].stamp[p];
      newest[n].by_ahb[p] := true;
    elsif sram[n].stamp[p] != newest[n].stamp[p] then
      error "AHB read missed an earlier commit";
    endif;
  endalias;
  undefine ahb;
  ahb.valid := false;
end;

-- Run complete, nothing left in flight

rule "idle"
  grants_issued = GRANTS & !grant.valid & !shadow.busy & !tail.valid
  & queue_used() = 0 & jobs_used() = 0 & !state_buffer.valid
  & !tap_buffer.full & !ahb.valid
==>
  clear_all();
end;

-- Ownership

invariant "reservations match bursts in flight"
  reserved = (shadow.busy ? 1 : 0) + (tail.valid ? 1 : 0);

invariant "queue and reservations within depth"
  queue_used() + reserved <= QUEUE_DEPTH;

invariant "inbound stage holds one ONU"
  tap_buffer.full -> tap_buffer.beats = TAP_BEATS;

-- Deadlock freedom

liveness "offered grant is accepted"
  !grant.valid;

liveness "write-back queue drains"
  queue_used() = 0;
