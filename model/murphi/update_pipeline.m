-- Read-add-write pipeline of one histogram macro, cycle by cycle, with word forwarding, drain and clear.

const
  WORDS : 2;          -- macro words
  COUNT_MAX : 3;      -- counts saturate here (2-bit halves)
  LANES : 2;          -- 2: one drain pass that clears; 1: two passes, the second clears
  TIMESTAMPS : 4;     -- timestamps for this macro in one zone, enough to saturate one half
  FAULT : 0;          -- 0 is the design, 1 to 6 seed the faults for make model-faults

type
  word_t : 0..WORDS - 1;
  word_index_t : 0..WORDS;
  half_t : 0..1;
  count_t : 0..COUNT_MAX;
  data_t : array [half_t] of count_t;
  input_t : 0..2 * WORDS;        -- 0 no timestamp, else word and half of one

  mode_t : enum { CLEARING, FREE, ACCUMULATING, WAITING, DRAINING };

  timestamp_t : record
    valid : boolean;
    word : word_t;
    half : half_t;
  end;

  stage_t : record
    valid : boolean;
    word : word_t;
    half : half_t;
    data : data_t;            -- as read, whole word
    colliding : boolean;      -- read sampled on the edge of a write to the same word
  end;

  written_t : record
    valid : boolean;
    word : word_t;
    half : half_t;
    data : data_t;            -- whole word carried by the update, own half incremented
  end;

  drain_read_t : record
    valid : boolean;
    word : word_t;
    clears : boolean;         -- this pass clears the word in the next cycle
    data : data_t;
    colliding : boolean;
  end;

var
  -- MACRO
  memory : array [word_t] of data_t;

  -- INGRESS, SHARED BY THE FOUR MACROS
  -- The pin flops of the timestamp and the channel flop of the zone start are equal delays with no
  -- logic, so the model starts one flop later on both paths.
  second_register : timestamp_t;  -- cycle 2, decoded against the aligned zone start
  zone_start_pin : boolean;       -- partition pin flop, aligned with second_register

  -- UPDATE STAGES OF THIS MACRO
  read_stage : stage_t;           -- cycle 3
  write_stage : stage_t;          -- cycle 4
  last_write : written_t;         -- update written at the last edge
  older_write : written_t;        -- update written at the edge before

  -- BANK CONTROL FOR THIS MACRO
  mode : mode_t;
  clear_word : word_t;
  drain_pass : 0..1;
  drain_word : word_index_t;      -- WORDS when the pass has issued its last read
  drain_read : drain_read_t;      -- read sampled at the last edge, data at the macro pins now

  -- CHECKER
  accepted : array [word_t] of data_t;   -- timestamps accepted for this macro in its zone
  arbitrary_pending : boolean;           -- a colliding read waits for its arbitrary data
  timestamps_left : 0..TIMESTAMPS;       -- for the zone that accumulates here
  resets_left : 0..1;

-- FUNCTIONS
function increment(count : count_t) : count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX;
  endif;
  return count + 1;
end;

function timestamp_of(input : input_t) : timestamp_t;
var
  timestamp : timestamp_t;
begin
  if input = 0 then
    timestamp.valid := false;
    undefine timestamp.word;
    undefine timestamp.half;
  else
    timestamp.valid := true;
    timestamp.word := (input - 1) / 2;
    timestamp.half := (input - 1) % 2;
  endif;
  return timestamp;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.half;
  undefine stage.data;
  undefine stage.colliding;
end;

procedure clear_written(var written : written_t);
begin
  written.valid := false;
  undefine written.word;
  undefine written.half;
  undefine written.data;
end;

procedure clear_drain_read_into(var read : drain_read_t);
begin
  read.valid := false;
  undefine read.word;
  undefine read.clears;
  undefine read.data;
  undefine read.colliding;
end;

function clearing_pass() : boolean;
begin
  if LANES = 2 then
    return drain_pass = 0;
  endif;
  return drain_pass = 1;
end;

-- The bank is free from the cycle after its last clear is written.
function last_clear_now() : boolean;
begin
  if mode != DRAINING | !drain_read.valid then
    return false;
  endif;
  return drain_read.clears & drain_read.word = WORDS - 1;
end;

function free_now() : boolean;
begin
  return mode = FREE | (FAULT = 5 & last_clear_now());
end;

-- CYCLE 2 DECODE
function accepted_now() : boolean;
begin
  if !second_register.valid then
    return false;
  endif;
  if zone_start_pin then
    return free_now();
  endif;
  return mode = ACCUMULATING;
end;

-- PORT B
-- The sequencer's go only matters while the bank waits, or between the two passes of one lane.
function drain_start_now(go : boolean) : boolean;
begin
  if !go then
    return false;
  endif;
  if mode = WAITING then
    return FAULT = 3 | (!read_stage.valid & !write_stage.valid);
  endif;
  if mode = DRAINING then
    if drain_word = WORDS then
      return !clearing_pass();
    endif;
  endif;
  return false;
end;

function drain_reads_now(go : boolean) : boolean;
begin
  if drain_start_now(go) then
    return true;
  endif;
  if mode = DRAINING then
    return drain_word < WORDS;
  endif;
  return false;
end;

function drain_read_word(go : boolean) : word_t;
begin
  if drain_start_now(go) then
    return 0;
  endif;
  return drain_word;
end;

-- PORT A
function clear_writes_now() : boolean;
begin
  if mode = CLEARING then
    return true;
  endif;
  if mode = DRAINING & drain_read.valid then
    return drain_read.clears;
  endif;
  return false;
end;

function write_word() : word_t;
begin
  if write_stage.valid then
    return write_stage.word;
  elsif mode = CLEARING then
    return clear_word;
  endif;
  return drain_read.word;
end;

function colliding_now(go : boolean) : boolean;
begin
  if !(write_stage.valid | clear_writes_now()) then
    return false;
  endif;
  if accepted_now() then
    return second_register.word = write_word();
  endif;
  if drain_reads_now(go) then
    return drain_read_word(go) = write_word();
  endif;
  return false;
end;

-- CYCLE 4 FORWARD AND INCREMENT
function forwarded_word() : data_t;
var
  data : data_t;
  own : half_t;
begin
  own := write_stage.half;
  if FAULT = 2 then
    -- forwarding by half: the other half comes from the macro even when the read collided
    if write_stage.colliding then
      error "colliding read data used (other half)";
    endif;
    data := write_stage.data;
    if last_write.valid & last_write.word = write_stage.word & last_write.half = own then
      data[own] := last_write.data[own];
    elsif older_write.valid & older_write.word = write_stage.word & older_write.half = own then
      data[own] := older_write.data[own];
    endif;
    return data;
  endif;

  if FAULT = 6 & older_write.valid & older_write.word = write_stage.word then
    return older_write.data;
  endif;
  if last_write.valid & last_write.word = write_stage.word then
    return last_write.data;
  elsif FAULT != 1 & older_write.valid & older_write.word = write_stage.word then
    return older_write.data;
  endif;
  if write_stage.colliding then
    error "colliding read data used";
  endif;
  return write_stage.data;
end;

procedure reset_flops();
begin
  second_register := timestamp_of(0);
  zone_start_pin := false;
  clear_stage(read_stage);
  clear_stage(write_stage);
  clear_written(last_write);
  clear_written(older_write);
  mode := CLEARING;
  clear_word := 0;
  undefine drain_pass;
  undefine drain_word;
  clear_drain_read_into(drain_read);
  undefine accepted;
  arbitrary_pending := false;
  timestamps_left := TIMESTAMPS;
end;

-- ONE CORE CYCLE
procedure cycle(input : input_t; zone_start : boolean; go : boolean);
var
  accept : boolean;
  start_zone : boolean;
  start_drain : boolean;
  drain_now : boolean;
  read_at : word_t;
  read_data : data_t;
  colliding : boolean;
  clear_write : boolean;
  write_at : word_t;
  written : written_t;
  expected : data_t;
  next_mode : mode_t;
  next_read_stage : stage_t;
  next_drain_read : drain_read_t;
begin
  -- DECISIONS ON THE STATE BEFORE THE EDGE
  accept := accepted_now();
  start_zone := zone_start_pin & free_now();
  start_drain := drain_start_now(go);
  drain_now := drain_reads_now(go);
  clear_write := clear_writes_now();
  colliding := colliding_now(go);
  next_mode := mode;

  -- DRAIN DATA AT THE MACRO PINS
  if drain_read.valid then
    if drain_read.colliding then
      error "drain used the data of a colliding read";
    endif;
    if drain_read.data != accepted[drain_read.word] then
      error "drained word differs from the accepted timestamps";
    endif;
  endif;

  -- CYCLE 2: ZONE START AND DECODE
  if zone_start_pin & mode = ACCUMULATING then
    next_mode := WAITING;
  endif;
  if start_zone then
    for word : word_t do
      for half : half_t do
        if FAULT != 5 & memory[word][half] != 0 then
          error "zone starts on a word that is not cleared";
        endif;
        accepted[word][half] := 0;
      endfor;
    endfor;
    timestamps_left := TIMESTAMPS;
    next_mode := ACCUMULATING;
  endif;
  if accept then
    timestamps_left := timestamps_left - 1;
    accepted[second_register.word][second_register.half] :=
      increment(accepted[second_register.word][second_register.half]);
  endif;

  -- PORT B: UPDATE READ OR DRAIN READ
  if accept & drain_now then
    error "port B asked for an update read and a drain read in one cycle";
  endif;
  if accept then
    read_at := second_register.word;
  elsif drain_now then
    read_at := drain_read_word(go);
  endif;
  if accept | drain_now then
    if colliding then
      undefine read_data;
      arbitrary_pending := true;
    else
      read_data := memory[read_at];
    endif;
  endif;

  -- PORT A: UPDATE WRITE OR CLEAR
  if write_stage.valid & clear_write then
    error "port A asked for an update write and a clear in one cycle";
  endif;
  clear_written(written);
  if write_stage.valid then
    if mode != ACCUMULATING & mode != WAITING then
      error "update written to a bank that is not accumulating";
    endif;
    write_at := write_stage.word;
    written.valid := true;
    written.word := write_at;
    written.half := write_stage.half;
    written.data := forwarded_word();
    written.data[write_stage.half] := increment(written.data[write_stage.half]);
    expected := memory[write_at];
    expected[write_stage.half] := increment(expected[write_stage.half]);
    if written.data != expected then
      error "update does not add exactly one to the current word";
    endif;
    memory[write_at][write_stage.half] := written.data[write_stage.half];
  elsif clear_write then
    write_at := write_word();
    for half : half_t do
      memory[write_at][half] := 0;
    endfor;
  endif;

  -- DRAIN SEQUENCER
  clear_drain_read_into(next_drain_read);
  if start_drain then
    if mode = WAITING then
      drain_pass := 0;
    else
      drain_pass := 1;
    endif;
    drain_word := 0;
    next_mode := DRAINING;
  endif;
  if drain_now then
    next_drain_read.valid := true;
    next_drain_read.word := drain_word;
    next_drain_read.clears := clearing_pass();
    next_drain_read.data := read_data;
    next_drain_read.colliding := colliding;
    drain_word := drain_word + 1;
  endif;
  if last_clear_now() then
    if next_mode = DRAINING then
      next_mode := FREE;
    endif;
    undefine drain_pass;
    undefine drain_word;
    if !start_zone then
      undefine accepted;
    endif;
  endif;

  -- CLEAR AFTER RESET
  if mode = CLEARING then
    if clear_word = WORDS - 1 then
      for word : word_t do
        for half : half_t do
          if memory[word][half] != 0 then
            error "clear after reset left a count";
          endif;
        endfor;
      endfor;
      next_mode := FREE;
      clear_word := 0;
    else
      clear_word := clear_word + 1;
    endif;
  endif;

  -- STAGE REGISTERS
  if FAULT != 4 | write_stage.valid then
    older_write := last_write;
    last_write := written;
  endif;
  write_stage := read_stage;
  clear_stage(next_read_stage);
  if accept then
    next_read_stage.valid := true;
    next_read_stage.word := second_register.word;
    next_read_stage.half := second_register.half;
    next_read_stage.data := read_data;
    next_read_stage.colliding := colliding;
  endif;
  read_stage := next_read_stage;
  drain_read := next_drain_read;
  second_register := timestamp_of(input);
  zone_start_pin := zone_start;
  mode := next_mode;
end;

startstate "power up with every count at its maximum"
begin
  for word : word_t do
    for half : half_t do
      memory[word][half] := COUNT_MAX;
    endfor;
  endfor;
  reset_flops();
  resets_left := 1;
end;

-- RESET
-- The core reset clears every flop of the pipeline and bank control but not the macro. One reset
-- per run is enough, because the state after it depends only on the macro's contents. It also keeps
-- the liveness property from being met through a reset.
rule "core reset"
  resets_left > 0
==>
begin
  reset_flops();
  resets_left := 0;
end;

-- CYCLES
-- Zone starts are thousands of cycles apart, so two never follow each other. The sequencer's go
-- is only offered where it can start a drain or a pass.
function accumulating_next() : boolean;
begin
  return (mode = ACCUMULATING & !zone_start_pin) | (zone_start_pin & free_now());
end;

function budget_after_now() : 0..TIMESTAMPS;
var
  left : 0..TIMESTAMPS;
begin
  if zone_start_pin & free_now() then
    left := TIMESTAMPS;
  else
    left := timestamps_left;
  endif;
  if accepted_now() then
    left := left - 1;
  endif;
  return left;
end;

function inputs_possible(input : input_t; zone_start : boolean; go : boolean) : boolean;
begin
  if zone_start & zone_start_pin then
    return false;
  endif;
  if input != 0 & !zone_start & accumulating_next() & budget_after_now() = 0 then
    return false;
  endif;
  if go then
    return drain_start_now(true);
  endif;
  return true;
end;

ruleset input : input_t; zone_start : boolean; go : boolean do
  rule "cycle"
    !arbitrary_pending & inputs_possible(input, zone_start, go)
  ==>
  begin
    cycle(input, zone_start, go);
  end;
endruleset;

-- The macro returns undefined data for the whole word on a colliding read. Its value is chosen
-- here, before the next cycle, so that every value is tried.
ruleset random0 : count_t; random1 : count_t do
  rule "colliding read returns arbitrary data"
    arbitrary_pending
  ==>
  begin
    if read_stage.valid & read_stage.colliding then
      read_stage.data[0] := random0;
      read_stage.data[1] := random1;
    elsif drain_read.valid & drain_read.colliding then
      drain_read.data[0] := random0;
      drain_read.data[1] := random1;
    else
      error "arbitrary data with no colliding read";
    endif;
    arbitrary_pending := false;
  end;
endruleset;

-- PROPERTIES
invariant "no update in flight while the bank drains or is free"
  (mode = DRAINING | mode = FREE | mode = CLEARING) -> (!read_stage.valid & !write_stage.valid);

liveness "the bank drains and becomes free again"
  mode = FREE;
