-- sizes
const
  FLOWS: 3;
  QUEUE: 2;
  ROB: 4;
  TIMEOUT: 0;
  MARGIN: 1;

-- configurations, changed by model.mk for the hold and reorder runs
  TICKS: true;
  OTHER_BANKS: false;
  CHECK_DRAIN: false;

-- design choices, each one tested by a variant run
  HOLD_COUNTS_DISPATCH: true;
  SCAN_DROP: true;
  FORWARD: true;

type
  flow_t: 0..FLOWS-1;
  row_t: 0..1;
  way_t: 0..1;
  slot_t: 0..ROB-1;
  wait_t: 0..1;
  age_t: 0..TIMEOUT+MARGIN+1;
  input_t: 0..FLOWS+1;

  status_t: enum { EMPTY, VALID, AGED };
  entry_t: record
    status: status_t;
    key: flow_t;
    age: age_t;
  end;
  row_data_t: array [way_t] of entry_t;

  kind_t: enum { NO_OP, LOOKUP, SCAN };
  op_t: record
    kind: kind_t;
    flow: flow_t;
    row: row_t;
    age: wait_t;
    slot: slot_t;
    dropped: boolean;
  end;

  desc_t: record
    valid: boolean;
    flow: flow_t;
    age: wait_t;
    slot: slot_t;
  end;

  result_t: enum { NEW_FLOW, HIT, NOT_TRACKED };
  outcome_t: record
    data: row_data_t;
    result: result_t;
    took_expired: boolean;
  end;

  rob_t: enum { FREE, BANK_WAIT, OTHER_WAIT, DONE };

var
  -- front end
  hold: boolean;
  ready: boolean;
  ingress: desc_t;
  dispatch: desc_t;

  -- bank
  queue: array [0..QUEUE-1] of desc_t;
  used: 0..QUEUE;
  issue: op_t;
  read: op_t;
  compare: op_t;
  compare_data: row_data_t;
  late: op_t;
  late_data: row_data_t;
  sram: array [row_t] of row_data_t;
  scan_row: row_t;

  -- merge
  rob: array [slot_t] of rob_t;
  head: slot_t;
  tail: slot_t;
  count: 0..ROB;

-- other inputs of the cycle
const
  NO_DESC: FLOWS + 1;
  OTHER_BANK: FLOWS;

function row_of(f: flow_t): row_t;
begin
  if f = FLOWS - 1 then
    return 1;
  else
    return 0;
  endif;
end;

function live(e: entry_t; a: wait_t): boolean;
begin
  if e.status != VALID then
    return false;
  endif;
  if e.age < a then
    error "entry written by a later descriptor";
  endif;
  return e.age - a <= TIMEOUT;
end;

function same_entry(x: entry_t; y: entry_t): boolean;
begin
  if x.status != y.status then
    return false;
  endif;
  if x.status = EMPTY then
    return true;
  endif;
  if x.key != y.key then
    return false;
  endif;
  return x.status = AGED | x.age = y.age;
end;

function same_row(x: row_data_t; y: row_data_t): boolean;
begin
  return same_entry(x[0], y[0]) & same_entry(x[1], y[1]);
end;

function lookup(data: row_data_t; f: flow_t; a: wait_t): outcome_t;
var o: outcome_t;
var taken: 0..2;
begin
  o.data := data;
  o.took_expired := false;
  taken := 2;

  -- hit
  for w: way_t do
    if taken = 2 & live(data[w], a) & data[w].key = f then
      taken := w;
    endif;
  endfor;
  if taken != 2 then
    o.result := HIT;
    o.data[taken].age := a;
  else
    -- new flow in the lower free way
    for w: way_t do
      if taken = 2 & !live(data[w], a) then
        taken := w;
      endif;
    endfor;
    if taken != 2 then
      o.result := NEW_FLOW;
      o.took_expired := data[taken].status != EMPTY;
      o.data[taken].status := VALID;
      o.data[taken].key := f;
      o.data[taken].age := a;
    else
      o.result := NOT_TRACKED;
    endif;
  endif;

  -- other expired ways are marked aged
  for w: way_t do
    if w != taken & o.data[w].status = VALID & !live(o.data[w], a) then
      o.data[w].status := AGED;
      undefine o.data[w].age;
    endif;
  endfor;
  return o;
end;

function scan(data: row_data_t): row_data_t;
var d: row_data_t;
begin
  d := data;
  for w: way_t do
    if d[w].status = VALID & d[w].age > TIMEOUT + MARGIN then
      d[w].status := AGED;
      undefine d[w].age;
    endif;
  endfor;
  return d;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NO_OP;
end;

procedure clear_desc(var d: desc_t);
begin
  undefine d;
  d.valid := false;
end;

function lookup_op(d: desc_t): op_t;
var o: op_t;
begin
  undefine o;
  o.kind := LOOKUP;
  o.flow := d.flow;
  o.row := row_of(d.flow);
  o.age := d.age;
  o.slot := d.slot;
  return o;
end;

function waits_on(o: op_t; r: row_t; a: wait_t): boolean;
begin
  return o.kind = LOOKUP & o.row = r & o.age = a;
end;

function desc_waits_on(d: desc_t; r: row_t; a: wait_t): boolean;
begin
  return d.valid & row_of(d.flow) = r & d.age = a;
end;

-- a lookup of descriptor age a on row r has not written yet
function lookup_waiting(r: row_t; a: wait_t): boolean;
var found: boolean;
begin
  found := desc_waits_on(ingress, r, a) | desc_waits_on(dispatch, r, a)
    | waits_on(issue, r, a) | waits_on(read, r, a) | waits_on(compare, r, a);
  for i: 0..QUEUE-1 do
    if i < used then
      found := found | desc_waits_on(queue[i], r, a);
    endif;
  endfor;
  return found;
end;

function any_old_descriptor(): boolean;
var found: boolean;
begin
  found := false;
  for r: row_t do
    found := found | lookup_waiting(r, 1);
  endfor;
  return found;
end;

function oldest_bank_slot(): slot_t;
var s: slot_t;
begin
  s := head;
  for i: slot_t do
    if rob[s] != BANK_WAIT then
      s := (s + 1) % ROB;
    endif;
  endfor;
  return s;
end;

procedure age_entries(var data: row_data_t);
begin
  for w: way_t do
    if data[w].status = VALID & data[w].age < TIMEOUT + MARGIN + 1 then
      data[w].age := data[w].age + 1;
    endif;
  endfor;
end;

procedure age_op(var o: op_t);
begin
  if o.kind = LOOKUP then
    o.age := 1;
  endif;
end;

procedure age_desc(var d: desc_t);
begin
  if d.valid then
    d.age := 1;
  endif;
end;

procedure check_scan_write(r: row_t; before: row_data_t; after: row_data_t);
begin
  for w: way_t do
    if before[w].status = VALID & after[w].status = AGED then
      for a: wait_t do
        if lookup_waiting(r, a) & live(before[w], a) then
          error "scan aged an entry that a waiting descriptor finds live";
        endif;
      endfor;
    endif;
  endfor;
end;

startstate
begin
  hold := false;
  ready := true;
  clear_desc(ingress);
  clear_desc(dispatch);
  for i: 0..QUEUE-1 do
    clear_desc(queue[i]);
  endfor;
  used := 0;
  clear_op(issue);
  clear_op(read);
  clear_op(compare);
  undefine compare_data;
  clear_op(late);
  undefine late_data;
  for r: row_t do
    for w: way_t do
      undefine sram[r][w];
      sram[r][w].status := EMPTY;
    endfor;
  endfor;
  scan_row := 0;
  for s: slot_t do
    rob[s] := FREE;
  endfor;
  head := 0;
  tail := 0;
  count := 0;
end;

ruleset arriving: input_t; tick: boolean; other_done: boolean; scan_go: boolean do
rule "cycle"
  (ready | arriving = NO_DESC)
  & (OTHER_BANKS | arriving != OTHER_BANK)
  & (!tick | TICKS & !any_old_descriptor())
  & (!other_done | exists s: slot_t do rob[s] = OTHER_WAIT endexists)
==>
var old_sram: row_data_t;
var outcome: outcome_t;
var reference: outcome_t;
var scanned: row_data_t;
var wrote: boolean;
var written: row_data_t;
var present: boolean;
var can_issue: boolean;
var next_issue: op_t;
var next_read: op_t;
var next_compare: op_t;
var next_data: row_data_t;
var arrivals: 0..1;
var queue_used: 0..QUEUE;
var s: slot_t;
begin
  -- reorder buffer release and output
  if rob[head] = DONE then
    rob[head] := FREE;
    head := (head + 1) % ROB;
    count := count - 1;
  endif;

  -- result of another bank, oldest first
  if other_done then
    s := head;
    for i: slot_t do
      if rob[s] != OTHER_WAIT then
        s := (s + 1) % ROB;
      endif;
    endfor;
    rob[s] := DONE;
  endif;

  -- write slot
  queue_used := used;
  if compare.kind != NO_OP then
    old_sram := sram[compare.row];
  else
    undefine old_sram;
  endif;
  wrote := false;
  undefine written;
  if compare.kind = LOOKUP then
    outcome := lookup(compare_data, compare.flow, compare.age);
    reference := lookup(sram[compare.row], compare.flow, compare.age);
    if !same_row(outcome.data, reference.data) then
      error "lookup wrote a row that differs from the sequential reference";
    endif;
    if outcome.result != reference.result | outcome.took_expired != reference.took_expired then
      error "decision differs from the sequential reference";
    endif;
    if rob[compare.slot] != BANK_WAIT then
      error "result for a slot that does not wait for one";
    endif;
    if oldest_bank_slot() != compare.slot then
      error "lookups written out of acceptance order";
    endif;
    rob[compare.slot] := DONE;
    sram[compare.row] := outcome.data;
    wrote := true;
    written := outcome.data;
  elsif compare.kind = SCAN then
    scanned := scan(compare_data);
    if compare.dropped then
      if !SCAN_DROP then
        late := compare;
        late_data := scanned;
      endif;
    else
      if !same_row(scanned, scan(sram[compare.row])) then
        error "scan write restores an old image";
      endif;
      check_scan_write(compare.row, sram[compare.row], scanned);
      sram[compare.row] := scanned;
      wrote := true;
      written := scanned;
      scan_row := (scan_row + 1) % 2;
    endif;
  endif;

  -- read data register, with the forwarding mux
  next_compare := read;
  undefine next_data;
  if read.kind != NO_OP then
    if FORWARD & wrote & compare.row = read.row then
      next_data := written;
    elsif wrote & compare.row = read.row then
      next_data := old_sram;
    else
      next_data := sram[read.row];
    endif;
  endif;

  -- sram read
  next_read := issue;
  if issue.kind != NO_OP & (compare.kind = LOOKUP | compare.kind = SCAN & !compare.dropped) then
    error "read issued into an occupied write slot";
  endif;

  -- delayed scan write of the rejected plan, at the first idle port cycle
  if late.kind = SCAN & issue.kind = NO_OP & compare.kind = NO_OP then
    if !same_row(late_data, scan(sram[late.row])) then
      error "scan write restores an old image";
    endif;
    sram[late.row] := late_data;
    clear_op(late);
    undefine late_data;
  endif;

  -- queue, bypass and issue
  present := !hold & dispatch.valid;
  can_issue := read.kind != LOOKUP;
  clear_op(next_issue);
  if used > 0 then
    if can_issue then
      next_issue := lookup_op(queue[0]);
      for i: 0..QUEUE-1 do
        if i < QUEUE - 1 then
          queue[i] := queue[i + 1];
        else
          clear_desc(queue[i]);
        endif;
      endfor;
      used := used - 1;
    endif;
    if present then
      if used = QUEUE then
        error "bank queue overflow";
      endif;
      queue[used] := dispatch;
      used := used + 1;
    endif;
  elsif present then
    if can_issue then
      next_issue := lookup_op(dispatch);
    else
      queue[0] := dispatch;
      used := 1;
    endif;
  elsif scan_go & read.kind = NO_OP & issue.kind != SCAN & compare.kind != SCAN & late.kind = NO_OP then
    undefine next_issue;
    next_issue.kind := SCAN;
    next_issue.row := scan_row;
    next_issue.dropped := false;
  endif;
  if next_issue.kind = LOOKUP & next_compare.kind = SCAN then
    -- the lookup read takes the scan's write slot
    next_compare.dropped := true;
  endif;

  issue := next_issue;
  read := next_read;
  compare := next_compare;
  compare_data := next_data;

  -- front end, frozen by the hold
  if present then
    arrivals := 1;
  else
    arrivals := 0;
  endif;
  if !hold then
    dispatch := ingress;
    clear_desc(ingress);
  endif;
  if arriving != NO_DESC then
    if count = ROB then
      error "descriptor accepted with a full reorder buffer";
    endif;
    if arriving = OTHER_BANK then
      rob[tail] := OTHER_WAIT;
    else
      rob[tail] := BANK_WAIT;
      ingress.valid := true;
      ingress.flow := arriving;
      ingress.age := 0;
      ingress.slot := tail;
    endif;
    tail := (tail + 1) % ROB;
    count := count + 1;
  endif;

  -- flow time
  if tick then
    for r: row_t do
      age_entries(sram[r]);
    endfor;
    if compare.kind != NO_OP then
      age_entries(compare_data);
    endif;
    if late.kind != NO_OP then
      age_entries(late_data);
    endif;
    age_op(issue);
    age_op(read);
    age_op(compare);
    age_desc(ingress);
    age_desc(dispatch);
    for i: 0..QUEUE-1 do
      age_desc(queue[i]);
    endfor;
  endif;

  -- hold and desc_ready, registered
  if HOLD_COUNTS_DISPATCH then
    hold := dispatch.valid & queue_used + arrivals >= QUEUE;
  else
    hold := dispatch.valid & queue_used >= QUEUE;
  endif;
  ready := !hold & count < ROB;
end;
end;

liveness "drains"
  !CHECK_DRAIN
  | !ingress.valid & !dispatch.valid & used = 0 & issue.kind = NO_OP & read.kind = NO_OP
  & compare.kind = NO_OP & count = 0;

cover "forwarding to the next lookup"
  compare.kind = LOOKUP & read.kind = LOOKUP & compare.row = read.row;

cover "scan write dropped"
  compare.kind = SCAN & compare.dropped;

cover "queue full"
  used = QUEUE;

cover "hold raised"
  hold;

cover "both ways of row 0 valid"
  sram[0][0].status = VALID & sram[0][1].status = VALID;
