-- CONSTANTS

const
  -- FAULT breaks one rule to show that the model catches it: 1 no victim register, 2 one victim
  -- register, 3 idle write-back while decide updates the table, 4 swap clears the table without
  -- writing it back, 5 write-back of the whole word without its mask, 6 victims held one cycle
  FAULT: 0;
  PENDING_DEPTH: 2;
  VICTIMS: 2;            -- one for each cycle between a write-back and the last stale decide
  RECORDS: 4;            -- R
  RECORD_CREDITS: 1;
  WORDS: 3;
  VERTICES: 4;           -- word 0 holds 0 and 1, word 1 holds 2, word 2 holds 3

type
  vertex_t: 0..VERTICES - 1;
  choice_t: 0..VERTICES;                 -- VERTICES for an empty issue slot
  word_t: 0..WORDS - 1;
  bits_t: 0..3;
  slot_t: 0..PENDING_DEPTH - 1;
  victim_t: 0..VICTIMS - 1;
  fill_t: 0..RECORDS;

  entry_t: record
    valid: boolean;
    word: word_t;
    bits: bits_t;
  end;

  victim_entry_t: record
    valid: boolean;
    word: word_t;
    bits: bits_t;
    cycles: 0..2;                        -- decide cycles that it still covers
  end;

var
  -- V, one word of bits_t each
  visited: array [word_t] of bits_t;

  -- PIPELINE: issue, read with the SRAM output, decide with the registered read data
  issue_op: vertex_t;
  read_op: vertex_t;
  read_data: bits_t;
  decide_op: vertex_t;
  decide_data: bits_t;

  -- PENDING-UPDATE TABLE, slot 0 oldest, and the victims of the last two write-backs
  pending: array [slot_t] of entry_t;
  victim: array [victim_t] of victim_entry_t;

  -- R AND THE RECORD PORT
  record_count: fill_t;
  reserved: fill_t;
  record_credits: 0..RECORD_CREDITS;

  -- SWAP
  flushing: boolean;

  -- REFERENCE: vertices whose first VISIT has been decided
  decided: array [vertex_t] of boolean;

-- ADDRESSING

function bit_and(a: bits_t; b: bits_t): bits_t;
begin
  return (a % 2) * (b % 2) + 2 * ((a / 2) * (b / 2));
end;

function bit_or(a: bits_t; b: bits_t): bits_t;
begin
  return a + b - bit_and(a, b);
end;

function word_of(v: vertex_t): word_t;
begin
  if v <= 1 then return 0; else return v - 1; endif;
end;

function bit_of(v: vertex_t): bits_t;
begin
  if v = 1 then return 2; else return 1; endif;
end;

function word_bits(w: word_t): bits_t;
var b: bits_t;
begin
  b := 0;
  for v: vertex_t do
    if word_of(v) = w & decided[v] then
      b := bit_or(b, bit_of(v));
    endif;
  end;
  return b;
end;

-- TABLE

function pending_used(): 0..PENDING_DEPTH;
var n: 0..PENDING_DEPTH;
begin
  n := 0;
  for s: slot_t do
    if pending[s].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- A victim covers the decides of the two VISITs whose reads were sampled at or before its write.
function victim_cycles(): 1..2;
begin
  if FAULT = 6 then return 1; else return 2; endif;
end;

function pipeline_empty(): boolean;
begin
  return isundefined(issue_op) & isundefined(read_op) & isundefined(decide_op);
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.word;
  undefine e.bits;
end;

procedure copy_entry(var target: entry_t; source: entry_t);
begin
  if source.valid then
    target := source;
  else
    clear_entry(target);
  endif;
end;

-- Takes the oldest entry out of the table and shifts the others down.
procedure pop_oldest(var out: entry_t);
begin
  copy_entry(out, pending[0]);
  for s: slot_t do
    if s < PENDING_DEPTH - 1 then
      copy_entry(pending[s], pending[s + 1]);
    endif;
  end;
  clear_entry(pending[PENDING_DEPTH - 1]);
end;

procedure push_entry(w: word_t; b: bits_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !pending[s].valid then
      pending[s].valid := true;
      pending[s].word := w;
      pending[s].bits := b;
      placed := true;
    endif;
  end;
  if !placed then
    error "pending table overflow";
  endif;
end;

-- START STATE

startstate "reset"
begin
  for w: word_t do
    visited[w] := 0;
  end;
  undefine issue_op;
  undefine read_op;
  undefine read_data;
  undefine decide_op;
  undefine decide_data;
  for s: slot_t do
    clear_entry(pending[s]);
  end;
  for k: victim_t do
    victim[k].valid := false;
    undefine victim[k].word;
    undefine victim[k].bits;
    victim[k].cycles := 0;
  end;
  record_count := 0;
  reserved := 0;
  record_credits := RECORD_CREDITS;
  flushing := false;
  for v: vertex_t do
    decided[v] := false;
  end;
end;

-- CLOCK

-- One rule is one clock cycle. The choices are the VISIT or claim that issues (or none), an idle write-back,
-- a credit from the record packer and a SWAP command.
ruleset next: choice_t; idle_write: boolean; credit: boolean; swap: boolean do
  rule "clock"
    (next = VERTICES | (!flushing & reserved < RECORDS))
    & (!idle_write | (pending_used() > 0 & (FAULT = 3 | isundefined(decide_op)) & !flushing))
    & (!credit | record_credits < RECORD_CREDITS)
    & (!swap | (!flushing & pipeline_empty() & record_count = 0 & next = VERTICES & !idle_write))
  ==>
  var
    merged: bits_t;
    hit: boolean;
    written: entry_t;
    old_bits: bits_t;
    w: word_t;
    b: bits_t;
  begin
    clear_entry(written);
    undefine old_bits;

    -- DECIDE
    if !isundefined(decide_op) then
      w := word_of(decide_op);
      b := bit_of(decide_op);
      merged := decide_data;
      for s: slot_t do
        if pending[s].valid & pending[s].word = w then
          merged := bit_or(merged, pending[s].bits);
        endif;
      end;
      for k: victim_t do
        if victim[k].valid & victim[k].word = w & FAULT != 1 then
          merged := bit_or(merged, victim[k].bits);
        endif;
      end;

      if bit_and(merged, b) != 0 then
        if !decided[decide_op] then
          error "VISIT dropped for a vertex that has no record";
        endif;
        reserved := reserved - 1;
      else
        if decided[decide_op] then
          error "second record of one vertex";
        endif;
        decided[decide_op] := true;
        if record_count = RECORDS then
          error "record pushed into a full R";
        endif;
        record_count := record_count + 1;

        -- Only the broken variant lets an idle write-back meet a table update. The write then takes the
        -- entry's bits from the start of the cycle, and the victim gets them with the merge.
        if idle_write then
          old_bits := pending[0].bits;
        endif;
        hit := false;
        for s: slot_t do
          if pending[s].valid & pending[s].word = w then
            pending[s].bits := bit_or(pending[s].bits, b);
            hit := true;
          endif;
        end;
        if idle_write then
          pop_oldest(written);
        endif;
        if !hit then
          if pending_used() = PENDING_DEPTH then
            pop_oldest(written);
            old_bits := written.bits;
          endif;
          push_entry(w, b);
        endif;
      endif;
    endif;

    if (idle_write | flushing) & !written.valid & pending_used() > 0 then
      pop_oldest(written);
      old_bits := written.bits;
    endif;

    -- SHIFT: the issue stage's read is sampled at this edge, ahead of this edge's write
    if isundefined(read_op) then
      undefine decide_op;
      undefine decide_data;
    else
      decide_op := read_op;
      decide_data := read_data;
    endif;
    if isundefined(issue_op) then
      undefine read_op;
      undefine read_data;
    else
      read_op := issue_op;
      read_data := visited[word_of(issue_op)];
    endif;
    if next = VERTICES then
      undefine issue_op;
    else
      issue_op := next;
      reserved := reserved + 1;
    endif;

    -- WRITE-BACK to V, masked by the entry's bits
    if written.valid then
      if FAULT = 5 then
        visited[written.word] := old_bits;
      else
        visited[written.word] := bit_or(visited[written.word], old_bits);
      endif;
    endif;

    -- VICTIMS
    for k: victim_t do
      if victim[k].valid then
        victim[k].cycles := victim[k].cycles - 1;
        if victim[k].cycles = 0 then
          victim[k].valid := false;
          undefine victim[k].word;
          undefine victim[k].bits;
        endif;
      endif;
    end;
    if written.valid then
      if FAULT = 2 then
        victim[0].valid := true;
        victim[0].word := written.word;
        victim[0].bits := written.bits;
        victim[0].cycles := victim_cycles();
      else
        hit := false;
        for k: victim_t do
          if !hit & !victim[k].valid then
            victim[k].valid := true;
            victim[k].word := written.word;
            victim[k].bits := written.bits;
            victim[k].cycles := victim_cycles();
            hit := true;
          endif;
        end;
        if !hit then
          error "no free victim register";
        endif;
      endif;
    endif;

    -- RECORD PORT
    if record_count > 0 & record_credits > 0 then
      record_count := record_count - 1;
      reserved := reserved - 1;
      record_credits := record_credits - 1;
    endif;
    if credit then
      record_credits := record_credits + 1;
    endif;

    -- SWAP: the table is written back one entry a cycle, and the bank reports done when it is empty
    if swap then
      if FAULT = 4 then
        for s: slot_t do
          clear_entry(pending[s]);
        end;
      else
        flushing := true;
      endif;
    endif;
    if flushing & pending_used() = 0 then
      for x: word_t do
        if visited[x] != word_bits(x) then
          error "V differs from the decided VISITs after the swap";
        endif;
      end;
      flushing := false;
    endif;
  end;
end;

-- PROPERTIES

invariant "every reservation belongs to a VISIT in flight or a record in R"
  reserved = record_count
             + (isundefined(issue_op) ? 0 : 1)
             + (isundefined(read_op) ? 0 : 1)
             + (isundefined(decide_op) ? 0 : 1);

invariant "V holds only decided VISITs"
  forall x: word_t do bit_and(visited[x], word_bits(x)) = visited[x] end;

liveness "the bank can always drain"
  pipeline_empty() & record_count = 0 & pending_used() = 0;

-- COVERAGE

cover "eviction of a full table"
  pending_used() = PENDING_DEPTH & !isundefined(decide_op)
  & !(exists s: slot_t do pending[s].word = word_of(decide_op) end);

cover "two victims live"
  victim[0].valid & victim[1].valid;

cover "a stale read covered by a victim"
  !isundefined(decide_op)
  & exists k: victim_t do
      victim[k].valid & victim[k].word = word_of(decide_op) & bit_and(decide_data, victim[k].bits) != victim[k].bits
    end;

cover "issue stalled on R"
  reserved = RECORDS & record_count > 0;

cover "a swap flushes a full table"
  flushing & pending_used() = PENDING_DEPTH;
