-- SIZES
const
  MODULES: 1;
  LINES: 2;
  WAYS: 2;
  WB_DEPTH: 2;         -- smallest depth that lets two reads issue back to back
  REQ_CREDITS: 3;
  EVN_CREDITS: 1;
  RSP_SLOTS: 1;        -- top response queue of the bank and its response credits, fewer than REQ_CREDITS
  HA_CREDITS: 1;       -- most response credits the home agent keeps outstanding
  SEQ: 4;
  NOTICE_WAIT: 4;      -- lookups that may pass a waiting notice

type
  Module: scalarset(MODULES);
  Line: 0 .. LINES - 1;
  Way: 0 .. WAYS - 1;
  Seq: 0 .. SEQ - 1;
  Holding: enum { INVALID, SHARED, EXCLUSIVE };

  WayImage: record
    state: Holding;
    tag: Line;
    presence: array [Module] of boolean;
  end;

  SetImage: record
    way: array [Way] of WayImage;
    pointer: Way;
  end;

  Op: record
    valid: boolean;
    notice: boolean;
    module: Module;
    line: Line;
    excl: boolean;
    seq: Seq;
    before: SetImage;  -- the sequential shadow just before this operation
    image: SetImage;   -- B2 input from B1, B2 result in B3
  end;

  Lookup: record
    module: Module;
    line: Line;
    excl: boolean;
    notices_ahead: 0 .. EVN_CREDITS;
  end;

  Notice: record
    module: Module;
    line: Line;
  end;

var
  -- WEST AND BANK QUEUES
  req_credits: 0 .. REQ_CREDITS;
  evn_credits: 0 .. EVN_CREDITS;
  lookups: array [0 .. REQ_CREDITS - 1] of Lookup;
  lookup_count: 0 .. REQ_CREDITS;
  notices: array [0 .. EVN_CREDITS - 1] of Notice;
  notice_count: 0 .. EVN_CREDITS;
  passed: 0 .. NOTICE_WAIT;

  -- BANK PIPELINE
  rs_credits: 0 .. RSP_SLOTS;
  b1: Op;
  b2: Op;
  b3: Op;
  macro: SetImage;
  wb: array [0 .. WB_DEPTH - 1] of SetImage;
  wb_count: 0 .. WB_DEPTH;
  draining: boolean;   -- the oldest entry is being written into the macros
  issue_seq: Seq;
  shadow: SetImage;

  -- TOP RESPONSE PATH
  rsp_queue: array [0 .. RSP_SLOTS - 1] of Seq;
  rsp_count: 0 .. RSP_SLOTS;
  east: Seq;
  east_valid: boolean;
  ha_credits: 0 .. HA_CREDITS;
  withhold: boolean;   -- the home agent has stopped granting for good
  expect_seq: Seq;

-- SET OPERATIONS
procedure clear_way(var w: WayImage);
begin
  w.state := INVALID;
  undefine w.tag;
  undefine w.presence;
end;

function alone(w: WayImage; m: Module): boolean;
begin
  for q: Module do
    if q != m & w.presence[q] then return false; endif;
  endfor;
  return true;
end;

function apply(s: SetImage; notice: boolean; m: Module; l: Line; x: boolean): SetImage;
var r: SetImage;
    hit: boolean;
    h: Way;
    free: boolean;
    f: Way;
begin
  r := s;
  hit := false;
  for w: Way do
    if r.way[w].state != INVALID & r.way[w].tag = l then hit := true; h := w; endif;
  endfor;

  if notice then
    if hit then
      r.way[h].presence[m] := false;
      if forall q: Module do !r.way[h].presence[q] endforall then clear_way(r.way[h]); endif;
    endif;
    return r;
  endif;

  if !hit then
    free := false;
    for w: Way do
      if r.way[w].state = INVALID & !free then free := true; f := w; endif;
    endfor;
    if free then
      h := f;
    else
      h := r.pointer;
      r.pointer := (r.pointer + 1) % WAYS;
    endif;
    r.way[h].tag := l;
    for q: Module do r.way[h].presence[q] := false; endfor;
  endif;

  if x then
    for q: Module do r.way[h].presence[q] := false; endfor;
  endif;
  r.way[h].presence[m] := true;
  if x | alone(r.way[h], m) then r.way[h].state := EXCLUSIVE; else r.way[h].state := SHARED; endif;
  return r;
end;

function changes(s: SetImage; notice: boolean; m: Module; l: Line): boolean;
begin
  if !notice then return true; endif;
  for w: Way do
    if s.way[w].state != INVALID & s.way[w].tag = l & s.way[w].presence[m] then return true; endif;
  endfor;
  return false;
end;

-- PIPELINE HELPERS
function in_flight(): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  if b1.valid then n := n + 1; endif;
  if b2.valid then n := n + 1; endif;
  return n;
end;

function read_allowed(): boolean;
begin
  return WB_DEPTH - wb_count >= 1 + in_flight();
end;

function lookup_ready(): boolean;
begin
  if lookup_count = 0 | rs_credits = 0 then return false; endif;
  for i: 0 .. EVN_CREDITS - 1 do
    if i < lookups[0].notices_ahead & notices[i].line = lookups[0].line then return false; endif;
  endfor;
  return true;
end;

procedure clear_op(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure issue(notice: boolean; m: Module; l: Line; x: boolean);
begin
  b1.valid := true;
  b1.notice := notice;
  b1.module := m;
  b1.line := l;
  if notice then undefine b1.excl; else b1.excl := x; endif;
  undefine b1.image;
  b1.before := shadow;
  shadow := apply(shadow, notice, m, l, x);
  if notice then
    undefine b1.seq;
  else
    b1.seq := issue_seq;
    issue_seq := (issue_seq + 1) % SEQ;
  endif;
end;

-- START
startstate
begin
  req_credits := REQ_CREDITS;
  evn_credits := EVN_CREDITS;
  undefine lookups;
  lookup_count := 0;
  undefine notices;
  notice_count := 0;
  passed := 0;

  rs_credits := RSP_SLOTS;
  clear_op(b1);
  clear_op(b2);
  clear_op(b3);
  for w: Way do clear_way(macro.way[w]); endfor;
  macro.pointer := 0;
  undefine wb;
  wb_count := 0;
  draining := false;
  issue_seq := 0;
  shadow := macro;

  undefine rsp_queue;
  rsp_count := 0;
  undefine east;
  east_valid := false;
  ha_credits := 0;
  withhold := false;
  expect_seq := 0;
end;

-- HOME AGENT
rule "home agent stops granting"
  !withhold
==>
begin
  withhold := true;
end;

-- ONE MESH CYCLE
-- Arrivals in this cycle: a lookup (with its line, module and exclusive flag), a notice, a response credit.
ruleset lv: boolean; lm: Module; ll: Line; lx: boolean; nv: boolean; nm: Module; nl: Line; grant: boolean do
rule "cycle"
  (!lv | req_credits > 0)
  & (!nv | evn_credits > 0)
  & (!grant | (!withhold & ha_credits < HA_CREDITS))
==>
var take_lookup: boolean;
    take_notice: boolean;
    drain_now: boolean;
    next_b1: Op;
    next_b2: Op;
    next_b3: Op;
    seen: SetImage;
    result: SetImage;
    seq_out: Seq;
    rsp_out: boolean;
begin
  -- B0 issue
  take_lookup := false;
  take_notice := false;
  drain_now := false;
  if read_allowed() & notice_count > 0 & (passed = NOTICE_WAIT | !lookup_ready()) then
    take_notice := true;
  elsif read_allowed() & lookup_ready() then
    take_lookup := true;
  elsif wb_count > 0 & !draining then
    drain_now := true;
  endif;

  -- B3 response into the top queue
  rsp_out := b3.valid & !b3.notice;
  if rsp_out then seq_out := b3.seq; endif;

  -- B2 result, with the forward from the operation one cycle ahead
  clear_op(next_b3);
  if b2.valid then
    seen := b2.image;
    if b3.valid then seen := b3.image; endif;
    assert seen = b2.before "B2 sees a stale set";
    result := apply(seen, b2.notice, b2.module, b2.line, b2.excl);
    next_b3 := b2;
    next_b3.image := result;
    undefine next_b3.before;
  endif;

  -- B1 macro read and write-buffer forward
  clear_op(next_b2);
  if b1.valid then
    next_b2 := b1;
    if wb_count > 0 then next_b2.image := wb[wb_count - 1]; else next_b2.image := macro; endif;
  endif;

  -- macro write of the slot drained last cycle
  if draining then
    macro := wb[0];
    for i: 0 .. WB_DEPTH - 1 do if i < wb_count - 1 then wb[i] := wb[i + 1]; endif; endfor;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
    draining := false;
  endif;
  if drain_now then draining := true; endif;

  -- write-buffer insert at the end of B2
  if b2.valid then
    if changes(seen, b2.notice, b2.module, b2.line) then
      assert wb_count < WB_DEPTH "write buffer overflow";
      wb[wb_count] := result;
      wb_count := wb_count + 1;
    endif;
  endif;

  -- top queue, east register and pins
  if east_valid & ha_credits > 0 then
    assert east = expect_seq "response out of issue order";
    expect_seq := (expect_seq + 1) % SEQ;
    ha_credits := ha_credits - 1;
    req_credits := req_credits + 1;
    east_valid := false;
    undefine east;
  endif;
  if !east_valid & rsp_count > 0 then
    east := rsp_queue[0];
    east_valid := true;
    for i: 0 .. RSP_SLOTS - 1 do if i < rsp_count - 1 then rsp_queue[i] := rsp_queue[i + 1]; endif; endfor;
    rsp_count := rsp_count - 1;
    undefine rsp_queue[rsp_count];
    rs_credits := rs_credits + 1;
  endif;
  if rsp_out then
    assert rsp_count < RSP_SLOTS "top response queue overflow";
    rsp_queue[rsp_count] := seq_out;
    rsp_count := rsp_count + 1;
  endif;
  if grant then ha_credits := ha_credits + 1; endif;

  -- pipeline registers
  b3 := next_b3;
  b2 := next_b2;
  clear_op(b1);

  -- issue into B1
  if take_notice then
    issue(true, notices[0].module, notices[0].line, false);
    for i: 0 .. EVN_CREDITS - 1 do if i < notice_count - 1 then notices[i] := notices[i + 1]; endif; endfor;
    notice_count := notice_count - 1;
    undefine notices[notice_count];
    for i: 0 .. REQ_CREDITS - 1 do
      if i < lookup_count & lookups[i].notices_ahead > 0 then lookups[i].notices_ahead := lookups[i].notices_ahead - 1; endif;
    endfor;
    evn_credits := evn_credits + 1;
    passed := 0;
  elsif take_lookup then
    issue(false, lookups[0].module, lookups[0].line, lookups[0].excl);
    for i: 0 .. REQ_CREDITS - 1 do if i < lookup_count - 1 then lookups[i] := lookups[i + 1]; endif; endfor;
    lookup_count := lookup_count - 1;
    undefine lookups[lookup_count];
    rs_credits := rs_credits - 1;
    if notice_count > 0 then passed := passed + 1; endif;
  endif;

  -- west arrivals, notice first so that a lookup of the same cycle waits for it
  if nv then
    notices[notice_count].module := nm;
    notices[notice_count].line := nl;
    notice_count := notice_count + 1;
    evn_credits := evn_credits - 1;
  endif;
  if lv then
    lookups[lookup_count].module := lm;
    lookups[lookup_count].line := ll;
    lookups[lookup_count].excl := lx;
    lookups[lookup_count].notices_ahead := notice_count;
    lookup_count := lookup_count + 1;
    req_credits := req_credits - 1;
  endif;
end;
endruleset;

-- PROPERTIES
invariant "request credits account for every lookup"
  req_credits + lookup_count + rsp_count + (east_valid ? 1 : 0)
    + ((b1.valid & !b1.notice) ? 1 : 0) + ((b2.valid & !b2.notice) ? 1 : 0) + ((b3.valid & !b3.notice) ? 1 : 0)
    = REQ_CREDITS;

invariant "response credits account for the top queue"
  rs_credits + rsp_count
    + ((b1.valid & !b1.notice) ? 1 : 0) + ((b2.valid & !b2.notice) ? 1 : 0) + ((b3.valid & !b3.notice) ? 1 : 0)
    = RSP_SLOTS;

invariant "idle bank matches the shadow"
  (wb_count = 0 & !b1.valid & !b2.valid & !b3.valid) -> macro = shadow;

liveness "notices issue while the home agent withholds credits"
  notice_count = 0 & !b1.valid & !b2.valid & !b3.valid;

liveness "every lookup is answered"
  withhold | (lookup_count = 0 & rsp_count = 0 & !east_valid & !b1.valid & !b2.valid & !b3.valid);
