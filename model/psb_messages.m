-- ============================================================================
-- psb_messages.m    Update, fill, drain and core reset protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SLOTS          : 4;
  MAX_SHIFT      : 1;
  MAX_ROWS       : 2;
  PACKET_ROWS    : 2;
  SHIFT_RESET    : 1;
  FLITS_PER_ROW  : 2;
  FILL_DEPTH     : 2;
  DRAIN_DEPTH    : 2;
  ROUTER_DEPTH   : 1;
  JOB_DEPTH      : 2;
  PIPE_DEPTH     : 2;
  RESET_BUDGET   : 1;
  RESET_LEAST    : 0;

  -- design rules, each correct at true
  DISCARD_EARLY_HEADERS : true;
  IDLE_IGNORES_WAITING  : true;
  DRAIN_WAITS_WRITEBACK : true;
  SHRINK_WAITS_FILL     : true;
  CONFIG_WAITS_EMPTY    : true;
  CREDITS_AFTER_LINK_UP : true;
  ALLOCATE_BY_ROW       : true;

  -- usage rules of the array and router, correct at true
  CONFIG_AFTER_LOOKAHEAD : true;
  WHOLE_TILE_PACKETS     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  index_t       : 0..SLOTS-1;
  extent_t      : 0..SLOTS;
  shift_t       : 0..MAX_SHIFT;
  rows_t        : 1..MAX_ROWS;
  row_t         : 0..MAX_ROWS-1;
  packet_rows_t : 1..PACKET_ROWS;
  half_t        : 0..FLITS_PER_ROW-1;
  lag_t         : 0..PIPE_DEPTH;
  flits_t       : 0..FLITS_PER_ROW*PACKET_ROWS;
  fill_count_t  : 0..FILL_DEPTH;
  drain_count_t : 0..DRAIN_DEPTH;
  credit_t      : 0..ROUTER_DEPTH;
  open_t        : -MAX_ROWS..SLOTS+PACKET_ROWS-1;

  fill_kind_t : enum { CONFIG_HEADER, DATA_HEADER, ZERO_HEADER, OTHER_HEADER, FILL_DATA };

  fill_flit_t : record
    kind  : fill_kind_t;
    rows  : packet_rows_t;
    shift : shift_t;
  end;

  drain_kind_t : enum { TILE_HEADER, TILE_DATA, TILE_PAD };

  drain_flit_t : record
    kind : drain_kind_t;
    rows : rows_t;
    row  : row_t;
    half : half_t;
  end;

  op_t : enum { OP_UPDATE, OP_SHRINK, OP_UPDATE_SHRINK, OP_RESERVED };

  transfer_t : record
    valid  : boolean;
    op     : op_t;
    offset : index_t;
  end;

  job_t : record
    rows    : rows_t;
    barrier : 0..PIPE_DEPTH;
  end;

  parser_t     : enum { PARSE_HEADER, PARSE_DATA, PARSE_ZERO };
  core_phase_t : enum { CORE_RUN, CORE_RESET, CORE_RELEASED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- The slot manager is held relative to free: head, filled and tail are the
-- distances from free, and row contents are indexed the same way. Only the
-- phase of free within a tile of the current size is kept, for the tile
-- alignment of head.

var
  -- router, fill side
  router_credits    : fill_count_t;
  router_flits_left : flits_t;

  -- NoC fill side
  noc_fill_left     : flits_t;
  noc_fill_discard  : boolean;
  noc_credits_owed  : fill_count_t;
  noc_link_up       : boolean;

  -- fill FIFO
  fill_fifo         : array [0..FILL_DEPTH-1] of fill_flit_t;
  fill_count        : fill_count_t;

  -- core reset
  core_phase        : core_phase_t;
  core_link_up      : boolean;
  resets_left       : 0..RESET_BUDGET;

  -- parser and configuration
  parser            : parser_t;
  parser_rows       : 0..PACKET_ROWS;
  parser_half       : half_t;
  tile_shift        : shift_t;

  -- slot manager
  free_phase        : row_t;
  head              : extent_t;
  filled            : extent_t;
  tail              : extent_t;

  -- update link and pipeline
  waiting           : transfer_t;
  inflight          : array [0..PIPE_DEPTH-1] of index_t;
  inflight_count    : 0..PIPE_DEPTH;

  -- updates accepted into each row and not yet written back
  lag               : array [index_t] of lag_t;

  -- drain jobs and engine
  jobs              : array [0..JOB_DEPTH-1] of job_t;
  job_count         : 0..JOB_DEPTH;
  drain_active      : boolean;
  drain_row         : row_t;
  drain_half        : half_t;

  -- drain FIFO and NoC drain side
  drain_fifo        : array [0..DRAIN_DEPTH-1] of drain_flit_t;
  drain_count       : drain_count_t;
  noc_drain_left    : flits_t;
  noc_drain_padding : boolean;
  noc_drain_credits : credit_t;

  -- router, drain side
  router_buffer     : credit_t;
  router_drain_left : flits_t;
  router_drain_rows : rows_t;
  router_padded     : boolean;

  -- what the array and router know
  env_synced        : boolean;
  router_shift      : shift_t;
  rows_open         : open_t;
  config_due        : boolean;
  config_shift      : shift_t;
  rows_ahead        : 0..MAX_ROWS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function tile_rows(shift : shift_t) : rows_t;
begin
  if shift = 0 then return 1; else return 2; endif;
end;

function data_flits(flit : fill_flit_t) : flits_t;
begin
  if flit.kind = DATA_HEADER then return FLITS_PER_ROW * flit.rows; else return 0; endif;
end;

function inflight_to(index : index_t) : 0..PIPE_DEPTH;
var count : 0..PIPE_DEPTH;
begin
  count := 0;
  for i : 0..PIPE_DEPTH-1 do
    if i < inflight_count then
      if inflight[i] = index then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function draining_rows() : extent_t;
var count : extent_t;
begin
  count := 0;
  for j : 0..JOB_DEPTH-1 do
    if j < job_count then count := count + jobs[j].rows; endif;
  endfor;
  return count - drain_row;
end;

function buffer_empty() : boolean;
begin
  return head = 0 & filled = 0 & tail = 0;
end;

function core_idle() : boolean;
begin
  return inflight_count = 0 & job_count = 0 & !drain_active
         & (IDLE_IGNORES_WAITING | !waiting.valid);
end;

function open_tile_rows() : rows_t;
begin
  if config_due then return tile_rows(config_shift); else return tile_rows(router_shift); endif;
end;

procedure push_fill(flit : fill_flit_t);
begin
  assert fill_count < FILL_DEPTH "fill FIFO overflow";
  fill_fifo[fill_count] := flit;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
begin
  for i : 0..FILL_DEPTH-2 do
    if i + 1 < fill_count then fill_fifo[i] := fill_fifo[i+1]; endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_fifo[fill_count];

  -- the pop reaches the NoC side through the pointer synchronizer
  noc_credits_owed := noc_credits_owed + 1;
end;

procedure push_drain(flit : drain_flit_t);
begin
  assert drain_count < DRAIN_DEPTH "drain FIFO overflow";
  drain_fifo[drain_count] := flit;
  drain_count := drain_count + 1;
end;

procedure pop_drain();
begin
  for i : 0..DRAIN_DEPTH-2 do
    if i + 1 < drain_count then drain_fifo[i] := drain_fifo[i+1]; endif;
  endfor;
  drain_count := drain_count - 1;
  undefine drain_fifo[drain_count];
end;

-- Slots are allocated in order from tail while the packet being parsed has
-- rows without a slot. The model allocates in the step that makes room, at
-- the header or the drain read, because a later allocation only delays what
-- the slot enables.
procedure allocate_rows();
begin
  while tail < SLOTS & tail < filled + parser_rows do
    tail := tail + 1;
  endwhile;
end;

procedure free_row();
begin
  for i : 0..SLOTS-2 do
    if isundefined(lag[i+1]) then undefine lag[i]; else lag[i] := lag[i+1]; endif;
  endfor;
  undefine lag[SLOTS-1];

  for i : 0..PIPE_DEPTH-1 do
    if i < inflight_count then
      if inflight[i] = 0 then error "update in flight to a freed slot"; endif;
      inflight[i] := inflight[i] - 1;
    endif;
  endfor;

  head := head - 1;
  filled := filled - 1;
  tail := tail - 1;
  free_phase := (free_phase + 1) % tile_rows(tile_shift);

  allocate_rows();
end;

procedure clear_core();
begin
  parser := PARSE_HEADER;
  parser_rows := 0;
  parser_half := 0;
  tile_shift := SHIFT_RESET;
  free_phase := 0;
  head := 0;
  filled := 0;
  tail := 0;
  undefine waiting;
  waiting.valid := false;
  undefine inflight;
  inflight_count := 0;
  undefine lag;
  undefine jobs;
  job_count := 0;
  drain_active := false;
  drain_row := 0;
  drain_half := 0;
end;

-- ----------------------------------------------------------------------------
-- Start: NoC reset released, fill credits not yet granted
-- ----------------------------------------------------------------------------

ruleset budget : RESET_LEAST..RESET_BUDGET do
startstate "after noc reset"
  router_credits := 0;
  router_flits_left := 0;
  noc_fill_left := 0;
  noc_fill_discard := false;
  noc_credits_owed := FILL_DEPTH;
  noc_link_up := true;
  undefine fill_fifo;
  fill_count := 0;
  core_phase := CORE_RUN;
  core_link_up := true;
  resets_left := budget;
  clear_core();
  undefine drain_fifo;
  drain_count := 0;
  noc_drain_left := 0;
  noc_drain_padding := false;
  noc_drain_credits := 0;
  router_buffer := ROUTER_DEPTH;
  router_drain_left := 0;
  undefine router_drain_rows;
  router_padded := false;
  env_synced := true;
  router_shift := SHIFT_RESET;
  rows_open := 0;
  config_due := false;
  undefine config_shift;
  rows_ahead := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- NoC fill side: framing, discard rule, credit return
-- ----------------------------------------------------------------------------

-- The links take no time in the model, so a flit reaches the NoC side in the
-- step that the router sends it.
procedure noc_receive_fill(flit : fill_flit_t);
begin
  assert router_credits > 0 "fill flit sent without a credit";
  router_credits := router_credits - 1;

  -- framing from headers alone
  if flit.kind = FILL_DATA then
    if noc_fill_left = 0 then error "fill data flit outside a packet"; endif;
    noc_fill_left := noc_fill_left - 1;
  else
    if noc_fill_left != 0 then error "fill header inside a packet"; endif;
    noc_fill_left := data_flits(flit);
    noc_fill_discard := DISCARD_EARLY_HEADERS & !noc_link_up;
  endif;

  if noc_link_up & !noc_fill_discard then
    push_fill(flit);
  else
    -- discarded, or lost at a held FIFO when the early-header rule is off
    noc_credits_owed := noc_credits_owed + 1;
  endif;

  if noc_fill_left = 0 then noc_fill_discard := false; endif;
end;

rule "NoC side returns fill credit"
  noc_credits_owed > 0 & (noc_link_up | !CREDITS_AFTER_LINK_UP)
==>
begin
  assert router_credits < FILL_DEPTH "router holds more fill credits than the FIFO depth";
  noc_credits_owed := noc_credits_owed - 1;
  router_credits := router_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Router: fill packets against credits
-- ----------------------------------------------------------------------------

-- Packets start and end anywhere in a tile. A packet starts only while fewer
-- than SLOTS rows sent are not yet shrunk, which bounds the model but still
-- lets a packet reach past the free slots.
ruleset zero : boolean; rows : packet_rows_t do
rule "router sends fill header"
  env_synced & !config_due & router_flits_left = 0 & router_credits > 0
  & rows_open < SLOTS
==>
var flit : fill_flit_t;
begin
  undefine flit;
  if zero then flit.kind := ZERO_HEADER; else flit.kind := DATA_HEADER; endif;
  flit.rows := rows;
  router_flits_left := data_flits(flit);
  rows_open := rows_open + rows;
  if rows_ahead > rows then rows_ahead := rows_ahead - rows; else rows_ahead := 0; endif;
  noc_receive_fill(flit);
end;
end;

rule "router sends configuration write"
  env_synced & config_due & router_flits_left = 0 & router_credits > 0
==>
var flit : fill_flit_t;
begin
  undefine flit;
  flit.kind := CONFIG_HEADER;
  flit.shift := config_shift;
  router_shift := config_shift;
  config_due := false;
  undefine config_shift;
  noc_receive_fill(flit);
end;

-- After a core reset the router goes on sending without knowing which packets
-- survive. It sends whole tiles of the reset size and repeats the reset value
-- of TILE_SHIFT, because rows that do not form whole tiles hold a change of
-- TILE_SHIFT for ever.
ruleset kind : fill_kind_t; rows : packet_rows_t; shift : shift_t do
rule "router sends header after core reset"
  !env_synced & kind != FILL_DATA & router_flits_left = 0 & router_credits > 0
  & (kind = DATA_HEADER | kind = ZERO_HEADER | rows = 1)
  & (kind = CONFIG_HEADER | shift = 0)
  & (WHOLE_TILE_PACKETS ->
       ((kind = DATA_HEADER | kind = ZERO_HEADER) -> rows = tile_rows(SHIFT_RESET))
       & (kind = CONFIG_HEADER -> shift = SHIFT_RESET))
==>
var flit : fill_flit_t;
begin
  undefine flit;
  flit.kind := kind;
  if kind = DATA_HEADER | kind = ZERO_HEADER then flit.rows := rows; endif;
  if kind = CONFIG_HEADER then flit.shift := shift; endif;
  router_flits_left := data_flits(flit);
  noc_receive_fill(flit);
end;
end;

rule "router sends fill data"
  router_flits_left > 0 & router_credits > 0
==>
var flit : fill_flit_t;
begin
  undefine flit;
  flit.kind := FILL_DATA;
  router_flits_left := router_flits_left - 1;
  noc_receive_fill(flit);
end;

-- ----------------------------------------------------------------------------
-- Core reset alone and the release handshake
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  resets_left > 0 & core_phase = CORE_RUN
==>
begin
  resets_left := resets_left - 1;
  core_phase := CORE_RESET;
  core_link_up := false;
  clear_core();

  -- the array restarts with the core, the router does not know
  env_synced := false;
  undefine router_shift;
  undefine rows_open;
  config_due := false;
  undefine config_shift;
  rows_ahead := 0;
end;

rule "NoC side sees core reset"
  core_phase = CORE_RESET & noc_link_up
==>
begin
  noc_link_up := false;

  -- flush the fill FIFO and owe its credits
  assert noc_credits_owed + fill_count <= FILL_DEPTH "fill credit count overflow";
  noc_credits_owed := noc_credits_owed + fill_count;
  undefine fill_fifo;
  fill_count := 0;
  if noc_fill_left > 0 then noc_fill_discard := true; endif;

  -- flush the drain FIFO and pad a cut drain packet
  undefine drain_fifo;
  drain_count := 0;
  if noc_drain_left > 0 then noc_drain_padding := true; endif;
end;

-- The minimum reset length covers the NoC side seeing the reset.
rule "core reset released"
  core_phase = CORE_RESET & !noc_link_up
==>
begin
  core_phase := CORE_RELEASED;
end;

rule "release handshake completes"
  core_phase = CORE_RELEASED & !noc_link_up
==>
begin
  noc_link_up := true;
end;

rule "core side sees link up"
  core_phase = CORE_RELEASED & noc_link_up
==>
begin
  core_phase := CORE_RUN;
  core_link_up := true;
end;

-- ----------------------------------------------------------------------------
-- Fill parser and configuration register
-- ----------------------------------------------------------------------------

rule "parser takes fill flit"
  core_link_up & fill_count > 0 & parser != PARSE_ZERO
  & (parser = PARSE_DATA -> filled < tail)
==>
var
  flit : fill_flit_t;
begin
  flit := fill_fifo[0];
  switch parser
  case PARSE_HEADER:
    switch flit.kind
    case FILL_DATA:
      error "fill data flit where a header was expected";
    case CONFIG_HEADER:
      if flit.shift = tile_shift then
        pop_fill();
      elsif (buffer_empty() & core_idle()) | !CONFIG_WAITS_EMPTY then
        tile_shift := flit.shift;
        free_phase := 0;
        head := 0;
        filled := 0;
        tail := 0;
        undefine lag;
        pop_fill();
      endif;
    case DATA_HEADER, ZERO_HEADER:
      if ALLOCATE_BY_ROW | tail + flit.rows <= SLOTS then
        parser_rows := flit.rows;
        parser_half := 0;
        if ALLOCATE_BY_ROW then allocate_rows(); else tail := tail + flit.rows; endif;
        if flit.kind = DATA_HEADER then parser := PARSE_DATA; else parser := PARSE_ZERO; endif;
        pop_fill();
      endif;
    case OTHER_HEADER:
      pop_fill();
    endswitch;
  case PARSE_DATA:
    if flit.kind != FILL_DATA then error "fill header where data was expected"; endif;
    pop_fill();
    if parser_half < FLITS_PER_ROW - 1 then
      parser_half := parser_half + 1;
    else
      lag[filled] := 0;
      filled := filled + 1;
      parser_half := 0;
      parser_rows := parser_rows - 1;
      if parser_rows = 0 then parser := PARSE_HEADER; endif;
    endif;
  endswitch;
end;

rule "parser writes zero row"
  parser = PARSE_ZERO & filled < tail
==>
begin
  lag[filled] := 0;
  filled := filled + 1;
  parser_rows := parser_rows - 1;
  if parser_rows = 0 then parser := PARSE_HEADER; endif;
end;

-- ----------------------------------------------------------------------------
-- Array: transfers on the update link
-- ----------------------------------------------------------------------------

-- A configuration write is decided only when every row sent so far has been
-- shrunk, so the packets before it end on a tile boundary, and no update has
-- gone out for a row of the old tile size not yet sent. rows_ahead counts the
-- rows still to be sent before the furthest such row.
ruleset shift : shift_t do
rule "system decides configuration write"
  env_synced & !config_due & rows_open = 0 & (rows_ahead = 0 | !CONFIG_AFTER_LOOKAHEAD)
==>
begin
  config_due := true;
  config_shift := shift;
end;
end;

-- While in step with the router the array runs at most one tile ahead of the
-- rows sent. After a core reset it only shrinks, and updates rows that
-- are already allocated.
ruleset op : op_t; offset : index_t do
rule "array sends transfer"
  !waiting.valid & core_phase != CORE_RESET
  & (op = OP_UPDATE | op = OP_UPDATE_SHRINK | offset = 0)
  & (env_synced ->
       ((op = OP_UPDATE | op = OP_UPDATE_SHRINK) -> offset < rows_open + open_tile_rows())
       & ((op = OP_SHRINK | op = OP_UPDATE_SHRINK) -> rows_open >= 0))
  & (!env_synced -> ((op = OP_UPDATE | op = OP_UPDATE_SHRINK) -> offset + head < tail))
==>
begin
  if env_synced & (op = OP_UPDATE | op = OP_UPDATE_SHRINK) then
    if offset - rows_open + 1 > rows_ahead then rows_ahead := offset - rows_open + 1; endif;
  endif;
  if env_synced & (op = OP_SHRINK | op = OP_UPDATE_SHRINK) then
    rows_open := rows_open - open_tile_rows();
  endif;

  waiting.valid := true;
  waiting.op := op;
  if op = OP_UPDATE | op = OP_UPDATE_SHRINK then
    waiting.offset := offset;
  else
    undefine waiting.offset;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Issue stage
-- ----------------------------------------------------------------------------

rule "issue transfer"
  waiting.valid
==>
var
  update_ready : boolean;
  shrink_ready : boolean;
  rows         : rows_t;
  index        : index_t;
begin
  rows := tile_rows(tile_shift);
  update_ready := true;
  shrink_ready := true;

  if waiting.op = OP_UPDATE | waiting.op = OP_UPDATE_SHRINK then
    update_ready := head + waiting.offset < filled & inflight_count < PIPE_DEPTH;
  endif;
  if waiting.op = OP_SHRINK | waiting.op = OP_UPDATE_SHRINK then
    if SHRINK_WAITS_FILL then
      shrink_ready := filled - head >= rows;
    else
      shrink_ready := tail - head >= rows;
    endif;
    shrink_ready := shrink_ready & job_count < JOB_DEPTH;
  endif;

  if update_ready & shrink_ready then
    if waiting.op = OP_UPDATE | waiting.op = OP_UPDATE_SHRINK then
      index := head + waiting.offset;
      if isundefined(lag[index]) then error "update to a slot that is not filled"; endif;
      lag[index] := lag[index] + 1;
      inflight[inflight_count] := index;
      inflight_count := inflight_count + 1;
    endif;
    if waiting.op = OP_SHRINK | waiting.op = OP_UPDATE_SHRINK then
      jobs[job_count].rows := rows;
      jobs[job_count].barrier := inflight_count;
      job_count := job_count + 1;
      head := head + rows;
    endif;
    undefine waiting;
    waiting.valid := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Pipeline write-back
-- ----------------------------------------------------------------------------

rule "update written back"
  inflight_count > 0
==>
var index : index_t;
begin
  index := inflight[0];
  if isundefined(lag[index]) then error "write-back to a slot that is not filled"; endif;
  if lag[index] = 0 then error "write-back to a row with no update outstanding"; endif;
  lag[index] := lag[index] - 1;

  for i : 0..PIPE_DEPTH-2 do
    if i + 1 < inflight_count then inflight[i] := inflight[i+1]; endif;
  endfor;
  inflight_count := inflight_count - 1;
  undefine inflight[inflight_count];

  for j : 0..JOB_DEPTH-1 do
    if j < job_count then
      if jobs[j].barrier > 0 then jobs[j].barrier := jobs[j].barrier - 1; endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Drain engine
-- ----------------------------------------------------------------------------

-- Rows of earlier jobs are freed already, so the active row is always at free.
rule "drain job starts"
  core_link_up & job_count > 0 & !drain_active & drain_count < DRAIN_DEPTH
  & (jobs[0].barrier = 0 | !DRAIN_WAITS_WRITEBACK)
==>
var flit : drain_flit_t;
begin
  undefine flit;
  flit.kind := TILE_HEADER;
  flit.rows := jobs[0].rows;
  push_drain(flit);
  drain_active := true;
  drain_row := 0;
  drain_half := 0;
end;

rule "drain reads row half"
  drain_active & drain_count < DRAIN_DEPTH
==>
var flit : drain_flit_t;
begin
  assert head > 0 "drain read outside the draining slots";
  if isundefined(lag[0]) then error "drain read of a row never filled"; endif;
  assert lag[0] = 0 "drained row misses an accepted update";

  undefine flit;
  flit.kind := TILE_DATA;
  flit.row := drain_row;
  flit.half := drain_half;
  push_drain(flit);

  if drain_half < FLITS_PER_ROW - 1 then
    drain_half := drain_half + 1;
  else
    free_row();
    drain_half := 0;
    if drain_row + 1 = jobs[0].rows then
      for j : 0..JOB_DEPTH-2 do
        if j + 1 < job_count then jobs[j] := jobs[j+1]; endif;
      endfor;
      job_count := job_count - 1;
      undefine jobs[job_count];
      drain_active := false;
      drain_row := 0;
    else
      drain_row := drain_row + 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Router drain end
-- ----------------------------------------------------------------------------

-- Router buffer entries include credits on their way back to the block.
procedure router_receive_drain(flit : drain_flit_t);
var index : flits_t;
begin
  assert noc_drain_credits > 0 "drain flit sent without a credit";
  noc_drain_credits := noc_drain_credits - 1;
  router_buffer := router_buffer + 1;

  if router_drain_left = 0 then
    if flit.kind != TILE_HEADER then error "drain flit outside a packet"; endif;
    router_drain_left := FLITS_PER_ROW * flit.rows;
    router_drain_rows := flit.rows;
    router_padded := false;
  else
    if flit.kind = TILE_HEADER then error "drain header inside a packet"; endif;
    index := FLITS_PER_ROW * router_drain_rows - router_drain_left;
    if flit.kind = TILE_DATA then
      if router_padded then error "drain data after padding"; endif;
      assert flit.row = index / FLITS_PER_ROW & flit.half = index % FLITS_PER_ROW
             "drain flits out of order";
    else
      router_padded := true;
    endif;
    router_drain_left := router_drain_left - 1;
    if router_drain_left = 0 then
      undefine router_drain_rows;
      router_padded := false;
    endif;
  endif;
end;

rule "router frees drain buffer entry"
  router_buffer > 0
==>
begin
  assert noc_drain_credits < ROUTER_DEPTH "drain credits above the router depth";
  router_buffer := router_buffer - 1;
  noc_drain_credits := noc_drain_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- NoC drain side
-- ----------------------------------------------------------------------------

rule "NoC side sends drain flit"
  noc_link_up & drain_count > 0 & noc_drain_credits > 0 & !noc_drain_padding
==>
var flit : drain_flit_t;
begin
  flit := drain_fifo[0];
  pop_drain();
  if flit.kind = TILE_HEADER then
    if noc_drain_left != 0 then error "drain header inside a packet"; endif;
    noc_drain_left := FLITS_PER_ROW * flit.rows;
  else
    if noc_drain_left = 0 then error "drain data outside a packet"; endif;
    noc_drain_left := noc_drain_left - 1;
  endif;
  router_receive_drain(flit);
end;

rule "NoC side pads cut drain packet"
  noc_drain_padding & noc_drain_credits > 0
==>
var flit : drain_flit_t;
begin
  undefine flit;
  flit.kind := TILE_PAD;
  noc_drain_left := noc_drain_left - 1;
  if noc_drain_left = 0 then noc_drain_padding := false; endif;
  router_receive_drain(flit);
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "every slot in exactly one region"
  head <= filled & filled <= tail & draining_rows() = head;

invariant "row contents exactly for filled and draining slots"
  forall index : index_t do
    (index < filled) = !isundefined(lag[index])
  end;

invariant "no update lost"
  forall index : index_t do
    !isundefined(lag[index]) -> lag[index] = inflight_to(index)
  end;

invariant "head on a tile boundary"
  (free_phase + head) % tile_rows(tile_shift) = 0;

invariant "fill credits conserved"
  router_credits + fill_count + noc_credits_owed = FILL_DEPTH;

invariant "drain credits conserved"
  noc_drain_credits + router_buffer = ROUTER_DEPTH;

invariant "drain barrier within pipeline"
  forall j : 0..JOB_DEPTH-1 do
    j < job_count -> jobs[j].barrier <= inflight_count
  end;

-- From every state the array and router can still bring the block to rest.
-- A core reset is a budget, so a state that needs one to recover is also
-- reached with the budget spent and fails there.
liveness "pending work can complete"
  core_phase = CORE_RUN & core_link_up & noc_link_up
  & buffer_empty() & parser = PARSE_HEADER & !waiting.valid
  & inflight_count = 0 & job_count = 0 & !drain_active
  & router_flits_left = 0 & router_credits = FILL_DEPTH
  & drain_count = 0 & noc_drain_left = 0 & router_drain_left = 0
  & noc_drain_credits = ROUTER_DEPTH
  & !config_due;
