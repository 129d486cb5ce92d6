-- sizes and timing bounds
const
  TAKES: 3;
  RATIO: 10;
  CLEAR_RING_EDGES: 3;
  MAP_EDGES: 4;
  MIN_RING_RESET: 1;

-- design choices, each one tested by a variant run
  ACK_GUARD: true;
  GUARD_BOTH_STAGES: false;
  ARM_AFTER_CLEAR: true;
  CAPTURE_BEFORE_WITHDRAW: true;
  READY_SYNC_RESET_LOW: false;
  SETTLE_EDGE: true;

type
  take_t: 0..TAKES-1;
  bit_t: 0..1;
  kind_t: enum { RD_CTL, WR_CTL0, WR_CTL1, WR_MAP, WR_RO };
  msg_t: enum { M_NONE, M_OTHER, M_RD_CTL, M_WR_CTL0, M_WR_CTL1, M_WR_MAP, M_WR_RO };
  node_t: enum { N_IDLE, N_WAIT, N_RELEASE, N_RESP };
  core_t: enum { C_IDLE, C_SERVE, C_MAP, C_ACK };

  -- a handshake level, with the take it belongs to as a checker field
  line_t: record
    level: boolean;
    take: take_t;
  end;

  record_t: record
    served: 0..2;
    refused: boolean;
    clean: boolean;
    effect: boolean;
    result: bit_t;
  end;

var
  -- ring domain
  ring_rst: boolean;
  node: node_t;
  data_take: take_t;
  data_kind: kind_t;
  req: line_t;
  ack_s1: line_t;
  ack_s2: line_t;
  ready_s1: boolean;
  ready_s2: boolean;
  settled: boolean;
  resp_err: boolean;
  resp_data: bit_t;
  next_take: take_t;

  -- core domain
  core_rst: boolean;
  clearing: boolean;
  core_ready: boolean;
  armed: boolean;
  core: core_t;
  map_edges: 1..MAP_EDGES;
  core_take: take_t;
  core_kind: kind_t;
  ack: line_t;
  ans_err: boolean;
  ans_data: bit_t;
  ans_take: take_t;
  req_s1: line_t;
  req_s2: line_t;
  enable: bit_t;
  map_row: bit_t;

  -- checker state
  history: array [take_t] of record_t;
  core_edges: 0..RATIO;
  low_ring_edges: 0..CLEAR_RING_EDGES;
  calm: boolean;
  reset_edges: 1..MIN_RING_RESET;

function carries(l: line_t; t: take_t): boolean;
begin
  return l.level & l.take = t;
end;

function referenced(t: take_t): boolean;
begin
  return (node != N_IDLE & data_take = t)
    | carries(req, t) | carries(req_s1, t) | carries(req_s2, t)
    | (core != C_IDLE & core_take = t)
    | carries(ack, t) | carries(ack_s1, t) | carries(ack_s2, t);
end;

function request_kind(m: msg_t): kind_t;
begin
  switch m
  case M_RD_CTL: return RD_CTL;
  case M_WR_CTL0: return WR_CTL0;
  case M_WR_CTL1: return WR_CTL1;
  case M_WR_MAP: return WR_MAP;
  else return WR_RO;
  endswitch;
end;

function written(k: kind_t): bit_t;
begin
  switch k
  case WR_CTL1: return 1;
  case WR_MAP: return 1;
  else return 0;
  endswitch;
end;

-- forget what no signal or state refers to any more, so that equal
-- machines give equal states
procedure tidy();
begin
  for t: take_t do
    if !referenced(t) then
      undefine history[t];
    endif;
  endfor;

  if !isundefined(ans_take) then
    if !referenced(ans_take) then
      undefine ans_take;
    endif;
  endif;

  if node = N_IDLE & !isundefined(data_take) then
    if !carries(req, data_take) & !carries(req_s1, data_take) & !carries(req_s2, data_take) then
      undefine data_take;
      undefine data_kind;
    endif;
  endif;

  if node != N_RESP & node != N_RELEASE then
    undefine resp_err;
    undefine resp_data;
  endif;

  if core = C_IDLE then
    undefine core_take;
    undefine core_kind;
  endif;

  if core != C_MAP then
    undefine map_edges;
  endif;
end;

procedure drop_line(var l: line_t);
begin
  l.level := false;
  undefine l.take;
end;

-- core side, the access takes effect
procedure execute();
var t: take_t;
begin
  t := core_take;
  if isundefined(history[t].served) then
    error "core served a take the checker has forgotten";
  endif;
  if history[t].served != 0 then
    error "access served twice";
  endif;
  if history[t].refused then
    error "access served after it was refused";
  endif;
  if !history[t].clean then
    error "access served although a core reset began after it was taken";
  endif;
  history[t].served := 1;

  ans_err := false;
  switch core_kind
  case RD_CTL:
    ans_data := enable;
  case WR_CTL0:
    enable := 0;
    ans_data := 0;
  case WR_CTL1:
    enable := 1;
    ans_data := 1;
    history[t].effect := true;
  case WR_MAP:
    map_row := 1;
    ans_data := 1;
    history[t].effect := true;
  case WR_RO:
    ans_err := true;
    ans_data := 0;
  endswitch;
  history[t].result := ans_data;
end;

-- the answer registers are loaded, and ack rises only while the request is still seen
procedure answer(seen: line_t);
begin
  ans_take := core_take;
  if seen.level then
    if seen.take != core_take then
      error "request of another take when the answer is ready";
    endif;
    ack.level := true;
    ack.take := core_take;
    core := C_ACK;
  else
    core := C_IDLE;
  endif;
end;

procedure capture(t: take_t);
begin
  if isundefined(data_take) then
    error "core read the request registers while they hold no request";
  endif;
  if data_take != t then
    error "request registers hold another take than the request level";
  endif;
  core_take := t;
  core_kind := data_kind;
  core := C_SERVE;
end;

-- ring side, the answer leaves
procedure respond();
var t: take_t;
begin
  t := data_take;
  if resp_err then
    if history[t].effect then
      error "access refused with opcode 3 left an effect";
    endif;
    if resp_data != 0 then
      error "error response with data";
    endif;
  else
    if history[t].served != 1 then
      error "normal response for an access not served exactly once";
    endif;
    if resp_data != history[t].result then
      error "response data differ from the served result";
    endif;
    if history[t].effect then
      if data_kind = WR_MAP & map_row != 1 then
        error "copy-map write lost without a core reset";
      endif;
      if data_kind = WR_CTL1 & enable != 1 then
        error "enable write lost without a core reset";
      endif;
    endif;
  endif;
  node := N_RESP;
end;

procedure refuse();
begin
  history[data_take].refused := true;
  resp_err := true;
  resp_data := 0;
  node := N_RESP;
end;

startstate
begin
  ring_rst := true;
  node := N_IDLE;
  undefine data_take;
  undefine data_kind;
  drop_line(req);
  drop_line(ack_s1);
  drop_line(ack_s2);
  ready_s1 := false;
  ready_s2 := false;
  settled := false;
  undefine resp_err;
  undefine resp_data;
  next_take := 0;

  core_rst := true;
  clearing := true;
  core_ready := false;
  armed := false;
  core := C_IDLE;
  undefine map_edges;
  undefine core_take;
  undefine core_kind;
  drop_line(ack);
  undefine ans_err;
  undefine ans_data;
  undefine ans_take;
  drop_line(req_s1);
  drop_line(req_s2);
  enable := 0;
  map_row := 0;

  undefine history;
  core_edges := 0;
  low_ring_edges := 0;
  calm := false;
  reset_edges := MIN_RING_RESET;
end;

-- once calm, no reset asserts again, so every state must still reach rest
rule "calm"
  !calm & (!ring_rst | reset_edges = MIN_RING_RESET)
==>
begin
  calm := true;
end;

ruleset reset: boolean do
rule "core edge"
  !(calm & reset)
==>
var seen: line_t;
var was_ready: boolean;
var was_armed: boolean;
begin
  if core_edges < RATIO then
    core_edges := core_edges + 1;
  endif;

  -- the request synchronizer has no reset
  seen := req_s2;
  req_s2 := req_s1;
  req_s1 := req;
  was_ready := core_ready;
  was_armed := armed;

  if reset then
    if !core_rst then
      for t: take_t do
        if !isundefined(history[t].served) then
          history[t].effect := false;
          if history[t].served = 0 then
            history[t].clean := false;
          endif;
        endif;
      endfor;
    endif;
    if core_ready then
      low_ring_edges := 0;
    endif;

    core_rst := true;
    clearing := true;
    core_ready := false;
    armed := false;
    core := C_IDLE;
    drop_line(ack);
    enable := 0;
  else
    core_rst := false;

    -- a low counts only once the clear is done
    if !seen.level & (was_ready | (!ARM_AFTER_CLEAR & clearing)) then
      armed := true;
    endif;

    if clearing then
      map_row := 0;
      if low_ring_edges = CLEAR_RING_EDGES then
        clearing := false;
        core_ready := true;
      endif;
    endif;

    switch core
    case C_IDLE:
      if seen.level & was_armed then
        capture(seen.take);
      endif;
    case C_SERVE:
      if core_kind = WR_MAP then
        core := C_MAP;
        map_edges := 1;
      else
        execute();
        answer(seen);
      endif;
    case C_MAP:
      if map_edges = 1 then
        execute();
      endif;
      if map_edges = MAP_EDGES then
        answer(seen);
      else
        map_edges := map_edges + 1;
      endif;
    case C_ACK:
      if !seen.level then
        drop_line(ack);
        core := C_IDLE;
      elsif seen.take != ack.take then
        error "request of another take while acknowledging";
      endif;
    endswitch;
  endif;

  tidy();
end;
end;

ruleset reset: boolean; message: msg_t do
rule "ring edge"
  core_edges = RATIO & !(calm & reset) & (reset | !ring_rst | reset_edges = MIN_RING_RESET)
==>
var acked: line_t;
var ready: boolean;
var take: boolean;
var t: take_t;
begin
  core_edges := 0;
  if !core_ready & low_ring_edges < CLEAR_RING_EDGES then
    low_ring_edges := low_ring_edges + 1;
  endif;

  -- neither synchronizer is reset by the ring reset
  acked := ack_s2;
  ack_s2 := ack_s1;
  ack_s1 := ack;
  ready := ready_s2;
  ready_s2 := ready_s1;
  ready_s1 := core_ready;

  take := message != M_NONE & message != M_OTHER & node = N_IDLE
    & (!ACK_GUARD | !acked.level) & (!GUARD_BOTH_STAGES | !ack_s2.level)
    & (!SETTLE_EDGE | settled);

  if reset then
    -- messages are dropped and a taken request gets no response, but the
    -- request registers still load
    if !ring_rst then
      reset_edges := 1;
    elsif reset_edges < MIN_RING_RESET then
      reset_edges := reset_edges + 1;
    endif;
    ring_rst := true;
    settled := false;
    node := N_IDLE;
    drop_line(req);
    if take then
      undefine data_take;
      undefine data_kind;
    endif;
    if READY_SYNC_RESET_LOW then
      ready_s1 := false;
      ready_s2 := false;
    endif;
  else
    ring_rst := false;

    switch node
    case N_IDLE:
      if take then
        t := next_take;
        if referenced(t) then
          error "take number reused while still in flight";
        endif;
        data_take := t;
        data_kind := request_kind(message);
        next_take := (next_take + 1) % TAKES;
        history[t].served := 0;
        history[t].refused := false;
        history[t].clean := core_ready;
        history[t].effect := false;
        undefine history[t].result;
        if ready then
          req.level := true;
          req.take := t;
          node := N_WAIT;
        else
          refuse();
        endif;
      endif;
    case N_WAIT:
      if acked.level & (CAPTURE_BEFORE_WITHDRAW | ready) then
        if acked.take != data_take then
          error "acknowledge of another take";
        endif;
        if isundefined(ans_take) then
          error "answer registers hold no answer";
        endif;
        if ans_take != data_take then
          error "answer registers hold the answer of another take";
        endif;
        resp_err := ans_err;
        if ans_err then
          resp_data := 0;
        elsif data_kind = RD_CTL then
          resp_data := ans_data;
        else
          resp_data := written(data_kind);
        endif;
        drop_line(req);
        node := N_RELEASE;
      elsif !ready then
        -- withdrawn on core reset
        drop_line(req);
        history[data_take].refused := true;
        resp_err := true;
        resp_data := 0;
        node := N_RELEASE;
      endif;
    case N_RELEASE:
      if !acked.level then
        node := N_RESP;
      endif;
    case N_RESP:
      if message = M_NONE then
        respond();
        node := N_IDLE;
      endif;
    endswitch;
    settled := true;
  endif;

  tidy();
end;
end;

invariant "handshake levels carry their takes"
  (req.level -> !isundefined(req.take)) & (ack.level -> !isundefined(ack.take));

liveness "returns to rest once resets stop"
  !calm
  | (node = N_IDLE & core = C_IDLE & !ack.level & !req.level & ready_s2 & armed
     & !ring_rst & !core_rst);

-- reachability of the races
cover "refused after the core served it"
  node = N_RESP & resp_err & history[data_take].served = 1;

cover "normal response for a write that a core reset undid"
  node = N_RESP & !resp_err & data_kind = WR_CTL1 & !history[data_take].effect;

cover "core acknowledges a take that a ring reset dropped"
  core = C_ACK & ring_rst;

cover "idle node sees an acknowledge left from a dropped take"
  node = N_IDLE & ack_s2.level & !ring_rst;

cover "refused by the register rules"
  node = N_RESP & resp_err & data_kind = WR_RO & history[data_take].served = 1;

cover "copy-map write waiting for its result"
  core = C_MAP;
