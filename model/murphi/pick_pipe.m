-- Partition pick pipeline of one channel, one clock edge per rule

const
  SLOTS: 2;
  QDEPTH: 2;
  CREDIT_LIMIT: 2;
  MAX_WRITES: 3;
  PAIRS: SLOTS * (SLOTS - 1) / 2;

type
  Slot: 0..SLOTS-1;
  Pointer: 0..QDEPTH-1;
  Depth: 0..QDEPTH;
  Seq: 0..MAX_WRITES-1;
  Writes: 0..MAX_WRITES;
  Credits: 0..CREDIT_LIMIT;
  PowerUp: 0..(1 << PAIRS) - 1;

  Request: record
    slot: Slot;
    seq: Seq;
    orphan: boolean;
  end;

var
  -- resets: spine side and crossbar first, partition register one cycle later
  reset_spine: boolean;
  core_reset: boolean;
  link_pin: boolean;
  link_reset: boolean;

  -- no more traffic or resets from here on
  quiesce: boolean;

  -- spine seen from the partition
  allocated: array [Slot] of boolean;
  outstanding: array [Slot] of Depth;
  written: array [Slot] of Writes;
  spine_issue: Slot;
  spine_busy: array [Slot] of boolean;

  -- partition input registers
  write_in: Request;
  alloc_in: Slot;

  -- age matrix, one bit per slot pair i < j
  older: array [Slot] of array [Slot] of boolean;

  -- queue macro and per-slot pointers
  memory: array [Slot] of array [Pointer] of Request;
  head: array [Slot] of Pointer;
  tail: array [Slot] of Pointer;
  count: array [Slot] of Depth;

  -- pick valid with the macro read data, output and issue registers
  pick: Request;
  output: Request;
  issue: Slot;
  slot_busy: array [Slot] of boolean;

  -- credit
  credit_in: boolean;
  credit_count: Credits;
  credit_ok: boolean;
  credit_error: boolean;

  -- crossbar buffers in use
  held: Credits;

  -- next sequence number expected on the channel, per slot
  expected: array [Slot] of Writes;

  -- allocation order of the slots the spine holds
  spine_older: array [Slot] of array [Slot] of boolean;


function valid(r: Request): boolean;
begin
  return !isundefined(r.slot);
end;

function is_older(i: Slot; j: Slot): boolean;
begin
  if i < j then
    return older[i][j];
  elsif j < i then
    return !older[j][i];
  endif;
  return false;
end;

function in_flight(s: Slot): boolean;
begin
  return count[s] != 0
    | exists e: Pointer do valid(memory[s][e]) & memory[s][e].slot = s endexists
    | valid(write_in) & write_in.slot = s
    | valid(pick) & pick.slot = s
    | valid(output) & output.slot = s;
end;

function spine_in_reset(): boolean;
begin
  return reset_spine | core_reset;
end;

function lowest_free(): Slot;
var s: Slot;
begin
  for i: Slot do
    if isundefined(s) & !allocated[i] then
      s := i;
    endif;
  endfor;
  return s;
end;

function can_allocate(): boolean;
begin
  return !quiesce & !spine_in_reset() & exists i: Slot do !allocated[i] endexists;
end;

function can_write(s: Slot): boolean;
begin
  if quiesce | spine_in_reset() | !allocated[s] then
    return false;
  endif;
  if !isundefined(alloc_in) then
    if alloc_in = s then
      return false;
    endif;
  endif;
  return written[s] < MAX_WRITES & outstanding[s] < QDEPTH;
end;

-- The spine retires a slot once every issue event is back and busy is clear.
function can_retire(s: Slot): boolean;
begin
  if quiesce | spine_in_reset() | !allocated[s] then
    return false;
  endif;
  if !isundefined(alloc_in) then
    if alloc_in = s then
      return false;
    endif;
  endif;
  return outstanding[s] = 0 & !spine_busy[s]
    & (!valid(write_in) | write_in.slot != s);
end;

procedure drop(r: Request);
begin
  if valid(r) & !r.orphan then
    if r.seq != expected[r.slot] then
      error "request dropped by the link reset out of order";
    endif;
    expected[r.slot] := r.seq + 1;
  endif;
end;


-- The age matrix has no reset, so every power-up pattern is a start state.
ruleset power: PowerUp do
startstate
var pattern: PowerUp;
begin
  undefine older;
  pattern := power;
  for i: Slot do
    for j: Slot do
      if i < j then
        older[i][j] := pattern % 2 = 1;
        pattern := pattern / 2;
      endif;
    endfor;
  endfor;
  reset_spine := false;
  core_reset := false;
  link_pin := false;
  link_reset := false;
  quiesce := false;
  undefine outstanding;
  undefine written;
  undefine spine_issue;
  undefine write_in;
  undefine alloc_in;
  undefine memory;
  undefine pick;
  undefine output;
  undefine issue;
  undefine expected;
  undefine spine_older;
  for s: Slot do
    allocated[s] := false;
    spine_busy[s] := false;
    head[s] := 0;
    tail[s] := 0;
    count[s] := 0;
    slot_busy[s] := false;
  endfor;
  credit_in := false;
  credit_count := 0;
  credit_ok := true;
  credit_error := false;
  held := 0;
end;
endruleset;


rule "stop traffic"
  !quiesce
==>
begin
  quiesce := true;
end;


-- write: 0 none, s+1 a request for slot s; retire likewise
-- link: level of link_rst at the crossbar. It must stay asserted until the
-- partition has seen it, or a request picked just before the partition's own
-- reset is taken by a crossbar that is already out of reset.
ruleset write: 0..SLOTS; allocate: boolean; retire: 0..SLOTS; credit: boolean;
        reset: boolean; link: boolean do
rule "clock"
    (write = 0 | can_write(write - 1))
  & (!allocate | can_allocate())
  & (retire = 0 | retire != write & can_retire(retire - 1))
  & (quiesce ? credit = (held > 0 & !link_pin) : !credit | held > 0 & !link_pin)
  & (!reset | !quiesce & !spine_in_reset())
  & (link_pin ? link = !link_reset : !link | !quiesce & !link_reset)
==>
var
  busy_before: array [Slot] of boolean;
  count_before: array [Slot] of Depth;
  issue_before: Slot;
  winner: Slot;
  selected: 0..SLOTS;
  free: Slot;
  picked: boolean;
  request: Request;
  s: Slot;
begin
  busy_before := slot_busy;
  count_before := count;
  if !isundefined(issue) then
    issue_before := issue;
  endif;

  -- The allocate in the input register rewrites the slot's age pairs at
  -- this edge, which is only safe while the slot has no request here.
  if !isundefined(alloc_in) then
    if in_flight(alloc_in) then
      error "age matrix reorders a slot that still has a request";
    endif;
  endif;

  -- crossbar: credit return, then the request on the channel
  if credit then
    held := held - 1;
  endif;
  if link_pin then
    held := 0;
  endif;
  if valid(output) then
    request := output;
    if link_pin then
      drop(request);
    else
      if !request.orphan then
        if isundefined(expected[request.slot]) then
          error "request leaves for a slot that is not allocated";
        endif;
        if request.seq != expected[request.slot] then
          error "request leaves out of order, twice, or after one was lost";
        endif;
        expected[request.slot] := request.seq + 1;
      endif;
      if held = CREDIT_LIMIT then
        error "crossbar receives more requests than the credit limit";
      endif;
      held := held + 1;
    endif;
  endif;

  -- pick: oldest ready slot, never in either reset
  -- The pair bits never select two slots. With no select line the chosen
  -- slot would be slot 0, whether or not it has a request.
  picked := false;
  if !core_reset & !link_reset & credit_ok & exists i: Slot do count[i] != 0 endexists then
    selected := 0;
    winner := 0;
    for i: Slot do
      if count[i] != 0 & !exists j: Slot do count[j] != 0 & is_older(j, i) endexists then
        selected := selected + 1;
        winner := i;
      endif;
    endfor;
    if selected = 0 then
      error "pick chooses a slot that has no request";
    endif;
  endif;
  if link_reset then
    drop(pick);
    undefine output;
  else
    output := pick;
  endif;
  undefine pick;
  undefine issue;
  if !isundefined(winner) then
    s := winner;
    if !valid(memory[s][head[s]]) then
      error "pick reads an empty or unwritten entry";
    endif;
    if memory[s][head[s]].slot != s then
      error "pick reads another slot's entry";
    endif;

    -- Requests of dropped descriptors have no allocation order to keep.
    if !memory[s][head[s]].orphan then
      for r: Slot do
        if r != s & count[r] != 0 then
          if spine_older[r][s] then
            error "pick passes over a slot allocated earlier";
          endif;
        endif;
      endfor;
    endif;

    picked := true;
    pick := memory[s][head[s]];
    undefine memory[s][head[s]];
    head[s] := (head[s] + 1) % QDEPTH;
    count[s] := count[s] - 1;
    issue := s;
  endif;

  -- credit counter, reset by the link only
  if link_reset then
    credit_count := 0;
    credit_in := false;
    credit_ok := false;
    credit_error := false;
  else
    if credit_in then
      if credit_count = 0 then
        credit_error := true;
        error "credit returned with nothing outstanding";
      else
        credit_count := credit_count - 1;
      endif;
    endif;
    if picked then
      if credit_count = CREDIT_LIMIT then
        error "pick with the credit counter at the limit";
      endif;
      credit_count := credit_count + 1;
    endif;
    credit_in := credit;
    credit_ok := credit_count < CREDIT_LIMIT & !link_pin;
  endif;

  -- queue write at the tail
  if valid(write_in) & !core_reset then
    s := write_in.slot;
    if count_before[s] = QDEPTH | valid(memory[s][tail[s]]) then
      error "queue write over an entry that still holds a request";
    endif;
    memory[s][tail[s]] := write_in;
    tail[s] := (tail[s] + 1) % QDEPTH;
    count[s] := count[s] + 1;
  endif;

  -- slot busy from the counts of the previous cycle
  for i: Slot do
    slot_busy[i] := !core_reset & count_before[i] != 0;
  endfor;

  -- age matrix, not reset: the allocated slot becomes younger than all others
  if !isundefined(alloc_in) then
    s := alloc_in;
    for j: Slot do
      if j < s then
        older[j][s] := true;
      elsif s < j then
        older[s][j] := false;
      endif;
    endfor;
  endif;

  -- core reset clears the queue pointers only
  if core_reset then
    undefine memory;
    for i: Slot do
      head[i] := 0;
      tail[i] := 0;
      count[i] := 0;
    endfor;
  endif;

  -- spine: issue events come back two edges after the pick
  undefine write_in;
  undefine alloc_in;
  if spine_in_reset() | reset then
    -- Requests still in the partition belong to dropped descriptors. They
    -- leave and take credits, so they are marked and only counted.
    if valid(pick) then pick.orphan := true; endif;
    if valid(output) then output.orphan := true; endif;
    for i: Slot do
      for e: Pointer do
        if valid(memory[i][e]) then memory[i][e].orphan := true; endif;
      endfor;
      allocated[i] := false;
      spine_busy[i] := false;
    endfor;
    undefine outstanding;
    undefine written;
    undefine expected;
    undefine spine_issue;
    undefine spine_older;
  else
    if !isundefined(spine_issue) then
      s := spine_issue;
      if !allocated[s] then
        error "issue event for a free slot";
      endif;
      if outstanding[s] = 0 then
        error "issue event with no request outstanding";
      endif;
      outstanding[s] := outstanding[s] - 1;
    endif;
    if isundefined(issue_before) then
      undefine spine_issue;
    else
      spine_issue := issue_before;
    endif;
    spine_busy := busy_before;

    -- A retired slot can be allocated again from the next edge on.
    if allocate then
      free := lowest_free();
    endif;

    if retire > 0 then
      s := retire - 1;
      allocated[s] := false;
      undefine outstanding[s];
      undefine written[s];
      undefine expected[s];
      for j: Slot do
        undefine spine_older[s][j];
        undefine spine_older[j][s];
      endfor;
    endif;

    if allocate then
      s := free;
      if in_flight(s) then
        error "slot reallocated while a request of its last owner is in flight";
      endif;
      for j: Slot do
        if allocated[j] then
          spine_older[j][s] := true;
          spine_older[s][j] := false;
        endif;
      endfor;
      alloc_in := s;
      allocated[s] := true;
      outstanding[s] := 0;
      written[s] := 0;
      expected[s] := 0;
    endif;

    if write > 0 then
      s := write - 1;
      request.slot := s;
      request.seq := written[s];
      request.orphan := false;
      write_in := request;
      written[s] := written[s] + 1;
      outstanding[s] := outstanding[s] + 1;
    endif;
  endif;

  -- reset registers
  core_reset := reset_spine;
  reset_spine := reset;
  link_reset := link_pin;
  link_pin := link;
end;
endruleset;


invariant "crossbar within the credit limit"
  held <= CREDIT_LIMIT;

invariant "every counted request leaves or is credited"
  link_pin | link_reset
  | credit_count = held + (valid(pick) ? 1 : 0) + (valid(output) ? 1 : 0) + (credit_in ? 1 : 0);

liveness "channel drains and has credit once traffic stops"
  quiesce & !spine_in_reset() & !link_pin & !link_reset
  & forall s: Slot do count[s] = 0 endforall
  & !valid(pick) & !valid(output) & held = 0 & credit_count = 0 & credit_ok;
