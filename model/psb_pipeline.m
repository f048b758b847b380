-- ============================================================================
-- psb_pipeline.m    Cycle-accurate update pipeline, drain and fill timing
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, timing and switches
-- ----------------------------------------------------------------------------

-- One rule firing is one clock edge. A command issued at edge I (loaded into
-- the issue register, cycle 1) has age a after edge I+a. With LANES = 8 the
-- macro samples the read address at age 3 (E4), the operand register loads at
-- age 4 (E5), the stage-9 register at age 8 (E9), and the macro write and the
-- copy register take the result at age 9 (E10). LANES = 4 has one command
-- register fewer, so read and operand move one edge earlier and the write
-- stays at E10.

const
  LANES          : 8;
  SUM_RANGE      : 4;

  READ_AGE       : 2 + LANES / 8;
  OPERAND_AGE    : READ_AGE + 1;
  RESULT_AGE     : 8;
  FILL_WRITE_AGE : READ_AGE;
  ISSUE_INTERVAL : 8 / LANES;

  -- design rules, each correct at its default. The first drain read must
  -- sample the macro after the write-back of an update issued with the shrink,
  -- so the drain waits 7 cycles with LANES = 8 and 8 with LANES = 4.
  HOLD_WINDOW     : RESULT_AGE - OPERAND_AGE;
  FORWARD_STAGE9  : true;
  FORWARD_COPY    : true;
  WRITE_FROM_COPY : false;
  DRAIN_DELAY     : 10 - READ_AGE;
  FILL_YIELDS     : true;
  FILLED_BYPASS   : false;

  -- 5 to 10: stop at the first update to the observed slot issued that many
  -- cycles after the previous one, to show that the distance is reached
  WITNESS_DISTANCE : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- The model follows one slot, OBSERVED, through its whole life: resident,
-- shrunk and drained, freed, refilled. OTHER is a second resident slot in the
-- same bank, so that its updates compete with the observed slot for the read
-- port and the write port. A slot in the other bank shares no port and no
-- forward path with the observed slot, so it behaves as an idle cycle. Data are
-- kept for the observed slot only, as the count of its updates modulo
-- SUM_RANGE; every row is one tile (TILE_SHIFT = 0).

type
  sum_t      : 0..SUM_RANGE-1;
  half_t     : 0..1;
  age_t      : 0..RESULT_AGE;
  distance_t : 1..RESULT_AGE;

  slot_t  : enum { OBSERVED, OTHER };
  op_t    : enum { OP_UPDATE, OP_SHRINK, OP_UPDATE_SHRINK };
  phase_t : enum { PHASE_FREE, PHASE_FILLING, PHASE_RESIDENT, PHASE_DRAINING };
  fill_kind_t : enum { FILL_ZERO, FILL_DATA };

  transfer_t : record
    valid : boolean;
    op    : op_t;
    slot  : slot_t;
  end;

  -- value (observed slot only): the expected operand before the operand
  -- stage, the sum from the operand stage on
  command_t : record
    valid : boolean;
    slot  : slot_t;
    read  : sum_t;
    value : sum_t;
  end;

  result_t : record
    valid : boolean;
    slot  : slot_t;
    value : sum_t;
  end;

  hold_entry_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  drain_read_t : record
    valid  : boolean;
    half   : half_t;
    expect : sum_t;
  end;

  fill_write_t : record
    valid : boolean;
    whole : boolean;
    half  : half_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- spine: registered ready, input and skid registers, hold window table, issue rate
  ready       : boolean;
  input       : transfer_t;
  skid        : transfer_t;
  hold_table  : array [distance_t] of hold_entry_t;
  since_issue : 0..ISSUE_INTERVAL-1;

  -- slices: update stages, copy register, macro row of the observed slot
  stage       : array [age_t] of command_t;
  copy        : result_t;
  macro       : array [half_t] of sum_t;

  -- observed slot in the slot manager
  phase       : phase_t;
  expected    : sum_t;

  -- drain job of the observed slot and its reads in flight
  drain_wait  : 0..DRAIN_DELAY;
  drain_half  : half_t;
  drain_reads : array [0..READ_AGE-1] of drain_read_t;

  -- fill packet of the observed slot and its writes in flight
  fill_kind   : fill_kind_t;
  fill_half   : half_t;
  fill_flit   : boolean;
  fill_writes : array [0..FILL_WRITE_AGE-1] of fill_write_t;

  -- cycles since the last update to the observed slot issued (witness runs)
  since_observed : 0..11;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function held(slot : slot_t) : boolean;
begin
  for d : distance_t do
    if d <= HOLD_WINDOW & hold_table[d].valid & hold_table[d].slot = slot then
      return true;
    endif;
  endfor;
  return false;
end;

-- A fill write issues at the coming edge. It yields to the write-back that
-- lands on its own write edge.
function fill_issues() : boolean;
begin
  if phase != PHASE_FILLING then return false; endif;
  if FILL_YIELDS & stage[RESULT_AGE - FILL_WRITE_AGE].valid then return false; endif;
  return fill_kind = FILL_ZERO | fill_flit;
end;

function fill_completes() : boolean;
begin
  return fill_issues() & (fill_kind = FILL_ZERO | fill_half = 1);
end;

-- The transfer in the input register issues at the coming edge.
function input_issues() : boolean;
begin
  if !input.valid then return false; endif;
  if input.op != OP_SHRINK then
    if input.slot = OBSERVED & phase != PHASE_RESIDENT
       & !(FILLED_BYPASS & fill_completes()) then
      return false;
    endif;
    if held(input.slot) | since_issue + 1 < ISSUE_INTERVAL then return false; endif;
  endif;
  if input.op != OP_UPDATE then
    if phase != PHASE_RESIDENT then return false; endif;
  endif;
  return true;
end;

function in_flight() : 0..RESULT_AGE+1;
var count : 0..RESULT_AGE+1;
begin
  count := 0;
  for a : age_t do
    if stage[a].valid & stage[a].slot = OBSERVED then count := count + 1; endif;
  endfor;
  return count;
end;

function fill_in_flight() : boolean;
begin
  for a : 0..FILL_WRITE_AGE-1 do
    if fill_writes[a].valid then return true; endif;
  endfor;
  return false;
end;

function at_rest() : boolean;
begin
  for a : age_t do
    if stage[a].valid then return false; endif;
  endfor;
  for a : 0..READ_AGE-1 do
    if drain_reads[a].valid then return false; endif;
  endfor;
  return !input.valid & !skid.valid & !copy.valid & !fill_in_flight()
         & (phase = PHASE_RESIDENT | phase = PHASE_FREE);
end;

-- ----------------------------------------------------------------------------
-- Start: observed slot filled with zero, pipeline empty
-- ----------------------------------------------------------------------------

startstate "resident"
  ready := true;
  undefine input;
  input.valid := false;
  undefine skid;
  skid.valid := false;
  since_observed := 0;
  for d : distance_t do
    undefine hold_table[d];
    hold_table[d].valid := false;
  endfor;
  since_issue := ISSUE_INTERVAL - 1;
  for a : age_t do
    undefine stage[a];
    stage[a].valid := false;
  endfor;
  undefine copy;
  copy.valid := false;
  macro[0] := 0;
  macro[1] := 0;
  phase := PHASE_RESIDENT;
  expected := 0;
  undefine drain_wait;
  undefine drain_half;
  for a : 0..READ_AGE-1 do
    undefine drain_reads[a];
    drain_reads[a].valid := false;
  endfor;
  undefine fill_kind;
  undefine fill_half;
  fill_flit := false;
  for a : 0..FILL_WRITE_AGE-1 do
    undefine fill_writes[a];
    fill_writes[a].valid := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- request: 0 none, 1 update, 2 shrink, 3 update then shrink (the shrink always
-- releases the observed slot's tile).
-- event, by phase of the observed slot: free, 1 zero-fill or 2 data-fill packet
-- allocated; filling, 1 data flit arrives; draining, 1 the drain engine has
-- room for a read. The array sends no update to the observed slot while it
-- drains, because its next tile is not yet allocated.
ruleset request : 0..3; slot : slot_t; event : 0..2 do
rule "clock edge"
  (request = 1 | slot = OBSERVED)
  & (request = 0 | ready)
  & ((request != 0 & slot = OBSERVED) -> phase != PHASE_DRAINING)
  & ((request = 2 | request = 3) -> phase = PHASE_RESIDENT | phase = PHASE_FILLING)
  & (event = 2 -> phase = PHASE_FREE)
  & (event = 1 -> phase != PHASE_RESIDENT)
  & ((event = 1 & phase = PHASE_FILLING) -> fill_kind = FILL_DATA)
==>
var
  issue_update : boolean;
  issue_shrink : boolean;
  issue_drain  : boolean;
  issue_fill   : boolean;
  new_slot     : slot_t;
  operand      : sum_t;
  written      : boolean;
  result       : result_t;
  write        : result_t;
  entry        : drain_read_t;
  fill_entry   : fill_write_t;
  arriving     : transfer_t;
begin
  -- ---- issue stage, from the registers before the edge ----

  issue_update := false;
  issue_shrink := false;
  if input_issues() then
    issue_update := input.op != OP_SHRINK;
    issue_shrink := input.op != OP_UPDATE;
    if issue_update then new_slot := input.slot; endif;
  endif;

  -- a drain read takes the read port only in a cycle without an update read
  issue_drain := phase = PHASE_DRAINING & drain_wait = 0 & event = 1 & !issue_update;

  issue_fill := fill_issues();

  -- ---- slices at the edge ----

  assert !(stage[READ_AGE-1].valid & drain_reads[READ_AGE-1].valid)
         "update read and drain read in one bank at one edge";

  -- drain read sees the macro before this edge's writes
  if drain_reads[READ_AGE-1].valid then
    entry := drain_reads[READ_AGE-1];
    if isundefined(macro[entry.half]) then error "drain read of a half row never written"; endif;
    assert macro[entry.half] = entry.expect "drain read misses an update issued before the shrink";
  endif;

  -- operand register: stage 9, then copy, then the macro read data
  if stage[OPERAND_AGE-1].valid & stage[OPERAND_AGE-1].slot = OBSERVED then
    if FORWARD_STAGE9 & stage[RESULT_AGE].valid & stage[RESULT_AGE].slot = OBSERVED then
      operand := stage[RESULT_AGE].value;
    elsif FORWARD_COPY & copy.valid & copy.slot = OBSERVED then
      operand := copy.value;
    else
      operand := stage[OPERAND_AGE-1].read;
    endif;
    assert operand = stage[OPERAND_AGE-1].value "update read misses an earlier update";
  endif;

  -- write port: the stage-9 register, or the copy when written a cycle late
  undefine result;
  result.valid := stage[RESULT_AGE].valid;
  if result.valid then
    result.slot := stage[RESULT_AGE].slot;
    if result.slot = OBSERVED then result.value := stage[RESULT_AGE].value; endif;
  endif;
  if WRITE_FROM_COPY then write := copy; else write := result; endif;

  -- ---- registers after the edge ----

  -- update stages; the read samples the macro before the writes below
  for a := RESULT_AGE to 1 by -1 do
    stage[a] := stage[a-1];
    if stage[a].valid & stage[a].slot = OBSERVED & a = READ_AGE then
      if isundefined(macro[0]) | isundefined(macro[1]) then
        error "update read of a row not yet filled";
      endif;
      if macro[0] != macro[1] then error "update read sees the halves of a row disagree"; endif;
      stage[a].read := macro[0];
    endif;
    if stage[a].valid & stage[a].slot = OBSERVED & a = OPERAND_AGE then
      stage[a].value := (operand + 1) % SUM_RANGE;
      undefine stage[a].read;
    endif;
  endfor;
  undefine stage[0];
  stage[0].valid := false;

  copy := result;

  -- macro writes: update write-back and fill write
  written := write.valid;
  if write.valid & write.slot = OBSERVED then
    macro[0] := write.value;
    macro[1] := write.value;
  endif;
  if fill_writes[FILL_WRITE_AGE-1].valid then
    fill_entry := fill_writes[FILL_WRITE_AGE-1];
    assert !written "two writes to one bank at one edge";
    if fill_entry.whole then
      macro[0] := 0;
      macro[1] := 0;
    else
      macro[fill_entry.half] := 0;
    endif;
  endif;

  -- a drained row keeps no contents once its second half is read
  if drain_reads[READ_AGE-1].valid & drain_reads[READ_AGE-1].half = 1 then
    undefine macro;
  endif;

  -- drain reads and fill writes in flight
  for a := READ_AGE-1 to 1 by -1 do
    drain_reads[a] := drain_reads[a-1];
  endfor;
  undefine drain_reads[0];
  drain_reads[0].valid := false;
  for a := FILL_WRITE_AGE-1 to 1 by -1 do
    fill_writes[a] := fill_writes[a-1];
  endfor;
  undefine fill_writes[0];
  fill_writes[0].valid := false;

  -- hold window table
  for d := RESULT_AGE to 2 by -1 do
    hold_table[d] := hold_table[d-1];
  endfor;
  undefine hold_table[1];
  hold_table[1].valid := false;

  -- ---- issue into the registers ----

  -- filled moves when the last write of the row issues
  if issue_fill then
    fill_writes[0].valid := true;
    fill_writes[0].whole := fill_kind = FILL_ZERO;
    if fill_kind = FILL_DATA then
      fill_writes[0].half := fill_half;
      fill_flit := false;
    endif;
    if fill_kind = FILL_ZERO | fill_half = 1 then
      phase := PHASE_RESIDENT;
      expected := 0;
      undefine fill_kind;
      undefine fill_half;
    else
      fill_half := 1;
    endif;
  endif;

  if issue_update then
    stage[0].valid := true;
    stage[0].slot := new_slot;
    if new_slot = OBSERVED then
      stage[0].value := expected;
      expected := (expected + 1) % SUM_RANGE;
    endif;
    hold_table[1].valid := true;
    hold_table[1].slot := new_slot;
    since_issue := 0;
  elsif since_issue + 1 < ISSUE_INTERVAL then
    since_issue := since_issue + 1;
  endif;

  if phase = PHASE_DRAINING & drain_wait > 0 then drain_wait := drain_wait - 1; endif;

  -- free moves once both halves are read
  if issue_drain then
    drain_reads[0].valid := true;
    drain_reads[0].half := drain_half;
    drain_reads[0].expect := expected;
    if drain_half = 0 then
      drain_half := 1;
    else
      phase := PHASE_FREE;
      undefine expected;
      undefine drain_wait;
      undefine drain_half;
    endif;
  endif;

  if issue_shrink then
    phase := PHASE_DRAINING;
    drain_wait := DRAIN_DELAY - 1;
    drain_half := 0;
  endif;

  -- ---- update link: input register, skid register, registered ready ----

  if issue_update | issue_shrink then
    input := skid;
    undefine skid;
    skid.valid := false;
  endif;
  if request != 0 then
    undefine arriving;
    arriving.valid := true;
    arriving.slot := slot;
    switch request
    case 1: arriving.op := OP_UPDATE;
    case 2: arriving.op := OP_SHRINK;
    case 3: arriving.op := OP_UPDATE_SHRINK;
    endswitch;
    if !input.valid then
      input := arriving;
    else
      assert !skid.valid "transfer accepted with the skid register full";
      skid := arriving;
    endif;
  endif;
  ready := !skid.valid;

  if WITNESS_DISTANCE > 0 then
    if issue_update & new_slot = OBSERVED then
      assert since_observed != WITNESS_DISTANCE "witness: distance reached";
      since_observed := 1;
    elsif since_observed > 0 & since_observed < 11 then
      since_observed := since_observed + 1;
    endif;
  endif;

  if event = 1 & phase = PHASE_FILLING then fill_flit := true; endif;
  if event >= 1 & phase = PHASE_FREE & !issue_drain then
    phase := PHASE_FILLING;
    fill_half := 0;
    if event = 1 then fill_kind := FILL_ZERO; else fill_kind := FILL_DATA; endif;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- Every update issued 9 or more edges ago (accepted 10 or more cycles ago when
-- not held) is in the macro.
invariant "result in the macro by cycle 10"
  (phase = PHASE_RESIDENT | phase = PHASE_DRAINING) & !fill_in_flight()
  -> (!isundefined(macro[0]) & !isundefined(macro[1])
      & (macro[0] + in_flight()) % SUM_RANGE = expected
      & macro[0] = macro[1]);

invariant "hold window mirrors issued updates"
  forall d : distance_t do
    hold_table[d].valid = stage[d-1].valid
    & (hold_table[d].valid -> hold_table[d].slot = stage[d-1].slot)
  end;

liveness "pipeline can come to rest"
  at_rest();
