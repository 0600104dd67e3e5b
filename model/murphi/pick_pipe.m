-- Partition pick pipeline of one channel, one clock edge per rule

const
  SLOTS: 2;
  QDEPTH: 2;
  CREDIT_LIMIT: 2;
  MAX_WRITES: 3;

type
  Slot: 0..SLOTS-1;
  Pointer: 0..QDEPTH-1;
  Depth: 0..QDEPTH;
  Seq: 0..MAX_WRITES-1;
  Writes: 0..MAX_WRITES;
  Credits: 0..CREDIT_LIMIT;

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
  release_in: Slot;

  -- age matrix
  live: array [Slot] of boolean;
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


function valid(r: Request): boolean;
begin
  return !isundefined(r.slot);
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
var s: Slot;
begin
  if quiesce | spine_in_reset() | !exists i: Slot do !allocated[i] endexists then
    return false;
  endif;
  s := lowest_free();
  return isundefined(release_in) | release_in != s;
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
function can_release(s: Slot): boolean;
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


startstate
begin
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
  undefine release_in;
  undefine memory;
  undefine pick;
  undefine output;
  undefine issue;
  undefine expected;
  for s: Slot do
    allocated[s] := false;
    spine_busy[s] := false;
    live[s] := false;
    head[s] := 0;
    tail[s] := 0;
    count[s] := 0;
    slot_busy[s] := false;
    for t: Slot do
      older[s][t] := false;
    endfor;
  endfor;
  credit_in := false;
  credit_count := 0;
  credit_ok := true;
  credit_error := false;
  held := 0;
end;


rule "stop traffic"
  !quiesce
==>
begin
  quiesce := true;
end;


-- write: 0 none, s+1 a request for slot s; release likewise
-- link: level of link_rst at the crossbar. It must stay asserted until the
-- partition has seen it, or a request picked just before the partition's own
-- reset is taken by a crossbar that is already out of reset.
ruleset write: 0..SLOTS; allocate: boolean; release: 0..SLOTS; credit: boolean;
        reset: boolean; link: boolean do
rule "clock"
    (write = 0 | can_write(write - 1))
  & (!allocate | can_allocate())
  & (release = 0 | release != write & can_release(release - 1))
  & (quiesce ? credit = (held > 0 & !link_pin) : !credit | held > 0 & !link_pin)
  & (!reset | !quiesce & !spine_in_reset())
  & (link_pin ? link = !link_reset : !link | !quiesce & !link_reset)
==>
var
  busy_before: array [Slot] of boolean;
  count_before: array [Slot] of Depth;
  issue_before: Slot;
  winner: Slot;
  picked: boolean;
  request: Request;
  s: Slot;
begin
  busy_before := slot_busy;
  count_before := count;
  if !isundefined(issue) then
    issue_before := issue;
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
  picked := false;
  if !core_reset & !link_reset & credit_ok then
    for i: Slot do
      if count[i] != 0 & !exists j: Slot do count[j] != 0 & older[j][i] endexists then
        if !isundefined(winner) then
          error "age matrix selects two slots";
        endif;
        winner := i;
      endif;
    endfor;
    if isundefined(winner) & exists i: Slot do count[i] != 0 endexists then
      error "age matrix selects no slot";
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
    if !live[s] then
      error "pick from a slot that is not allocated in the partition";
    endif;
    if !valid(memory[s][head[s]]) then
      error "pick reads an empty or unwritten entry";
    endif;
    if memory[s][head[s]].slot != s then
      error "pick reads another slot's entry";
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
    if !live[s] then
      error "queue write for a slot the partition has not allocated";
    endif;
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

  -- age matrix
  if !core_reset & !isundefined(release_in) then
    s := release_in;
    if !live[s] then
      error "release for a slot that is not allocated in the partition";
    endif;
    if count[s] != 0 then
      error "release while the slot still has queued requests";
    endif;
    live[s] := false;
    for j: Slot do
      older[s][j] := false;
      older[j][s] := false;
    endfor;
  endif;
  if !core_reset & !isundefined(alloc_in) then
    s := alloc_in;
    if live[s] then
      error "allocate for a slot that is still allocated in the partition";
    endif;
    for j: Slot do
      older[s][j] := false;
      older[j][s] := live[j];
    endfor;
    live[s] := true;
  endif;

  -- core reset leaves pick, output and credit state alone
  if core_reset then
    undefine memory;
    for i: Slot do
      live[i] := false;
      head[i] := 0;
      tail[i] := 0;
      count[i] := 0;
      for j: Slot do
        older[i][j] := false;
      endfor;
    endfor;
  endif;

  -- spine: issue events come back two edges after the pick
  undefine write_in;
  undefine alloc_in;
  undefine release_in;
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

    if release > 0 then
      s := release - 1;
      release_in := s;
      allocated[s] := false;
      undefine outstanding[s];
      undefine written[s];
      undefine expected[s];
    endif;

    if allocate then
      s := lowest_free();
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
