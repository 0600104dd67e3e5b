-- Slot life cycle between spine and partition, one clock edge per rule

const
  SLOTS: 2;
  CHANNELS: 2;
  CONTEXTS: 1;
  QDEPTH: 2;
  CREDIT_LIMIT: 1;
  MAX_SECTORS: 3;
  RETIRE_DELAY: 5;
  PAIRS: SLOTS * (SLOTS - 1) / 2;

type
  Slot: 0..SLOTS-1;
  Channel: 0..CHANNELS-1;
  Context: 0..CONTEXTS-1;
  Seq: 0..MAX_SECTORS-1;
  Length: 0..MAX_SECTORS;
  Depth: 0..QDEPTH;
  Entry: 0..QDEPTH-1;
  Credits: 0..CREDIT_LIMIT+1;
  Timer: 1..RETIRE_DELAY;
  PowerUp: 0..(1 << PAIRS) - 1;

  Request: record
    slot: Slot;
    seq: Seq;
    orphan: boolean;
  end;

var
  -- reset pipeline, true while asserted
  reset_spine: boolean;
  reset_bank: boolean;
  reset_part: boolean;

  -- no more descriptors or resets from here on
  quiesce: boolean;

  -- intake and walk queue
  allocated: array [Slot] of boolean;
  length: array [Slot] of Length;
  intake: Slot;
  walk: array [Slot] of Slot;
  walk_count: 0..SLOTS;

  -- walker contexts
  ctx_slot: array [Context] of Slot;
  ctx_left: array [Context] of Length;
  ctx_seq: array [Context] of Seq;
  ctx_chan: array [Context] of Channel;
  ctx_out: array [Context] of array [Channel] of Depth;
  ctx_older: Context;

  -- retire delay line
  timer: array [Slot] of Timer;
  generated: array [Slot] of boolean;

  -- request path: lane register, steering bank, partition input
  lane: array [Channel] of Request;
  bank: array [Channel] of Request;
  part_in: array [Channel] of Request;

  -- allocate broadcast: intake register, bank, partition input
  alloc_out: Slot;
  alloc_bank: Slot;
  alloc_in: Slot;

  -- partition, with one age bit per slot pair i < j
  older: array [Slot] of array [Slot] of boolean;
  queue: array [Channel] of array [Slot] of array [Entry] of Request;
  count: array [Channel] of array [Slot] of Depth;
  pick: array [Channel] of Request;
  output: array [Channel] of Request;
  issue: array [Channel] of Slot;
  slot_busy: array [Slot] of boolean;
  credit_in: array [Channel] of boolean;
  credit_count: array [Channel] of Credits;
  credit_ok: array [Channel] of boolean;

  -- spine bank registers of partition outputs
  spine_issue: array [Channel] of Slot;
  spine_busy: array [Slot] of boolean;

  -- crossbar buffers in use
  held: array [Channel] of Credits;

  -- checker state per slot
  sent: array [Slot] of Length;
  left: array [Slot] of Length;
  last_seq: array [Slot] of array [Channel] of Seq;
  intake_older: array [Slot] of array [Slot] of boolean;


function valid(r: Request): boolean;
begin
  return !isundefined(r.slot);
end;

function holds(r: Request; s: Slot): boolean;
begin
  return valid(r) & r.slot = s;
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

function spine_in_reset(): boolean;
begin
  return reset_spine | reset_bank | reset_part;
end;

function other(c: Context): Context;
begin
  return CONTEXTS - 1 - c;
end;

-- A context offers its next sector when it is below the cap on that channel.
-- The older context wins a channel that both offer.
function sends(c: Context): boolean;
var o: Context;
begin
  if spine_in_reset() | isundefined(ctx_slot[c]) then
    return false;
  endif;
  if ctx_out[c][ctx_chan[c]] = QDEPTH then
    return false;
  endif;
  o := other(c);
  if o = c | isundefined(ctx_slot[o]) then
    return true;
  endif;
  if ctx_older = o & ctx_chan[o] = ctx_chan[c] & ctx_out[o][ctx_chan[o]] < QDEPTH then
    return false;
  endif;
  return true;
end;

-- the lowest idle context takes the head of the walk queue
function loads(c: Context): boolean;
begin
  if spine_in_reset() | walk_count = 0 | !isundefined(ctx_slot[c]) then
    return false;
  endif;
  return forall i: Context do i >= c | !isundefined(ctx_slot[i]) endforall;
end;

function needs_channel(c: Context): boolean;
begin
  if loads(c) then
    return length[walk[0]] > 0;
  endif;
  return sends(c) & ctx_left[c] > 1;
end;

function can_accept(): boolean;
begin
  return !quiesce & !spine_in_reset() & exists s: Slot do !allocated[s] endexists;
end;

function stage_holds(s: Slot): boolean;
begin
  return exists ch: Channel do
      holds(lane[ch], s) | holds(bank[ch], s) | holds(part_in[ch], s)
    | count[ch][s] != 0 | holds(pick[ch], s) | holds(output[ch], s)
    | (!isundefined(issue[ch]) & issue[ch] = s)
    | (!isundefined(spine_issue[ch]) & spine_issue[ch] = s)
  endexists;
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
  reset_bank := false;
  reset_part := false;
  quiesce := false;
  undefine length;
  undefine intake;
  undefine walk;
  walk_count := 0;
  undefine ctx_slot;
  undefine ctx_left;
  undefine ctx_seq;
  undefine ctx_chan;
  undefine ctx_out;
  undefine ctx_older;
  undefine timer;
  undefine lane;
  undefine bank;
  undefine part_in;
  undefine alloc_out;
  undefine alloc_bank;
  undefine alloc_in;
  undefine queue;
  undefine pick;
  undefine output;
  undefine issue;
  undefine spine_issue;
  undefine sent;
  undefine left;
  undefine last_seq;
  undefine intake_older;
  for s: Slot do
    allocated[s] := false;
    generated[s] := false;
    slot_busy[s] := false;
    spine_busy[s] := false;
  endfor;
  for ch: Channel do
    credit_in[ch] := false;
    credit_count[ch] := 0;
    credit_ok[ch] := true;
    held[ch] := 0;
    for s: Slot do
      count[ch][s] := 0;
    endfor;
  endfor;
end;
endruleset;


rule "stop traffic"
  !quiesce
==>
begin
  quiesce := true;
end;


-- desc: 0 offers nothing, d > 0 offers a descriptor of d-1 sectors
-- next: channel of the sector a context produces at this edge
ruleset desc: 0..MAX_SECTORS+1; reset: boolean; credit0: boolean; credit1: boolean;
        next0: Channel do
rule "clock"
    (desc = 0 | can_accept())
  & (!reset | !quiesce & !spine_in_reset())
  & (quiesce ? credit0 = (held[0] > 0) : !credit0 | held[0] > 0)
  & (quiesce ? credit1 = (held[1] > 0) : !credit1 | held[1] > 0)
  & (next0 = 0 | !quiesce & needs_channel(0))
==>
var
  part_reset: boolean;
  core_reset: boolean;
  busy_before: array [Slot] of boolean;
  issue_before: array [Channel] of Slot;
  count_before: array [Channel] of array [Slot] of Depth;
  allocated_before: array [Slot] of boolean;
  sending: array [Context] of boolean;
  loading: Context;
  picked: array [Channel] of boolean;
  winner: Slot;
  selected: 0..SLOTS;
  retired: boolean;
  credit: array [Channel] of boolean;
  next: array [Context] of Channel;
  request: Request;
  s: Slot;
  ch: Channel;
  n: Depth;
begin
  part_reset := reset_part;
  core_reset := spine_in_reset();
  busy_before := slot_busy;
  issue_before := issue;
  count_before := count;
  allocated_before := allocated;
  credit[0] := credit0;
  credit[1] := credit1;
  next[0] := next0;
  for c: Context do
    sending[c] := sends(c);
  endfor;
  for k: Context do
    if loads(k) then
      loading := k;
    endif;
  endfor;

  -- The allocate in the partition input register rewrites the slot's age
  -- pairs at this edge, which is only safe while nothing of the slot's last
  -- owner is left in the pipeline.
  if !isundefined(alloc_in) then
    if stage_holds(alloc_in) then
      error "age matrix reorders a slot that still has a request or event in flight";
    endif;
  endif;

  -- crossbar takes the output and returns credits
  for c: Channel do
    if credit[c] then
      held[c] := held[c] - 1;
    endif;
    if valid(output[c]) then
      request := output[c];
      s := request.slot;
      if !request.orphan then
        if isundefined(sent[s]) then
          error "request leaves for a slot that is not allocated";
        endif;
        if request.seq >= sent[s] then
          error "request leaves before it was sent";
        endif;
        if !isundefined(last_seq[s][c]) then
          if request.seq <= last_seq[s][c] then
            error "request leaves out of walk order or twice";
          endif;
        endif;
        last_seq[s][c] := request.seq;
        left[s] := left[s] + 1;
      endif;
      if held[c] = CREDIT_LIMIT then
        error "crossbar receives more requests than the credit limit";
      endif;
      held[c] := held[c] + 1;
    endif;
  endfor;

  -- pick: oldest ready slot while credit is available
  -- The pair bits never select two slots. With no select line the chosen
  -- slot would be slot 0, whether or not it has a request.
  for c: Channel do
    picked[c] := false;
    output[c] := pick[c];
    undefine pick[c];
    undefine issue[c];
    if !part_reset & credit_ok[c] & exists i: Slot do count[c][i] != 0 endexists then
      selected := 0;
      winner := 0;
      for i: Slot do
        if count[c][i] != 0
           & !exists j: Slot do count[c][j] != 0 & is_older(j, i) endexists then
          selected := selected + 1;
          winner := i;
        endif;
      endfor;
      if selected = 0 then
        error "pick chooses a slot that has no request";
      endif;
      if !holds(queue[c][winner][0], winner) then
        error "pick reads an empty entry or another slot's entry";
      endif;

      -- Requests of dropped descriptors have no allocation order to keep.
      if !queue[c][winner][0].orphan then
        for r: Slot do
          if r != winner & count[c][r] != 0 then
            if intake_older[r][winner] then
              error "pick passes over a slot allocated earlier";
            endif;
          endif;
        endfor;
      endif;

      picked[c] := true;
      pick[c] := queue[c][winner][0];
      issue[c] := winner;
      for e: Entry do
        if e < QDEPTH - 1 then
          queue[c][winner][e] := queue[c][winner][e + 1];
        else
          undefine queue[c][winner][e];
        endif;
      endfor;
      count[c][winner] := count[c][winner] - 1;
    endif;
  endfor;

  -- credit counter keeps counting through a core reset
  for c: Channel do
    if credit_in[c] then
      if credit_count[c] = 0 then
        error "credit returned with nothing outstanding";
      endif;
      credit_count[c] := credit_count[c] - 1;
    endif;
    if picked[c] then
      credit_count[c] := credit_count[c] + 1;
    endif;
    if credit_count[c] > CREDIT_LIMIT then
      error "credit counter above the limit";
    endif;
    credit_in[c] := credit[c];
    credit_ok[c] := credit_count[c] < CREDIT_LIMIT;
  endfor;

  -- queue write
  for c: Channel do
    if valid(part_in[c]) & !part_reset then
      s := part_in[c].slot;
      if count_before[c][s] = QDEPTH then
        error "queue write over an entry that still holds a request";
      endif;
      n := count[c][s];
      queue[c][s][n] := part_in[c];
      count[c][s] := n + 1;
    endif;
  endfor;

  -- slot busy follows the counts of the previous cycle
  for i: Slot do
    slot_busy[i] := !part_reset & exists c: Channel do count_before[c][i] != 0 endexists;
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

  -- partition input registers
  part_in := bank;
  if isundefined(alloc_bank) then undefine alloc_in; else alloc_in := alloc_bank; endif;

  -- core reset inside the partition clears the queues only
  if part_reset then
    undefine queue;
    for i: Slot do
      for c: Channel do
        count[c][i] := 0;
      endfor;
    endfor;
  endif;

  -- spine bank registers
  bank := lane;
  undefine lane;
  if isundefined(alloc_out) then undefine alloc_bank; else alloc_bank := alloc_out; endif;
  undefine alloc_out;

  if core_reset then
    -- Requests left in the partition belong to dropped descriptors. They
    -- still leave and take credits, so they are marked and only counted.
    for c: Channel do
      if valid(part_in[c]) then part_in[c].orphan := true; endif;
      if valid(pick[c]) then pick[c].orphan := true; endif;
      if valid(output[c]) then output[c].orphan := true; endif;
      for i: Slot do
        for e: Entry do
          if valid(queue[c][i][e]) then queue[c][i][e].orphan := true; endif;
        endfor;
      endfor;
    endfor;
    undefine bank;
    undefine alloc_bank;
    undefine spine_issue;
    undefine length;
    undefine intake;
    undefine walk;
    walk_count := 0;
    undefine ctx_slot;
    undefine ctx_left;
    undefine ctx_seq;
    undefine ctx_chan;
    undefine ctx_out;
    undefine ctx_older;
    undefine timer;
    undefine sent;
    undefine left;
    undefine last_seq;
    undefine intake_older;
    for i: Slot do
      allocated[i] := false;
      generated[i] := false;
      spine_busy[i] := false;
    endfor;
  else
    -- retire: lowest generated slot that no partition reports busy
    retired := false;
    for i: Slot do
      if !retired & generated[i] & !spine_busy[i] then
        if !allocated[i] then
          error "retire of a free slot";
        endif;
        if sent[i] != length[i] | left[i] != sent[i] then
          error "retire before the slot's last request left";
        endif;
        retired := true;
        allocated[i] := false;
        generated[i] := false;
        undefine length[i];
        undefine sent[i];
        undefine left[i];
        undefine last_seq[i];
        for j: Slot do
          undefine intake_older[i][j];
          undefine intake_older[j][i];
        endfor;
      endif;
    endfor;

    -- retire delay line
    for i: Slot do
      if !isundefined(timer[i]) then
        if timer[i] = 1 then
          undefine timer[i];
          generated[i] := true;
        else
          timer[i] := timer[i] - 1;
        endif;
      endif;
    endfor;

    -- issue events from the spine's bank register
    for c: Channel do
      if !isundefined(spine_issue[c]) then
        s := spine_issue[c];
        for k: Context do
          if !isundefined(ctx_slot[k]) then
            if ctx_slot[k] = s then
              if ctx_out[k][c] = 0 then
                error "issue event with no request outstanding";
              endif;
              ctx_out[k][c] := ctx_out[k][c] - 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;
    spine_issue := issue_before;
    spine_busy := busy_before;

    -- sends
    for k: Context do
      if sending[k] then
        s := ctx_slot[k];
        ch := ctx_chan[k];
        request.slot := s;
        request.seq := ctx_seq[k];
        request.orphan := false;
        if valid(lane[ch]) then
          error "two lanes on one channel";
        endif;
        lane[ch] := request;
        if sent[s] != ctx_seq[k] then
          error "sector sent out of walk order";
        endif;
        sent[s] := sent[s] + 1;
        ctx_out[k][ch] := ctx_out[k][ch] + 1;
        ctx_left[k] := ctx_left[k] - 1;
        if ctx_left[k] = 0 then
          timer[s] := RETIRE_DELAY;
          undefine ctx_slot[k];
          undefine ctx_left[k];
          undefine ctx_seq[k];
          undefine ctx_chan[k];
          undefine ctx_out[k];
          if !isundefined(ctx_slot[other(k)]) then
            ctx_older := other(k);
          else
            undefine ctx_older;
          endif;
        else
          ctx_seq[k] := ctx_seq[k] + 1;
          ctx_chan[k] := next[k];
        endif;
      endif;
    endfor;

    -- context load from the walk queue
    if !isundefined(loading) then
      s := walk[0];
      for i: Slot do
        if i < walk_count - 1 then
          walk[i] := walk[i + 1];
        else
          undefine walk[i];
        endif;
      endfor;
      walk_count := walk_count - 1;
      for c: Channel do
        if !isundefined(spine_issue[c]) then
          if spine_issue[c] = s then
            error "issue event for a slot that a context is loading";
          endif;
        endif;
      endfor;
      if length[s] = 0 then
        timer[s] := RETIRE_DELAY;
      else
        ctx_slot[loading] := s;
        ctx_left[loading] := length[s];
        ctx_seq[loading] := 0;
        ctx_chan[loading] := next[loading];
        for c: Channel do
          ctx_out[loading][c] := 0;
        endfor;
        if !isundefined(ctx_slot[other(loading)]) then
          ctx_older := other(loading);
        else
          ctx_older := loading;
        endif;
      endif;
    endif;

    -- walk queue append, one cycle after the handshake
    if !isundefined(intake) then
      walk[walk_count] := intake;
      walk_count := walk_count + 1;
      undefine intake;
    endif;

    -- intake: lowest free slot
    if desc > 0 then
      for i: Slot do
        if isundefined(intake) & !allocated_before[i] then
          intake := i;
        endif;
      endfor;
      s := intake;
      if allocated[s] | stage_holds(s) | !isundefined(timer[s]) | generated[s] then
        error "slot reallocated while a request or event of its last owner is in flight";
      endif;
      for k: Context do
        if !isundefined(ctx_slot[k]) then
          if ctx_slot[k] = s then
            error "slot reallocated while a context walks it";
          endif;
        endif;
      endfor;
      for j: Slot do
        if allocated[j] then
          intake_older[j][s] := true;
          intake_older[s][j] := false;
        endif;
      endfor;
      allocated[s] := true;
      length[s] := desc - 1;
      alloc_out := s;
      sent[s] := 0;
      left[s] := 0;
    endif;
  endif;

  -- reset synchronisers and distribution
  reset_part := reset_bank;
  reset_bank := reset_spine;
  reset_spine := reset;
end;
endruleset;


invariant "crossbar within the credit limit"
  forall c: Channel do held[c] <= CREDIT_LIMIT endforall;

invariant "every counted request leaves or is credited"
  forall c: Channel do
    credit_count[c] = held[c]
      + (valid(pick[c]) ? 1 : 0)
      + (valid(output[c]) ? 1 : 0)
      + (credit_in[c] ? 1 : 0)
  endforall;

invariant "slot owned by one context at most"
  forall k: Context do
    isundefined(ctx_slot[k]) | isundefined(ctx_slot[other(k)]) | other(k) = k
    | ctx_slot[k] != ctx_slot[other(k)]
  endforall;

liveness "every slot retires once traffic stops"
  quiesce & forall s: Slot do !allocated[s] endforall
  & forall c: Channel do credit_count[c] = 0 endforall;
