-- Frame pipeline and swap drain on cfg_clk

const
  -- Count cfg_clk edges from the swap write to its check
  DRAIN_EDGES: 3;

  -- Give each region two slots, and the slot field one value out of range
  SLOTS: 2;

  -- Keep the rule that run.sh breaks
  READY_RESETS_LOW: true;

  -- Check the first wording of the specification where run.sh asks
  WRITTEN_BEFORE_REQUEST: false;

type
  Region: 0 .. 1;
  SlotField: 0 .. SLOTS;
  Slot: 0 .. SLOTS - 1;
  Flags: array [Region] of boolean;

  -- Saturate the 32-bit counters at 1
  Counter: 0 .. 1;
  CounterName: enum { CrcErrors, AddrErrors, Frames };
  Counters: array [CounterName] of Counter;
  CounterFlags: array [CounterName] of boolean;

  FrameMove: enum { NoFrame, Region0Slot0, Region0Slot1, Region1Slot0, Region1Slot1,
                    SlotError, CrcError };

  Beat: record
    valid: boolean;
    region: Region;
    slot: SlotField;
    crc_ok: boolean;
  end;

  HeadRegister: record
    valid: Flags;
    slot: Slot;
  end;

  TileInput: record
    valid: boolean;
    index: Slot;
  end;

  UserState: enum { UserIdle, UserRequest, UserRelease };
  UserMove: enum { Stay, SwapNone, SwapRegion0, SwapRegion1, SwapBoth,
                   ClearRegion0, ClearRegion1, ClearBoth,
                   ClearCrcErrors, ClearAddrErrors, ClearFrames };
  Operation: enum { SwapWrite, DropClear, CounterClear };
  PortState: enum { PortOutOfReset, PortIdle, PortDrain, PortHold, PortRequest, PortAck };

  -- Falling: the synchroniser output is low and the registers still run.
  -- Held: the internal reset is asserted.
  -- Opening: the synchroniser output is high again, the internal reset is
  -- still asserted for two more edges.
  ResetPhase: enum { ResetNone, ResetFalling, ResetHeld, ResetOpening };

var
  -- Stream source and register port master
  user: record
    state: UserState;
    operation: Operation;
    mask: Flags;
    counter: CounterName;
    offer: Beat;
  end;

  -- Configuration reset
  reset_phase: ResetPhase;
  reset_edges: 0 .. 2;

  -- Pipeline
  ingest: Beat;
  head: HeadRegister;
  tile: array [Region] of TileInput;
  drop: Flags;
  counters: Counters;

  -- Register port and swap request
  port: record
    state: PortState;
    drain: 1 .. DRAIN_EDGES;
    ack: boolean;
    err: boolean;
    ready: boolean;
    request: boolean;
    ack_view: boolean;
  end;

  -- Observer state, never read by the design
  dirty: Flags;
  owed: 0 .. 3;

function mask_of(move: UserMove): Flags;
var result: Flags;
begin
  result[0] := move = SwapRegion0 | move = SwapBoth | move = ClearRegion0 | move = ClearBoth;
  result[1] := move = SwapRegion1 | move = SwapBoth | move = ClearRegion1 | move = ClearBoth;
  return result;
end;

function gate_open(): boolean;
begin
  return reset_phase = ResetNone | reset_phase = ResetOpening;
end;

-- Registers of the domain take their reset values on this edge
function reset_edge(): boolean;
begin
  return reset_phase = ResetHeld | reset_phase = ResetOpening
         | (reset_phase = ResetFalling & reset_edges = 0);
end;

function swap_state(state: PortState): boolean;
begin
  return state = PortDrain | state = PortHold | state = PortRequest;
end;

function head_empty(): boolean;
begin
  return forall r: Region do !head.valid[r] end;
end;

function tiles_writing(): 0 .. 2;
var count: 0 .. 2;
begin
  count := 0;
  for r: Region do
    if tile[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function frames_in_pipeline(): 0 .. 4;
var count: 0 .. 4;
begin
  count := tiles_writing();
  if ingest.valid then
    count := count + 1;
  end;
  if !head_empty() then
    count := count + 1;
  end;
  return count;
end;

procedure clear_beat(var beat: Beat);
begin
  beat.valid := false;
  undefine beat.region;
  undefine beat.slot;
  undefine beat.crc_ok;
end;

procedure offer(region: Region; slot: SlotField; crc_ok: boolean);
begin
  user.offer.valid := true;
  user.offer.region := region;
  user.offer.slot := slot;
  user.offer.crc_ok := crc_ok;
end;

procedure clear_tile(r: Region);
begin
  tile[r].valid := false;
  undefine tile[r].index;
end;

procedure clear_head();
begin
  for r: Region do
    head.valid[r] := false;
  end;
  undefine head.slot;
end;

procedure write_shadow(request_before: boolean);
begin
  for r: Region do
    if tile[r].valid then
      assert !request_before "frame written to a shadow plane while the swap request is high";
    end;
  end;
end;

procedure answer(failed: boolean);
begin
  port.ack := true;
  port.err := failed;
  port.request := false;
  port.state := PortAck;
end;

procedure swap_check(pipeline_empty: boolean; writing: boolean; drop_before: Flags);
var refused: boolean;
begin
  assert pipeline_empty "frame accepted before the swap write not written when the request rises";

  refused := exists r: Region do user.mask[r] & drop_before[r] end;
  assert (exists r: Region do user.mask[r] & dirty[r] end) -> refused
    "dropped frame not seen by the swap check";

  if refused then
    cover true "swap refused for a dropped frame";
    answer(true);
  else
    assert !(WRITTEN_BEFORE_REQUEST & writing) "frame written on the edge the request rises";
    cover writing "frame written on the edge the request rises";
    port.request := true;
    port.state := PortRequest;
  end;
end;

procedure reset_domain(accepted: boolean; request_before: boolean);
begin
  assert !accepted "frame accepted while the ingest is held in reset";

  -- Write the frame already in the tile input register
  cover exists r: Region do tile[r].valid end "frame written on the first edge of the reset";
  cover ingest.valid | !head_empty() "frame discarded by the reset";
  write_shadow(request_before);
  owed := owed - frames_in_pipeline();

  clear_beat(ingest);
  clear_head();
  for r: Region do
    clear_tile(r);
    drop[r] := false;
    dirty[r] := false;
  end;
  for c: CounterName do
    counters[c] := 0;
  end;

  port.state := PortOutOfReset;
  undefine port.drain;
  port.ack := false;
  port.err := false;
  port.ready := !READY_RESETS_LOW;
  port.request := false;
  port.ack_view := false;
end;

procedure normal_edge(accepted: boolean; fabric_move: boolean);
var
  request_in: boolean;
  state_before: PortState;
  request_before: boolean;
  drop_before: Flags;
  pipeline_empty: boolean;
  writing: boolean;
  good: boolean;
  slot_error: boolean;
  crc_error: boolean;
  increment: CounterFlags;
  cleared_counter: CounterFlags;
  cleared: Flags;
begin
  request_in := user.state = UserRequest;
  state_before := port.state;
  request_before := port.request;
  drop_before := drop;
  pipeline_empty := !ingest.valid & head_empty();
  writing := exists r: Region do tile[r].valid end;
  for r: Region do
    cleared[r] := false;
  end;
  for c: CounterName do
    cleared_counter[c] := false;
  end;

  -- Stall from the edge after the swap write
  if accepted then
    assert !swap_state(state_before) "frame accepted during the swap stall";
  end;

  -- Write the shadow planes
  write_shadow(request_before);
  owed := owed - tiles_writing();

  -- Load the tile input registers
  for r: Region do
    if head.valid[r] then
      tile[r].valid := true;
      tile[r].index := head.slot;
    else
      clear_tile(r);
    end;
  end;

  -- Check and decode into the head register
  crc_error := ingest.valid & !ingest.crc_ok;
  slot_error := ingest.valid & ingest.crc_ok & ingest.slot = SLOTS;
  good := ingest.valid & ingest.crc_ok & ingest.slot != SLOTS;
  if crc_error | slot_error then
    owed := owed - 1;
  end;
  increment[CrcErrors] := crc_error;
  increment[AddrErrors] := slot_error;
  increment[Frames] := good;
  if good then
    for r: Region do
      head.valid[r] := ingest.region = r;
    end;
    head.slot := ingest.slot;
  else
    clear_head();
  end;

  -- Load the ingest register
  if accepted then
    owed := owed + 1;
    ingest := user.offer;
  else
    clear_beat(ingest);
  end;

  -- Step the register port
  switch port.state
  case PortOutOfReset:
    if request_in then
      cover true "stale request answered";
      answer(true);
    else
      port.state := PortIdle;
    end;

  case PortIdle:
    if request_in then
      switch user.operation
      case SwapWrite:
        cover accepted "frame accepted on the swap write edge";
        port.state := PortDrain;
        port.drain := 1;
      case DropClear:
        cleared := user.mask;
        answer(false);
      case CounterClear:
        cleared_counter[user.counter] := true;
        answer(false);
      end;
    end;

  case PortDrain:
    if port.drain < DRAIN_EDGES then
      port.drain := port.drain + 1;
    else
      undefine port.drain;
      if port.ack_view then
        cover true "swap waits for the earlier acknowledge";
        port.state := PortHold;
      else
        swap_check(pipeline_empty, writing, drop_before);
      end;
    end;

  case PortHold:
    if !port.ack_view then
      swap_check(pipeline_empty, writing, drop_before);
    end;

  case PortRequest:
    if port.ack_view then
      answer(false);
    end;

  case PortAck:
    if !request_in then
      port.ack := false;
      port.err := false;
      port.state := PortIdle;
    end;
  end;
  port.ready := !swap_state(port.state);

  -- Update the counters, an increment on the clearing edge leaving 1
  for c: CounterName do
    if cleared_counter[c] then
      cover increment[c] "counter clear meets an increment";
      counters[c] := 0;
    end;
    if increment[c] then
      cover counters[c] = 1 "counter saturates";
      if counters[c] < 1 then
        counters[c] := counters[c] + 1;
      end;
    end;
  end;

  -- Update the drop flags, a new drop winning over a clear
  for r: Region do
    drop[r] := (drop_before[r] & !cleared[r]) | crc_error | slot_error;
    if cleared[r] then
      cover crc_error | slot_error "drop flag clear meets a new drop";
      dirty[r] := crc_error | slot_error;
    end;
    if accepted & !(user.offer.crc_ok & user.offer.slot != SLOTS) then
      dirty[r] := true;
    end;
  end;

  -- Synchronise the fabric acknowledge
  if fabric_move & (request_before != port.ack_view) then
    port.ack_view := request_before;
  end;
end;

ruleset move: UserMove; frame_move: FrameMove; fabric_move: boolean do
rule "cfg_clk edge"
  (move != Stay ->
     (user.state = UserIdle
      | (user.state = UserRelease & !(port.ack & gate_open()))))
  & ((user.offer.valid & !(port.ready & gate_open())) -> frame_move = NoFrame)
  & (fabric_move -> (!reset_edge() & port.request != port.ack_view))
==>
var
  ack_out: boolean;
  accepted: boolean;
begin
  ack_out := port.ack & gate_open();
  accepted := user.offer.valid & port.ready & gate_open();

  -- Step the configuration domain
  if reset_edge() then
    reset_domain(accepted, port.request);
  else
    normal_edge(accepted, fabric_move);
  end;

  -- Step the reset sequence
  switch reset_phase
  case ResetFalling:
    if reset_edges = 0 then
      reset_phase := ResetHeld;
      undefine reset_edges;
    else
      reset_edges := reset_edges - 1;
    end;
  case ResetOpening:
    if reset_edges = 1 then
      reset_phase := ResetNone;
      undefine reset_edges;
    else
      reset_edges := reset_edges - 1;
    end;
  else
  end;

  -- Step the register port master
  switch user.state
  case UserRequest:
    if ack_out then
      user.state := UserRelease;
      undefine user.operation;
      undefine user.mask;
      undefine user.counter;
    end;
  case UserRelease:
    if !ack_out then
      user.state := UserIdle;
    end;
  case UserIdle:
  end;
  switch move
  case Stay:
  case SwapNone, SwapRegion0, SwapRegion1, SwapBoth:
    user.state := UserRequest;
    user.operation := SwapWrite;
    user.mask := mask_of(move);
  case ClearRegion0, ClearRegion1, ClearBoth:
    user.state := UserRequest;
    user.operation := DropClear;
    user.mask := mask_of(move);
  case ClearCrcErrors:
    user.state := UserRequest;
    user.operation := CounterClear;
    user.counter := CrcErrors;
  case ClearAddrErrors:
    user.state := UserRequest;
    user.operation := CounterClear;
    user.counter := AddrErrors;
  case ClearFrames:
    user.state := UserRequest;
    user.operation := CounterClear;
    user.counter := Frames;
  end;

  -- Hold an offer until it is taken
  if !user.offer.valid | accepted then
    switch frame_move
    case NoFrame:
      clear_beat(user.offer);
    case Region0Slot0:
      offer(0, 0, true);
    case Region0Slot1:
      offer(0, 1, true);
    case Region1Slot0:
      offer(1, 0, true);
    case Region1Slot1:
      offer(1, 1, true);
    case SlotError:
      offer(0, SLOTS, true);
    case CrcError:
      offer(0, 0, false);
    end;
  end;
end;
end;

-- Gate tready and reg_ack at once when cfg_rst_n falls
ruleset edges: 1 .. 2 do
rule "cfg_rst_n falls"
  reset_phase = ResetNone
==>
begin
  reset_phase := ResetFalling;
  reset_edges := edges;
end;
end;

-- Raise the synchroniser output after its 16 edges
rule "reset synchroniser releases"
  reset_phase = ResetHeld
==>
begin
  reset_phase := ResetOpening;
  reset_edges := 2;
end;

startstate "power-up"
begin
  user.state := UserIdle;
  undefine user.operation;
  undefine user.mask;
  undefine user.counter;
  clear_beat(user.offer);

  reset_phase := ResetNone;
  undefine reset_edges;

  clear_beat(ingest);
  clear_head();
  for r: Region do
    clear_tile(r);
    drop[r] := false;
    dirty[r] := false;
  end;
  for c: CounterName do
    counters[c] := 0;
  end;
  owed := 0;

  port.state := PortIdle;
  undefine port.drain;
  port.ack := false;
  port.err := false;
  port.ready := true;
  port.request := false;
  port.ack_view := false;
end;

-- A frame is one word in every register and one slot enable writes it, so
-- it is whole exactly when it is written once, dropped once or discarded
-- once by the reset.
invariant "every accepted frame is written, dropped or discarded exactly once"
  owed = frames_in_pipeline();

invariant "one region per frame on the spine"
  !(head.valid[0] & head.valid[1]);

invariant "no frame in the pipeline while the swap request is high"
  port.request -> (!ingest.valid & head_empty()
                   & forall r: Region do !tile[r].valid end);
