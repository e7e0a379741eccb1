-- Message RAM pipeline

const
  WORDS: 2;
  VALUES: 2;
  READ_REQUESTERS: 3;
  WRITE_REQUESTERS: 2;
  STAGES: 4;
  FAULT_LIMIT: 1;
  FRESHNESS_WORD: 0;
  RING_WORD: 1;
  HOST_WORDS: 1;

  -- Select the design. 0 is the decided design, 1 has no address compare,
  -- 2 ends the stall window a cycle early, 3 writes back over a double-bit
  -- error, 4 skips the initialization after reset, 5 lets a read pass the
  -- write register.
  VARIANT: 0;

type
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  stage_index_t: 1..STAGES;
  ecc_t: enum { GOOD, SINGLE, DOUBLE };
  op_t: enum { OP_READ, OP_HOST_READ, OP_INCREMENT, OP_WRITE_LOW, OP_WRITE_HIGH };
  host_kind_t: enum { HOST_READ, HOST_WRITE_LOW, HOST_WRITE_HIGH, HOST_FULL };

  ram_word_t: record
    low: value_t;
    high: value_t;
    garbage: boolean;
    ecc: ecc_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    addr: word_t;
    word: ram_word_t;
    half: value_t;
  end;

  shadow_t: record
    known: boolean;
    low: value_t;
    high: value_t;
  end;

  host_hold_t: record
    valid: boolean;
    addr: word_t;
    low: value_t;
  end;

  host_request_t: record
    valid: boolean;
    kind: host_kind_t;
    addr: word_t;
    low: value_t;
    high: value_t;
  end;

  ring_request_t: record
    valid: boolean;
    data: value_t;
  end;

  reader_request_t: record
    valid: boolean;
    addr: word_t;
  end;

  pending_t: record
    valid: boolean;
    init: boolean;
    addr: word_t;
    word: ram_word_t;
  end;

var
  ram: array [word_t] of ram_word_t;
  pending: pending_t;
  stage: array [stage_index_t] of stage_t;
  init_next: 0..WORDS;
  read_pointer: 0..READ_REQUESTERS-1;
  write_pointer: 0..WRITE_REQUESTERS-1;

  ring_request: ring_request_t;
  increment_request: boolean;
  reader_request: reader_request_t;
  host_hold: host_hold_t;
  host_request: host_request_t;

  shadow: array [word_t] of shadow_t;
  injected: array [word_t] of boolean;
  host_open: array [word_t] of 0..4;
  faults: 0..FAULT_LIMIT;

-- Helpers

function is_rmw(op: op_t): boolean;
begin
  return op = OP_INCREMENT | op = OP_WRITE_LOW | op = OP_WRITE_HIGH;
end;

function init_done(): boolean;
begin
  return init_next = WORDS;
end;

-- Stall any access to a word whose read-modify-write sits in T1 to T4.
function blocked(addr: word_t): boolean;
var
  last: stage_index_t;
begin
  if VARIANT = 1 then
    return false;
  endif;
  if VARIANT = 2 then
    last := STAGES - 1;
  else
    last := STAGES;
  endif;
  for i: stage_index_t do
    if i <= last & stage[i].valid then
      if is_rmw(stage[i].op) & stage[i].addr = addr then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Refuse a read of the word in the write register, and every read while it
-- holds an initialization write.
function held(addr: word_t): boolean;
begin
  if VARIANT = 5 | !pending.valid then
    return false;
  endif;
  return pending.init | pending.addr = addr;
end;

-- Compare a word, as it will be once the registered write has landed, with
-- the last committed write
function settled_matches(w: word_t): boolean;
var
  word: ram_word_t;
begin
  word := ram[w];
  if pending.valid & pending.addr = w then
    word := pending.word;
  endif;
  if !shadow[w].known | word.ecc = DOUBLE then
    return true;
  endif;
  return !word.garbage & word.low = shadow[w].low & word.high = shadow[w].high;
end;

procedure clear_pending();
begin
  undefine pending;
  pending.valid := false;
end;

-- Register an array write, the bank takes it at the next edge
procedure hold(addr: word_t; word: ram_word_t; init: boolean);
begin
  pending.valid := true;
  pending.init := init;
  pending.addr := addr;
  pending.word := word;
end;

procedure clear_stage(i: stage_index_t);
begin
  undefine stage[i];
  stage[i].valid := false;
end;

procedure clear_requests();
begin
  undefine ring_request;
  ring_request.valid := false;
  increment_request := false;
  undefine reader_request;
  reader_request.valid := false;
  undefine host_hold;
  host_hold.valid := false;
  undefine host_request;
  host_request.valid := false;
end;

-- Commit a full write
procedure commit_full(addr: word_t; low: value_t; high: value_t; init: boolean);
var
  word: ram_word_t;
begin
  word.low := low;
  word.high := high;
  word.garbage := false;
  word.ecc := GOOD;
  hold(addr, word, init);
  shadow[addr].known := true;
  shadow[addr].low := low;
  shadow[addr].high := high;
  injected[addr] := false;
end;

-- Commit a read-modify-write from T4
procedure commit_rmw(entry: stage_t);
var
  addr: word_t;
begin
  addr := entry.addr;
  hold(addr, entry.word, false);
  if shadow[addr].known then
    switch entry.op
    case OP_INCREMENT:
      shadow[addr].low := (shadow[addr].low + 1) % VALUES;
    case OP_WRITE_LOW:
      shadow[addr].low := entry.half;
    case OP_WRITE_HIGH:
      shadow[addr].high := entry.half;
    else
      error "read in the write-back stage";
    endswitch;
  endif;
  if entry.op != OP_INCREMENT then
    host_open[addr] := host_open[addr] - 1;
  endif;
end;

-- Decode at T2 to T3
procedure decode(var word: ram_word_t);
begin
  if word.ecc = DOUBLE then
    word.garbage := true;
    undefine word.low;
    undefine word.high;
  endif;
end;

-- Merge and encode at T3 to T4
procedure merge(var entry: stage_t);
begin
  if !entry.word.garbage then
    switch entry.op
    case OP_INCREMENT:
      entry.word.low := (entry.word.low + 1) % VALUES;
    case OP_WRITE_LOW:
      entry.word.low := entry.half;
    case OP_WRITE_HIGH:
      entry.word.high := entry.half;
    else
      error "merge of a read";
    endswitch;
  endif;
  entry.word.ecc := GOOD;
end;

-- Complete the access in T3
procedure complete(entry: stage_t);
var
  status: ecc_t;
begin
  -- Abort on a double-bit error
  status := entry.word.ecc;
  if status = DOUBLE & VARIANT != 3 then
    assert injected[entry.addr] "partial write aborted on a word that was never initialized";
    if entry.op != OP_INCREMENT then
      host_open[entry.addr] := host_open[entry.addr] - 1;
    endif;
    return;
  endif;

  stage[4] := entry;
  merge(stage[4]);
end;

-- Core clock edge

rule "clock"
  true
==>
var
  write_grant: 0..WRITE_REQUESTERS;
  write_addr: word_t;
  write_back: boolean;
  init_write: boolean;
  read_grant: 0..READ_REQUESTERS;
  candidate: 0..READ_REQUESTERS-1;
  eligible: boolean;
  addr: word_t;
  issued: stage_t;
  leaving: stage_t;
begin
  -- Arbitrate the write port
  write_back := stage[4].valid;
  init_write := false;
  write_grant := WRITE_REQUESTERS;
  undefine write_addr;
  if write_back then
    write_addr := stage[4].addr;
  elsif !init_done() then
    init_write := true;
    write_addr := init_next;
  else
    for k := 0 to WRITE_REQUESTERS-1 do
      candidate := (write_pointer + k) % WRITE_REQUESTERS;
      if write_grant = WRITE_REQUESTERS then
        if candidate = 0 then
          if ring_request.valid & !blocked(RING_WORD) then
            write_grant := 0;
            write_addr := RING_WORD;
          endif;
        else
          if host_request.valid & host_request.kind = HOST_FULL then
            if !blocked(host_request.addr) then
              write_grant := 1;
              write_addr := host_request.addr;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Arbitrate the read port
  read_grant := READ_REQUESTERS;
  undefine issued;
  issued.valid := false;
  if init_done() then
    for k := 0 to READ_REQUESTERS-1 do
      candidate := (read_pointer + k) % READ_REQUESTERS;
      if read_grant = READ_REQUESTERS then
        eligible := false;
        switch candidate
        case 0:
          if increment_request then
            addr := FRESHNESS_WORD;
            eligible := true;
            issued.op := OP_INCREMENT;
          endif;
        case 1:
          if host_request.valid & host_request.kind != HOST_FULL then
            addr := host_request.addr;
            eligible := true;
            switch host_request.kind
            case HOST_READ:
              issued.op := OP_HOST_READ;
            case HOST_WRITE_LOW:
              issued.op := OP_WRITE_LOW;
              issued.half := host_request.low;
            case HOST_WRITE_HIGH:
              issued.op := OP_WRITE_HIGH;
              issued.half := host_request.high;
            else
              error "host request kind";
            endswitch;
          endif;
        case 2:
          if reader_request.valid then
            addr := reader_request.addr;
            eligible := true;
            issued.op := OP_READ;
          endif;
        endswitch;

        if eligible then
          if blocked(addr) | held(addr) then
            eligible := false;
          elsif is_rmw(issued.op) & !isundefined(write_addr) then
            if write_addr = addr & VARIANT != 1 then
              eligible := false;
            endif;
          endif;
        endif;

        if eligible then
          read_grant := candidate;
          issued.valid := true;
          issued.addr := addr;
        else
          undefine issued;
          issued.valid := false;
        endif;
      endif;
    endfor;
  endif;

  -- Read the array before this edge's write
  -- A read of the word that lands at this edge sees the old word.
  if issued.valid then
    if is_rmw(issued.op) then
      issued.word := ram[issued.addr];
    elsif shadow[issued.addr].known & ram[issued.addr].ecc != DOUBLE then
      assert !ram[issued.addr].garbage & ram[issued.addr].low = shadow[issued.addr].low &
             ram[issued.addr].high = shadow[issued.addr].high
        "read returned data other than the last committed write";
    endif;
    if issued.op = OP_HOST_READ then
      assert host_open[issued.addr] = 0 "host read passed its own write";
    endif;

    -- Drop reads here because nothing downstream depends on them
    if !is_rmw(issued.op) then
      undefine issued;
      issued.valid := false;
    endif;
    read_pointer := (read_grant + 1) % READ_REQUESTERS;
  endif;

  -- Land the registered write, then register this cycle's
  if pending.valid then
    ram[pending.addr] := pending.word;
  endif;
  clear_pending();
  if write_back then
    leaving := stage[4];
    commit_rmw(leaving);
  elsif init_write then
    commit_full(init_next, 0, 0, true);
    init_next := init_next + 1;
  elsif write_grant = 0 then
    commit_full(RING_WORD, ring_request.data, ring_request.data, false);
    undefine ring_request;
    ring_request.valid := false;
    write_pointer := 1;
  elsif write_grant = 1 then
    commit_full(host_request.addr, host_request.low, host_request.high, false);
    host_open[host_request.addr] := host_open[host_request.addr] - 2;
    undefine host_request;
    host_request.valid := false;
    write_pointer := 0;
  endif;

  -- Advance the pipeline
  clear_stage(4);
  if stage[3].valid then
    leaving := stage[3];
    complete(leaving);
  endif;
  stage[3] := stage[2];
  if stage[3].valid & is_rmw(stage[3].op) then
    decode(stage[3].word);
  endif;
  stage[2] := stage[1];
  stage[1] := issued;

  -- Retire granted read requests
  switch read_grant
  case 0:
    increment_request := false;
  case 1:
    undefine host_request;
    host_request.valid := false;
  case 2:
    undefine reader_request;
    reader_request.valid := false;
  endswitch;


end;

-- Requesters

ruleset data: value_t do
  rule "ring writer requests a full write"
    !ring_request.valid
  ==>
  begin
    ring_request.valid := true;
    ring_request.data := data;
  end;
end;

rule "transmit side requests a freshness increment"
  !increment_request
==>
begin
  increment_request := true;
end;

ruleset addr: word_t do
  rule "reader requests a read"
    !reader_request.valid
  ==>
  begin
    reader_request.valid := true;
    reader_request.addr := addr;
  end;
end;

ruleset addr: word_t; data: value_t do
  rule "host writes a low half"
    !host_request.valid & addr < HOST_WORDS
  ==>
  begin
    -- Flush a held low half first
    if host_hold.valid then
      host_request.valid := true;
      host_request.kind := HOST_WRITE_LOW;
      host_request.addr := host_hold.addr;
      host_request.low := host_hold.low;
    endif;

    host_hold.valid := true;
    host_hold.addr := addr;
    host_hold.low := data;
    host_open[addr] := host_open[addr] + 1;
  end;

  -- Pair with the held low half or write alone
  rule "host writes a high half"
    !host_request.valid & addr < HOST_WORDS & (host_hold.valid -> host_hold.addr = addr)
  ==>
  begin
    host_request.valid := true;
    host_request.addr := addr;
    host_request.high := data;
    if host_hold.valid then
      host_request.kind := HOST_FULL;
      host_request.low := host_hold.low;
      undefine host_hold;
      host_hold.valid := false;
    else
      host_request.kind := HOST_WRITE_HIGH;
    endif;
    host_open[addr] := host_open[addr] + 1;
  end;
end;

ruleset addr: word_t do
  rule "host reads"
    !host_request.valid & !host_hold.valid & addr < HOST_WORDS
  ==>
  begin
    host_request.valid := true;
    host_request.kind := HOST_READ;
    host_request.addr := addr;
  end;
end;

-- Flush a lone low half on a timeout or before another access
rule "host flushes the held low half"
  host_hold.valid & !host_request.valid
==>
begin
  host_request.valid := true;
  host_request.kind := HOST_WRITE_LOW;
  host_request.addr := host_hold.addr;
  host_request.low := host_hold.low;
  undefine host_hold;
  host_hold.valid := false;
end;

-- Faults and reset

ruleset addr: word_t; kind: ecc_t do
  rule "soft error flips bits"
    kind != GOOD & faults < FAULT_LIMIT & init_done() & ram[addr].ecc = GOOD &
    !(pending.valid & pending.addr = addr)
  ==>
  begin
    faults := faults + 1;
    ram[addr].ecc := kind;
    if kind = DOUBLE then
      undefine ram[addr].low;
      undefine ram[addr].high;
      ram[addr].garbage := true;
      injected[addr] := true;
    endif;
  end;
end;

ruleset first: ecc_t; second: ecc_t do
  rule "core reset"
    true
  ==>
  begin
    clear_requests();
    clear_pending();
    for i: stage_index_t do
      clear_stage(i);
    endfor;

    -- Leave random contents in the array
    for w: word_t do
      undefine ram[w];
      ram[w].garbage := true;
      undefine shadow[w];
      shadow[w].known := false;
      injected[w] := false;
      host_open[w] := 0;
    endfor;
    ram[0].ecc := first;
    ram[1].ecc := second;

    if VARIANT = 4 then
      init_next := WORDS;
    else
      init_next := 0;
    endif;
    read_pointer := 0;
    write_pointer := 0;
  end;
end;

startstate "powered up after initialization"
begin
  clear_requests();
  clear_pending();
  for i: stage_index_t do
    clear_stage(i);
  endfor;
  for w: word_t do
    ram[w].low := 0;
    ram[w].high := 0;
    ram[w].garbage := false;
    ram[w].ecc := GOOD;
    shadow[w].known := true;
    shadow[w].low := 0;
    shadow[w].high := 0;
    injected[w] := false;
    host_open[w] := 0;
  endfor;
  init_next := WORDS;
  read_pointer := 0;
  write_pointer := 0;
  faults := 0;
end;

-- Properties

invariant "no double-bit error hidden behind fresh check bits"
  forall w: word_t do settled_matches(w) endforall;

invariant "no access before initialization ends"
  !init_done() -> forall i: stage_index_t do !stage[i].valid endforall;

liveness "ring writer is served"
  !ring_request.valid;

liveness "freshness increment is served"
  !increment_request;

liveness "reader is served"
  !reader_request.valid;

liveness "host is served"
  !host_request.valid;

liveness "host writes land"
  forall w: word_t do host_open[w] = 0 endforall;
