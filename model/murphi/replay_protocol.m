-- Replay and ordering protocol of dcmp, message level.
-- Extents A, B, C are 0, 1, 2 and their tags equal their index. An input
-- packet is first, middle and last beat; an output packet is three beats.

const
  EXTENTS: 3;
  SKID_DEPTH: 2;
  PIPE_DEPTH: 5;
  STAGING_DEPTH: 2;
  INTEGRITY_FAILURES: 2;
  FORMAT_ERRORS: 1;
  RESETS: 1;
  -- false: completion written when the last beat enters staging (contract text)
  COMPLETE_AT_PORT: true;

type
  Extent: 0..EXTENTS-1;
  Pointer: 0..EXTENTS;
  SendCount: 0..5;
  Status: enum {OK, FORMAT, INTEGRITY, ABORTED};
  Mode: enum {IDLE, RUN, FILL, POISON};
  OutKind: enum {DATA, CLOSE, MARK};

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

  Completion: record
    ext: Extent;
    status: Status;
    replayed: boolean;
  end;

  OutBeat: record
    kind: OutKind;
    tag: Extent;
    poison: boolean;
    last: boolean;
    final: boolean;       -- ghost: the pass that completes the extent
    carries: boolean;     -- completion travels with this last beat
    status: Status;
    replayed: boolean;
    resume: Pointer;      -- ghost: next descriptor after a reset
  end;

var
  -- SOFTWARE AND LITE DOMAIN
  written: Pointer;
  start: Pointer;
  started: Pointer;     -- highest start, a rewind leaves it
  completed: Pointer;
  comp_queue: array [0..EXTENTS-1] of Completion;
  comp_count: 0..EXTENTS;
  reader_next: Pointer;
  halted: boolean;

  -- UPSTREAM SENDER
  up_next: Pointer;
  up_position: 0..2;
  up_extent: Extent;
  up_replay: boolean;
  up_pending: boolean;
  up_pending_tag: Extent;
  up_stopped: boolean;
  up_sends: array [Extent] of SendCount;

  -- REPLAY SIDEBAND
  request: boolean;
  request_tag: Extent;

  -- INPUT SKID AND GATE
  skid: array [0..SKID_DEPTH-1] of InBeat;
  skid_count: 0..SKID_DEPTH;
  gate_boundary: boolean;
  gate_keep: boolean;
  awaiting: boolean;
  awaited_tag: Extent;

  -- PIPELINE
  pipe: array [0..PIPE_DEPTH-1] of PipeBeat;
  pipe_count: 0..PIPE_DEPTH;

  -- ASSEMBLER
  mode: Mode;
  asm_ext: Extent;
  asm_replay: boolean;
  asm_position: 0..3;
  asm_send: SendCount;
  asm_mixed: boolean;
  asm_status: Status;
  done_valid: boolean;
  done: Completion;

  -- STAGING AND OUTPUT PORT
  staging: array [0..STAGING_DEPTH-1] of OutBeat;
  staging_count: 0..STAGING_DEPTH;
  open_packet: boolean;
  open_tag: Extent;
  close_pending: boolean;
  resume: Pointer;

  -- CHECKER
  sink_next: Pointer;
  sink_failed: boolean;
  ok_pushed: array [Extent] of boolean;
  requests: array [Extent] of 0..2;
  first_failures: array [Extent] of 0..2;
  failures_left: 0..INTEGRITY_FAILURES;
  format_left: 0..FORMAT_ERRORS;
  resets_left: 0..RESETS;

procedure FlushPipe();
begin
  pipe_count := 0;
  undefine pipe;
end;

procedure AssemblerIdle();
begin
  mode := IDLE;
  undefine asm_ext;
  undefine asm_replay;
  undefine asm_send;
  undefine asm_status;
  asm_position := 0;
  asm_mixed := false;
end;

procedure PushStaging(kind: OutKind; tag: Extent; poison: boolean; last: boolean;
                      final: boolean; carries: boolean; status: Status;
                      replayed: boolean);
begin
  staging[staging_count].kind := kind;
  staging[staging_count].tag := tag;
  staging[staging_count].poison := poison;
  staging[staging_count].last := last;
  staging[staging_count].final := final;
  staging[staging_count].carries := carries;
  if carries then
    staging[staging_count].status := status;
    staging[staging_count].replayed := replayed;
  end;
  staging_count := staging_count + 1;
end;

procedure LoadDone(ext: Extent; status: Status; replayed: boolean);
begin
  assert !done_valid "completion register overwritten";
  done_valid := true;
  done.ext := ext;
  done.status := status;
  done.replayed := replayed;
end;

procedure PopStaging();
begin
  for i: 0..STAGING_DEPTH-2 do
    staging[i] := staging[i+1];
  end;
  undefine staging[STAGING_DEPTH-1];
  staging_count := staging_count - 1;
end;

procedure PushCompletion(ext: Extent; status: Status; replayed: boolean);
begin
  assert comp_count < EXTENTS "completion queue overflow";
  assert ext = completed "completion out of descriptor order";
  comp_queue[comp_count].ext := ext;
  comp_queue[comp_count].status := status;
  comp_queue[comp_count].replayed := replayed;
  comp_count := comp_count + 1;
  completed := completed + 1;
  if status = OK then
    ok_pushed[ext] := true;
  end;
end;

procedure ResetInputSide();
begin
  FlushPipe();
  gate_boundary := true;
  gate_keep := false;
  awaiting := false;
  undefine awaited_tag;
  AssemblerIdle();
  done_valid := false;
  undefine done;
  request := false;
  undefine request_tag;
  halted := true;
  close_pending := true;
end;

startstate
  written := 0;
  start := 0;
  started := 0;
  completed := 0;
  undefine comp_queue;
  comp_count := 0;
  reader_next := 0;
  halted := true;
  up_next := 0;
  up_position := 0;
  undefine up_extent;
  undefine up_replay;
  up_pending := false;
  undefine up_pending_tag;
  up_stopped := true;
  for e: Extent do
    up_sends[e] := 0;
    ok_pushed[e] := false;
    requests[e] := 0;
    first_failures[e] := 0;
  end;
  request := false;
  undefine request_tag;
  undefine skid;
  skid_count := 0;
  gate_boundary := true;
  gate_keep := false;
  awaiting := false;
  undefine awaited_tag;
  FlushPipe();
  AssemblerIdle();
  done_valid := false;
  undefine done;
  undefine staging;
  staging_count := 0;
  open_packet := false;
  undefine open_tag;
  close_pending := false;
  undefine resume;
  sink_next := 0;
  sink_failed := false;
  failures_left := INTEGRITY_FAILURES;
  format_left := FORMAT_ERRORS;
  resets_left := RESETS;
end;

-- SOFTWARE

rule "write descriptor"
  written < EXTENTS
==>
  written := written + 1;
end;

rule "restart"
  halted & up_stopped & skid_count = 0
==>
  halted := false;
  gate_boundary := true;
  gate_keep := false;
  up_stopped := false;
  up_next := start;
  up_position := 0;
end;

rule "pop completion"
  comp_count > 0
==>
  assert comp_queue[0].ext = reader_next "completions out of order";
  if comp_queue[0].status = INTEGRITY then
    assert comp_queue[0].replayed "integrity error on a first pass";
  end;
  reader_next := reader_next + 1;
  for i: 0..EXTENTS-2 do
    comp_queue[i] := comp_queue[i+1];
  end;
  undefine comp_queue[EXTENTS-1];
  comp_count := comp_count - 1;
end;

-- UPSTREAM

rule "upstream discards"
  halted & !up_stopped
==>
  up_stopped := true;
  up_position := 0;
  undefine up_extent;
  undefine up_replay;
  up_pending := false;
  undefine up_pending_tag;
end;

rule "upstream takes request"
  request
==>
  assert !up_pending "second request before the first was served";
  up_pending := true;
  up_pending_tag := request_tag;
  request := false;
  undefine request_tag;
end;

rule "upstream sends beat"
  !up_stopped & skid_count < SKID_DEPTH &
  (up_position > 0 | up_pending | up_next < EXTENTS)
==>
var last: boolean;
begin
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
    last := false;
  else
    -- a taken request ends the current packet at once
    last := up_position = 2 | up_pending;
  end;
  skid[skid_count].ext := up_extent;
  skid[skid_count].send := up_sends[up_extent];
  skid[skid_count].replay := up_replay;
  skid[skid_count].last := last;
  skid_count := skid_count + 1;
  if last then
    up_position := 0;
    undefine up_extent;
    undefine up_replay;
  else
    up_position := up_position + 1;
  end;
end;

-- INPUT GATE

rule "gate pops beat"
  skid_count > 0
==>
var head: InBeat;
var first: boolean;
var keep: boolean;
var extent_start: boolean;
var stall: boolean;
begin
  head := skid[0];
  first := gate_boundary;
  keep := false;
  extent_start := false;
  stall := false;
  if halted then
    keep := false;
  elsif first then
    if awaiting then
      if head.replay & head.ext = awaited_tag then
        assert start = awaited_tag "rewind lost";
        keep := true;
        extent_start := true;
      end;
    elsif start = written then
      stall := true;
    elsif head.ext = start then
      keep := true;
      extent_start := true;
    end;
  else
    keep := gate_keep;
  end;
  if keep & pipe_count = PIPE_DEPTH then
    stall := true;
  end;
  if !stall then
    if keep then
      pipe[pipe_count].ext := head.ext;
      pipe[pipe_count].send := head.send;
      pipe[pipe_count].replay := head.replay;
      pipe[pipe_count].start := extent_start;
      pipe[pipe_count].last := head.last;
      pipe_count := pipe_count + 1;
    end;
    if extent_start then
      start := start + 1;
      if start > started then
        started := start;
      end;
      if awaiting then
        awaiting := false;
        undefine awaited_tag;
      end;
    end;
    if first then
      gate_keep := keep;
    end;
    gate_boundary := head.last;
    for i: 0..SKID_DEPTH-2 do
      skid[i] := skid[i+1];
    end;
    undefine skid[SKID_DEPTH-1];
    skid_count := skid_count - 1;
  end;
end;

-- ASSEMBLER

rule "assembler takes beat"
  pipe_count > 0 & (mode = IDLE | mode = RUN | mode = POISON) &
  staging_count < STAGING_DEPTH & !close_pending &
  !(!COMPLETE_AT_PORT & pipe[0].last & done_valid)
==>
var head: PipeBeat;
var status: Status;
begin
  head := pipe[0];
  if mode = IDLE then
    assert head.start "beat without extent information";
    mode := RUN;
    asm_ext := head.ext;
    asm_replay := head.replay;
    asm_send := head.send;
    asm_position := 0;
    asm_mixed := false;
  else
    assert !head.start "next extent reached the assembler early";
    assert head.ext = asm_ext "beat of a neighbouring extent";
    assert head.replay = asm_replay "first-pass beat in a replayed pass";
    if head.send != asm_send then
      asm_mixed := true;
    end;
  end;
  assert head.last = (asm_position = 2) "packet length differs from descriptor";
  if head.last then
    if mode = POISON then
      status := asm_status;
    else
      status := OK;
      assert !asm_mixed "OK extent mixes two passes";
    end;
    PushStaging(DATA, asm_ext, mode = POISON, true, true, COMPLETE_AT_PORT,
                status, asm_replay);
    if !COMPLETE_AT_PORT then
      LoadDone(asm_ext, status, asm_replay);
    end;
    AssemblerIdle();
  else
    PushStaging(DATA, asm_ext, mode = POISON, false, false, false, OK, false);
    asm_position := asm_position + 1;
  end;
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

rule "integrity failure"
  failures_left > 0 & mode = RUN
==>
  failures_left := failures_left - 1;
  if asm_replay then
    mode := POISON;
    asm_status := INTEGRITY;
  else
    assert !request & !up_pending & !awaiting "failure while a replay is pending";
    first_failures[asm_ext] := first_failures[asm_ext] + 1;
    requests[asm_ext] := requests[asm_ext] + 1;
    assert requests[asm_ext] <= 1 "second replay request for one extent";
    assert start > asm_ext "failed extent was not started";
    FlushPipe();
    gate_keep := false;
    awaiting := true;
    awaited_tag := asm_ext;
    start := asm_ext;
    request := true;
    request_tag := asm_ext;
    mode := FILL;
  end;
end;

rule "format error"
  format_left > 0 & mode = RUN
==>
  format_left := format_left - 1;
  mode := POISON;
  asm_status := FORMAT;
end;

rule "assembler fills failed pass"
  mode = FILL & staging_count < STAGING_DEPTH & !close_pending
==>
  PushStaging(DATA, asm_ext, true, asm_position = 2, false, false, OK, false);
  if asm_position = 2 then
    AssemblerIdle();
  else
    asm_position := asm_position + 1;
  end;
end;

rule "completion pushed"
  done_valid
==>
  PushCompletion(done.ext, done.status, done.replayed);
  done_valid := false;
  undefine done;
end;

-- OUTPUT PORT

rule "output beat accepted"
  staging_count > 0 &
  !(staging[0].kind = DATA & staging[0].last & staging[0].carries & done_valid)
==>
var beat: OutBeat;
begin
  beat := staging[0];
  switch beat.kind
  case DATA:
    if open_packet then
      assert beat.tag = open_tag "interleaved output packets";
    else
      assert beat.tag = sink_next "output packet out of descriptor order";
    end;
    if beat.last then
      open_packet := false;
      undefine open_tag;
      if beat.final then
        sink_next := sink_next + 1;
        sink_failed := false;
      else
        assert !sink_failed "two failed passes of one extent";
        sink_failed := true;
      end;
      if beat.carries then
        LoadDone(beat.tag, beat.status, beat.replayed);
      end;
    else
      open_packet := true;
      open_tag := beat.tag;
    end;
  case CLOSE:
    assert open_packet & beat.tag = open_tag "close beat without open packet";
    assert !ok_pushed[beat.tag] "OK completion for a packet cut by a close beat";
    open_packet := false;
    undefine open_tag;
  case MARK:
    assert !open_packet "packet left open after reset";
    sink_next := beat.resume;
    sink_failed := false;
  end;
  PopStaging();
end;

rule "close beat after reset"
  close_pending & staging_count = 0
==>
  if open_packet then
    staging[0].kind := CLOSE;
    staging[0].tag := open_tag;
    staging[0].poison := true;
    staging[0].last := true;
    staging[0].final := false;
    staging[0].carries := false;
    staging_count := 1;
  end;
  staging[staging_count].kind := MARK;
  staging[staging_count].resume := resume;
  staging[staging_count].carries := false;
  staging_count := staging_count + 1;
  close_pending := false;
  undefine resume;
end;

-- RESETS OF ONE DOMAIN

rule "core reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  for e: Extent do
    if ok_pushed[e] then
      assert e < sink_next "OK completion whose output was still staged";
    end;
  end;
  -- job control aborts every started descriptor without completion
  while completed < started do
    PushCompletion(completed, ABORTED, false);
  endwhile;
  start := started;
  undefine skid;
  skid_count := 0;
  undefine staging;
  staging_count := 0;
  ResetInputSide();
  resume := started;
end;

rule "lite reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  written := 0;
  start := 0;
  started := 0;
  completed := 0;
  undefine comp_queue;
  comp_count := 0;
  reader_next := 0;
  for e: Extent do
    ok_pushed[e] := false;
    requests[e] := 0;
    first_failures[e] := 0;
  end;
  -- staged beats still go out but carry no completion
  for i: 0..STAGING_DEPTH-1 do
    if i < staging_count then
      if staging[i].carries then
        staging[i].carries := false;
        undefine staging[i].status;
        undefine staging[i].replayed;
      end;
    end;
  end;
  ResetInputSide();
  resume := 0;
end;

rule "finished"
  reader_next = EXTENTS & sink_next = EXTENTS & !open_packet & !halted &
  staging_count = 0 & pipe_count = 0 & mode = IDLE & !done_valid
==>
end;

invariant "start never passes written"
  start <= written;

invariant "completion pointer never passes start"
  completed <= started & start <= started;

invariant "request only while awaiting"
  request -> awaiting;

-- DR5: A fails with B whole and the head of C behind it
cover "failure in A with B and head of C queued"
  mode = RUN & asm_ext = 0 & !asm_replay & pipe_count = 5 &
  pipe[1].ext = 1 & pipe[1].start & pipe[4].ext = 2 & pipe[4].start;

cover "failure meets the failed extent's own tlast"
  mode = FILL & asm_ext = 0 & skid_count > 0 & skid[0].ext = 0 &
  skid[0].last & !skid[0].replay & request;

cover "replay request pending at a reset"
  halted & up_pending & !up_stopped;

cover "second failure"
  mode = POISON & asm_status = INTEGRITY;

cover "replayed extent completes OK"
  comp_count > 0 & comp_queue[0].status = OK & comp_queue[0].replayed;

cover "close beat sent"
  staging_count > 0 & staging[0].kind = CLOSE;

liveness "every descriptor completes and is delivered"
  reader_next = EXTENTS & sink_next = EXTENTS & !open_packet & !halted;
