-- Swap handshake, message level

const
  -- Count cfg_clk edges from the swap write to its check
  DRAIN_EDGES: 3;

  -- Bound the frames accepted and not yet written or dropped
  FRAMES_IN_FLIGHT: 2;

  -- Prove progress only where run.sh asks, because rumur does it slowly
  PROGRESS_CHECK: false;

  -- Keep the rules that run.sh breaks one at a time
  HOLD_FOR_EARLIER_ACK: true;
  FABRIC_RESET_SEEN: true;
  RESET_ENDS_AT_READY: true;

  -- Check the first wording of the specification where run.sh asks
  PENDING_SWAP_ALWAYS_FAILS: false;

type
  Region: 0 .. 1;
  Flags: array [Region] of boolean;
  Phase: 0 .. 4;
  Count: 0 .. 2;

  UserState: enum { UserIdle, UserRequest, UserRelease };
  Operation: enum { SwapWrite, DropClear, IdentifierRead };
  UserMove: enum { Stay, SwapNone, SwapRegion0, SwapRegion1, SwapBoth,
                   ClearRegion0, ClearRegion1, ClearBoth, ReadIdentifiers };
  FrameMove: enum { NoFrame, GoodFrame, BadFrame };

  PortState: enum { PortOutOfReset, PortIdle, PortDrain, PortHold, PortRequest,
                    PortIdentifier, PortAck };
  CfgReset: enum { CfgRunning, CfgFalling, CfgHeld, CfgStretch };

  Frame: record
    valid: boolean;
    good: boolean;
  end;

var
  -- Register port master and stream source
  user: record
    state: UserState;
    operation: Operation;
    mask: Flags;
    offer: Frame;
  end;

  -- Configuration domain
  cfg_reset: CfgReset;
  cfg_normal_edges: 0 .. 2;
  port: record
    state: PortState;
    drain: 1 .. DRAIN_EDGES;
    ack: boolean;
    err: boolean;
    ready: boolean;
    request: boolean;
    mask: Flags;
    drop: Flags;
    ack_view: boolean;
    ack_late: boolean;
    reset_view: boolean;
    reset_late: boolean;
  end;
  ingest: Frame;
  head: Frame;
  tile: Frame;
  shadow: boolean;

  -- Fabric domain
  fabric_in_reset: boolean;
  fabric: record
    view: boolean;
    late: boolean;
    armed: boolean;
    start: boolean;
    phase: Phase;
    sequence: array [Region] of Phase;
    ack: boolean;
  end;

  -- Observer state, never read by the design
  check: record
    calm: boolean;
    raised_in_reset: boolean;
    reset_seen: boolean;
    starts: Count;
    completions: Count;
    swapped: Flags;
    snapshot: boolean;
    dirty: Flags;
    abandoned: boolean;
    fabric_pending: boolean;
  end;

function mask_of(move: UserMove): Flags;
var result: Flags;
begin
  result[0] := move = SwapRegion0 | move = SwapBoth | move = ClearRegion0 | move = ClearBoth;
  result[1] := move = SwapRegion1 | move = SwapBoth | move = ClearRegion1 | move = ClearBoth;
  return result;
end;

function swap_state(state: PortState): boolean;
begin
  return state = PortDrain | state = PortHold | state = PortRequest;
end;

function fabric_idle(): boolean;
begin
  return !fabric.start & fabric.phase = 0
         & forall r: Region do fabric.sequence[r] = 0 end;
end;

-- Fabric side settled, with its request fall delivered
function fabric_quiet(): boolean;
begin
  return fabric_in_reset
         | (fabric_idle() & !fabric.ack & !fabric.view & !port.request);
end;

function ack_pending(): boolean;
begin
  return port.ack_view != fabric.ack;
end;

-- The release reaches the port only after the fabric side has sampled the
-- request once, because the cfg_clk synchroniser takes longer than the
-- fabric_clk one.
function reset_pending(): boolean;
begin
  return port.reset_view != fabric_in_reset
         & (fabric_in_reset | fabric.view = port.request);
end;

function cfg_held(): boolean;
begin
  return cfg_reset = CfgHeld | cfg_reset = CfgStretch;
end;

function cfg_reset_edge(): boolean;
begin
  return cfg_reset = CfgFalling & cfg_normal_edges = 0;
end;

function frames_after_edge(): 0 .. 3;
var count: 0 .. 3;
begin
  count := 0;
  if cfg_held() | cfg_reset_edge() then
    return 0;
  end;
  if head.valid then
    count := count + 1;
  end;
  if ingest.valid & ingest.good then
    count := count + 1;
  end;
  if user.offer.valid & port.ready & cfg_reset = CfgRunning then
    count := count + 1;
  end;
  return count;
end;

procedure clear_frame(var frame: Frame);
begin
  frame.valid := false;
  undefine frame.good;
end;

procedure write_shadow();
begin
  assert !port.request "shadow plane written while the swap request is high";
  assert fabric_idle() "shadow plane written while a sequence reads it";
  shadow := !shadow;
end;

procedure answer(failed: boolean);
begin
  port.ack := true;
  port.err := failed;
  port.request := false;
  port.state := PortAck;
  check.fabric_pending := false;
end;

procedure swap_check(pipeline_empty: boolean; drop: Flags);
var refused: boolean;
begin
  assert pipeline_empty "frames accepted before the swap write still in the pipeline at the check";

  refused := port.reset_view | exists r: Region do user.mask[r] & drop[r] end;
  assert (exists r: Region do user.mask[r] & check.dirty[r] end) -> refused
    "dropped frame not seen by the swap check";

  if refused then
    cover port.reset_view "swap refused while the fabric is in reset";
    cover FRAMES_IN_FLIGHT = 0 | exists r: Region do user.mask[r] & drop[r] end
      "swap refused for a dropped frame";
    answer(true);
  else
    assert fabric_in_reset | (fabric_idle() & !(fabric.view & fabric.armed))
      "swap mask loaded while the fabric side reads it";
    port.request := true;
    port.mask := user.mask;
    port.state := PortRequest;
    check.snapshot := shadow;
  end;
end;

procedure configuration_edge(take_ack: boolean; take_reset: boolean; accepted: boolean);
var
  request_in: boolean;
  state_before: PortState;
  request_before: boolean;
  ack_view_before: boolean;
  drop_before: Flags;
  pipeline_empty: boolean;
  drop_now: boolean;
  cleared: Flags;
begin
  request_in := user.state = UserRequest;
  state_before := port.state;
  request_before := port.request;
  ack_view_before := port.ack_view;
  drop_before := port.drop;
  pipeline_empty := !ingest.valid & !head.valid;
  for r: Region do
    cleared[r] := false;
  end;

  -- Write the shadow plane
  if tile.valid then
    write_shadow();
  end;

  -- Shift the decode and spine
  drop_now := ingest.valid & !ingest.good;
  tile := head;
  if ingest.valid & ingest.good then
    head := ingest;
  else
    clear_frame(head);
  end;
  if accepted then
    ingest := user.offer;
  else
    clear_frame(ingest);
  end;

  -- Step the register port
  switch port.state
  case PortOutOfReset:
    if request_in then
      assert check.raised_in_reset "request raised after the reset answered as stale";
      cover true "stale request answered";
      answer(true);
    else
      port.state := PortIdle;
    end;

  case PortIdle:
    if request_in then
      switch user.operation
      case SwapWrite:
        port.state := PortDrain;
        port.drain := 1;
      case DropClear:
        cleared := user.mask;
        answer(false);
      case IdentifierRead:
        port.state := PortIdentifier;
      end;
    end;

  case PortDrain:
    if port.drain < DRAIN_EDGES then
      port.drain := port.drain + 1;
    else
      undefine port.drain;
      if HOLD_FOR_EARLIER_ACK & port.ack_view then
        cover true "swap waits for the earlier acknowledge";
        port.state := PortHold;
      else
        swap_check(pipeline_empty, drop_before);
      end;
    end;

  case PortHold:
    if !port.ack_view then
      swap_check(pipeline_empty, drop_before);
    end;

  case PortRequest:
    if port.reset_view then
      cover true "pending swap answered with an error after a fabric reset";
      answer(true);
    elsif port.ack_view then
      assert !(PENDING_SWAP_ALWAYS_FAILS & check.fabric_pending)
        "swap pending at a fabric reset acknowledged without an error";
      cover check.fabric_pending "swap acknowledged although a fabric reset began while it was pending";
      answer(false);
    end;

  case PortIdentifier:
    if !request_before & !ack_view_before then
      cover true "identifier read completes";
      answer(false);
    end;

  case PortAck:
    if !request_in then
      port.ack := false;
      port.err := false;
      port.state := PortIdle;
    end;
  end;

  -- Reload the identifier copies
  if !request_before & !ack_view_before then
    assert fabric_idle() "identifier copy loaded while a live plane may change";
  end;

  -- Update the drop flags, a new drop winning over a clear
  for r: Region do
    port.drop[r] := (drop_before[r] & !cleared[r]) | drop_now;
    if cleared[r] then
      cover FRAMES_IN_FLIGHT = 0 | drop_now "drop flag clear meets a new drop";
      check.dirty[r] := drop_now;
    end;
    if accepted & !user.offer.good then
      check.dirty[r] := true;
    end;
  end;

  -- Synchronise the acknowledge
  if ack_pending() then
    if take_ack | port.ack_late then
      if fabric.ack then
        assert state_before = PortRequest "acknowledge rose with no swap request";
      else
        assert state_before != PortRequest | check.reset_seen
          "acknowledge fell before the swap was answered";
      end;
      port.ack_view := fabric.ack;
      port.ack_late := false;
    else
      port.ack_late := true;
    end;
  else
    port.ack_late := false;
  end;

  -- Synchronise the fabric reset
  if reset_pending() then
    if take_reset | port.reset_late then
      port.reset_view := fabric_in_reset;
      port.reset_late := false;
    else
      port.reset_late := true;
    end;
  else
    port.reset_late := false;
  end;

  port.ready := !swap_state(port.state);

  if cfg_reset = CfgFalling then
    cfg_normal_edges := cfg_normal_edges - 1;
  end;
end;

procedure reset_configuration();
begin
  -- Write the frame already in the tile input register
  if tile.valid then
    write_shadow();
  end;
  clear_frame(ingest);
  clear_frame(head);
  clear_frame(tile);

  if port.request then
    check.abandoned := true;
  end;
  port.state := PortOutOfReset;
  undefine port.drain;
  port.ack := false;
  port.err := false;
  port.ready := false;
  port.request := false;
  port.ack_view := false;
  port.ack_late := false;
  port.reset_view := false;
  port.reset_late := false;
  for r: Region do
    port.drop[r] := false;
    check.dirty[r] := false;
  end;
  check.fabric_pending := false;

  cfg_reset := CfgHeld;
  undefine cfg_normal_edges;
end;

procedure complete_swap(failed: boolean; dirty: Flags);
begin
  if !failed then
    assert check.starts = 1 & check.completions = 1
      "swap acknowledged without exactly one sequence";
    assert forall r: Region do check.swapped[r] = user.mask[r] end
      "swap acknowledged but the regions that loaded differ from the mask";
    assert !exists r: Region do user.mask[r] & dirty[r] end
      "swap acknowledged over a dropped frame";
    cover forall r: Region do user.mask[r] end "swap of both regions completes";
  else
    cover check.starts = 1 "swap answered with an error after its sequence started";
    assert check.starts = 0 | check.reset_seen "refused swap started a sequence";
    assert check.reset_seen | exists r: Region do user.mask[r] & dirty[r] end
      "swap refused without cause";
  end;
  assert fabric_in_reset | fabric_idle() "swap answered while its sequence runs";

  undefine check.starts;
  undefine check.completions;
  undefine check.swapped;
  undefine check.snapshot;
end;

procedure raise_request(move: UserMove);
begin
  user.state := UserRequest;
  switch move
  case SwapNone, SwapRegion0, SwapRegion1, SwapBoth:
    user.operation := SwapWrite;
    user.mask := mask_of(move);
    check.starts := 0;
    check.completions := 0;
    for r: Region do
      check.swapped[r] := false;
    end;
  case ClearRegion0, ClearRegion1, ClearBoth:
    user.operation := DropClear;
    user.mask := mask_of(move);
  case ReadIdentifiers:
    user.operation := IdentifierRead;
  end;

  if RESET_ENDS_AT_READY then
    check.raised_in_reset := cfg_reset != CfgRunning;
  else
    check.raised_in_reset := cfg_reset = CfgFalling | cfg_reset = CfgHeld;
  end;
  check.reset_seen := cfg_reset != CfgRunning | fabric_in_reset | port.reset_view;
end;

-- Configuration clock edge

ruleset move: UserMove; frame_move: FrameMove;
        take_ack: boolean; take_reset: boolean do
rule "cfg_clk edge"
  (move != Stay ->
       (user.state = UserIdle
        | (user.state = UserRelease & !(port.ack & cfg_reset = CfgRunning))))
  & ((user.offer.valid & !(port.ready & cfg_reset = CfgRunning)) -> frame_move = NoFrame)
  & (frame_move != NoFrame -> frames_after_edge() < FRAMES_IN_FLIGHT)
  & ((cfg_held() | cfg_reset_edge()) -> (!take_ack & !take_reset))
  & (take_ack -> (ack_pending() & !port.ack_late))
  & (take_reset -> (reset_pending() & !port.reset_late))
==>
var
  ack_out: boolean;
  err_out: boolean;
  accepted: boolean;
  dirty_before: Flags;
begin
  ack_out := port.ack & cfg_reset = CfgRunning;
  err_out := port.err & ack_out;
  accepted := user.offer.valid & port.ready & cfg_reset = CfgRunning;
  dirty_before := check.dirty;

  -- Step the configuration domain
  if cfg_reset_edge() then
    reset_configuration();
  elsif !cfg_held() then
    configuration_edge(take_ack, take_reset, accepted);
  end;

  -- Step the register port master
  switch user.state
  case UserRequest:
    if ack_out then
      if user.operation = SwapWrite then
        complete_swap(err_out, dirty_before);
      end;
      user.state := UserRelease;
      undefine user.operation;
      undefine user.mask;
      undefine check.raised_in_reset;
      undefine check.reset_seen;
    end;
  case UserRelease:
    if !ack_out then
      user.state := UserIdle;
    end;
  case UserIdle:
    assert !ack_out "acknowledge with no request";
  end;
  if move != Stay then
    raise_request(move);
  end;

  -- Hold an offer until it is taken
  if !user.offer.valid | accepted then
    if frame_move = NoFrame then
      clear_frame(user.offer);
    else
      user.offer.valid := true;
      user.offer.good := frame_move = GoodFrame;
    end;
  end;
end;
end;

-- Fabric clock edge

ruleset take: boolean do
rule "fabric_clk edge"
  !fabric_in_reset
  & (take -> (fabric.view != port.request & !fabric.late))
==>
var
  view_before: boolean;
  armed_before: boolean;
  start_before: boolean;
  ack_before: boolean;
  phase_before: Phase;
  busy: boolean;
begin
  view_before := fabric.view;
  armed_before := fabric.armed;
  start_before := fabric.start;
  ack_before := fabric.ack;
  phase_before := fabric.phase;

  -- Step the sequencers
  if start_before then
    assert phase_before = 0 "start register fired during a sequence";
    assert user.state = UserRequest & user.operation = SwapWrite
      "sequence started with no swap write open";
    assert forall r: Region do port.mask[r] = user.mask[r] end
      "sequence started with a stale mask";
    assert check.starts = 0 "swap repeated";
    check.starts := check.starts + 1;
    fabric.phase := 1;
    for r: Region do
      fabric.sequence[r] := port.mask[r] ? 1 : 0;
    end;
  elsif phase_before = 4 then
    -- F4
    fabric.phase := 0;
    for r: Region do
      fabric.sequence[r] := 0;
    end;
    fabric.ack := true;
    check.completions := check.completions + 1;
  elsif phase_before > 0 then
    fabric.phase := phase_before + 1;
    for r: Region do
      if fabric.sequence[r] > 0 then
        -- Check the reads at F1 (clamp values) and F3 (live plane)
        if fabric.sequence[r] = 1 | fabric.sequence[r] = 3 then
          assert shadow = check.snapshot "shadow plane changed during the swap";
        end;
        if fabric.sequence[r] = 3 then
          assert !check.swapped[r] "region loaded twice in one swap";
          check.swapped[r] := true;
        end;
        fabric.sequence[r] := fabric.sequence[r] + 1;
      end;
    end;
  end;

  -- Fire the start register after a low request
  fabric.start := view_before & armed_before;
  fabric.armed := !view_before;

  -- Hold the acknowledge until the request is low
  if phase_before != 4 then
    fabric.ack := ack_before & view_before;
  end;

  -- Synchronise the request
  if fabric.view != port.request then
    if take | fabric.late then
      if port.request then
        assert phase_before = 0 & !start_before & !ack_before
          "request rose while the fabric side was busy";
      else
        busy := start_before | phase_before > 0 | (view_before & armed_before);
        assert !busy | check.abandoned "request fell before the acknowledge";
        cover busy "sequence runs on after a configuration reset";
      end;
      fabric.view := port.request;
      fabric.late := false;
    else
      fabric.late := true;
    end;
  else
    fabric.late := false;
  end;
end;
end;

-- Resets

ruleset normal_edges: 1 .. 2 do
rule "cfg_rst_n falls"
  cfg_reset = CfgRunning & !check.calm
==>
begin
  cfg_reset := CfgFalling;
  cfg_normal_edges := normal_edges;
  if user.state = UserRequest then
    check.raised_in_reset := true;
    check.reset_seen := true;
  end;
end;
end;

rule "cfg_rst_n rises"
  cfg_reset = CfgHeld
==>
begin
  cfg_reset := CfgStretch;
end;

-- The release waits for the fabric side to settle. The design does not
-- wait: the fabric side settles in time for the port's next swap check
-- under the clock limit of doc/integration.rst, which this model assumes.
rule "configuration reset releases"
  cfg_reset = CfgStretch & fabric_quiet()
==>
begin
  cfg_reset := CfgRunning;
  check.abandoned := false;
end;

rule "fabric reset asserts"
  !fabric_in_reset & !check.calm
==>
begin
  cover !fabric_idle() "fabric reset during a sequence";
  fabric_in_reset := true;
  fabric.view := true;
  fabric.late := false;
  fabric.armed := false;
  fabric.start := false;
  fabric.phase := 0;
  for r: Region do
    fabric.sequence[r] := 0;
  end;
  fabric.ack := false;
  if user.state = UserRequest then
    check.reset_seen := true;
  end;
  if swap_state(port.state) & !cfg_held() then
    check.fabric_pending := true;
  end;
end;

-- The release waits until the port has seen the reset and answered the
-- swap that was pending when it began, which the 16-cycle stretch
-- guarantees.
rule "fabric reset releases"
  fabric_in_reset
  & (!FABRIC_RESET_SEEN
     | ((port.reset_view | cfg_held()) & !check.fabric_pending))
==>
begin
  fabric_in_reset := false;
end;

-- Resets stop for good, so that the liveness check below must complete an
-- access without the help of a reset.
rule "resets stop"
  !check.calm
==>
begin
  check.calm := true;
end;

startstate "power-up"
begin
  user.state := UserIdle;
  undefine user.operation;
  undefine user.mask;
  clear_frame(user.offer);

  cfg_reset := CfgRunning;
  undefine cfg_normal_edges;
  port.state := PortIdle;
  undefine port.drain;
  port.ack := false;
  port.err := false;
  port.ready := true;
  port.request := false;
  port.ack_view := false;
  port.ack_late := false;
  port.reset_view := false;
  port.reset_late := false;
  for r: Region do
    port.mask[r] := false;
    port.drop[r] := false;
    fabric.sequence[r] := 0;
    check.dirty[r] := false;
  end;
  clear_frame(ingest);
  clear_frame(head);
  clear_frame(tile);
  shadow := false;

  fabric_in_reset := false;
  fabric.view := false;
  fabric.late := false;
  fabric.armed := true;
  fabric.start := false;
  fabric.phase := 0;
  fabric.ack := false;

  check.calm := false;
  undefine check.raised_in_reset;
  undefine check.reset_seen;
  undefine check.starts;
  undefine check.completions;
  undefine check.swapped;
  undefine check.snapshot;
  check.abandoned := false;
  check.fabric_pending := false;
end;

invariant "masked regions run in step"
  forall r: Region do
    fabric.sequence[r] = (port.mask[r] ? fabric.phase : 0)
  end;

invariant "a swap in the port belongs to an open swap write"
  swap_state(port.state)
  -> (user.state = UserRequest & user.operation = SwapWrite);

liveness "every register access completes and the stream resumes"
  !PROGRESS_CHECK | (user.state = UserIdle & cfg_reset = CfgRunning & port.ready);
