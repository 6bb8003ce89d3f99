-- ccd slot protocols with resets

const
  LINKS: 2;
  SLOTS: 2;
  -- slots of the last link (link B when there are two)
  LAST_SLOTS: 2;
  FRAMES: 8;
  BEHIND: 2;
  SENT: 4;

  -- 1: the level synchronizers are delays; 0: a level is seen at once
  DELAYS: 1;

  -- Half of the protocol that a run explores: 1 = front ends, align and
  -- combiner; 2 = combiner, decoder and output slots to pkt.
  HALF: 1;

  -- Seeded fault for the run script's failure check (0 = design as specified).
  FAULT: 0;

type
  link_t: 0 .. LINKS - 1;
  slot_t: 0 .. SLOTS - 1;
  frame_t: 0 .. FRAMES - 1;
  distance_t: 0 .. FRAMES - 1;
  output_t: 0 .. 1;
  entry_t: enum { ENTRY_EMPTY, ENTRY_WAITING, ENTRY_COMBINING };
  combine_t: enum { COMBINE_IDLE, COMBINE_READING, COMBINE_FILLED };
  decode_t: enum { DECODE_IDLE, DECODE_RUNNING, DECODE_LAST };
  buffer_t: enum { BUFFER_FREE, BUFFER_WRITING, BUFFER_LOADED };

  front_end_t: record
    full: array [slot_t] of boolean;
    consumed_seen: array [slot_t] of boolean;
  end;

  table_entry_t: record
    state: entry_t;
    frame: frame_t;
    consumed: boolean;
  end;

var
  -- reset pins and their synchronizers
  link_pin: array [link_t] of boolean;
  dec_pin: boolean;
  pkt_pin: boolean;
  fe_own_reset: array [link_t] of boolean;
  fe_dec_reset: array [link_t] of boolean;
  dec_reset: boolean;
  dec_link_reset: array [link_t] of boolean;
  dec_pkt_reset: boolean;
  pkt_reset: boolean;
  quiet: boolean;

  -- front ends and their buffers
  fe: array [link_t] of front_end_t;
  -- frame of the codeword in each slot
  fe_buffer: array [link_t] of array [slot_t] of frame_t;

  -- align
  full_seen: array [link_t] of array [slot_t] of boolean;
  entry: array [link_t] of array [slot_t] of table_entry_t;
  last_valid: boolean;

  -- combiner
  combine: combine_t;
  combine_used: array [link_t] of boolean;
  combine_slot: array [link_t] of slot_t;
  combine_output: output_t;
  combine_link_reset: array [link_t] of boolean;

  -- decoder and output slots
  decode: decode_t;
  decode_output: output_t;
  out_full: array [output_t] of boolean;
  out_next: output_t;
  out_fill: output_t;

  -- pkt
  pkt_sending: boolean;
  pkt_slot: output_t;
  pkt_done: array [output_t] of boolean;

  -- output buffer bookkeeping for the checks
  out_buffer: array [output_t] of buffer_t;
  out_started: array [output_t] of boolean;
  out_behind: array [output_t] of boolean;

-- Every frame is held relative to last_released, which is therefore always 0.
-- Serial arithmetic makes the protocol blind to a common offset, so this loses no
-- behaviour and divides the states by the number of frames.
function ahead(frame: frame_t): distance_t;
begin
  return (frame + FRAMES - 1) % FRAMES;
end;

procedure rebase(offset: frame_t);
begin
  for link: link_t do
    for slot: slot_t do
      if !isundefined(fe_buffer[link][slot]) then
        fe_buffer[link][slot] := (fe_buffer[link][slot] + FRAMES - offset) % FRAMES;
      end;
      if entry[link][slot].state = ENTRY_WAITING then
        entry[link][slot].frame := (entry[link][slot].frame + FRAMES - offset) % FRAMES;
      end;
    end;
  end;
end;

function fe_in_reset(link: link_t): boolean;
begin
  if FAULT = 1 then return fe_own_reset[link]; end;
  return fe_own_reset[link] | fe_dec_reset[link];
end;

function align_in_reset(link: link_t): boolean;
begin
  return dec_reset | dec_link_reset[link];
end;

-- Slot is free for the front end
function fe_slot_free(link: link_t; slot: slot_t): boolean;
begin
  return !fe[link].full[slot] & !fe[link].consumed_seen[slot];
end;

-- Slot that the next codeword takes, SLOTS when none is free
function fe_next_slot(link: link_t): 0 .. SLOTS;
begin
  for slot: slot_t do
    if fe_slot_free(link, slot) & (link < LINKS - 1 | slot < LAST_SLOTS) then return slot; end;
  end;
  return SLOTS;
end;

-- A combine that began before the link's reset ends its 32 reads within
-- 33 dec cycles, long before the 16 beats of the first new row.
function fe_waits_for_combine(link: link_t): boolean;
begin
  return combine = COMBINE_READING & combine_used[link] & combine_link_reset[link]
    & combine_slot[link] = fe_next_slot(link);
end;

-- Both synchronizers of the link's handshake have settled
function link_settled(link: link_t): boolean;
begin
  for slot: slot_t do
    if full_seen[link][slot] != fe[link].full[slot] then return false; end;
    if fe[link].consumed_seen[slot] != entry[link][slot].consumed then return false; end;
  end;
  return true;
end;

-- Every synchronizer shows its source
function stable(): boolean;
begin
  if DELAYS = 1 then return true; end;
  for link: link_t do
    if fe_own_reset[link] != link_pin[link] | fe_dec_reset[link] != dec_pin then return false; end;
    if dec_link_reset[link] != link_pin[link] | !link_settled(link) then return false; end;
  end;
  return dec_reset = dec_pin & dec_pkt_reset = pkt_pin & pkt_reset = pkt_pin;
end;

-- Output slot is free for dec
function output_free(slot: output_t): boolean;
begin
  if out_full[slot] | pkt_done[slot] then return false; end;
  -- pkt's busy level keeps a slot whose packet outlived a dec reset
  if FAULT != 3 & pkt_sending & pkt_slot = slot then return false; end;
  return true;
end;

function waiting_in(link: link_t): boolean;
begin
  for slot: slot_t do
    if entry[link][slot].state = ENTRY_WAITING then return true; end;
  end;
  return false;
end;

function holds(link: link_t; frame: frame_t): boolean;
begin
  for slot: slot_t do
    if entry[link][slot].state = ENTRY_WAITING & entry[link][slot].frame = frame then return true; end;
  end;
  return false;
end;

function slot_of(link: link_t; frame: frame_t): slot_t;
begin
  for slot: slot_t do
    if entry[link][slot].state = ENTRY_WAITING & entry[link][slot].frame = frame then return slot; end;
  end;
  error "frame not waiting in link";
end;

-- Head frame, called only when some entry is waiting
function head(): frame_t;
var best: frame_t; found: boolean;
begin
  found := false;
  best := 0;
  for link: link_t do
    for slot: slot_t do
      if entry[link][slot].state = ENTRY_WAITING then
        if !found | ahead(entry[link][slot].frame) < ahead(best) then
          best := entry[link][slot].frame;
          found := true;
        end;
      end;
    end;
  end;
  assert found "head without a waiting frame";
  return best;
end;

function any_waiting(): boolean;
begin
  return exists link: link_t do waiting_in(link) endexists;
end;

-- Oldest slot still owed to pkt
function oldest_output(): output_t;
begin
  if decode != DECODE_IDLE then return decode_output; end;
  if combine != COMBINE_IDLE then return combine_output; end;
  return out_fill;
end;

-- Drop the frame of a slot that neither side can still look at
procedure forget_frame(link: link_t; slot: slot_t);
begin
  if !full_seen[link][slot] & !fe[link].full[slot]
     & entry[link][slot].state = ENTRY_EMPTY
     & !(combine = COMBINE_READING & combine_used[link] & combine_slot[link] = slot) then
    undefine fe_buffer[link][slot];
  end;
end;

procedure clear_front_end(link: link_t);
begin
  for slot: slot_t do
    fe[link].full[slot] := false;
    forget_frame(link, slot);
  end;
  if combine = COMBINE_READING & combine_used[link] then
    combine_link_reset[link] := true;
  end;
end;

procedure clear_table(link: link_t);
begin
  for slot: slot_t do
    entry[link][slot].state := ENTRY_EMPTY;
    undefine entry[link][slot].frame;
    entry[link][slot].consumed := false;
  end;
end;

procedure drop_output(slot: output_t);
begin
  out_buffer[slot] := BUFFER_FREE;
  undefine out_started[slot];
  undefine out_behind[slot];
  if out_buffer[1 - slot] = BUFFER_LOADED then out_behind[1 - slot] := false; end;
end;

procedure clear_dec();
begin
  for link: link_t do clear_table(link); end;
  last_valid := false;
  combine := COMBINE_IDLE;
  for link: link_t do
    undefine combine_used[link];
    undefine combine_slot[link];
    undefine combine_link_reset[link];
  end;
  undefine combine_output;
  decode := DECODE_IDLE;
  undefine decode_output;
  for slot: output_t do
    out_full[slot] := false;
    if !(pkt_sending & pkt_slot = slot) then drop_output(slot); end;
  end;
  out_next := 0;
  out_fill := 0;
end;

procedure clear_output_slots();
begin
  for slot: output_t do
    if out_full[slot] then
      out_full[slot] := false;
      if !(pkt_sending & pkt_slot = slot) then drop_output(slot); end;
    end;
  end;
  out_next := oldest_output();
end;

startstate "all in reset"
begin
  for link: link_t do
    link_pin[link] := true;
    fe_own_reset[link] := true;
    fe_dec_reset[link] := true;
    dec_link_reset[link] := true;
    for slot: slot_t do
      fe[link].full[slot] := false;
      fe[link].consumed_seen[slot] := false;
      undefine fe_buffer[link][slot];
      full_seen[link][slot] := false;
    end;
    clear_table(link);
  end;
  dec_pin := true;
  pkt_pin := true;
  dec_reset := true;
  dec_pkt_reset := true;
  pkt_reset := true;
  quiet := false;
  pkt_sending := false;
  undefine pkt_slot;
  for slot: output_t do
    pkt_done[slot] := false;
    out_buffer[slot] := BUFFER_FREE;
    undefine out_started[slot];
    undefine out_behind[slot];
  end;
  clear_dec();
end;

-- Reset pins

ruleset link: link_t do
  rule "link reset pin asserted"
    stable() & HALF = 1 & !quiet & !link_pin[link]
  ==>
  begin
    link_pin[link] := true;
  end;

  -- Minimum length covers both reset synchronizers and both handshake synchronizers
  rule "link reset pin released"
    stable() & HALF = 1 & link_pin[link] & fe_own_reset[link] & dec_link_reset[link]
    & (FAULT = 5 | link_settled(link))
  ==>
  begin
    link_pin[link] := false;
  end;
end;

rule "dec reset pin asserted"
  stable() & !quiet & !dec_pin
==>
begin
  dec_pin := true;
end;

rule "dec reset pin released"
  stable() & dec_pin & dec_reset
  & forall link: link_t do fe_dec_reset[link] & (FAULT = 5 | link_settled(link)) endforall
==>
begin
  dec_pin := false;
end;

rule "pkt reset pin asserted"
  stable() & HALF = 2 & !quiet & !pkt_pin
==>
begin
  pkt_pin := true;
end;

rule "pkt reset pin released"
  stable() & pkt_pin & pkt_reset & dec_pkt_reset
==>
begin
  pkt_pin := false;
end;

-- Resets stop for good, so that progress is judged without them
rule "no further resets"
  stable() & !quiet
==>
begin
  quiet := true;
end;

-- Reset synchronizers

ruleset link: link_t do
  rule "link reset reaches fe"
    fe_own_reset[link] != link_pin[link]
  ==>
  begin
    fe_own_reset[link] := link_pin[link];
    if link_pin[link] then clear_front_end(link); end;
  end;

  rule "dec reset reaches fe"
    fe_dec_reset[link] != dec_pin
  ==>
  begin
    fe_dec_reset[link] := dec_pin;
    if dec_pin & FAULT != 1 then clear_front_end(link); end;
  end;

  rule "link reset reaches dec"
    dec_link_reset[link] != link_pin[link]
  ==>
  begin
    dec_link_reset[link] := link_pin[link];
    if link_pin[link] & FAULT != 2 then clear_table(link); end;
  end;
end;

rule "dec reset reaches dec"
  dec_reset != dec_pin
==>
begin
  dec_reset := dec_pin;
  if dec_pin then clear_dec(); end;
end;

rule "pkt reset reaches dec"
  dec_pkt_reset != pkt_pin
==>
begin
  dec_pkt_reset := pkt_pin;
  if pkt_pin & !dec_reset then clear_output_slots(); end;
end;

rule "pkt reset reaches pkt"
  pkt_reset != pkt_pin
==>
begin
  pkt_reset := pkt_pin;
  if pkt_pin then
    if pkt_sending & !out_full[pkt_slot] then drop_output(pkt_slot); end;
    pkt_sending := false;
    undefine pkt_slot;
    for slot: output_t do pkt_done[slot] := false; end;
  end;
end;

-- Slot level synchronizers

ruleset link: link_t; slot: slot_t do
  rule "full level reaches dec"
    full_seen[link][slot] != fe[link].full[slot]
  ==>
  begin
    full_seen[link][slot] := fe[link].full[slot];
    forget_frame(link, slot);
  end;

  rule "consumed level reaches fe"
    fe[link].consumed_seen[slot] != entry[link][slot].consumed
  ==>
  begin
    fe[link].consumed_seen[slot] := entry[link][slot].consumed;
  end;
end;

-- Front end

-- A codeword is written into its slot in one step, with the frame drawn then.
-- The checks at that step cover the whole time the rows are written. A codeword
-- takes 512 beats, far longer than any reset synchronizer, so none completes
-- while a reset of either side of the link is at its pin or on its way. Links send
-- frames from one below last_released to two above it (7, 0, 1, 2 as held here).
ruleset link: link_t; step: 0 .. SENT - 1 do
  rule "fe writes a codeword"
    stable() & HALF = 1 & !fe_in_reset(link) & !link_pin[link] & !dec_pin
    & !dec_reset & !dec_link_reset[link] & fe_next_slot(link) < SLOTS
    & !fe_waits_for_combine(link)
  ==>
  var slot: slot_t; frame: frame_t;
  begin
    frame := (step + FRAMES + 3 - SENT) % FRAMES;
    slot := fe_next_slot(link);
    assert !(combine = COMBINE_READING & combine_used[link] & combine_slot[link] = slot)
      "fe writes a slot that the combiner reads";
    assert entry[link][slot].state = ENTRY_EMPTY "fe writes a slot that align holds";
    assert !full_seen[link][slot] "fe writes a slot whose full dec still sees";
    fe[link].full[slot] := true;
    fe_buffer[link][slot] := frame;
  end;
end;

ruleset link: link_t; slot: slot_t do
  rule "fe sees consumed"
    stable() & !fe_in_reset(link) & fe[link].full[slot] & fe[link].consumed_seen[slot]
  ==>
  begin
    fe[link].full[slot] := false;
    undefine fe_buffer[link][slot];
  end;
end;

-- Align

ruleset link: link_t; slot: slot_t do
  rule "align sees full"
    stable() & !align_in_reset(link) & full_seen[link][slot]
    & entry[link][slot].state = ENTRY_EMPTY & !entry[link][slot].consumed
  ==>
  var frame: frame_t;
  begin
    -- The frame register has no reset, so a full seen late across an fe reset still
    -- reads the frame of the codeword in the slot.
    assert !isundefined(fe_buffer[link][slot]) "align captures a frame that fe does not hold";
    frame := fe_buffer[link][slot];

    if !last_valid then
      rebase((frame + FRAMES - 1) % FRAMES);
      frame := fe_buffer[link][slot];
      last_valid := true;
    end;

    if ahead(frame) >= FRAMES - BEHIND | holds(link, frame) then
      -- duplicate
      entry[link][slot].consumed := true;
      undefine fe_buffer[link][slot];
    else
      entry[link][slot].state := ENTRY_WAITING;
      entry[link][slot].frame := frame;
    end;
  end;

  rule "align sees full fall"
    stable() & !align_in_reset(link) & !full_seen[link][slot]
    & entry[link][slot].state = ENTRY_WAITING
  ==>
  begin
    -- A link reset clears full before the reset itself reaches dec
    assert FAULT != 4 "full falls on a waiting slot";
    entry[link][slot].state := ENTRY_EMPTY;
    undefine entry[link][slot].frame;
  end;

  rule "align sees full low"
    stable() & !align_in_reset(link) & !full_seen[link][slot] & entry[link][slot].consumed
  ==>
  begin
    entry[link][slot].consumed := false;
  end;
end;

-- Head may go now, paired, after the other link skipped it, or at the timeout
function head_ready(timeout: boolean): boolean;
var frame: frame_t;
begin
  frame := head();
  if forall link: link_t do holds(link, frame) endforall then return true; end;
  if timeout then return true; end;
  return forall link: link_t do waiting_in(link) endforall;
end;

ruleset timeout: boolean do
  rule "release"
    stable() & HALF = 1 & !dec_reset & combine = COMBINE_IDLE & any_waiting() & output_free(out_fill)
    & head_ready(timeout)
  ==>
  var frame: frame_t;
  begin
    frame := head();
    assert last_valid "release without last_released";
    assert ahead(frame) < FRAMES - BEHIND "release out of serial order";

    combine := COMBINE_READING;
    for link: link_t do
      combine_used[link] := holds(link, frame);
      combine_link_reset[link] := fe_in_reset(link);
      if combine_used[link] then
        combine_slot[link] := slot_of(link, frame);
        entry[link][combine_slot[link]].state := ENTRY_COMBINING;
        undefine entry[link][combine_slot[link]].frame;
      else
        undefine combine_slot[link];
      end;
    end;
    rebase(frame);
  end;
end;

-- Combiner

rule "combine reads the slots"
  stable() & !dec_reset & combine = COMBINE_READING
==>
var slot: slot_t;
begin
  for link: link_t do
    if combine_used[link] then
      slot := combine_slot[link];
      assert fe_buffer[link][slot] = 0 "combined copy carries another frame";
      if entry[link][slot].state = ENTRY_COMBINING then
        entry[link][slot].state := ENTRY_EMPTY;
        undefine entry[link][slot].frame;
        entry[link][slot].consumed := true;
        undefine fe_buffer[link][slot];
      end;
    end;
    undefine combine_used[link];
    undefine combine_slot[link];
    undefine combine_link_reset[link];
  end;
  combine := COMBINE_FILLED;
end;

-- Align releases at any time in the output half
rule "release without align"
  stable() & HALF = 2 & !dec_reset & combine = COMBINE_IDLE & output_free(out_fill)
==>
begin
  combine := COMBINE_READING;
  combine_output := out_fill;
  out_fill := 1 - out_fill;
  for link: link_t do
    combine_used[link] := false;
    undefine combine_slot[link];
    combine_link_reset[link] := false;
  end;
end;

-- The front-end half lets the codeword leave here, after any stall
rule "decode starts"
  stable() & !dec_reset & combine = COMBINE_FILLED & decode = DECODE_IDLE
==>
begin
  if HALF = 2 then
    decode := DECODE_RUNNING;
    decode_output := combine_output;
  end;
  combine := COMBINE_IDLE;
  undefine combine_output;
end;

-- Iteration 7 writes the output buffer
rule "decode reaches iteration 7"
  stable() & !dec_reset & decode = DECODE_RUNNING
==>
begin
  assert !(pkt_sending & pkt_slot = decode_output) "dec loads a slot that pkt is sending";
  assert !out_full[decode_output] "dec loads a full slot";
  out_buffer[decode_output] := BUFFER_WRITING;
  decode := DECODE_LAST;
end;

rule "decode ends"
  stable() & !dec_reset & decode = DECODE_LAST
==>
var slot: output_t;
begin
  slot := decode_output;
  assert !(pkt_sending & pkt_slot = slot) "dec loads a slot that pkt is sending";
  if dec_pkt_reset then
    drop_output(slot);
    if out_next = slot then out_next := 1 - slot; end;
  else
    out_full[slot] := true;
    out_buffer[slot] := BUFFER_LOADED;
    out_started[slot] := false;
    out_behind[slot] := false;
    if out_full[1 - slot] then out_behind[slot] := !out_started[1 - slot]; end;
  end;
  decode := DECODE_IDLE;
  undefine decode_output;
end;

ruleset slot: output_t do
  rule "dec sees done"
    stable() & !dec_reset & out_full[slot] & pkt_done[slot]
  ==>
  begin
    assert out_next = slot "done for a slot that was not next";
    out_full[slot] := false;
    drop_output(slot);
    out_next := 1 - slot;
  end;
end;

-- pkt

rule "pkt starts a packet"
  stable() & !pkt_reset & !pkt_sending & out_full[out_next] & !pkt_done[out_next]
==>
var slot: output_t;
begin
  slot := out_next;
  assert out_buffer[slot] = BUFFER_LOADED "pkt sends an unloaded slot";
  assert !out_started[slot] "pkt sends a codeword again";
  assert !out_behind[slot] "pkt sends a codeword ahead of an older one";
  out_started[slot] := true;
  if out_buffer[1 - slot] = BUFFER_LOADED then out_behind[1 - slot] := false; end;
  pkt_sending := true;
  pkt_slot := slot;
end;

rule "pkt accepts TLAST"
  stable() & !pkt_reset & pkt_sending
==>
var slot: output_t;
begin
  slot := pkt_slot;
  assert out_buffer[slot] = BUFFER_LOADED "packet data changed under pkt";
  pkt_done[slot] := true;
  pkt_sending := false;
  undefine pkt_slot;
  if !out_full[slot] then drop_output(slot); end;
end;

ruleset slot: output_t do
  rule "pkt sees full low"
    stable() & !pkt_reset & pkt_done[slot] & !out_full[slot]
  ==>
  begin
    pkt_done[slot] := false;
  end;
end;

-- Checks

invariant "a waiting slot holds its frame"
  forall link: link_t do forall slot: slot_t do
    entry[link][slot].state = ENTRY_WAITING
    -> fe_buffer[link][slot] = entry[link][slot].frame
  endforall endforall;

invariant "a waiting frame stays ahead of last_released"
  forall link: link_t do forall slot: slot_t do
    entry[link][slot].state = ENTRY_WAITING
    -> (last_valid & ahead(entry[link][slot].frame) < FRAMES - BEHIND)
  endforall endforall;

invariant "a frame waits once per link"
  forall link: link_t do forall first: slot_t do forall second: slot_t do
    (first < second & entry[link][first].state = ENTRY_WAITING
     & entry[link][second].state = ENTRY_WAITING)
    -> entry[link][first].frame != entry[link][second].frame
  endforall endforall endforall;

invariant "fe in reset holds no full slot"
  forall link: link_t do
    fe_in_reset(link) -> forall slot: slot_t do !fe[link].full[slot] endforall
  endforall;

liveness "a release stays reachable"
  combine = COMBINE_READING;

liveness "an output stays reachable"
  HALF = 1 | pkt_sending;
