-- Return-lane configuration packets, host FIFO and core reader as messages

const
  -- 0 is the design; the others are faults that make/model.mk runs to see a check fail
  --   1 commit at the last check nibble instead of at the frame's fall,
  --   2 write pointers cleared at a break before the core side has acknowledged,
  --   3 no resynchronization after a SEQUENCE fault,
  --   4 a break resets only the write side of the FIFO,
  --   5 no rollback of a malformed packet's entries
  FAULT: 0;

  SEQUENCES: 4;
  SLOTS: 2;
  POINTERS: 2 * SLOTS;
  MAX_WORDS: 2;

type
  sequence_t: 0 .. SEQUENCES - 1;
  slot_t: 0 .. SLOTS - 1;
  pointer_t: 0 .. POINTERS - 1;
  words_t: 0 .. MAX_WORDS;
  -- packets accepted and not yet read to their end, counted from the core's next one
  packet_number_t: 0 .. 3;

  -- the length field, as the number of data words it announces
  length_t: enum { LENGTH_16, LENGTH_24, LENGTH_32, LENGTH_BAD };
  type_field_t: enum { TYPE_READ, TYPE_WRITE, TYPE_BAD };

  message_kind_t: enum { NO_MESSAGE, HEADER, LENGTH, SEQUENCE, KIND, ADDRESS,
                         WORD, CHECK, EXTRA, FALL, BREAK };
  message_t: record
    kind: message_kind_t;
    good: boolean;
    length: length_t;
    sequence: sequence_t;
    type_field: type_field_t;
  end;

  cause_t: enum { GOOD, C_HEADER, C_TYPE, C_LENGTH, C_FRAME, C_CHECK, C_SEQUENCE, C_OVERRUN };

  -- host side: where in the frame it is, and the spec's view of the packet
  host_position_t: enum { H_IDLE, H_HEADER, H_LENGTH, H_SEQUENCE, H_TYPE, H_ADDRESS,
                          H_WORD, H_CHECK, H_EXTRA, H_BREAK };
  host_t: record
    position: host_position_t;
    header_good: boolean;
    length: length_t;
    sequence: sequence_t;
    type_field: type_field_t;
    words: words_t;
    check_good: boolean;
  end;

  -- receiver: the field it expects next, counted by position
  receiver_position_t: enum { R_IDLE, R_LENGTH, R_SEQUENCE, R_TYPE, R_ADDRESS, R_WORD,
                              R_CHECK, R_END, R_DRAIN, R_BREAK };
  receiver_t: record
    position: receiver_position_t;
    cause: cause_t;
    length: length_t;
    type_field: type_field_t;
    sequence: sequence_t;
    words: words_t;
    check_good: boolean;
    overrun: boolean;
    committed: boolean;
    expected: sequence_t;
  end;

  entry_t: record
    packet: packet_number_t;
    part: 0 .. MAX_WORDS - 1;
    last: boolean;
    epoch: boolean;
  end;

  write_side_t: enum { W_RUN, W_REQUEST, W_RELEASE };
  read_side_t: enum { C_RUN, C_HELD };

var
  line: message_t;
  host: host_t;
  receiver: receiver_t;
  fifo: array [slot_t] of entry_t;
  write_side: write_side_t;
  break_again: boolean;
  write_pointer: pointer_t;
  commit_pointer: pointer_t;
  read_pointer_seen: pointer_t;
  frame_low: boolean;
  reset_request: boolean;
  reset_acknowledge: boolean;
  request_seen: boolean;
  acknowledge_seen: boolean;
  read_side: read_side_t;
  read_pointer: pointer_t;
  commit_pointer_seen: pointer_t;
  next_part: 0 .. MAX_WORDS - 1;
  core_epoch: boolean;

  -- reference
  accepted: packet_number_t;
  expected_spec: sequence_t;
  write_epoch: boolean;
  previous_cause: cause_t;
  resynchronized: boolean;

function words_of(l: length_t): words_t;
begin
  switch l
  case LENGTH_16: return 0;
  case LENGTH_24: return 1;
  else return 2;
  endswitch;
end;

function used(write: pointer_t; read: pointer_t): 0 .. POINTERS - 1;
begin
  return (write + POINTERS - read) % POINTERS;
end;

-- the cause by the priority table, from what the host sent
function spec_cause(ended_at_check: boolean): cause_t;
begin
  if !host.header_good then return C_HEADER; endif;
  if host.position = H_HEADER | host.position = H_LENGTH | host.position = H_SEQUENCE then
    return C_FRAME;
  endif;
  if host.type_field = TYPE_BAD then return C_TYPE; endif;
  if host.length = LENGTH_BAD
     | host.type_field = TYPE_READ & host.length != LENGTH_16
     | host.type_field = TYPE_WRITE & host.length = LENGTH_16 then
    return C_LENGTH;
  endif;
  if !ended_at_check | host.words != words_of(host.length) then
    return C_FRAME;
  endif;
  if !host.check_good then return C_CHECK; endif;
  if host.sequence != expected_spec then return C_SEQUENCE; endif;
  return GOOD;
end;

procedure send(kind: message_kind_t);
begin
  if line.kind != NO_MESSAGE then
    error "host sent into a full line";
  endif;
  undefine line;
  line.kind := kind;
end;

procedure fail(c: cause_t);
begin
  receiver.cause := c;
  receiver.position := R_DRAIN;
  undefine receiver.length;
  undefine receiver.type_field;
  undefine receiver.sequence;
  undefine receiver.words;
  undefine receiver.check_good;
  undefine receiver.overrun;
end;

procedure write_entry(last: boolean);
var s: slot_t;
begin
  if write_side != W_RUN then
    error "FIFO written during its reset";
  endif;
  if receiver.overrun then
    return;
  endif;
  if used(write_pointer, read_pointer_seen) >= SLOTS then
    receiver.overrun := true;
    return;
  endif;
  if read_side = C_RUN & used(write_pointer, read_pointer) >= SLOTS then
    error "entry written over one the core has not read";
  endif;
  s := write_pointer % SLOTS;
  fifo[s].packet := accepted;
  fifo[s].part := receiver.words;
  fifo[s].last := last;
  fifo[s].epoch := write_epoch;
  write_pointer := (write_pointer + 1) % POINTERS;
end;

procedure commit();
begin
  commit_pointer := write_pointer;
  receiver.committed := true;
end;

procedure rollback();
begin
  if FAULT != 5 then
    for i: 0 .. SLOTS - 1 do
      if i < used(write_pointer, commit_pointer) then
        undefine fifo[(commit_pointer + i) % SLOTS];
      endif;
    endfor;
    write_pointer := commit_pointer;
  endif;
end;

procedure clear_receiver();
begin
  receiver.position := R_IDLE;
  undefine receiver.cause;
  undefine receiver.length;
  undefine receiver.type_field;
  undefine receiver.sequence;
  undefine receiver.words;
  undefine receiver.check_good;
  undefine receiver.overrun;
  undefine receiver.committed;
end;

-- end of frame: the receiver's verdict against the reference
procedure frame_end();
var verdict: cause_t;
var reference: cause_t;
begin
  if receiver.position = R_DRAIN then
    verdict := receiver.cause;
  elsif receiver.position != R_END then
    verdict := C_FRAME;
  elsif !receiver.check_good then
    verdict := C_CHECK;
  elsif receiver.sequence != receiver.expected then
    verdict := C_SEQUENCE;
  elsif receiver.overrun then
    verdict := C_OVERRUN;
  else
    verdict := GOOD;
  endif;

  reference := spec_cause(host.position = H_CHECK);
  if reference = GOOD & verdict = C_OVERRUN then
    reference := C_OVERRUN;
  endif;
  if verdict != reference then
    error "receiver counted a different cause than the specification gives";
  endif;
  if verdict != GOOD & receiver.committed then
    error "malformed packet committed";
  endif;
  if verdict = C_SEQUENCE & previous_cause = C_CHECK then
    resynchronized := true;
  endif;
  previous_cause := verdict;

  if verdict = GOOD then
    if !receiver.committed then
      commit();
    endif;
    if accepted = 3 then
      error "more accepted packets waiting than the FIFO holds";
    endif;
    accepted := accepted + 1;
    receiver.expected := (receiver.expected + 1) % SEQUENCES;
    expected_spec := (expected_spec + 1) % SEQUENCES;
  else
    rollback();
    if verdict = C_SEQUENCE then
      expected_spec := (host.sequence + 1) % SEQUENCES;
      if FAULT != 3 then
        receiver.expected := (receiver.sequence + 1) % SEQUENCES;
      endif;
    endif;
  endif;
  if receiver.expected != expected_spec then
    error "expected sequence number differs from the specification";
  endif;
  clear_receiver();
end;

procedure clear_host();
begin
  host.position := H_IDLE;
  undefine host.header_good;
  undefine host.length;
  undefine host.sequence;
  undefine host.type_field;
  undefine host.words;
  undefine host.check_good;
end;

-- Four-phase: a new request is raised only after the last acknowledge has fallen.
procedure request_reset();
begin
  switch write_side
  case W_RUN:
    write_side := W_REQUEST;
    reset_request := true;
    write_epoch := !write_epoch;
  case W_REQUEST:
    -- the pending request already covers this break
  case W_RELEASE:
    break_again := true;
  endswitch;
end;

startstate
begin
  undefine line;
  line.kind := NO_MESSAGE;
  clear_host();
  clear_receiver();
  receiver.expected := 0;
  undefine fifo;
  write_side := W_RUN;
  break_again := false;
  write_pointer := 0;
  commit_pointer := 0;
  read_pointer_seen := 0;
  frame_low := true;
  reset_request := false;
  reset_acknowledge := false;
  request_seen := false;
  acknowledge_seen := false;
  read_side := C_RUN;
  read_pointer := 0;
  commit_pointer_seen := 0;
  next_part := 0;
  core_epoch := false;
  accepted := 0;
  expected_spec := 0;
  write_epoch := false;
  previous_cause := GOOD;
  resynchronized := false;
end;

-- host
ruleset good: boolean do
  rule "host header"
    line.kind = NO_MESSAGE & host.position = H_IDLE
  ==>
  begin
    send(HEADER);
    line.good := good;
    host.header_good := good;
    host.position := H_HEADER;
  end;
end;

ruleset length: length_t do
  rule "host length"
    line.kind = NO_MESSAGE & host.position = H_HEADER & host.header_good
  ==>
  begin
    send(LENGTH);
    line.length := length;
    host.length := length;
    host.position := H_LENGTH;
  end;
end;

ruleset sequence: sequence_t do
  rule "host sequence"
    line.kind = NO_MESSAGE & host.position = H_LENGTH
  ==>
  begin
    send(SEQUENCE);
    line.sequence := sequence;
    host.sequence := sequence;
    host.position := H_SEQUENCE;
  end;
end;

ruleset type_field: type_field_t do
  rule "host type"
    line.kind = NO_MESSAGE & host.position = H_SEQUENCE
  ==>
  begin
    send(KIND);
    line.type_field := type_field;
    host.type_field := type_field;
    host.position := H_TYPE;
  end;
end;

-- Once a field is bad the rest of the frame is drained, so the host only
-- ends it or holds it into a break.
rule "host address"
  line.kind = NO_MESSAGE & host.position = H_TYPE & host.type_field != TYPE_BAD
  & (host.type_field = TYPE_READ) = (host.length = LENGTH_16) & host.length != LENGTH_BAD
==>
begin
  send(ADDRESS);
  host.words := 0;
  host.position := H_ADDRESS;
end;

-- The host sends the words that its length field announces, so frame
-- faults come from an early fall or from nibbles past the check.
rule "host data word"
  line.kind = NO_MESSAGE & (host.position = H_ADDRESS | host.position = H_WORD)
  & host.words < words_of(host.length)
==>
begin
  send(WORD);
  host.words := host.words + 1;
  host.position := H_WORD;
end;

ruleset good: boolean do
  rule "host check"
    line.kind = NO_MESSAGE & (host.position = H_ADDRESS | host.position = H_WORD)
    & host.words = words_of(host.length)
  ==>
  begin
    send(CHECK);
    line.good := good;
    host.check_good := good;
    host.position := H_CHECK;
  end;
end;

rule "host nibbles past the check"
  line.kind = NO_MESSAGE & host.position = H_CHECK
==>
begin
  send(EXTRA);
  host.position := H_EXTRA;
end;

rule "host frame falls"
  line.kind = NO_MESSAGE & host.position != H_IDLE
==>
begin
  send(FALL);
end;

rule "host holds the frame into a break"
  line.kind = NO_MESSAGE & host.position != H_IDLE & host.position != H_BREAK
==>
begin
  send(BREAK);
  host.position := H_BREAK;
end;

-- receiver, in the host clock domain; it takes every message as it comes
rule "receiver"
  line.kind != NO_MESSAGE
==>
begin
  if line.kind = BREAK then
    if receiver.position = R_IDLE then
      error "break outside a frame";
    endif;
    if receiver.position != R_BREAK then
      rollback();
    endif;
    clear_receiver();
    receiver.position := R_BREAK;
    receiver.expected := 0;
    expected_spec := 0;
    if FAULT = 2 | FAULT = 4 then
      write_pointer := 0;
      commit_pointer := 0;
      read_pointer_seen := 0;
    endif;
    if FAULT = 4 then
      write_epoch := !write_epoch;
    else
      request_reset();
    endif;
    frame_low := false;

  elsif line.kind = FALL then
    switch receiver.position
    case R_IDLE:
      error "frame fell while low";
    case R_BREAK:
    else
      frame_end();
    endswitch;
    clear_host();
    frame_low := true;

  elsif receiver.position = R_BREAK then
    -- a frame that starts while the receiver is still in reset is lost
    frame_low := false;

  else
    frame_low := false;
    switch receiver.position
    case R_IDLE:
      if line.kind != HEADER then
        error "unexpected first field";
      endif;
      receiver.words := 0;
      receiver.overrun := false;
      receiver.committed := false;
      receiver.check_good := false;
      if line.good then
        receiver.position := R_LENGTH;
      else
        fail(C_HEADER);
      endif;
    case R_LENGTH:
      receiver.length := line.length;
      receiver.position := R_SEQUENCE;
    case R_SEQUENCE:
      receiver.sequence := line.sequence;
      receiver.position := R_TYPE;
    case R_TYPE:
      receiver.type_field := line.type_field;
      if line.type_field = TYPE_BAD then
        fail(C_TYPE);
      elsif receiver.length = LENGTH_BAD
            | line.type_field = TYPE_READ & receiver.length != LENGTH_16
            | line.type_field = TYPE_WRITE & receiver.length = LENGTH_16 then
        fail(C_LENGTH);
      else
        receiver.position := R_ADDRESS;
      endif;
    case R_ADDRESS:
      if receiver.type_field = TYPE_READ then
        write_entry(true);
        if receiver.position = R_ADDRESS then
          receiver.position := R_CHECK;
        endif;
      else
        receiver.position := R_WORD;
      endif;
    case R_WORD:
      -- by position: whatever arrives here is a data word
      write_entry(receiver.words + 1 = words_of(receiver.length));
      if receiver.position = R_WORD then
        receiver.words := receiver.words + 1;
        if receiver.words = words_of(receiver.length) then
          receiver.position := R_CHECK;
        endif;
      endif;
    case R_CHECK:
      receiver.check_good := line.kind = CHECK & line.good;
      receiver.position := R_END;
      if FAULT = 1 & receiver.check_good & receiver.sequence = receiver.expected
         & !receiver.overrun then
        commit();
      endif;
    case R_END:
      fail(C_FRAME);
    case R_DRAIN:
    else
      error "unexpected field";
    endswitch;
  endif;

  undefine line;
  line.kind := NO_MESSAGE;
end;

-- break handshake with the core side
rule "write side sees the acknowledge"
  write_side = W_REQUEST & acknowledge_seen
==>
begin
  if FAULT != 2 then
    write_pointer := 0;
    commit_pointer := 0;
    read_pointer_seen := 0;
  endif;
  reset_request := false;
  write_side := W_RELEASE;
end;

rule "write side ends the handshake"
  write_side = W_RELEASE & !acknowledge_seen
==>
begin
  if break_again then
    break_again := false;
    write_side := W_RUN;
    request_reset();
  else
    write_side := W_RUN;
  endif;
end;

rule "receiver leaves the break"
  receiver.position = R_BREAK & frame_low & write_side = W_RUN & !break_again
==>
begin
  clear_receiver();
end;

rule "core side enters reset"
  read_side = C_RUN & request_seen
==>
begin
  read_side := C_HELD;
  read_pointer := 0;
  commit_pointer_seen := 0;
  reset_acknowledge := true;
  core_epoch := write_epoch;
  accepted := 0;
  undefine fifo;
  next_part := 0;
end;

rule "core side leaves reset"
  read_side = C_HELD & !request_seen
==>
begin
  read_side := C_RUN;
  reset_acknowledge := false;
end;

-- synchronizers, each a copy taken at any time
rule "sync commit pointer to core"
  read_side = C_RUN & commit_pointer_seen != commit_pointer
==>
begin
  commit_pointer_seen := commit_pointer;
end;

rule "sync read pointer to host"
  write_side = W_RUN & read_pointer_seen != read_pointer
==>
begin
  read_pointer_seen := read_pointer;
end;

rule "sync request to core"
  request_seen != reset_request
==>
begin
  request_seen := reset_request;
end;

rule "sync acknowledge to host"
  acknowledge_seen != reset_acknowledge
==>
begin
  acknowledge_seen := reset_acknowledge;
end;

-- core reader
rule "core reads a request"
  read_side = C_RUN & commit_pointer_seen != read_pointer
==>
var s: slot_t;
begin
  if used(commit_pointer_seen, read_pointer) > SLOTS then
    error "core sees more entries than the FIFO holds";
  endif;
  s := read_pointer % SLOTS;
  if isundefined(fifo[s].packet) then
    error "core read an empty slot";
  endif;
  if fifo[s].epoch != core_epoch then
    error "request from before a break reached the core after its reset";
  endif;
  if fifo[s].packet != 0 | fifo[s].part != next_part then
    error "request out of order or repeated";
  endif;
  if accepted = 0 then
    error "request of a packet that was not accepted reached the core";
  endif;
  if fifo[s].last then
    next_part := 0;
    accepted := accepted - 1;
    for t: slot_t do
      if !isundefined(fifo[t].packet) & t != s then
        if fifo[t].packet = 0 then
          error "request out of order or repeated";
        endif;
        fifo[t].packet := fifo[t].packet - 1;
      endif;
    endfor;
  else
    next_part := next_part + 1;
  endif;
  undefine fifo[s];
  read_pointer := (read_pointer + 1) % POINTERS;
end;

liveness "core catches up and the lane goes idle"
  line.kind = NO_MESSAGE & host.position = H_IDLE & write_side = W_RUN
  & read_side = C_RUN & read_pointer = commit_pointer;

-- reachability of the colliding cases
cover "two committed requests waiting" used(commit_pointer, read_pointer) = SLOTS;
cover "overrun of a good packet" receiver.position = R_END & receiver.overrun;
cover "break with requests waiting" write_side = W_REQUEST & read_side = C_RUN & commit_pointer_seen != read_pointer;
cover "second break during the handshake" break_again;
cover "frame lost while the receiver is in reset" receiver.position = R_BREAK & !frame_low & host.position != H_BREAK;
cover "SEQUENCE fault right after a CHECK fault" resynchronized;
