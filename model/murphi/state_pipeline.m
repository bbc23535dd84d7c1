const
  CHANNEL_COUNT: 4;
  LANES: 2;
  ACTIVE: 3;
  GROUPS: 2;
  STAGES: 5;
  WRITE_DELAY: 7;
  VALUE_MOD: 4;

type
  channel_t: 0..CHANNEL_COUNT-1;
  channel_count_t: 0..CHANNEL_COUNT;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  group_t: 0..GROUPS-1;
  slot_t: 0..3;
  stage_t: 1..STAGES;
  window_t: 0..1;
  value_t: 0..VALUE_MOD-1;
  age_t: 0..WRITE_DELAY;
  commit_t: 0..CHANNEL_COUNT;

  -- a RAM read on its way to a lane or through the extrapolator
  token_t: record
    valid: boolean;
    extrap: boolean;
    lane: lane_t;
    channel: channel_t;
    value: value_t;
    age: age_t;
  end;

  sequencer_t: enum {Idle, Loading, Running, WritingBack, Boundary, Done};

var
  -- state RAM, read register and extrapolator stages
  ram: array [channel_t] of value_t;
  macro_out: token_t;
  read_register: token_t;
  stage: array [stage_t] of token_t;

  -- extrapolator
  extrap_busy: boolean;
  slot: slot_t;
  read_index: channel_count_t;
  done_count: channel_count_t;
  extrap_window: window_t;

  -- sequencer
  sequencer: sequencer_t;
  window: window_t;
  group: group_t;
  loads_issued: lane_count_t;
  loads_captured: lane_count_t;
  writes_done: lane_count_t;
  lane_value: array [lane_t] of value_t;
  gap_present: boolean;

  -- hold
  hold_req: boolean;
  hold_grant: boolean;

  -- checking only
  extrap_pending: array [channel_t] of boolean;
  lane_held: array [channel_t] of boolean;

function lanes_in_group(g: group_t): lane_count_t;
begin
  if (g + 1) * LANES <= ACTIVE then
    return LANES;
  end;
  return ACTIVE - g * LANES;
end;

function channel_of(g: group_t; lane: lane_t): channel_t;
begin
  return g * LANES + lane;
end;

-- value of a channel at the start of window w, one more after its replay
function start_value(w: window_t): value_t;
begin
  return (2 * w) % VALUE_MOD;
end;

function pipeline_empty(): boolean;
begin
  return !macro_out.valid & !read_register.valid
    & forall s: stage_t do !stage[s].valid end;
end;

-- the only stall: the first group waits until the extrapolator has written its channel
function load_allowed(c: channel_t): boolean;
begin
  return !extrap_busy | group > 0 | c < done_count;
end;

procedure empty_token(var t: token_t);
begin
  undefine t;
  t.valid := false;
end;

procedure advance(var t: token_t);
begin
  if t.valid then
    t.age := t.age + 1;
  end;
end;

startstate "idle"
begin
  for c: channel_t do
    ram[c] := 0;
    extrap_pending[c] := false;
    lane_held[c] := false;
  end;
  empty_token(macro_out);
  empty_token(read_register);
  for s: stage_t do
    empty_token(stage[s]);
  end;
  extrap_busy := false;
  slot := 0;
  undefine read_index;
  done_count := CHANNEL_COUNT;
  extrap_window := 0;
  sequencer := Idle;
  window := 0;
  undefine group;
  undefine loads_issued;
  undefine loads_captured;
  undefine writes_done;
  undefine lane_value;
  gap_present := false;
  hold_req := false;
  hold_grant := false;
end;

-- one core clock cycle with the inputs of that cycle
ruleset segment_end: boolean; record_arrives: boolean; hold_input: boolean; commit: commit_t do
  rule "cycle"
    (commit < CHANNEL_COUNT -> hold_grant)
  ==>
  var
    port_busy: boolean;
    read: token_t;
    written: token_t;
    c: channel_t;
    v: value_t;
    start: boolean;
    last_write: boolean;
  begin
    port_busy := false;
    empty_token(read);
    empty_token(written);
    start := false;
    last_write := false;

    -- extrapolator slots
    if extrap_busy then
      if slot = 0 & read_index < CHANNEL_COUNT then
        c := read_index;
        assert !lane_held[c] "extrapolator reads a channel that a lane holds";
        read.valid := true;
        read.extrap := true;
        read.channel := c;
        read.value := ram[c];
        read.age := 0;
        extrap_pending[c] := true;
        read_index := read_index + 1;
        port_busy := true;
      end;
    end;

    if stage[STAGES].valid then
      written := stage[STAGES];
      assert extrap_busy & slot = 3 "extrapolator write outside its slot";
      assert written.age = WRITE_DELAY "write does not land seven cycles after its read";
      assert written.channel = done_count "extrapolator writes out of order";
      assert !port_busy "two state RAM accesses in one cycle";
      c := written.channel;
      assert extrap_pending[c] "extrapolator write without its read";
      if c < ACTIVE then
        v := (start_value(extrap_window) + 1) % VALUE_MOD;
      else
        v := start_value(extrap_window);
      end;
      assert written.value = v "extrapolator read a channel at the wrong time";
      ram[c] := start_value(1 - extrap_window);
      extrap_pending[c] := false;
      port_busy := true;
      last_write := c = CHANNEL_COUNT - 1;
    end;

    -- sequencer accesses, in slots 1 and 2 while the extrapolator runs
    if !port_busy & (!extrap_busy | slot = 1 | slot = 2) then
      switch sequencer
      case Loading:
        if loads_issued < lanes_in_group(group) then
          c := channel_of(group, loads_issued);
          if load_allowed(c) then
            assert !extrap_pending[c] "read falls between the extrapolator's read and write";
            read.valid := true;
            read.extrap := false;
            read.lane := loads_issued;
            read.channel := c;
            read.value := ram[c];
            read.age := 0;
            lane_held[c] := true;
            loads_issued := loads_issued + 1;
            port_busy := true;
          end;
        end;
      case WritingBack:
        if writes_done < lanes_in_group(group) then
          c := channel_of(group, writes_done);
          assert lane_held[c] "write-back of a channel the lane does not hold";
          assert !extrap_pending[c] "write-back falls between the extrapolator's read and write";
          ram[c] := (lane_value[writes_done] + 1) % VALUE_MOD;
          lane_held[c] := false;
          writes_done := writes_done + 1;
          port_busy := true;
        end;
      end;
    end;

    -- firmware commit under the hold
    if commit < CHANNEL_COUNT then
      c := commit;
      assert !port_busy "firmware commit collides with another state RAM access";
      assert !lane_held[c] & !extrap_pending[c] "firmware commit to a channel that it does not own";
      port_busy := true;
    end;

    -- read register: a lane takes its channel two cycles after the read
    if read_register.valid & !read_register.extrap then
      c := read_register.channel;
      assert read_register.lane = loads_captured "lane data out of order";
      assert read_register.value = start_value(window) "lane loads a channel before its extrapolated value was written";
      lane_value[read_register.lane] := read_register.value;
      loads_captured := loads_captured + 1;
    end;

    -- pipeline registers
    for s := STAGES to 2 by -1 do
      stage[s] := stage[s - 1];
      advance(stage[s]);
    end;
    if read_register.valid & read_register.extrap then
      stage[1] := read_register;
      advance(stage[1]);
    else
      empty_token(stage[1]);
    end;
    read_register := macro_out;
    advance(read_register);
    macro_out := read;
    advance(macro_out);

    -- gap record
    if record_arrives then
      gap_present := true;
    end;

    -- sequencer control
    switch sequencer
    case Idle:
      if !hold_req then
        sequencer := Loading;
        group := 0;
        loads_issued := 0;
        loads_captured := 0;
      end;
    case Loading:
      if loads_captured = lanes_in_group(group) then
        sequencer := Running;
        undefine loads_issued;
        undefine loads_captured;
      end;
    case Running:
      if segment_end then
        sequencer := WritingBack;
        writes_done := 0;
      end;
    case WritingBack:
      if writes_done = lanes_in_group(group) then
        undefine writes_done;
        undefine lane_value;
        if group = GROUPS - 1 then
          sequencer := Done;
          undefine group;
        else
          sequencer := Boundary;
        end;
      end;
    case Boundary:
      if !hold_req then
        sequencer := Loading;
        group := group + 1;
        loads_issued := 0;
        loads_captured := 0;
      end;
    case Done:
      if gap_present & !extrap_busy & !hold_req then
        start := true;
        gap_present := false;
        extrap_window := window;
        window := 1 - window;
        sequencer := Idle;
      end;
    end;

    -- extrapolator control
    if extrap_busy then
      if last_write then
        extrap_busy := false;
        slot := 0;
        undefine read_index;
      else
        slot := (slot + 1) % 4;
      end;
      if written.valid then
        done_count := written.channel + 1;
      end;
    end;
    if start then
      extrap_busy := true;
      slot := 0;
      read_index := 0;
      done_count := 0;
    end;

    -- hold request and grant
    if hold_input then
      hold_req := !hold_req;
    end;
    hold_grant := hold_req & !extrap_busy & !start & pipeline_empty()
      & (sequencer = Idle | sequencer = Boundary | sequencer = Done);
  end;
end;

invariant "a lane holds only its own group's channels"
  forall c: channel_t do
    lane_held[c] -> (sequencer = Loading | sequencer = Running | sequencer = WritingBack)
      & c / LANES = group
  end;

invariant "no channel is both with a lane and in the extrapolator"
  forall c: channel_t do !(lane_held[c] & extrap_pending[c]) end;

liveness "pipeline drains"
  sequencer = Idle & !extrap_busy & pipeline_empty() & !gap_present;
