const
  PLAN        : 0;                  -- lookups count on an issued commit, commit ignores compare
  BASE        : 1;                  -- issued or issuing commit answers retry
  ECO         : 2;                  -- issued commit answers miss, commit held for a lookup in compare
  REVISION    : BASE;

  PORTS       : 2;
  ENTRIES     : 2;
  PAGES       : 2;
  COUNT_MAX   : 1;
  DRAIN_LIMIT : 24;                 -- edges allowed for the drain check

type
  port_t   : 0..PORTS-1;
  entry_t  : 0..ENTRIES-1;
  page_t   : 0..PAGES-1;
  count_t  : 0..COUNT_MAX;
  reader_t : 0..PORTS;
  op_t     : enum {LOOKUP, RELEASE};

  -- request on one port: 0 idle, 1..PAGES lookup, PAGES+1..2*PAGES release
  choice_t  : 0..2*PAGES;
  choices_t : array [port_t] of choice_t;

  -- scheduler or lane event: 0 none, alloc per page, then done and done with error per entry
  event_t  : 0..PAGES+2*ENTRIES;

  request_t : record
    valid : boolean;
    op    : op_t;
    page  : page_t;
  end;

  -- The answer registers keep only what the engine acts on, a counted lookup and its page. The
  -- status encoding is not read back by the tracker.
  answer_t : record
    valid   : boolean;
    counted : boolean;
    page    : page_t;
  end;

  entry_s : record
    valid  : boolean;
    src    : page_t;
    done   : boolean;
    failed : boolean;
    issued : boolean;
    count  : count_t;
  end;

  port_s : record
    capture  : request_t;
    compared : answer_t;
    resolved : answer_t;
    answered : answer_t;
    held     : array [page_t] of boolean;   -- the engine on this port holds a counted hit
  end;

  tracker_s : record
    entry    : array [entry_t] of entry_s;
    pt_valid : boolean;
    pt_entry : entry_t;
    port     : array [port_t] of port_s;
    readers  : array [page_t] of reader_t;  -- counted hits not yet released
    lost     : boolean;                     -- a release of a counted hit was not counted
  end;

var
  s : tracker_s;


-- QUERIES

function matches (var t : tracker_s; p : port_t; e : entry_t; op : op_t) : boolean;
begin
  return t.port[p].capture.valid & t.port[p].capture.op = op & t.entry[e].valid
         & t.port[p].capture.page = t.entry[e].src;
end;

function present (var t : tracker_s; e : entry_t; op : op_t) : boolean;
begin
  return exists p : port_t do matches(t, p, e, op) endexists;
end;

function in_flight (var t : tracker_s; x : page_t) : boolean;
begin
  return exists e : entry_t do t.entry[e].valid & t.entry[e].src = x endexists;
end;

function counted_hit (var r : answer_t; x : page_t) : boolean;
begin
  return r.valid & r.counted & r.page = x;
end;

-- hits held or about to be seen by the engines, and releases not yet applied
function engine_readers (var t : tracker_s; x : page_t) : reader_t;
var n : reader_t;
begin
  n := 0;
  for p : port_t do
    if t.port[p].held[x] then n := n + 1; endif;
    if counted_hit(t.port[p].compared, x) then n := n + 1; endif;
    if counted_hit(t.port[p].resolved, x) then n := n + 1; endif;
    if counted_hit(t.port[p].answered, x) then n := n + 1; endif;
    if t.port[p].capture.valid & t.port[p].capture.op = RELEASE & t.port[p].capture.page = x then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- an engine holds at most one counted hit a page
function request_legal (var t : tracker_s; p : port_t; c : choice_t) : boolean;
var x : page_t;
begin
  if c = 0 then return true; endif;
  if c > PAGES then return t.port[p].held[c-1-PAGES]; endif;
  x := c - 1;
  return !t.port[p].held[x]
         & !(t.port[p].capture.valid & t.port[p].capture.op = LOOKUP & t.port[p].capture.page = x)
         & !counted_hit(t.port[p].compared, x) & !counted_hit(t.port[p].resolved, x)
         & !counted_hit(t.port[p].answered, x);
end;

function event_legal (var t : tracker_s; v : event_t) : boolean;
var e : entry_t;
begin
  if v = 0 then return true; endif;
  if v <= PAGES then
    return !in_flight(t, v-1) & exists f : entry_t do !t.entry[f].valid endexists;
  endif;
  e := (v-1-PAGES) % ENTRIES;
  return t.entry[e].valid & !t.entry[e].done;
end;

function commit_ready (var t : tracker_s; e : entry_t) : boolean;
begin
  return t.entry[e].valid & t.entry[e].done & !t.entry[e].failed & !t.entry[e].issued
         & t.entry[e].count = 0;
end;

function fail_ready (var t : tracker_s; e : entry_t) : boolean;
begin
  return t.entry[e].valid & t.entry[e].done & t.entry[e].failed & t.entry[e].count = 0;
end;

-- ownership rules, also checked as invariants
function owned (var t : tracker_s) : boolean;
begin
  return !t.lost
         & forall e : entry_t do
             t.entry[e].valid & t.entry[e].issued -> t.readers[t.entry[e].src] = 0
           endforall
         & forall x : page_t do !in_flight(t, x) -> t.readers[x] = 0 endforall;
end;

function empty (var t : tracker_s) : boolean;
begin
  return forall e : entry_t do !t.entry[e].valid endforall;
end;


-- CLEARING

procedure clear_request (var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_answer (var r : answer_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry (var r : entry_s);
begin
  undefine r;
  r.valid := false;
end;


-- CLOCK EDGE

procedure edge (var t : tracker_s; choice : choices_t; pt_ready : boolean; event : event_t);
var
  hit          : array [port_t] of boolean;
  counted      : array [port_t] of boolean;
  lookup       : array [entry_t] of boolean;
  count        : array [entry_t] of count_t;
  count_enable : array [entry_t] of boolean;
  have_commit  : boolean;
  commit       : entry_t;
  issue        : boolean;
  accept       : boolean;
  have_fail    : boolean;
  fail         : entry_t;
  retire       : boolean;
  free         : entry_t;
  x            : page_t;
  e            : entry_t;
begin
  -- engines sample the output registers
  for p : port_t do
    if t.port[p].answered.valid & t.port[p].answered.counted then
      t.port[p].held[t.port[p].answered.page] := true;
    endif;
  endfor;

  -- allocation takes the lowest entry free before this edge
  free := 0;
  while t.entry[free].valid & free < ENTRIES-1 do free := free + 1; endwhile;

  for f : entry_t do lookup[f] := present(t, f, LOOKUP); endfor;

  -- failed page first, both only into an empty page-table register
  have_fail := false;
  undefine fail;
  for f : entry_t do
    if !have_fail & fail_ready(t, f) then
      have_fail := true;
      fail := f;
    endif;
  endfor;
  retire := have_fail & !t.pt_valid;
  if retire then
    retire := !lookup[fail];
  endif;

  -- commit issue, lowest ready entry
  have_commit := false;
  undefine commit;
  for f : entry_t do
    if !have_commit & commit_ready(t, f) then
      have_commit := true;
      commit := f;
    endif;
  endfor;
  issue := have_commit & !t.pt_valid & !have_fail;
  if REVISION = ECO & issue then
    issue := !lookup[commit];
  endif;
  accept := t.pt_valid & pt_ready;

  -- lookups that may be counted
  for f : entry_t do
    count_enable[f] := t.entry[f].valid & (REVISION = PLAN | !t.entry[f].issued);
    if REVISION = BASE & issue & commit = f then
      count_enable[f] := false;
    endif;
  endfor;

  -- compare: releases first, then lookups, each in port order
  for p : port_t do
    hit[p] := false;
    counted[p] := false;
  endfor;
  for f : entry_t do
    undefine count[f];
    if t.entry[f].valid then
      count[f] := t.entry[f].count;
      x := t.entry[f].src;
      for p : port_t do
        if matches(t, p, f, RELEASE) & count[f] > 0 then
          count[f] := count[f] - 1;
          t.readers[x] := t.readers[x] - 1;
          hit[p] := true;
        endif;
      endfor;
      if lookup[f] & count_enable[f] then
        for p : port_t do
          if matches(t, p, f, LOOKUP) & count[f] < COUNT_MAX then
            count[f] := count[f] + 1;
            t.readers[x] := t.readers[x] + 1;
            counted[p] := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- answer pipeline
  for p : port_t do
    t.port[p].answered := t.port[p].resolved;
    t.port[p].resolved := t.port[p].compared;
    clear_answer(t.port[p].compared);
    if t.port[p].capture.valid then
      t.port[p].compared.valid := true;
      t.port[p].compared.counted := counted[p];
      if counted[p] then t.port[p].compared.page := t.port[p].capture.page; endif;
      if t.port[p].capture.op = RELEASE & !hit[p] then t.lost := true; endif;
    endif;
  endfor;

  -- capture
  for p : port_t do
    if choice[p] = 0 then
      clear_request(t.port[p].capture);
    elsif choice[p] <= PAGES then
      t.port[p].capture.valid := true;
      t.port[p].capture.op := LOOKUP;
      t.port[p].capture.page := choice[p] - 1;
    else
      t.port[p].capture.valid := true;
      t.port[p].capture.op := RELEASE;
      t.port[p].capture.page := choice[p] - 1 - PAGES;
      t.port[p].held[choice[p]-1-PAGES] := false;
    endif;
  endfor;

  -- entries
  for f : entry_t do
    if t.entry[f].valid then t.entry[f].count := count[f]; endif;
  endfor;

  if accept then
    clear_entry(t.entry[t.pt_entry]);
    t.pt_valid := false;
    undefine t.pt_entry;
  endif;

  if issue then
    t.entry[commit].issued := true;
    t.pt_valid := true;
    t.pt_entry := commit;
  endif;

  if retire then
    clear_entry(t.entry[fail]);
  endif;

  if event >= 1 & event <= PAGES then
    t.entry[free].valid := true;
    t.entry[free].src := event - 1;
    t.entry[free].done := false;
    t.entry[free].failed := false;
    t.entry[free].issued := false;
    t.entry[free].count := 0;
  elsif event > PAGES then
    e := (event-1-PAGES) % ENTRIES;
    t.entry[e].done := true;
    t.entry[e].failed := event > PAGES+ENTRIES;
  endif;
end;


-- DRAIN

-- Engines release what they hold, the lane finishes every page and pt_ready stays high. A drain
-- that runs into a broken ownership rule passes here, because that rule reports the same path.
function drains (var t : tracker_s) : boolean;
var
  u      : tracker_s;
  choice : choices_t;
  event  : event_t;
begin
  u := t;
  for i : 0..DRAIN_LIMIT do
    if empty(u) | !owned(u) then return true; endif;
    for p : port_t do
      choice[p] := 0;
      for x : page_t do
        if choice[p] = 0 & u.port[p].held[x] then choice[p] := PAGES + 1 + x; endif;
      endfor;
    endfor;
    event := 0;
    for f : entry_t do
      if event = 0 & u.entry[f].valid & !u.entry[f].done then event := PAGES + 1 + f; endif;
    endfor;
    edge(u, choice, true, event);
  endfor;
  return false;
end;


-- START

startstate
begin
  for e : entry_t do clear_entry(s.entry[e]); endfor;
  s.pt_valid := false;
  undefine s.pt_entry;
  for p : port_t do
    clear_request(s.port[p].capture);
    clear_answer(s.port[p].compared);
    clear_answer(s.port[p].resolved);
    clear_answer(s.port[p].answered);
    for x : page_t do s.port[p].held[x] := false; endfor;
  endfor;
  for x : page_t do s.readers[x] := 0; endfor;
  s.lost := false;
end;


-- RULES

-- pt_ready is only drawn while pt_valid is high, to avoid duplicate edges
ruleset choice0 : choice_t; choice1 : choice_t; pt_ready : boolean; event : event_t do
rule "edge"
  (s.pt_valid | !pt_ready)
  & request_legal(s, 0, choice0) & request_legal(s, 1, choice1) & event_legal(s, event)
==>
var choice : choices_t;
begin
  choice[0] := choice0;
  choice[1] := choice1;
  edge(s, choice, pt_ready, event);
end;
endruleset;


-- OWNERSHIP

invariant "no commit with a counted reader"
  forall e : entry_t do
    s.entry[e].valid & s.entry[e].issued -> s.readers[s.entry[e].src] = 0
  endforall;

invariant "no page leaves the tracker with a counted reader"
  forall x : page_t do !in_flight(s, x) -> s.readers[x] = 0 endforall;

invariant "every release of a counted hit is counted"
  !s.lost;

invariant "one entry per page"
  forall e : entry_t do forall f : entry_t do
    e != f & s.entry[e].valid & s.entry[f].valid -> s.entry[e].src != s.entry[f].src
  endforall endforall;

-- DATA

invariant "count equals the counted readers"
  forall e : entry_t do
    s.entry[e].valid -> s.entry[e].count = s.readers[s.entry[e].src]
  endforall;

invariant "engines account for every counted reader"
  forall x : page_t do s.readers[x] = engine_readers(s, x) endforall;

-- ORDER

invariant "page-table port holds the one issued entry"
  forall e : entry_t do
    (s.entry[e].valid & s.entry[e].issued) = (s.pt_valid & s.pt_entry = e)
  endforall;

-- DEADLOCK

invariant "tracker drains"
  drains(s);

-- REACHED CASES

cover "two lookups on one entry in one compare"
  exists e : entry_t do matches(s, 0, e, LOOKUP) & matches(s, 1, e, LOOKUP) endexists;

cover "lookup and release on one entry in one compare"
  exists e : entry_t do present(s, e, LOOKUP) & present(s, e, RELEASE) endexists;

cover "count saturates"
  exists e : entry_t do
    s.entry[e].valid & !s.entry[e].issued & s.entry[e].count = COUNT_MAX
    & present(s, e, LOOKUP) & !present(s, e, RELEASE)
  endexists;

cover "lookup on an issued commit"
  exists e : entry_t do s.entry[e].valid & s.entry[e].issued & present(s, e, LOOKUP) endexists;

cover "lookup in compare as its commit would issue"
  !s.pt_valid & commit_ready(s, 0) & present(s, 0, LOOKUP);

cover "failed page waits for a lookup in compare"
  fail_ready(s, 0) & present(s, 0, LOOKUP);

cover "failed page waits for the page-table register"
  s.pt_valid & fail_ready(s, 1);

cover "commit waits for a failed page"
  !s.pt_valid & fail_ready(s, 1) & commit_ready(s, 0);

cover "second commit waits for pt_ready"
  s.pt_valid & exists e : entry_t do commit_ready(s, e) endexists;
