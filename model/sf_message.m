-- SIZES
const
  MODULES: 2;
  SET_LINES: 2;        -- lines 0 and 1 share set 0 of bank 0
  LINES: 3;            -- line 2 is in bank 1
  BANKS: 2;
  WAYS: 1;
  REQ_CREDITS: 2;
  EVN_CREDITS: 1;
  MESH_RULE: true;     -- the mesh sends a re-request only after its notice was accepted

type
  Module: scalarset(MODULES);
  Line: 0 .. LINES - 1;
  Bank: 0 .. BANKS - 1;
  Way: 0 .. WAYS - 1;
  OpSlot: 0 .. REQ_CREDITS + EVN_CREDITS - 1;
  RspSlot: 0 .. REQ_CREDITS - 1;
  OpCount: 0 .. REQ_CREDITS + EVN_CREDITS;
  RspCount: 0 .. REQ_CREDITS;

  Holding: enum { I, S, E };
  EntryState: enum { INVALID, SHARED, EXCLUSIVE };
  Presence: array [Module] of boolean;

  Entry: record
    state: EntryState;
    tag: Line;
    presence: Presence;
  end;

  Op: record
    notice: boolean;
    module: Module;
    line: Line;
    excl: boolean;
  end;

  Response: record
    bank: Bank;
    module: Module;
    line: Line;
    excl: boolean;
    state: EntryState;
    presence: Presence;
    binv: boolean;
    binv_line: Line;
    binv_presence: Presence;
  end;

  Request: record
    active: boolean;
    in_router: boolean;
    line: Line;
    excl: boolean;
  end;

var
  -- MODULES AND ROUTER
  cache: array [Module] of array [Line] of Holding;
  request: array [Module] of Request;
  notice_in_router: array [Module] of array [Line] of boolean;
  req_credits: RspCount;
  evn_credits: 0 .. EVN_CREDITS;

  -- BANKS
  entry: array [Bank] of array [Way] of Entry;
  ops: array [Bank] of array [OpSlot] of Op;
  op_count: array [Bank] of OpCount;

  -- RESPONSE PATH
  east: array [RspSlot] of Response;
  east_count: RspCount;

-- HELPERS
function bank_of(l: Line): Bank;
begin
  if l >= SET_LINES then return 1; else return 0; endif;
end;

function holds_alone(p: Presence; m: Module): boolean;
begin
  for o: Module do
    if o != m & p[o] then return false; endif;
  endfor;
  return p[m];
end;

function covered(m: Module; l: Line): boolean;
begin
  for w: Way do
    alias e: entry[bank_of(l)][w] do
      if e.state != INVALID & e.tag = l & e.presence[m] then return true; endif;
    endalias;
  endfor;

  -- a flit not yet handled by the home agent still removes the module
  for i: RspSlot do
    if i < east_count then
      alias r: east[i] do
        if r.binv & r.binv_line = l & r.binv_presence[m] then return true; endif;
        if r.line = l & r.module != m & r.presence[m] & r.excl then return true; endif;
      endalias;
    endif;
  endfor;
  return false;
end;

function notice_queued(b: Bank; m: Module; l: Line): boolean;
begin
  for i: OpSlot do
    if i < op_count[b] & ops[b][i].notice & ops[b][i].module = m & ops[b][i].line = l then return true; endif;
  endfor;
  return false;
end;

function needs_victim(b: Bank; l: Line): boolean;
begin
  for w: Way do
    if entry[b][w].state = INVALID | entry[b][w].tag = l then return false; endif;
  endfor;
  return true;
end;

function queued(notice: boolean): OpCount;
var n: OpCount;
begin
  n := 0;
  for b: Bank do
    for i: OpSlot do
      if i < op_count[b] & ops[b][i].notice = notice then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

procedure remove_op(b: Bank; k: OpSlot);
begin
  for i: OpSlot do
    if i >= k & i < op_count[b] - 1 then ops[b][i] := ops[b][i + 1]; endif;
  endfor;
  op_count[b] := op_count[b] - 1;
  undefine ops[b][op_count[b]];
end;

procedure push_op(b: Bank; notice: boolean; m: Module; l: Line; x: boolean);
begin
  alias o: ops[b][op_count[b]] do
    o.notice := notice;
    o.module := m;
    o.line := l;
    if notice then undefine o.excl; else o.excl := x; endif;
  endalias;
  op_count[b] := op_count[b] + 1;
end;

procedure clear_way(var e: Entry);
begin
  e.state := INVALID;
  undefine e.tag;
  undefine e.presence;
end;

-- START
startstate
begin
  for m: Module do
    for l: Line do
      cache[m][l] := I;
      notice_in_router[m][l] := false;
    endfor;
    request[m].active := false;
    request[m].in_router := false;
    undefine request[m].line;
    undefine request[m].excl;
  endfor;
  req_credits := REQ_CREDITS;
  evn_credits := EVN_CREDITS;

  for b: Bank do
    for w: Way do
      clear_way(entry[b][w]);
    endfor;
    undefine ops[b];
    op_count[b] := 0;
  endfor;
  undefine east;
  east_count := 0;
end;

-- MODULES
ruleset m: Module; l: Line; x: boolean do
  rule "module requests"
    !request[m].active
    & (cache[m][l] = I | (cache[m][l] = S & x))
    & (!MESH_RULE | !notice_in_router[m][l])
  ==>
  begin
    request[m].active := true;
    request[m].in_router := true;
    request[m].line := l;
    request[m].excl := x;
  end;
endruleset;

ruleset m: Module; l: Line do
  rule "module evicts"
    cache[m][l] != I
    & !(request[m].active & request[m].line = l)
    & !notice_in_router[m][l]
  ==>
  begin
    cache[m][l] := I;
    notice_in_router[m][l] := true;
  end;
endruleset;

-- WEST LINKS
ruleset m: Module do
  rule "request link accepts"
    request[m].in_router & req_credits > 0
  ==>
  begin
    req_credits := req_credits - 1;
    request[m].in_router := false;
    push_op(bank_of(request[m].line), false, m, request[m].line, request[m].excl);
  end;
endruleset;

ruleset m: Module; l: Line do
  rule "notice link accepts"
    notice_in_router[m][l] & evn_credits > 0
  ==>
  begin
    evn_credits := evn_credits - 1;
    notice_in_router[m][l] := false;
    push_op(bank_of(l), true, m, l, false);
  end;
endruleset;

-- BANK ISSUE
-- Notices issue in arrival order, lookups too, and a lookup never passes an older notice of its line.
ruleset b: Bank; k: OpSlot do
  rule "bank issues notice"
    k < op_count[b] & ops[b][k].notice
    & forall i: OpSlot do i < k -> !ops[b][i].notice endforall
  ==>
  var hit: boolean;
  begin
    hit := false;
    alias o: ops[b][k] do
      for w: Way do
        alias e: entry[b][w] do
          if e.state != INVALID & e.tag = o.line then
            hit := true;
            e.presence[o.module] := false;
            if forall q: Module do !e.presence[q] endforall then clear_way(e); endif;
          endif;
        endalias;
      endfor;
    endalias;
    remove_op(b, k);
    evn_credits := evn_credits + 1;
  end;
endruleset;

ruleset b: Bank; k: OpSlot; v: Way do
  rule "bank issues lookup"
    k < op_count[b] & !ops[b][k].notice
    & forall i: OpSlot do
        i < k -> (ops[b][i].notice & ops[b][i].line != ops[b][k].line)
      endforall
    & (v = 0 | needs_victim(b, ops[b][k].line))
  ==>
  var hitway: Way;
      hit: boolean;
      freeway: Way;
      free: boolean;
      r: Response;
  begin
    alias o: ops[b][k] do
      hit := false;
      free := false;
      for w: Way do
        if entry[b][w].state != INVALID & entry[b][w].tag = o.line then hit := true; hitway := w; endif;
      endfor;
      for w: Way do
        if entry[b][w].state = INVALID & !free then free := true; freeway := w; endif;
      endfor;

      -- the victim way is a free choice, so every predictor outcome is covered
      if !hit & !free then
        r.binv := true;
        r.binv_line := entry[b][v].tag;
        r.binv_presence := entry[b][v].presence;
        clear_way(entry[b][v]);
        freeway := v;
      else
        r.binv := false;
        undefine r.binv_line;
        undefine r.binv_presence;
      endif;

      r.bank := b;
      r.module := o.module;
      r.line := o.line;
      r.excl := o.excl;
      if hit then
        alias e: entry[b][hitway] do
          r.state := e.state;
          r.presence := e.presence;
          if o.excl then
            for q: Module do e.presence[q] := false; endfor;
          endif;
          e.presence[o.module] := true;
          if o.excl | holds_alone(e.presence, o.module) then e.state := EXCLUSIVE; else e.state := SHARED; endif;
        endalias;
      else
        r.state := INVALID;
        for q: Module do r.presence[q] := false; endfor;
        alias e: entry[b][freeway] do
          e.tag := o.line;
          for q: Module do e.presence[q] := false; endfor;
          e.presence[o.module] := true;
          e.state := EXCLUSIVE;
        endalias;
      endif;
    endalias;

    remove_op(b, k);
    east[east_count] := r;
    east_count := east_count + 1;
  end;
endruleset;

-- HOME AGENT
-- The home agent finishes its snoops and the grant for one flit before it takes the next.
rule "home agent takes flit"
  east_count > 0
==>
var r: Response;
begin
  r := east[0];
  for i: RspSlot do
    if i < east_count - 1 then east[i] := east[i + 1]; endif;
  endfor;
  east_count := east_count - 1;
  undefine east[east_count];
  req_credits := req_credits + 1;

  -- back-invalidation
  if r.binv then
    for q: Module do
      if r.binv_presence[q] then cache[q][r.binv_line] := I; endif;
    endfor;
  endif;

  -- snoops of the reported presence
  for q: Module do
    if q != r.module & r.presence[q] then
      if r.excl then
        cache[q][r.line] := I;
      elsif r.state = EXCLUSIVE then
        assert cache[q][r.line] != S "downgrade of a shared copy";
        if cache[q][r.line] = E then cache[q][r.line] := S; endif;
      endif;
    endif;
  endfor;

  -- grant
  assert request[r.module].active & !request[r.module].in_router & request[r.module].line = r.line
    "grant without a request";
  if r.excl | forall q: Module do q = r.module | !r.presence[q] endforall then
    cache[r.module][r.line] := E;
  else
    cache[r.module][r.line] := S;
  endif;
  request[r.module].active := false;
  undefine request[r.module].line;
  undefine request[r.module].excl;
end;

-- PROPERTIES
invariant "presence covers every holder"
  forall m: Module do forall l: Line do
    cache[m][l] != I -> covered(m, l)
  endforall endforall;

invariant "at most one exclusive holder"
  forall m: Module do forall l: Line do
    cache[m][l] = E -> forall q: Module do q = m | cache[q][l] = I endforall
  endforall endforall;

invariant "one entry per line"
  forall b: Bank do forall w: Way do forall u: Way do
    (w != u & entry[b][w].state != INVALID & entry[b][u].state != INVALID) -> entry[b][w].tag != entry[b][u].tag
  endforall endforall endforall;

invariant "request credits account for every lookup"
  req_credits + queued(false) + east_count = REQ_CREDITS;

invariant "notice credits account for every notice"
  evn_credits + queued(true) = EVN_CREDITS;

liveness "every flit and notice drains"
  east_count = 0
  & forall b: Bank do op_count[b] = 0 endforall
  & forall m: Module do !request[m].active & forall l: Line do !notice_in_router[m][l] endforall endforall;
