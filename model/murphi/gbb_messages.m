const
  SEQ_MOD: 4;
  CHANNEL_COUNT: 4;
  LANES: 2;
  QUEUE_DEPTH: 3;
  DUMP_RECORDS: 2;
  UNSENT_MAX: 2;

type
  seq_t: 0..SEQ_MOD-1;
  channel_t: 0..CHANNEL_COUNT-1;
  lane_t: 0..LANES-1;
  group_t: 0..CHANNEL_COUNT/LANES-1;
  group_count_t: 0..CHANNEL_COUNT/LANES;
  count_t: 0..CHANNEL_COUNT;
  entry_t: 0..QUEUE_DEPTH-1;
  depth_t: 0..QUEUE_DEPTH;

  descriptor_t: record
    first_seq: seq_t;
    last_seq: seq_t;
    samples: boolean;
    range: boolean;
    sealed: boolean;
    opening_seq: seq_t;
  end;

  replay_t: enum {Waiting, Loaded, Boundary};

  -- the sample instant a channel refers to, fresh being the first period of the next window processed
  reference_t: enum {Unknown, Fresh, AtStart, AtEnd};
  position_t: record
    reference: reference_t;
    window: seq_t;
  end;

var
  -- front end and scheduler
  in_window: boolean;
  next_window: seq_t;
  unsent: 0..UNSENT_MAX;

  -- capture
  capture_enabled: boolean;
  capturing: boolean;
  next_seq: seq_t;
  window_starts: seq_t;

  -- descriptor queue
  queue: array [entry_t] of descriptor_t;
  queued: depth_t;

  -- gap record register
  gap_full: boolean;
  gap_seq: seq_t;

  -- sequencer, lanes and result buffer
  channels: count_t;
  window_channels: count_t;
  replay: replay_t;
  next_group: group_count_t;
  lane_known: array [lane_t] of boolean;
  dump_pending: 0..DUMP_RECORDS;

  -- extrapolator
  extrap_busy: boolean;
  extrap_group: group_t;
  extrap_entry: descriptor_t;
  extrap_channels: count_t;

  -- hold and register state
  hold_req: boolean;
  hold_grant: boolean;
  info_started: boolean;
  info_gap_applied: boolean;
  info_next_group: group_count_t;
  info_seq: seq_t;

  -- firmware arming sequence
  arm_pending: boolean;
  arm_starts: seq_t;
  arm_seq: seq_t;
  time_lost: boolean;

  -- checking only
  position: array [channel_t] of position_t;
  committed: array [channel_t] of boolean;
  reset_left: boolean;
  error_seen: boolean;

function group_count(): group_count_t;
begin
  return (window_channels + LANES - 1) / LANES;
end;

function lane_channel(group: group_count_t; lane: lane_t): count_t;
begin
  return group * LANES + lane;
end;

function group_active(group: group_count_t; lane: lane_t): boolean;
begin
  return lane_channel(group, lane) < window_channels;
end;

-- a lane loads a channel only once the extrapolator has written it
function group_written(group: group_count_t): boolean;
begin
  return forall lane: lane_t do
    group_active(group, lane) -> !extrap_busy | group < extrap_group
  end;
end;

function next_of(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function same_position(a: position_t; b: position_t): boolean;
begin
  if a.reference != b.reference then
    return false;
  end;
  if a.reference = AtStart | a.reference = AtEnd then
    return a.window = b.window;
  end;
  return true;
end;

-- what firmware reads from HOLD_INFO for channel c
function reference_for(c: channel_t): position_t;
var p: position_t;
begin
  undefine p;
  if !info_started then
    p.reference := Fresh;
  elsif info_gap_applied then
    p.reference := AtStart;
    p.window := next_of(info_seq);
  elsif c < window_channels & c / LANES < info_next_group then
    p.reference := AtEnd;
    p.window := info_seq;
  else
    p.reference := AtStart;
    p.window := info_seq;
  end;
  return p;
end;

-- a record-valued call cannot be an argument in an expression, so it goes through a local
function holds_reference(c: channel_t): boolean;
var p: position_t;
begin
  if position[c].reference = Unknown then
    return true;
  end;
  p := reference_for(c);
  return same_position(position[c], p);
end;

-- reference number of the pairing rule
function ref_known(): boolean;
begin
  return queued > 0 | capture_enabled;
end;

function ref_seq(): seq_t;
begin
  if queued > 0 then
    return queue[0].first_seq;
  end;
  return next_seq;
end;

function ref_in_capture(): boolean;
begin
  return queued > 0 & !queue[0].sealed & queue[0].first_seq = queue[0].last_seq;
end;

function record_discarded(): boolean;
var d: seq_t;
begin
  if !ref_known() then
    return true;
  end;
  d := distance(gap_seq, ref_seq());
  if d >= SEQ_MOD / 2 then
    return true;
  end;
  return d > 0 & !ref_in_capture();
end;

-- the register judges its record in every cycle, so a record that matches nothing never waits
procedure judge_record();
begin
  if gap_full & record_discarded() then
    gap_full := false;
    undefine gap_seq;
  end;
end;

procedure resolve_fresh(window: seq_t);
begin
  for c: channel_t do
    if position[c].reference = Fresh then
      position[c].reference := AtStart;
      position[c].window := window;
    end;
  end;
end;

procedure clear_entry(e: entry_t);
begin
  undefine queue[e];
end;

procedure retire_oldest();
begin
  for e: entry_t do
    if e + 1 < queued then
      queue[e] := queue[e + 1];
    end;
  end;
  clear_entry(queued - 1);
  queued := queued - 1;
end;

procedure clear_replay();
begin
  replay := Waiting;
  undefine window_channels;
  undefine next_group;
  undefine lane_known;
end;

procedure clear_info();
begin
  info_started := false;
  info_gap_applied := false;
  undefine info_next_group;
  undefine info_seq;
end;

procedure forget_channels();
begin
  for c: channel_t do
    position[c].reference := Unknown;
    undefine position[c].window;
    committed[c] := false;
  end;
end;

procedure open_entry(s: seq_t; samples: boolean; range: boolean);
begin
  queue[queued].first_seq := s;
  queue[queued].last_seq := s;
  queue[queued].opening_seq := s;
  queue[queued].samples := samples;
  queue[queued].range := range;
  queue[queued].sealed := false;
  queued := queued + 1;
end;

procedure core_reset_state();
begin
  capture_enabled := false;
  capturing := false;
  undefine next_seq;
  window_starts := 0;
  undefine queue;
  queued := 0;
  gap_full := false;
  undefine gap_seq;
  channels := 0;
  clear_replay();
  dump_pending := 0;
  extrap_busy := false;
  undefine extrap_group;
  undefine extrap_entry;
  undefine extrap_channels;
  hold_req := false;
  hold_grant := false;
  clear_info();
  arm_pending := false;
  undefine arm_starts;
  undefine arm_seq;
  forget_channels();
  time_lost := false;
  error_seen := false;
end;

startstate "after reset"
begin
  in_window := false;
  next_window := 0;
  unsent := 0;
  core_reset_state();
  reset_left := true;
end;

-- front end

ruleset ring_free: boolean do
  rule "window starts"
    !in_window & unsent < UNSENT_MAX
    & !(arm_pending & next_of(window_starts) = arm_starts)
  ==>
  var s: seq_t;
  begin
    in_window := true;
    window_starts := next_of(window_starts);
    unsent := unsent + 1;

    if capture_enabled & capturing then
      error "window start while a window is being captured";
    end;

    -- the numbers have come round to the oldest waiting window, so capture stops with TIME_LOST
    if capture_enabled & queued > 0 & next_seq = queue[0].first_seq then
      capture_enabled := false;
      undefine next_seq;
      forget_channels();
      time_lost := true;
      error_seen := true;
    end;

    if capture_enabled then
      s := next_seq;
      assert s = next_window "window numbered differently from its gap record";
      next_seq := next_of(next_seq);

      if QUEUE_DEPTH - queued >= 2 then
        open_entry(s, ring_free, false);
      elsif QUEUE_DEPTH - queued = 1 then
        open_entry(s, false, true);
      else
        assert queue[queued - 1].range "full queue without a range entry";
        queue[queued - 1].last_seq := s;
        queue[queued - 1].sealed := false;
      end;
      capturing := true;
    end;

    next_window := next_of(next_window);
    judge_record();
  end;
end;

rule "window ends"
  in_window
==>
begin
  in_window := false;
  if capturing then
    queue[queued - 1].sealed := true;
    capturing := false;
  end;
  judge_record();
end;

-- scheduler

rule "gap record sent"
  unsent > 0 & !gap_full
==>
begin
  gap_full := true;
  gap_seq := distance(next_window, unsent);
  unsent := unsent - 1;
  judge_record();
end;

rule "gap record lost"
  unsent > 0 & !error_seen
==>
begin
  unsent := unsent - 1;
  error_seen := true;
end;

-- the previous record again: a duplicate, a late copy of a lost one, or one left from before a core reset
rule "gap record repeated"
  !gap_full & !error_seen
==>
begin
  gap_full := true;
  gap_seq := distance(next_window, unsent + 1);
  error_seen := true;
  judge_record();
end;

-- gap record register

rule "range record added"
  gap_full & queued > 0
  & queue[0].range & gap_seq = queue[0].first_seq & queue[0].first_seq != queue[0].last_seq
==>
begin
  queue[0].first_seq := next_of(queue[0].first_seq);
  gap_full := false;
  undefine gap_seq;
end;

-- sequencer

-- the channel count is taken here and holds for the window's groups and its extrapolation
rule "replay starts"
  queued > 0 & queue[0].samples & queue[0].sealed & replay = Waiting & !hold_req
==>
begin
  resolve_fresh(queue[0].first_seq);
  window_channels := channels;
  info_started := true;
  info_seq := queue[0].first_seq;
  info_gap_applied := false;
  info_next_group := 0;
  next_group := 0;
  replay := Boundary;
end;

rule "group loaded"
  replay = Boundary & next_group < group_count() & !hold_req & group_written(next_group)
==>
var c: channel_t;
begin
  for lane: lane_t do
    if group_active(next_group, lane) then
      c := lane_channel(next_group, lane);
      switch position[c].reference
      case Unknown:
        lane_known[lane] := false;
      case AtStart:
        assert position[c].window = queue[0].first_seq "lane loads a channel at the wrong time";
        lane_known[lane] := true;
      else
        error "lane loads a channel that is not at the start of the window";
      end;
      committed[c] := false;
    else
      undefine lane_known[lane];
    end;
  end;
  replay := Loaded;
end;

rule "group ends"
  replay = Loaded & DUMP_RECORDS - dump_pending >= LANES
==>
var c: channel_t;
begin
  for lane: lane_t do
    if group_active(next_group, lane) then
      c := lane_channel(next_group, lane);
      dump_pending := dump_pending + 1;
      assert !committed[c] "lane write-back overwrites a firmware commit";
      if lane_known[lane] then
        position[c].reference := AtEnd;
        position[c].window := queue[0].first_seq;
      else
        position[c].reference := Unknown;
        undefine position[c].window;
      end;
    end;
  end;
  undefine lane_known;
  next_group := next_group + 1;
  info_next_group := next_group;
  replay := Boundary;
end;

-- extrapolator

rule "extrapolation starts"
  gap_full & queued > 0 & !extrap_busy & !hold_req
  & gap_seq = queue[0].first_seq & queue[0].first_seq = queue[0].last_seq & queue[0].sealed
  & (queue[0].samples -> replay = Boundary & next_group = group_count())
  & (!queue[0].samples -> replay = Waiting)
==>
begin
  if queue[0].samples then
    extrap_channels := window_channels;
  else
    resolve_fresh(queue[0].opening_seq);
    extrap_channels := 0;
  end;
  extrap_entry := queue[0];
  extrap_busy := true;
  extrap_group := 0;
  retire_oldest();
  gap_full := false;
  undefine gap_seq;
  clear_replay();
end;

-- the extrapolator writes one group's worth of channels a step
rule "channels extrapolated"
  extrap_busy
==>
var c: channel_t;
begin
  if replay = Loaded & next_group = extrap_group then
    for lane: lane_t do
      if group_active(next_group, lane) then
        error "extrapolator reads a channel that a lane holds";
      end;
    end;
  end;

  for lane: lane_t do
    c := lane_channel(extrap_group, lane);
    switch position[c].reference
    case Unknown:
    case AtStart:
      assert position[c].window = extrap_entry.opening_seq "gap applied at the wrong time";
      assert c >= extrap_channels "replayed channel missed its replay";
      position[c].window := next_of(extrap_entry.last_seq);
    case AtEnd:
      assert position[c].window = extrap_entry.last_seq "gap applied to another window";
      assert c < extrap_channels "samples applied twice";
      position[c].reference := AtStart;
      position[c].window := next_of(extrap_entry.last_seq);
    else
      error "extrapolator finds a channel of no known time";
    end;
    committed[c] := false;
  end;

  if extrap_group = CHANNEL_COUNT / LANES - 1 then
    -- a newer window's replay may have started meanwhile, and then HOLD_INFO already describes it
    if replay = Waiting then
      info_started := true;
      info_gap_applied := true;
      info_seq := extrap_entry.last_seq;
      undefine info_next_group;
    end;
    extrap_busy := false;
    undefine extrap_group;
    undefine extrap_entry;
    undefine extrap_channels;
  else
    extrap_group := extrap_group + 1;
  end;
end;

-- hold

rule "hold requested"
  !hold_req
==>
begin
  hold_req := true;
end;

rule "hold granted"
  hold_req & !hold_grant & replay != Loaded & !extrap_busy
==>
begin
  hold_grant := true;
end;

rule "hold released"
  hold_req
==>
begin
  hold_req := false;
  hold_grant := false;
end;

-- firmware

-- firmware rewrites every channel, each from its own HOLD_INFO reference, and after TIME_LOST only once it has flushed
rule "state committed"
  hold_grant & !time_lost
==>
begin
  for c: channel_t do
    position[c] := reference_for(c);
    committed[c] := true;
  end;
end;

ruleset count: count_t do
  rule "channel count written"
    hold_grant & (count = 1 | count = 3) & channels != count
  ==>
  begin
    channels := count;
  end;
end;

rule "flush"
  hold_grant & error_seen
==>
begin
  undefine queue;
  queued := 0;
  gap_full := false;
  undefine gap_seq;
  capturing := false;
  clear_replay();
  clear_info();
  forget_channels();
  time_lost := false;
  error_seen := false;
end;

rule "dump record read"
  dump_pending > 0
==>
begin
  dump_pending := dump_pending - 1;
end;

rule "window starts read"
  !capture_enabled & !arm_pending & !time_lost
==>
begin
  arm_pending := true;
  arm_starts := window_starts;
  arm_seq := next_window;
end;

rule "arm written"
  arm_pending
==>
begin
  if arm_starts = window_starts then
    capture_enabled := true;
    next_seq := arm_seq;
  end;
  judge_record();
  arm_pending := false;
  undefine arm_starts;
  undefine arm_seq;
end;

-- core reset

rule "core reset"
  reset_left
==>
begin
  core_reset_state();
  if in_window then
    window_starts := 1;
  end;
  reset_left := false;
end;

-- checks

invariant "hold granted only with no group loaded and the extrapolator empty"
  hold_grant -> replay != Loaded & !extrap_busy;

invariant "HOLD_INFO gives the time of every held channel"
  hold_grant -> forall c: channel_t do holds_reference(c) end;

invariant "queue order"
  forall e: entry_t do
    e + 1 < queued -> queue[e].sealed
  end;

liveness "all work drains"
  queued = 0 & !gap_full & !extrap_busy & replay = Waiting & dump_pending = 0 & !hold_req & !time_lost;
