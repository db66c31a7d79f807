-- Store pipeline, cycle by cycle

const
  ONUS: 2;
  QUEUE_DEPTH: 2;
  TAP_BEATS: 2;
  TAP_WAIT: 2;
  GRANTS: 3;
  AHB_WRITES: 1;
  STAMPS: 2 * GRANTS + AHB_WRITES;
  SEED_DELAY: 7;

type
  onu_t: 0 .. ONUS - 1;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  count_t: 0 .. QUEUE_DEPTH;
  job_slot_t: 0 .. GRANTS - 1;
  beats_t: 0 .. TAP_BEATS;
  stamp_t: 0 .. STAMPS;
  grants_t: 0 .. GRANTS;
  wait_t: 0 .. TAP_WAIT;
  part_t: enum { STATE, TAPS };
  event_t: enum { NOTHING, MISSED, REFINED, TAIL_ENDS };
  equalizer_t: enum { STALL, ADVANCE, GIVE_UP };

  version_t: record
    stamp: array [part_t] of stamp_t;
    by_ahb: array [part_t] of boolean;
  end;

  grant_t: record
    valid: boolean;
    onu: onu_t;
    late: boolean;
  end;

  -- Recall pipeline stage, g + 1 and g + 2
  recall_stage_t: record
    valid: boolean;
    onu: onu_t;
    state_bypass: boolean;
    tap_bypass: boolean;
    state_stamp: stamp_t;
    tap_stamp: stamp_t;
    expect: version_t;
  end;

  shadow_t: record
    busy: boolean;
    onu: onu_t;
    seq: grants_t;
    age: 0 .. SEED_DELAY;
  end;

  tail_t: record
    valid: boolean;
    onu: onu_t;
  end;

  entry_t: record
    valid: boolean;
    onu: onu_t;
    expired: boolean;
    timer: wait_t;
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

  recall_buffer_t: record
    beats: beats_t;
    onu: onu_t;
    stamp: stamp_t;
  end;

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
  grant_ready: boolean;
  grants_issued: grants_t;
  shadow_free: boolean;
  compare: recall_stage_t;
  read: recall_stage_t;
  data: recall_stage_t;
  shadow: shadow_t;
  tail: tail_t;
  queue: array [slot_t] of entry_t;
  reserved: count_t;
  sram: array [onu_t] of version_t;
  newest: array [onu_t] of version_t;
  state_buffer: state_buffer_t;
  tap_buffer: tap_buffer_t;
  tap_in_ready: boolean;
  recall_buffer: recall_buffer_t;
  jobs: array [job_slot_t] of job_t;
  ahb: ahb_t;
  ahb_writes: 0 .. AHB_WRITES;
  next_stamp: stamp_t;
  last_state_seq: grants_t;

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

procedure remove_entry(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue[QUEUE_DEPTH - 1].valid := false;
end;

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
  if next_stamp = STAMPS then error "stamp range too small for the run"; endif;
  next_stamp := next_stamp + 1;
  return next_stamp;
end;

procedure write_sram(onu: onu_t; part: part_t; stamp: stamp_t; by_ahb: boolean);
begin
  if !by_ahb & !sram[onu].by_ahb[part] & stamp < sram[onu].stamp[part] then
    error "commit older than the value it replaces";
  endif;
  sram[onu].stamp[part] := stamp;
  sram[onu].by_ahb[part] := by_ahb;
end;

procedure load_state_commit(onu: onu_t; seq: grants_t);
begin
  if state_buffer.valid then error "state commit while the state buffer is full"; endif;
  state_buffer.valid := true;
  state_buffer.onu := onu;
  state_buffer.stamp := fresh_stamp();
  state_buffer.seq := seq;
  newest[onu].stamp[STATE] := state_buffer.stamp;
  newest[onu].by_ahb[STATE] := false;
end;

procedure clear_stage(var stage: recall_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_all();
begin
  initialised := false;
  undefine grant;
  grant.valid := false;
  grant_ready := false;
  grants_issued := 0;
  shadow_free := true;
  clear_stage(compare);
  clear_stage(read);
  clear_stage(data);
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
  tap_in_ready := false;
  undefine recall_buffer;
  recall_buffer.beats := 0;
  undefine ahb;
  ahb.valid := false;
  ahb_writes := 0;
  next_stamp := 0;
  last_state_seq := 0;
end;

startstate "reset"
  clear_all();
end;

-- Requests held by their senders until taken

ruleset onu: onu_t; late: boolean do
  rule "MAC offers grant"
    !grant.valid & grants_issued < GRANTS
  ==>
    grant.valid := true;
    grant.onu := onu;
    grant.late := late;
  end;
end;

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

-- One core clock cycle

ruleset event: event_t; equalizer: equalizer_t; out_ready: boolean do
  rule "cycle"
    (event != MISSED & event != REFINED | shadow.busy & shadow.age = SEED_DELAY
       & recall_buffer.beats = 0 & !tail.valid)
    & (event != TAIL_ENDS | tail.valid)
    & (equalizer = STALL | jobs[0].valid & jobs[0].ended)
    & (out_ready | recall_buffer.beats > 0)
  ==>
  var accept: boolean;
      recall_port: boolean;
      commit_port: boolean;
      committing: boolean;
      job_slot: grants_t;
      slot: 0 .. QUEUE_DEPTH;
      next_compare: recall_stage_t;
  begin
    clear_stage(next_compare);

    -- Arbitrate the SRAM ports
    recall_port := read.valid;
    commit_port := !recall_port;

    -- Load the recall buffer from the data stage
    if data.valid then
      if recall_buffer.beats != 0 then error "recall buffer overwritten"; endif;
      if jobs_used() = GRANTS then error "equalizer job list too small"; endif;
      recall_buffer.beats := TAP_BEATS;
      recall_buffer.onu := data.onu;
      recall_buffer.stamp := data.tap_stamp;
      if data.state_stamp != data.expect.stamp[STATE] then
        error "recall returned a stale state";
      endif;
      if data.tap_stamp != data.expect.stamp[TAPS] then
        error "recall returned stale taps";
      endif;
    endif;

    -- Read the SRAMs unless the compare stage chose a bypass
    data := read;
    if read.valid then
      if !read.state_bypass then
        data.state_stamp := sram[read.onu].stamp[STATE];
      endif;
      if !read.tap_bypass then
        data.tap_stamp := sram[read.onu].stamp[TAPS];
      endif;
    endif;

    -- Compare the ONU with the commit buffers and take their contents
    read := compare;
    if compare.valid then
      alias n: compare.onu do
        read.expect := newest[n];
        read.state_bypass := state_buffer.valid & state_buffer.onu = n;
        if read.state_bypass then read.state_stamp := state_buffer.stamp; endif;
        read.tap_bypass := tap_buffer.full & tap_buffer.onu = n;
        if read.tap_bypass then read.tap_stamp := tap_buffer.stamp; endif;
      endalias;
    endif;

    -- Write the commit buffers, state and taps side by side
    committing := commit_port & (state_buffer.valid | tap_buffer.full);
    if commit_port & state_buffer.valid then
      if state_buffer.seq < last_state_seq then error "state commits out of burst order"; endif;
      last_state_seq := state_buffer.seq;
      write_sram(state_buffer.onu, STATE, state_buffer.stamp, false);
      undefine state_buffer;
      state_buffer.valid := false;
    endif;
    if commit_port & tap_buffer.full then
      write_sram(tap_buffer.onu, TAPS, tap_buffer.stamp, false);
      undefine tap_buffer;
      tap_buffer.beats := 0;
      tap_buffer.full := false;
    endif;

    -- Serve AHB only when no recall sits between its acceptance and its read
    if ahb.valid & initialised & commit_port & !committing
       & !compare.valid & !read.valid then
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
    endif;

    -- Accept the grant on the registered ready
    accept := grant.valid & grant_ready;
    if accept then
      grants_issued := grants_issued + 1;
      shadow_free := false;
      if grant.late then
        load_state_commit(grant.onu, grants_issued);
        shadow_free := true;
      else
        shadow.busy := true;
        shadow.onu := grant.onu;
        shadow.seq := grants_issued;
        shadow.age := 0;
        reserved := reserved + 1;
        next_compare.valid := true;
        next_compare.onu := grant.onu;
      endif;
      undefine grant;
      grant.valid := false;
    endif;
    compare := next_compare;

    -- Offer seed beats to the equalizer
    if recall_buffer.beats > 0 & out_ready then
      if recall_buffer.beats = TAP_BEATS then
        job_slot := jobs_used();
        jobs[job_slot].valid := true;
        jobs[job_slot].onu := recall_buffer.onu;
        jobs[job_slot].ended := false;
        jobs[job_slot].sending := false;
        jobs[job_slot].stamp := 0;
        jobs[job_slot].sent := 0;
      endif;
      recall_buffer.beats := recall_buffer.beats - 1;
      if recall_buffer.beats = 0 then
        undefine recall_buffer;
        recall_buffer.beats := 0;
      endif;
    endif;

    -- Advance the burst timeline
    if shadow.busy & shadow.age < SEED_DELAY then
      shadow.age := shadow.age + 1;
    endif;
    if event = MISSED | event = REFINED then
      load_state_commit(shadow.onu, shadow.seq);
      if event = MISSED then
        reserved := reserved - 1;
        end_job();
      else
        tail.valid := true;
        tail.onu := shadow.onu;
      endif;
      undefine shadow;
      shadow.busy := false;
      shadow_free := true;
    endif;

    -- Age the write-back queue
    for i: slot_t do
      if queue[i].valid then
        if queue[i].timer > 0 then queue[i].timer := queue[i].timer - 1; endif;
        if queue[i].timer = 0 & !queue[i].expired then
          queue[i].expired := true;
          queue[i].timer := TAP_WAIT;
        endif;
      endif;
    endfor;
    if queue[0].valid & queue[0].expired & queue[0].timer = 0 then
      remove_entry(0);
    endif;

    -- Burst end enters the queue
    if event = TAIL_ENDS then
      slot := queue_used();
      if slot = QUEUE_DEPTH then error "write-back queue overflow at burst end"; endif;
      queue[slot].valid := true;
      queue[slot].onu := tail.onu;
      queue[slot].expired := false;
      queue[slot].timer := TAP_WAIT;
      reserved := reserved - 1;
      end_job();
      undefine tail;
      tail.valid := false;
    endif;

    -- Converged beats from the equalizer on the registered ready
    if equalizer = GIVE_UP & !jobs[0].sending then
      pop_job();
    elsif equalizer = ADVANCE & !jobs[0].sending then
      jobs[0].sending := true;
      jobs[0].stamp := fresh_stamp();
    elsif equalizer = ADVANCE & tap_in_ready then
      alias job: jobs[0] do
        if tap_buffer.full then error "beat taken while the inbound stage is full"; endif;
        if tap_buffer.beats != job.sent then error "tap beat out of place in the inbound stage"; endif;
        if tap_buffer.beats = 0 then
          tap_buffer.onu := job.onu;
          tap_buffer.stamp := job.stamp;
        endif;
        tap_buffer.beats := tap_buffer.beats + 1;
        job.sent := job.sent + 1;
      endalias;
      if jobs[0].sent = TAP_BEATS then pop_job(); endif;

      -- Match the complete record with the oldest entry of its ONU
      if tap_buffer.beats = TAP_BEATS then
        slot := oldest_of(tap_buffer.onu);
        if slot = QUEUE_DEPTH | queue[slot].expired & newer_of(tap_buffer.onu, slot) then
          if slot < QUEUE_DEPTH then remove_entry(slot); endif;
          undefine tap_buffer;
          tap_buffer.beats := 0;
          tap_buffer.full := false;
        else
          remove_entry(slot);
          tap_buffer.full := true;
          newest[tap_buffer.onu].stamp[TAPS] := tap_buffer.stamp;
          newest[tap_buffer.onu].by_ahb[TAPS] := false;
        endif;
      endif;
    endif;

    -- Register the ready conditions for the next cycle
    initialised := true;
    tap_in_ready := initialised & !tap_buffer.full;
    grant_ready := initialised & shadow_free & recall_buffer.beats = 0
                   & !compare.valid & !read.valid & !data.valid
                   & queue_used() + reserved < QUEUE_DEPTH;
  end;
end;

-- Run complete, nothing left in flight
rule "idle"
  grants_issued = GRANTS & !grant.valid & !shadow.busy & !tail.valid
  & queue_used() = 0 & jobs_used() = 0 & !state_buffer.valid
  & !tap_buffer.full & !ahb.valid & recall_buffer.beats = 0 & !data.valid
==>
  clear_all();
end;

invariant "reservations match bursts in flight"
  reserved = (shadow.busy ? 1 : 0) + (tail.valid ? 1 : 0);

invariant "queue and reservations within depth"
  queue_used() + reserved <= QUEUE_DEPTH;

liveness "offered grant is accepted"
  !grant.valid;

liveness "AHB command is served"
  !ahb.valid;

liveness "write-back queue drains"
  queue_used() = 0;

-- Reachability of the colliding cases
cover "recall takes taps from the commit buffer"
  read.valid & read.tap_bypass;

cover "recall waits out a tap commit"
  read.valid & tap_buffer.full;

cover "queue full with a grant waiting"
  grant.valid & queue_used() + reserved = QUEUE_DEPTH;

cover "expired entry beside a newer one of its ONU"
  queue[0].valid & queue[0].expired & queue[1].valid & queue[1].onu = queue[0].onu;

cover "AHB waits behind a recall"
  ahb.valid & (compare.valid | read.valid);
