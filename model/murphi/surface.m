-- Time surface pipeline of one partition, cycle by cycle

const
  -- 0 is the design; the others are faults that make/model.mk runs to see a check fail
  --   1 hazard forward off, 2 write-back not marked in the cycle after the scrubber read,
  --   3 scrubber write not masked, 4 unused words read,
  --   5 scrubber judges age against a time ahead of the last admitted event,
  --   6 admission before the surface is ready, 7 initialization without a pipeline drain,
  --   8 cycle-10 load wins over the forward, 9 forward left in cycle 9,
  --   10 window entry retired one cycle after its write-back
  FAULT: 0;

  -- 1 replays the directed trace of faults 2 and 3 instead of every input:
  -- frames repeat as none, an event on pixel 0 after a jump in time, then
  -- an event on pixel 1, all on bank 0
  TRACE: 0;

  BANKS: 4;
  DATA_BANKS: 2;
  ADDRS: 1;
  PIXELS_PER_WORD: 2;
  WORDS: DATA_BANKS * ADDRS;
  PIXELS: WORDS * PIXELS_PER_WORD;
  ENGINES: 2;
  FLIGHT: 3;

  WRITE_BACK: 16;
  LOAD_DELAY: 3;
  FORWARD: 10;
  COMPUTE: 11;
  RETIRE: 18;
  PATCH_HOLD: 16;

  -- Each event takes one of the column phases in COLUMNS (bit q for phase
  -- q), chosen at its admission.
  COLUMNS: 2;

  -- A scrubber read has its data in the register at the bank pins two
  -- cycles later, so its write can follow four cycles after the read.
  SCRUB_GAP: 4;

type
  bank_t: 0 .. BANKS - 1;
  addr_t: 0 .. ADDRS - 1;
  word_t: 0 .. WORDS - 1;
  pixel_t: 0 .. PIXELS - 1;
  lane_t: 0 .. PIXELS_PER_WORD - 1;
  version_t: 0 .. 3;
  frame_cycle_t: 0 .. 7;
  slot_t: 1 .. 7;
  count_t: 0 .. RETIRE;
  engine_t: 0 .. ENGINES - 1;
  column_t: 0 .. 3;
  flight_t: 0 .. FLIGHT - 1;

  -- a surface pixel: the version of the last event write, and whether the
  -- value is an initialization or restamp value rather than an event's time
  pixel_value: record
    valid: boolean;
    version: version_t;
    old: boolean;
  end;

  -- the reference surface, with every event written at its admission;
  -- stale is the age relative to the last admitted event
  reference_value: record
    version: version_t;
    stale: boolean;
  end;

  event_t: record
    live: boolean;
    count: count_t;
    engine: engine_t;
    pixel: pixel_t;
    column: column_t;
    version: version_t;
    last_first: boolean;
    under: reference_value;
    stale_pending: boolean;
    stale_load: 4 .. COMPUTE;
    stale_held: boolean;
  end;

  phase_t: enum { WAIT_TIME, WAIT_DRAIN, INIT, READY };
  scrub_state_t: enum { SCRUB_IDLE, SCRUB_HOLD };
  owner_t: enum { FREE, BY_INIT, BY_WRITE_BACK, BY_READ, BY_SCRUB };

  scrub_t: record
    state: scrub_state_t;
    addr: addr_t;
    age: 0 .. SCRUB_GAP;
    data: array [lane_t] of pixel_value;
    dirty: array [lane_t] of boolean;
  end;

var
  phase: phase_t;
  init_addr: addr_t;
  frame_cycle: frame_cycle_t;
  surface: array [pixel_t] of pixel_value;
  reference: array [pixel_t] of reference_value;
  flight: array [flight_t] of event_t;
  next_flight: flight_t;
  next_engine: engine_t;
  scrub: array [bank_t] of scrub_t;
  watched: 0 .. 2;
  scrub_seen: array [bank_t] of 0 .. 2;
  script: 0 .. 2;

-- surface geometry
function bank_of_word(w: word_t): bank_t;
begin
  return w % DATA_BANKS;
end;

function addr_of_word(w: word_t): addr_t;
begin
  return w / DATA_BANKS;
end;

function word_of(b: bank_t; a: addr_t): word_t;
begin
  return a * DATA_BANKS + b;
end;

function pixel_of(w: word_t; k: lane_t): pixel_t;
begin
  return w * PIXELS_PER_WORD + k;
end;

function word_of_pixel(p: pixel_t): word_t;
begin
  return p / PIXELS_PER_WORD;
end;

-- Class k of a patch is read on bank (own bank + k) mod 4, one row per
-- slot from cycle 1, top to bottom, over the rows in which it has a word.
function class_row(k: bank_t; slot: slot_t): -5 .. 4;
var n: 0 .. 9;
begin
  n := 0;
  for dy := -4 to 4 do
    if (k - dy + 8) % 4 != 2 then
      n := n + 1;
      if n = slot then
        return dy;
      endif;
    endif;
  endfor;
  return -5;
end;

function class_word(k: bank_t; dy: -4 .. 4): -1 .. 1;
begin
  switch (k - dy + 8) % 4
  case 1: return 1;
  case 3: return -1;
  else return 0;
  endswitch;
end;

-- A word is read only if a circle or the 5 x 5 uses one of its pixels at
-- the event's column phase, which leaves 6, 5, 5 and 5 reads on the own
-- bank and the next three. Reading all 27 words gives 7, 7, 6 and 7.
function slot_read(e: event_t; b: bank_t; slot: slot_t): boolean;
var k: bank_t;
var dy: -5 .. 4;
var dw: -1 .. 1;
var extent: 1 .. 4;
begin
  k := (b + BANKS - bank_of_word(word_of_pixel(e.pixel))) % BANKS;
  dy := class_row(k, slot);
  if dy = -5 then
    return false;
  endif;
  if FAULT = 4 then
    return true;
  endif;
  dw := class_word(k, dy);
  if dy = 4 | dy = -4 then
    extent := 1;
  elsif dy = 3 | dy = -3 then
    extent := 2;
  elsif dy = 2 | dy = -2 then
    extent := 3;
  else
    extent := 4;
  endif;
  if dw = 0 then
    return true;
  elsif dw < 0 then
    return extent >= e.column + 1;
  else
    return extent >= 4 - e.column;
  endif;
end;

-- The modeled word of each bank is the one that collides. It takes the
-- first or the last read slot of its bank, chosen per event.
function read_cycle(e: event_t; b: bank_t; a: addr_t): slot_t;
var n: 0 .. ADDRS;
begin
  n := 0;
  for i := 1 to 7 do
    if e.last_first then
      if slot_read(e, b, 8 - i) then
        if n = a then
          return 8 - i;
        endif;
        n := n + 1;
      endif;
    else
      if slot_read(e, b, i) then
        if n = a then
          return i;
        endif;
        n := n + 1;
      endif;
    endif;
  endfor;
  error "modeled word has no read slot";
end;

function column_in_run(c: column_t): boolean;
begin
  switch c
  case 0: return COLUMNS % 2 = 1;
  case 1: return COLUMNS / 2 % 2 = 1;
  case 2: return COLUMNS / 4 % 2 = 1;
  else return COLUMNS / 8 % 2 = 1;
  endswitch;
end;

-- Faults 9 and 10 leave the forward and the window entry at their 1.0 cycles.
function forward_cycle(): count_t;
begin
  if FAULT = 9 then
    return FORWARD - 1;
  endif;
  return FORWARD;
end;

function retire_cycle(): count_t;
begin
  if FAULT = 10 then
    return RETIRE - 1;
  endif;
  return RETIRE;
end;

function in_flight(f: flight_t): boolean;
begin
  return flight[f].live & flight[f].count <= WRITE_BACK;
end;

-- stale judgement of a value the scrubber read, against the time of the last admitted event
function scrub_stale(p: pixel_t; v: pixel_value): boolean;
begin
  if FAULT = 5 | v.old then
    return true;
  endif;
  if v.version = reference[p].version then
    return reference[p].stale;
  endif;
  -- Only the event still reading its patch can see a restamp of a value
  -- that a pending write replaces, and only at its own pixel.
  for f: flight_t do
    if flight[f].live & flight[f].count <= 7 & flight[f].pixel = p
       & flight[f].under.version = v.version then
      return flight[f].under.stale;
    endif;
  endfor;
  return true;
end;

function seen_once_more(n: 0 .. 2): 0 .. 2;
begin
  if n = 2 then
    return 2;
  endif;
  return n + 1;
end;

procedure claim(var owner: array [bank_t] of owner_t; b: bank_t; who: owner_t);
begin
  if owner[b] != FREE then
    error "two accesses to one bank in one cycle";
  endif;
  owner[b] := who;
end;

procedure admit(target: pixel_t; jump: boolean; last_first: boolean; column: column_t);
var f: flight_t;
begin
  if frame_cycle != 0 then
    error "admission outside frame cycle 0";
  endif;
  f := next_flight;
  if flight[f].live then
    error "hazard window overflow";
  endif;

  -- a jump moves time on by the age limit or more
  if jump then
    for p: pixel_t do
      reference[p].stale := true;
    endfor;
  endif;

  flight[f].live := true;
  flight[f].count := 0;
  flight[f].engine := next_engine;
  flight[f].pixel := target;
  flight[f].last_first := last_first;
  flight[f].column := column;
  flight[f].under := reference[target];
  flight[f].stale_pending := false;
  flight[f].stale_held := false;
  flight[f].version := (reference[target].version + 1) % 4;

  reference[target].version := flight[f].version;
  reference[target].stale := false;

  next_flight := (f + 1) % FLIGHT;
  next_engine := (next_engine + 1) % ENGINES;
end;

-- The patch is checked as each word is read, and the word reaches the patch
-- registers LOAD_DELAY cycles later. A pixel that the event admitted one
-- frame earlier writes reads stale from the bank, and the forward must
-- replace it before the compute stages start.
procedure load_patch(f: flight_t; p: pixel_t);
var expected: reference_value;
var replaced: boolean;
begin
  if !surface[p].valid then
    error "patch read an uninitialized word";
  endif;
  for g: flight_t do
    if g != f & flight[g].live & flight[g].engine = flight[f].engine
       & flight[g].count + LOAD_DELAY <= PATCH_HOLD then
      error "patch registers overwritten while their engine still uses them";
    endif;
  endfor;

  replaced := false;
  for g: flight_t do
    if flight[g].live & flight[g].count = flight[f].count + 8 & flight[g].pixel = p then
      replaced := true;
    endif;
  endfor;
  if replaced then
    flight[f].stale_pending := true;
    flight[f].stale_load := flight[f].count + LOAD_DELAY;
    return;
  endif;

  if p = flight[f].pixel then
    expected := flight[f].under;
  else
    expected := reference[p];
  endif;
  if surface[p].version != expected.version then
    error "patch value is not the surface after every earlier write";
  endif;
  if surface[p].old & !expected.stale then
    error "a restamp changed a pixel that the event sees as not stale";
  endif;
end;

procedure stale_load(f: flight_t);
begin
  if flight[f].stale_pending & flight[f].stale_load = flight[f].count then
    flight[f].stale_pending := false;
    undefine flight[f].stale_load;
    flight[f].stale_held := true;
  endif;
end;

procedure cycle(admitting: boolean; target: pixel_t; jump: boolean; last_first: boolean;
                column: column_t);
var owner: array [bank_t] of owner_t;
var p: pixel_t;
var w: word_t;
var b: bank_t;
var k: lane_t;
var found: boolean;
begin
  for i: bank_t do
    owner[i] := FREE;
  endfor;

  if admitting then
    admit(target, jump, last_first, column);
  endif;

  -- initialization, every bank at once
  if phase = INIT then
    for i: bank_t do
      claim(owner, i, BY_INIT);
      if i < DATA_BANKS then
        w := word_of(i, init_addr);
        for j: lane_t do
          p := pixel_of(w, j);
          surface[p].valid := true;
          surface[p].version := reference[p].version;
          surface[p].old := true;
        endfor;
      endif;
    endfor;
  endif;

  -- write-back
  for f: flight_t do
    if flight[f].live & flight[f].count = WRITE_BACK then
      if frame_cycle != 0 then
        error "write-back outside frame cycle 0";
      endif;
      p := flight[f].pixel;
      w := word_of_pixel(p);
      b := bank_of_word(w);
      claim(owner, b, BY_WRITE_BACK);
      surface[p].valid := true;
      surface[p].version := flight[f].version;
      surface[p].old := false;
      if scrub[b].state = SCRUB_HOLD & (scrub[b].age >= 2 | FAULT != 2)
         & scrub[b].addr = addr_of_word(w) then
        scrub[b].dirty[p % PIXELS_PER_WORD] := true;
      endif;
    endif;
  endfor;

  -- patch reads
  for f: flight_t do
    if flight[f].live & flight[f].count >= 1 & flight[f].count <= 7 then
      for i: bank_t do
        if slot_read(flight[f], i, flight[f].count) then
          claim(owner, i, BY_READ);
          for a: addr_t do
            if i < DATA_BANKS & read_cycle(flight[f], i, a) = flight[f].count then
              w := word_of(i, a);
              for j: lane_t do
                load_patch(f, pixel_of(w, j));
              endfor;
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endfor;

  -- patch loads and the hazard forward from the event admitted one frame
  -- earlier, which wins over a load in the same cycle
  for f: flight_t do
    if flight[f].live & flight[f].count >= 4 & flight[f].count <= COMPUTE then
      if FAULT != 8 then
        stale_load(f);
      endif;
      if flight[f].count = forward_cycle() & FAULT != 1 then
        for g: flight_t do
          if flight[g].live & flight[g].count = forward_cycle() + 8 then
            flight[f].stale_held := false;
          endif;
        endfor;
      endif;
      if FAULT = 8 then
        stale_load(f);
      endif;
      if flight[f].count = COMPUTE then
        if flight[f].stale_pending | flight[f].stale_held then
          error "patch value is not the surface after every earlier write";
        endif;
        undefine flight[f].stale_pending;
        undefine flight[f].stale_held;
      endif;
    endif;
  endfor;

  -- scrubber, in slots left free
  if phase = READY then
    for i: bank_t do
      if owner[i] = FREE then
        switch scrub[i].state
        case SCRUB_IDLE:
          claim(owner, i, BY_SCRUB);
          scrub_seen[i] := seen_once_more(scrub_seen[i]);
          if i < DATA_BANKS then
            w := word_of(i, scrub[i].addr);
            for j: lane_t do
              scrub[i].data[j] := surface[pixel_of(w, j)];
              scrub[i].dirty[j] := false;
            endfor;
          endif;
          scrub[i].state := SCRUB_HOLD;
          scrub[i].age := 0;
        case SCRUB_HOLD:
          if scrub[i].age >= SCRUB_GAP then
            claim(owner, i, BY_SCRUB);
            scrub_seen[i] := seen_once_more(scrub_seen[i]);
            if i < DATA_BANKS then
              w := word_of(i, scrub[i].addr);
              for j: lane_t do
                p := pixel_of(w, j);
                if (FAULT = 3 | !scrub[i].dirty[j]) & scrub_stale(p, scrub[i].data[j]) then
                  if surface[p].version != scrub[i].data[j].version then
                    error "scrubber overwrote a newer event pixel";
                  endif;
                  surface[p].old := true;
                endif;
              endfor;
            endif;
            scrub[i].state := SCRUB_IDLE;
            scrub[i].addr := (scrub[i].addr + 1) % ADDRS;
            undefine scrub[i].data;
            undefine scrub[i].dirty;
            undefine scrub[i].age;
          endif;
        else
        endswitch;
      endif;
    endfor;
  endif;

  -- clock edge
  for i: bank_t do
    if scrub[i].state = SCRUB_HOLD & scrub[i].age < SCRUB_GAP then
      scrub[i].age := scrub[i].age + 1;
    endif;
  endfor;

  if phase = INIT then
    if init_addr = ADDRS - 1 then
      phase := READY;
      undefine init_addr;
    else
      init_addr := init_addr + 1;
    endif;
  endif;

  if phase = WAIT_DRAIN then
    found := false;
    for f: flight_t do
      if in_flight(f) then
        found := true;
      endif;
    endfor;
    if !found | FAULT = 7 then
      phase := INIT;
      init_addr := 0;
      for q: pixel_t do
        reference[q].version := 0;
        reference[q].stale := true;
      endfor;
    endif;
  endif;

  for f: flight_t do
    if flight[f].live then
      if flight[f].count = 7 then
        undefine flight[f].last_first;
        undefine flight[f].column;
        undefine flight[f].under;
      endif;
      if flight[f].count = retire_cycle() then
        flight[f].live := false;
        undefine flight[f].count;
        undefine flight[f].engine;
        undefine flight[f].pixel;
        undefine flight[f].version;
      else
        flight[f].count := flight[f].count + 1;
      endif;
    endif;
  endfor;

  -- A pixel with no write pending and no scrubber copy must match the
  -- reference. Its version then restarts at 0 to keep the state space small.
  for q: pixel_t do
    found := false;
    for f: flight_t do
      if flight[f].live & flight[f].count <= WRITE_BACK & flight[f].pixel = q then
        found := true;
      endif;
    endfor;
    b := bank_of_word(word_of_pixel(q));
    if scrub[b].state != SCRUB_IDLE & scrub[b].addr = addr_of_word(word_of_pixel(q)) then
      found := true;
    endif;
    if !found & phase = READY then
      if surface[q].version != reference[q].version then
        error "surface differs from the reference with no write pending";
      endif;
      if surface[q].old & !reference[q].stale then
        error "restamped pixel is not stale";
      endif;
      surface[q].version := 0;
      reference[q].version := 0;
    endif;
  endfor;

  -- scrubber progress, a read and a write per bank in every pair of whole
  -- ready frames, counted from the first
  if frame_cycle = 7 & watched = 2 then
    for i: bank_t do
      if scrub_seen[i] < 2 then
        error "scrubber found fewer than two slots on a bank in two whole frames";
      endif;
    endfor;
  endif;
  frame_cycle := (frame_cycle + 1) % 8;
  if frame_cycle = 0 then
    if phase != READY | watched = 2 then
      watched := 0;
    endif;
    if phase = READY then
      watched := watched + 1;
    endif;
    if watched != 2 then
      for i: bank_t do
        scrub_seen[i] := 0;
      endfor;
    endif;
  endif;
end;

startstate
begin
  phase := WAIT_TIME;
  undefine init_addr;
  frame_cycle := 0;
  for p: pixel_t do
    surface[p].valid := false;
    surface[p].version := 0;
    surface[p].old := true;
    reference[p].version := 0;
    reference[p].stale := true;
  endfor;
  for f: flight_t do
    flight[f].live := false;
    undefine flight[f].count;
    undefine flight[f].engine;
    undefine flight[f].pixel;
    undefine flight[f].version;
    undefine flight[f].last_first;
    undefine flight[f].column;
    undefine flight[f].under;
    undefine flight[f].stale_pending;
    undefine flight[f].stale_load;
    undefine flight[f].stale_held;
  endfor;
  next_flight := 0;
  next_engine := 0;
  for b: bank_t do
    scrub[b].state := SCRUB_IDLE;
    scrub[b].addr := 0;
    undefine scrub[b].age;
    undefine scrub[b].data;
    undefine scrub[b].dirty;
    scrub_seen[b] := 0;
  endfor;
  watched := 0;
  script := 0;
end;

-- The trace steps at the start of every ready frame.
procedure step_script();
begin
  if TRACE != 0 & phase = READY & frame_cycle = 0 then
    script := (script + 1) % 3;
  endif;
end;

-- inputs
rule "first TIME word"
  phase = WAIT_TIME
==>
begin
  phase := WAIT_DRAIN;
end;

-- Lane reset: the decoder forgets the time, the scrubber drops its pending
-- write, and admitted events run to completion.
rule "lane reset"
  TRACE = 0 & phase != WAIT_TIME
==>
begin
  phase := WAIT_TIME;
  undefine init_addr;
  watched := 0;
  for b: bank_t do
    scrub[b].state := SCRUB_IDLE;
    undefine scrub[b].age;
    undefine scrub[b].data;
    undefine scrub[b].dirty;
  endfor;
end;

rule "cycle"
  TRACE = 0 | phase != READY | frame_cycle != 0 | script = 0
==>
begin
  step_script();
  cycle(false, 0, false, false, 0);
end;

ruleset target: pixel_t; jump: boolean; last_first: boolean; column: column_t do
  rule "cycle with admission"
    frame_cycle = 0 & (phase = READY | FAULT = 6) & column_in_run(column)
    & (TRACE = 0 | (script != 0 & target = script - 1 & jump = (script = 1) & !last_first))
  ==>
  begin
    step_script();
    cycle(true, target, jump, last_first, column);
  end;
end;

-- reachability of the colliding cases, not asked of the trace
cover "forward into a patch"
  TRACE != 0 | exists f: flight_t do flight[f].live & flight[f].count <= FORWARD & flight[f].stale_held endexists;
cover "stale load in the cycle of the forward"
  TRACE != 0 | exists f: flight_t do flight[f].live & flight[f].count <= FORWARD & flight[f].stale_pending
    & flight[f].stale_load = FORWARD endexists;
cover "write-back while the scrubber holds its word"
  TRACE != 0 | exists b: bank_t do scrub[b].state = SCRUB_HOLD & b < DATA_BANKS
    & exists j: lane_t do scrub[b].dirty[j] endexists endexists;
cover "restamped pixel under an event's patch"
  TRACE != 0 | exists f: flight_t do flight[f].live & flight[f].count <= 7
    & exists p: pixel_t do surface[p].old & surface[p].version != 0 endexists endexists;
cover "lane reset with an event in flight"
  TRACE != 0 | phase = WAIT_TIME & exists f: flight_t do flight[f].live & flight[f].count <= 15 endexists;
