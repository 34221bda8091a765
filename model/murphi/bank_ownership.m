-- Bank ownership of one partition: clear, accumulate, drain, skip, reset and result credits.

const
  PIXELS : 2;        -- pixels of a zone, one word each per bank
  CREDITS : 2;       -- result credits the top grants after reset
  LANES : 2;         -- pixels drained together in one pass, each with its credit held before the pass
  ZONES : 6;         -- zone starts after a reset
  IN_FLIGHT : 3;     -- updates accepted and not yet written (cycles 2 to 4)
  FAULT : 0;         -- 0 is the design, 1 to 6 seed the faults for make model-faults

type
  bank_t : 0..1;
  pixel_t : 0..PIXELS - 1;
  zone_t : 0..ZONES - 1;
  zone_count_t : 0..ZONES;
  slot_t : 0..IN_FLIGHT - 1;
  slot_count_t : 0..IN_FLIGHT;
  credit_t : 0..CREDITS;
  reserve_t : 0..LANES;

  bank_state_t : enum { CLEARING, FREE, ACCUMULATING, WAITING, DRAINING };
  contents_t : enum { STALE, EMPTY, HITS };
  sequencer_t : enum { IDLE, DRAIN_PIXELS, SKIP_PIXELS };

  word_t : record
    contents : contents_t;
    zone : zone_t;              -- with HITS only
  end;

  bank_record_t : record
    state : bank_state_t;
    zone : zone_t;              -- from ACCUMULATING to DRAINING
    skips_after : zone_count_t; -- zones skipped right after this bank's zone
    hit : array [pixel_t] of boolean;
    words : array [pixel_t] of word_t;
    shots : word_t;             -- shot counts of the four sub-phases
  end;

  update_t : record
    bank : bank_t;
    pixel : pixel_t;
    zone : zone_t;
  end;

  result_t : record
    zone : zone_t;
    pixel : pixel_t;
    no_data : boolean;
  end;

var
  -- BANK CONTROL
  banks : array [bank_t] of bank_record_t;
  clear_word : pixel_t;
  last_bank : bank_t;            -- bank of the most recent accepted zone
  zones_started : zone_count_t;
  skipping : boolean;            -- the current zone is skipped

  -- UPDATE PIPELINE, IN ORDER
  updates : array [slot_t] of update_t;
  update_count : slot_count_t;

  -- DRAIN SEQUENCER
  sequencer : sequencer_t;
  drain_bank : bank_t;
  drain_pixel : pixel_t;
  drain_zone : zone_t;
  skips_left : zone_count_t;
  reserved : reserve_t;          -- credits held for the results of the current pass

  -- LANES AND RESULT PORT
  lane_results : array [credit_t] of result_t;
  lane_count : credit_t;
  credits : credit_t;
  top_held : credit_t;

  -- CHECKER
  skipped : array [zone_t] of boolean;
  expected_zone : zone_count_t;
  expected_pixel : pixel_t;
  resets_left : 0..1;

-- FUNCTIONS
function in_flight_for(bank : bank_t) : boolean;
begin
  for slot : slot_t do
    if slot < update_count & updates[slot].bank = bank then
      return true;
    endif;
  endfor;
  return false;
end;

function accumulating_bank_exists() : boolean;
begin
  for bank : bank_t do
    if banks[bank].state = ACCUMULATING then
      return true;
    endif;
  endfor;
  return false;
end;

function accumulating_bank() : bank_t;
begin
  for bank : bank_t do
    if banks[bank].state = ACCUMULATING then
      return bank;
    endif;
  endfor;
  error "no accumulating bank";
end;

function next_drain_bank() : bank_t;
begin
  if banks[1 - last_bank].state = WAITING then
    return 1 - last_bank;
  endif;
  return last_bank;
end;

procedure push_result(zone : zone_t; pixel : pixel_t; no_data : boolean);
begin
  if reserved = 0 then
    if FAULT != 4 then
      error "result without a credit";
    endif;
  endif;
  if lane_count = CREDITS then
    error "lane results overflow";
  endif;
  lane_results[lane_count].zone := zone;
  lane_results[lane_count].pixel := pixel;
  lane_results[lane_count].no_data := no_data;
  lane_count := lane_count + 1;
  if reserved > 0 then
    reserved := reserved - 1;
  endif;
end;

procedure clear_bank(bank : bank_t);
begin
  banks[bank].state := CLEARING;
  undefine banks[bank].zone;
  banks[bank].skips_after := 0;
  for pixel : pixel_t do
    banks[bank].hit[pixel] := false;
    banks[bank].words[pixel].contents := STALE;
    undefine banks[bank].words[pixel].zone;
  endfor;
  banks[bank].shots.contents := EMPTY;        -- flops, reset with the partition
  undefine banks[bank].shots.zone;
end;

procedure reset_all();
begin
  for bank : bank_t do
    clear_bank(bank);
  endfor;
  clear_word := 0;
  last_bank := 1;
  zones_started := 0;
  skipping := false;
  for slot : slot_t do
    undefine updates[slot];
  endfor;
  update_count := 0;
  sequencer := IDLE;
  undefine drain_bank;
  undefine drain_pixel;
  undefine drain_zone;
  skips_left := 0;
  reserved := 0;
  for index : credit_t do
    undefine lane_results[index];
  endfor;
  lane_count := 0;
  credits := CREDITS;
  top_held := 0;
  for zone : zone_t do
    skipped[zone] := false;
  endfor;
  expected_zone := 0;
  expected_pixel := 0;
end;

startstate "power up"
begin
  reset_all();
  resets_left := 1;
end;

-- RESET
-- The pipeline flops and the top's credit counter are reset with the partition, so every message in
-- flight is lost and the macros keep stale words until the clear has run.
rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := 0;
end;

-- CLEAR AFTER RESET
rule "clear one word in every macro"
  banks[0].state = CLEARING
==>
begin
  for bank : bank_t do
    assert banks[bank].state = CLEARING "banks clear together";
    banks[bank].words[clear_word].contents := EMPTY;
  endfor;
  if clear_word = PIXELS - 1 then
    for bank : bank_t do
      banks[bank].state := FREE;
    endfor;
    clear_word := 0;
  else
    clear_word := clear_word + 1;
  endif;
end;

-- ZONE START
rule "zone start"
  zones_started < ZONES
==>
var
  zone : zone_t;
  next : bank_t;
begin
  if banks[0].state = CLEARING then
    if FAULT = 5 then
      banks[0].state := ACCUMULATING;
      banks[0].zone := zones_started;
      last_bank := 0;
      zones_started := zones_started + 1;
    endif;
    -- zone starts during the clear are ignored and give no results
  else
    zone := zones_started;
    zones_started := zones_started + 1;
    if accumulating_bank_exists() then
      banks[accumulating_bank()].state := WAITING;
    endif;
    next := 1 - last_bank;
    if banks[next].state = FREE then
      banks[next].state := ACCUMULATING;
      banks[next].zone := zone;
      banks[next].skips_after := 0;
      for pixel : pixel_t do
        banks[next].hit[pixel] := false;
      endfor;
      if FAULT != 6 then
        banks[next].shots.contents := EMPTY;
        undefine banks[next].shots.zone;
      endif;
      last_bank := next;
      skipping := false;
    else
      assert banks[last_bank].state = WAITING "skip follows a waiting bank";
      skipped[zone] := true;
      skipping := true;
      if FAULT = 2 & sequencer = IDLE then
        -- no-data results sent as soon as the zone is skipped
        sequencer := SKIP_PIXELS;
        drain_zone := zone;
        drain_pixel := 0;
        skips_left := 1;
      else
        banks[last_bank].skips_after := banks[last_bank].skips_after + 1;
      endif;
    endif;
  endif;
end;

-- SHOTS
-- Shot counters restart at the swap, so a stale count shows as STALE or as another zone.
rule "shot counted"
  banks[0].state != CLEARING
==>
begin
  if accumulating_bank_exists() then
    alias shots : banks[accumulating_bank()].shots do
      if shots.contents = HITS & shots.zone != banks[accumulating_bank()].zone then
        error "shots of two zones in one counter";
      endif;
      shots.contents := HITS;
      shots.zone := banks[accumulating_bank()].zone;
    endalias;
  endif;
  -- a skipped zone's shots are discarded
end;

-- TIMESTAMPS
ruleset pixel : pixel_t do
  rule "timestamp accepted"
    banks[0].state != CLEARING & update_count < IN_FLIGHT
  ==>
  var
    bank : bank_t;
  begin
    if accumulating_bank_exists() then
      bank := accumulating_bank();
      updates[update_count].bank := bank;
      updates[update_count].pixel := pixel;
      updates[update_count].zone := banks[bank].zone;
      update_count := update_count + 1;
      banks[bank].hit[pixel] := true;
    elsif FAULT = 1 & skipping then
      -- the skipped zone's timestamp goes to the bank of the previous zone
      updates[update_count].bank := last_bank;
      updates[update_count].pixel := pixel;
      updates[update_count].zone := zones_started - 1;
      update_count := update_count + 1;
    endif;
    -- otherwise the zone is skipped and the timestamp is discarded
  end;
endruleset;

rule "update written"
  update_count > 0
==>
var
  update : update_t;
begin
  update := updates[0];
  for slot : slot_t do
    if slot + 1 < update_count then
      updates[slot] := updates[slot + 1];
    endif;
  endfor;
  undefine updates[update_count - 1];
  update_count := update_count - 1;

  alias bank : banks[update.bank] do
    if bank.state != ACCUMULATING & bank.state != WAITING then
      error "update written to a bank that is not accumulating";
    endif;
    alias word : bank.words[update.pixel] do
      switch word.contents
      case STALE:
        error "update added to a word that was not cleared";
      case EMPTY:
        word.contents := HITS;
        word.zone := update.zone;
      case HITS:
        if word.zone != update.zone then
          error "update of one zone added to the count of another";
        endif;
      endswitch;
    endalias;
  endalias;
end;

-- DRAIN
rule "drain start"
  sequencer = IDLE
  & (banks[0].state = WAITING | banks[1].state = WAITING)
  & (FAULT = 3 | !in_flight_for(next_drain_bank()))
==>
begin
  drain_bank := next_drain_bank();
  alias shots : banks[drain_bank].shots do
    if shots.contents = STALE | (shots.contents = HITS & shots.zone != banks[drain_bank].zone) then
      error "lanes would take shot counts of another zone";
    endif;
  endalias;
  banks[drain_bank].state := DRAINING;
  drain_zone := banks[drain_bank].zone;
  drain_pixel := 0;
  skips_left := banks[drain_bank].skips_after;
  sequencer := DRAIN_PIXELS;
end;

-- A drain pass starts only with a credit for each of its pixels, so it never stops midway.
function pass_start() : boolean;
begin
  return sequencer = DRAIN_PIXELS & drain_pixel % LANES = 0;
end;

function credits_wanted() : reserve_t;
begin
  if pass_start() then
    return LANES;
  elsif sequencer = SKIP_PIXELS & reserved = 0 then
    return 1;
  endif;
  return 0;
end;

rule "credit reserved for a result"
  sequencer != IDLE & reserved < credits_wanted() & credits > 0
==>
begin
  credits := credits - 1;
  reserved := reserved + 1;
end;

rule "pixel drained"
  sequencer = DRAIN_PIXELS & (!pass_start() | reserved = LANES | FAULT = 4)
==>
begin
  if in_flight_for(drain_bank) then
    error "bank drained before its updates were written";
  endif;
  alias bank : banks[drain_bank] do
    alias word : bank.words[drain_pixel] do
      switch word.contents
      case STALE:
        error "drain read a word that was not cleared";
      case EMPTY:
        if bank.hit[drain_pixel] then
          error "accepted timestamps missing from the drained pixel";
        endif;
      case HITS:
        if word.zone != bank.zone then
          error "drained pixel holds another zone's counts";
        endif;
      endswitch;
      word.contents := EMPTY;
      undefine word.zone;
    endalias;
    push_result(bank.zone, drain_pixel, false);

    if drain_pixel = PIXELS - 1 then
      bank.state := FREE;
      undefine bank.zone;
      bank.skips_after := 0;
      for pixel : pixel_t do
        bank.hit[pixel] := false;
      endfor;
      undefine drain_bank;
      if skips_left > 0 then
        sequencer := SKIP_PIXELS;
        drain_zone := drain_zone + 1;
        drain_pixel := 0;
      else
        sequencer := IDLE;
        undefine drain_zone;
        undefine drain_pixel;
      endif;
    else
      drain_pixel := drain_pixel + 1;
    endif;
  endalias;
end;

rule "skipped pixel flagged"
  sequencer = SKIP_PIXELS & (reserved > 0 | FAULT = 4)
==>
begin
  push_result(drain_zone, drain_pixel, true);
  if drain_pixel = PIXELS - 1 then
    skips_left := skips_left - 1;
    if skips_left > 0 then
      drain_zone := drain_zone + 1;
      drain_pixel := 0;
    else
      sequencer := IDLE;
      undefine drain_zone;
      undefine drain_pixel;
    endif;
  else
    drain_pixel := drain_pixel + 1;
  endif;
end;

-- RESULT PORT AND CREDITS
rule "result sent to the top"
  lane_count > 0
==>
var
  result : result_t;
begin
  result := lane_results[0];
  for index : credit_t do
    if index + 1 < lane_count then
      lane_results[index] := lane_results[index + 1];
    endif;
  endfor;
  undefine lane_results[lane_count - 1];
  lane_count := lane_count - 1;

  if top_held = CREDITS then
    error "result arrived at the top with no free slot";
  endif;
  top_held := top_held + 1;

  if expected_zone = ZONES then
    error "result after the last zone";
  endif;
  if result.zone != expected_zone | result.pixel != expected_pixel then
    error "result out of zone or slot order";
  endif;
  if result.no_data != skipped[result.zone] then
    error "no-data flag does not match the skipped zone";
  endif;
  if expected_pixel = PIXELS - 1 then
    expected_pixel := 0;
    expected_zone := expected_zone + 1;
  else
    expected_pixel := expected_pixel + 1;
  endif;
end;

rule "credit returned by the top"
  top_held > 0
==>
begin
  top_held := top_held - 1;
  if credits = CREDITS then
    error "credit returned beyond the grant";
  endif;
  credits := credits + 1;
end;

-- PROPERTIES
invariant "credits are conserved"
  credits + top_held + lane_count + reserved = CREDITS;

invariant "one bank accumulates"
  !(banks[0].state = ACCUMULATING & banks[1].state = ACCUMULATING);

invariant "one bank drains"
  !(banks[0].state = DRAINING & banks[1].state = DRAINING);

invariant "drain sequencer owns the draining bank"
  forall bank : bank_t do
    banks[bank].state = DRAINING -> (sequencer = DRAIN_PIXELS & drain_bank = bank)
  end;

invariant "no update in flight to a draining or free bank"
  forall slot : slot_t do
    slot < update_count -> (banks[updates[slot].bank].state = ACCUMULATING
                            | banks[updates[slot].bank].state = WAITING)
  end;

invariant "every zone started gets its results in order"
  expected_zone <= zones_started;

liveness "every waiting bank drains and every result is delivered"
  banks[0].state != WAITING & banks[0].state != DRAINING
  & banks[1].state != WAITING & banks[1].state != DRAINING
  & sequencer = IDLE & update_count = 0 & lane_count = 0 & top_held = 0;
