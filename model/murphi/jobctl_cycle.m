-- Core side of dcmp job control, one rule firing per clk_core cycle.
-- Extents A, B, C are 0, 1, 2; an input packet is a first and a last beat.

const
  EXTENTS: 3;
  SKID_DEPTH: 2;
  INFO_DEPTH: 2;
  PIPE_DEPTH: 4;
  INTEGRITY_FAILURES: 2;
  RESETS: 1;
  -- true: in_keep falls in the cycle fail_valid is first seen
  GATE_ON_FAIL_VALID: true;
  -- true: the gate pops nothing while core_port_rst is high
  GATE_STOPS_ON_PORT_RESET: true;

type
  Extent: 0..EXTENTS-1;
  Pointer: 0..EXTENTS;
  SendCount: 0..4;
  Mode: enum {IDLE, RUN, FILL};

  InBeat: record
    ext: Extent;
    send: SendCount;
    replay: boolean;
    last: boolean;
  end;

  PipeBeat: record
    ext: Extent;
    send: SendCount;
    replay: boolean;
    start: boolean;
    last: boolean;
  end;

  Info: record
    index: Extent;
    replay: boolean;
  end;

var
  -- LITE
  lite_phase: boolean;
  written: Pointer;
  completed: Pointer;
  lite_started: Pointer;
  aborting: boolean;
  halted: boolean;

  -- CORE RESET PIPELINE
  reset_stage: array [1..3] of boolean;

  -- UPSTREAM
  up_next: Pointer;
  up_position: 0..1;
  up_extent: Extent;
  up_replay: boolean;
  up_pending: boolean;
  up_pending_tag: Extent;
  up_stopped: boolean;
  up_sends: array [Extent] of SendCount;

  -- SKID AND GATE
  skid: array [0..SKID_DEPTH-1] of InBeat;
  skid_count: 0..SKID_DEPTH;
  gate_boundary: boolean;
  gate_keep: boolean;
  awaiting: boolean;
  awaited: Extent;
  start: Pointer;
  started: Pointer;
  request: boolean;
  request_tag: Extent;
  flush: boolean;

  -- EXTENT INFORMATION AND PIPELINE
  info: array [0..INFO_DEPTH-1] of Info;
  info_count: 0..INFO_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of PipeBeat;
  pipe_count: 0..PIPE_DEPTH;

  -- ASSEMBLER
  mode: Mode;
  asm_index: Extent;
  asm_replay: boolean;
  asm_send: SendCount;
  fail_valid: boolean;
  fail_index: Extent;   -- descriptor index, not tag
  done_valid: boolean;
  done_index: Extent;

  -- CHECKER
  requests: array [Extent] of 0..2;
  started_at_reset: Pointer;
  failures_left: 0..INTEGRITY_FAILURES;
  resets_left: 0..RESETS;

procedure ClearCore();
begin
  undefine skid;
  skid_count := 0;
  gate_boundary := true;
  gate_keep := false;
  awaiting := false;
  undefine awaited;
  start := 0;
  started := 0;
  request := false;
  undefine request_tag;
  flush := false;
  undefine info;
  info_count := 0;
  undefine pipe;
  pipe_count := 0;
  mode := IDLE;
  undefine asm_index;
  undefine asm_replay;
  undefine asm_send;
  fail_valid := false;
  undefine fail_index;
  done_valid := false;
  undefine done_index;
end;

startstate
  lite_phase := false;
  written := 0;
  completed := 0;
  lite_started := 0;
  aborting := false;
  halted := false;
  for i: 1..3 do
    reset_stage[i] := false;
  end;
  up_next := 0;
  up_position := 0;
  undefine up_extent;
  undefine up_replay;
  up_pending := false;
  undefine up_pending_tag;
  up_stopped := false;
  for e: Extent do
    up_sends[e] := 0;
    requests[e] := 0;
  end;
  ClearCore();
  undefine started_at_reset;
  failures_left := INTEGRITY_FAILURES;
  resets_left := RESETS;
end;

-- One clk_core cycle. The parameters are the environment's choices:
-- upstream offers a beat, upstream acknowledges, assembler advances or
-- fails, software writes a descriptor, the reset port goes low.
ruleset offer: boolean; acknowledge: boolean; advance: boolean;
        fail: boolean; write: boolean; reset_port: boolean do
rule "cycle"
  (!reset_port | resets_left > 0) & (!fail | failures_left > 0) &
  (!write | lite_phase)
==>
var port_reset: boolean;
var head: InBeat;
var pop: boolean;
var keep: boolean;
var extent_start: boolean;
var take_beat: boolean;
var next_start: Pointer;
var next_request: boolean;
var complete: boolean;
begin
  port_reset := reset_stage[1] | reset_stage[2] | reset_stage[3];

  -- INPUT GATE (combinational from flops)
  pop := false;
  keep := false;
  extent_start := false;
  if skid_count > 0 & !(GATE_STOPS_ON_PORT_RESET & port_reset) then
    head := skid[0];
    pop := true;
    if halted then
      keep := false;
    elsif GATE_ON_FAIL_VALID & fail_valid then
      keep := false;
    elsif gate_boundary then
      if awaiting then
        keep := head.replay & head.ext = awaited;
      elsif start = written then
        pop := false;
      else
        keep := head.ext = start;
      end;
      extent_start := keep;
    else
      keep := gate_keep;
    end;
    if keep & (pipe_count = PIPE_DEPTH | (extent_start & info_count = INFO_DEPTH)) then
      pop := false;
      keep := false;
      extent_start := false;
    end;
  end;

  -- ASSEMBLER
  take_beat := false;
  complete := false;
  if advance & !flush then
    if mode = FILL then
      mode := IDLE;
      undefine asm_index;
      undefine asm_replay;
      undefine asm_send;
    elsif pipe_count > 0 & !(mode = RUN & fail) then
      if mode = IDLE then
        assert pipe[0].start "beat without extent information";
        assert info_count > 0 "extent information missing";
        assert info[0].index = pipe[0].ext "extent information of another extent";
        assert info[0].replay = pipe[0].replay "replay bit differs from extent information";
        mode := RUN;
        asm_index := info[0].index;
        asm_replay := info[0].replay;
        asm_send := pipe[0].send;
        info[0] := info[1];
        undefine info[1];
        info_count := info_count - 1;
      else
        assert !pipe[0].start "next extent reached the assembler early";
        assert pipe[0].ext = asm_index "beat of a neighbouring extent";
        assert pipe[0].send = asm_send "beats of two passes in one extent";
      end;
      take_beat := true;
      if pipe[0].last then
        complete := true;
      end;
    end;
  end;
  if complete & done_valid then
    take_beat := false;
    complete := false;
  end;

  -- FAILURE (the assembler raises fail_valid, a level until acknowledged)
  next_start := start;
  next_request := request;
  if fail_valid then
    -- job control acknowledges at once; effects are registered
    fail_valid := false;
    requests[fail_index] := requests[fail_index] + 1;
    assert requests[fail_index] = 1 "second replay request for one extent";
    assert !request & !up_pending "request while one is pending";
    next_start := fail_index;
    next_request := true;
    request_tag := fail_index;
    awaiting := true;
    awaited := fail_index;
    undefine fail_index;
    gate_keep := false;
    flush := true;
  else
    flush := false;
  end;
  if mode = RUN & fail & !take_beat then
    failures_left := failures_left - 1;
    -- a second failure poisons the rest of the pass and asks nothing
    if !asm_replay then
      fail_valid := true;
      fail_index := asm_index;
      mode := FILL;
    end;
  end;

  -- PIPELINE AND EXTENT INFORMATION
  if take_beat then
    for i: 0..PIPE_DEPTH-2 do
      pipe[i] := pipe[i+1];
    end;
    undefine pipe[PIPE_DEPTH-1];
    pipe_count := pipe_count - 1;
    if complete then
      done_valid := true;
      done_index := asm_index;
      mode := IDLE;
      undefine asm_index;
      undefine asm_replay;
      undefine asm_send;
    end;
  end;
  if keep then
    pipe[pipe_count].ext := head.ext;
    pipe[pipe_count].send := head.send;
    pipe[pipe_count].replay := head.replay;
    pipe[pipe_count].start := extent_start;
    pipe[pipe_count].last := head.last;
    pipe_count := pipe_count + 1;
  end;
  if extent_start then
    info[info_count].index := start;
    info[info_count].replay := head.replay;
    info_count := info_count + 1;
    next_start := start + 1;
    if next_start > started then
      started := next_start;
    end;
    if awaiting then
      awaiting := false;
      undefine awaited;
    end;
  end;
  if flush then
    -- one-cycle flush pulse, registered from fail_valid
    undefine pipe;
    pipe_count := 0;
    undefine info;
    info_count := 0;
  end;
  start := next_start;
  if pop then
    if gate_boundary then
      gate_keep := keep;
    end;
    gate_boundary := head.last;
    for i: 0..SKID_DEPTH-2 do
      skid[i] := skid[i+1];
    end;
    undefine skid[SKID_DEPTH-1];
    skid_count := skid_count - 1;
  end;

  -- REPLAY HANDSHAKE
  if request & acknowledge then
    up_pending := true;
    up_pending_tag := request_tag;
    next_request := false;
  end;
  request := next_request;
  if !request then
    undefine request_tag;
  end;

  -- UPSTREAM (tready is a flop that falls one cycle after the reset port)
  if offer & !up_stopped & !port_reset & skid_count < SKID_DEPTH &
     (up_position = 1 | up_pending | up_next < EXTENTS) then
    if up_position = 0 then
      if up_pending then
        up_extent := up_pending_tag;
        up_replay := true;
        up_next := up_pending_tag + 1;
        up_pending := false;
        undefine up_pending_tag;
      else
        up_extent := up_next;
        up_replay := false;
        up_next := up_next + 1;
      end;
      up_sends[up_extent] := up_sends[up_extent] + 1;
      skid[skid_count].last := false;
      up_position := 1;
    else
      skid[skid_count].last := true;
      up_position := 0;
    end;
    skid[skid_count].ext := up_extent;
    skid[skid_count].send := up_sends[up_extent];
    skid[skid_count].replay := up_replay;
    skid_count := skid_count + 1;
    if up_position = 0 then
      undefine up_extent;
      undefine up_replay;
    end;
  end;

  -- LITE EDGE
  if lite_phase then
    if write & written < EXTENTS then
      written := written + 1;
    end;
    if done_valid then
      assert done_index = completed "completion out of descriptor order";
      completed := completed + 1;
      done_valid := false;
      undefine done_index;
    end;
    if aborting then
      assert lite_started = started_at_reset "started descriptors lost at core reset";
      completed := lite_started;
      aborting := false;
    else
      -- the gate stops with core_port_rst, so the copy is final before stage 3
      lite_started := started;
    end;
  end;
  lite_phase := !lite_phase;

  -- CORE RESET (port sampled low for this one edge)
  if reset_stage[3] then
    started_at_reset := started;
    ClearCore();
    halted := true;
    aborting := true;
    up_stopped := true;
    up_position := 0;
    up_pending := false;
    undefine up_extent;
    undefine up_replay;
    undefine up_pending_tag;
  end;
  reset_stage[3] := reset_stage[2];
  reset_stage[2] := reset_stage[1];
  reset_stage[1] := reset_port;
  if reset_port then
    resets_left := resets_left - 1;
  end;
end;
end;

-- Software restarts once the aborts are pushed and the upstream has
-- discarded its old extents; it then resumes from the first unstarted one.
rule "restart"
  halted & !aborting & !(reset_stage[1] | reset_stage[2] | reset_stage[3])
==>
  halted := false;
  start := completed;
  started := completed;
  up_next := completed;
  up_stopped := false;
end;

rule "finished"
  completed = EXTENTS & !halted
==>
end;

cover "failure in A with B and C behind it"
  fail_valid & fail_index = 0 & info_count = 2 & skid_count > 0;

cover "failure cycle meets own tlast"
  fail_valid & skid_count > 0 & skid[0].ext = fail_index & skid[0].last &
  !skid[0].replay;

cover "extent start in the failure cycle"
  fail_valid & skid_count > 0 & gate_boundary & !awaiting & start < written;

cover "reset while a descriptor's first beat waits in the skid"
  reset_stage[1] & skid_count > 0 & gate_boundary & start < written;

cover "replay completes"
  done_valid & requests[done_index] = 1;

invariant "request only while awaiting"
  request -> awaiting;

liveness "every descriptor completes"
  completed = EXTENTS;
