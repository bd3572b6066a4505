-- ============================================================================
-- bin_pipeline.m
-- Histogram bin update and flush pipeline, cycle by cycle
-- ============================================================================

-- One LLR bin copy with stages W, R, R2 and U, both bypass registers, the
-- registered requests and credit, and the branch's flush FIFO with its head
-- register and pointer crossings. Bins are 5 bits with the request at 16,
-- and the FIFO holds six entries, the fewest for which the credit limit of
-- the RTL lets a take issue. The sys side must pop the head within
-- SERVICE_BOUND cycles, which stands in for the HyperRAM service.
-- SET_STAGE 1 registers the request set once more before the flags, as the
-- codeword bin RAM does.

const
  BIN_COUNT       : 2;
  BIN_MAX         : 31;
  HALF_SCALE      : 16;
  QUEUE_DEPTH     : 6;
  IN_FLIGHT_MAX   : 4;
  CREDIT_LIMIT    : QUEUE_DEPTH - IN_FLIGHT_MAX - 1;
  CROSSING        : 3;
  SERVICE_BOUND   : 0;
  TAKE_BOUND      : 23;
  OUTSTANDING_MAX : BIN_COUNT * BIN_MAX + 3;
  SET_STAGE       : 0;

type
  bin_t      : 0..BIN_COUNT - 1;
  bin_sel_t  : 0..BIN_COUNT;
  count_t    : 0..BIN_MAX;
  phase_t    : 0..2;
  fill_t     : 0..QUEUE_DEPTH + CROSSING + 1;
  op_t       : enum { INCREMENT, TAKE };

  stage_t : record
    valid : boolean;
    op    : op_t;
    bin   : bin_t;
    data  : count_t;
  end;

var
  phase         : phase_t;
  ram           : array [bin_t] of count_t;
  read_stage    : stage_t;
  second_stage  : stage_t;
  update_stage  : stage_t;
  recent_hit    : boolean;
  recent_value  : count_t;
  early_hit     : boolean;
  older_hit     : boolean;
  older_value   : count_t;
  requested     : array [bin_t] of boolean;
  request_age   : array [bin_t] of 0..TAKE_BOUND;
  set_pending   : boolean;
  set_bin       : bin_t;
  credit        : boolean;
  flush_valid   : boolean;
  queue_count   : 0..QUEUE_DEPTH;
  fill          : fill_t;
  push_line     : array [1..CROSSING] of boolean;
  fetch_line    : array [1..CROSSING] of boolean;
  head_valid    : boolean;
  head_age      : 0..SERVICE_BOUND;
  outstanding   : 0..OUTSTANDING_MAX;

-- functions

function count_line(line : array [1..CROSSING] of boolean) : 0..CROSSING;
var count : 0..CROSSING;
begin
  count := 0;
  for i : 1..CROSSING do
    if line[i] then count := count + 1; endif;
  endfor;
  return count;
end;

function take_in_flight() : boolean;
begin
  return (read_stage.valid & read_stage.op = TAKE)
       | (second_stage.valid & second_stage.op = TAKE)
       | (update_stage.valid & update_stage.op = TAKE);
end;

function requests_any() : boolean;
begin
  return exists b : bin_t do requested[b] endexists;
end;

function first_requested() : bin_sel_t;
begin
  for b : bin_t do
    if requested[b] then return b; endif;
  endfor;
  return BIN_COUNT;
end;

function same_bin(stage : stage_t; bin : bin_t) : boolean;
begin
  return stage.valid & stage.bin = bin;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.bin;
  undefine stage.data;
end;

-- one clock edge

-- event is the window bin in an event cycle, where BIN_COUNT stands for a bin
-- outside the model. drain is the bin of a sweep take, BIN_COUNT for none.
ruleset symbol : boolean; event : bin_sel_t; pop : boolean; drain : bin_sel_t do
rule "clock"
  (symbol -> phase = 0)
  & (phase = 0 -> event = BIN_COUNT)
  & (pop -> head_valid)
  & (head_valid & head_age = SERVICE_BOUND -> pop)
  & (drain != BIN_COUNT -> !requests_any())
==>
var
  eligible  : boolean;
  take_slot : boolean;
  issue     : bin_sel_t;
  operand   : count_t;
  result    : count_t;
  write     : boolean;
  next_read : stage_t;
  fetch     : boolean;
  visible   : 0..QUEUE_DEPTH;
  set_next  : boolean;
begin
  -- take issue in stage W
  take_slot := phase = 0 & credit;
  eligible := requests_any() & !take_in_flight();
  issue := BIN_COUNT;

  if take_slot then
    if eligible then
      issue := first_requested();
    elsif !take_in_flight() & !requests_any() then
      issue := drain;
    endif;
  endif;

  for b : bin_t do
    if requested[b] then
      assert request_age[b] + 1 < TAKE_BOUND "flush request starved";
      request_age[b] := request_age[b] + 1;
    endif;
  endfor;

  -- request set registered after the previous stage U
  if set_pending & !requested[set_bin] then
    requested[set_bin] := true;
    request_age[set_bin] := 0;
  endif;

  -- stage U with its operand from the bypass or the RAM
  set_next := false;
  write := update_stage.valid;
  if write then
    if recent_hit then
      operand := recent_value;
    elsif older_hit then
      operand := older_value;
    else
      operand := update_stage.data;
    endif;

    if update_stage.op = INCREMENT then
      assert operand < BIN_MAX "bin saturated";
      result := operand + 1;
      if SET_STAGE = 0 then
        if result >= HALF_SCALE & !requested[update_stage.bin] then
          requested[update_stage.bin] := true;
          request_age[update_stage.bin] := 0;
        endif;
      else
        set_next := result >= HALF_SCALE;
      endif;
    else
      result := 0;
      requested[update_stage.bin] := false;
      undefine request_age[update_stage.bin];
    endif;
  endif;

  -- flush FIFO, read side first, since it sees the write pointer three
  -- cycles late and refills its head in the cycle after a pop
  visible := queue_count - count_line(push_line);
  fetch := !head_valid & visible > 0;
  if pop then
    head_valid := false;
    head_age := 0;
  elsif fetch then
    head_valid := true;
    head_age := 0;
    queue_count := queue_count - 1;
  elsif head_valid then
    head_age := head_age + 1;
  endif;

  -- write side, with the push registered after stage U
  if flush_valid then
    assert fill < QUEUE_DEPTH "flush FIFO overflow";
    queue_count := queue_count + 1;
  endif;

  for i := 1 to CROSSING - 1 do
    push_line[CROSSING + 1 - i] := push_line[CROSSING - i];
  endfor;
  push_line[1] := flush_valid;

  credit := fill < CREDIT_LIMIT;
  fill := queue_count + (fetch ? 1 : 0) + count_line(fetch_line);

  for i := 1 to CROSSING - 1 do
    fetch_line[CROSSING + 1 - i] := fetch_line[CROSSING - i];
  endfor;
  fetch_line[1] := fetch;

  -- The amount leaves the count here. A push that the FIFO drops is caught
  -- above, so the entry is not followed further.
  flush_valid := write & update_stage.op = TAKE & operand != 0;
  if flush_valid then
    outstanding := outstanding - operand;
  endif;

  -- bypass hits decided a cycle ahead, as in the RTL
  older_hit := early_hit;
  if early_hit then
    older_value := recent_value;
  else
    undefine older_value;
  endif;
  early_hit := false;
  recent_hit := false;
  if write then
    early_hit := same_bin(read_stage, update_stage.bin);
    recent_hit := same_bin(second_stage, update_stage.bin);
  endif;
  if recent_hit | early_hit then
    recent_value := result;
  else
    undefine recent_value;
  endif;

  -- stage R samples the RAM before this edge's write lands
  if read_stage.valid then
    next_read := read_stage;
    next_read.data := ram[read_stage.bin];
  else
    clear_stage(next_read);
  endif;

  if write then
    ram[update_stage.bin] := result;
  endif;

  set_pending := set_next;
  if set_next then
    set_bin := update_stage.bin;
  else
    undefine set_bin;
  endif;

  update_stage := second_stage;
  second_stage := next_read;

  if phase != 0 & event != BIN_COUNT then
    read_stage.valid := true;
    read_stage.op := INCREMENT;
    read_stage.bin := event;
    undefine read_stage.data;
    outstanding := outstanding + 1;
  elsif issue != BIN_COUNT then
    read_stage.valid := true;
    read_stage.op := TAKE;
    read_stage.bin := issue;
    undefine read_stage.data;
  else
    clear_stage(read_stage);
  endif;

  phase := symbol ? 1 : (phase = 1 ? 2 : 0);
end;
endruleset;

-- reset

startstate "reset"
begin
  phase := 0;
  for b : bin_t do
    ram[b] := 0;
    requested[b] := false;
    undefine request_age[b];
  endfor;
  set_pending := false;
  undefine set_bin;
  clear_stage(read_stage);
  clear_stage(second_stage);
  clear_stage(update_stage);
  recent_hit := false;
  undefine recent_value;
  early_hit := false;
  older_hit := false;
  undefine older_value;
  credit := false;
  flush_valid := false;
  queue_count := 0;
  fill := 0;
  for i : 1..CROSSING do
    push_line[i] := false;
    fetch_line[i] := false;
  endfor;
  head_valid := false;
  head_age := 0;
  outstanding := 0;
end;

-- properties

function in_flight_increments() : 0..3;
var count : 0..3;
begin
  count := 0;
  if read_stage.valid & read_stage.op = INCREMENT then count := count + 1; endif;
  if second_stage.valid & second_stage.op = INCREMENT then count := count + 1; endif;
  if update_stage.valid & update_stage.op = INCREMENT then count := count + 1; endif;
  return count;
end;

invariant "every event counted exactly once"
  outstanding = ram[0] + ram[1] + in_flight_increments();

invariant "a bin at half scale has a flush request"
  forall b : bin_t do
    ram[b] >= HALF_SCALE -> requested[b] | (set_pending & set_bin = b)
  endforall;
