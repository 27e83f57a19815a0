const
  PLAN      : 0;                    -- lookup on an issued commit answers hit and is counted
  BASE      : 1;                    -- ... answers retry
  ECO       : 2;                    -- ... answers miss
  REVISION  : BASE;

  ENGINES   : 2;
  COUNT_MAX : 2;
  HOLD_MAX  : 2;                    -- counted hits one engine may hold

type
  engine_t : 0..ENGINES-1;
  count_t  : 0..COUNT_MAX;
  hold_t   : 0..HOLD_MAX;
  frame_t  : enum {SOURCE, DESTINATION};
  state_t  : enum {FREE, IN_FLIGHT, ISSUED};
  op_t     : enum {LOOKUP, RELEASE};
  answer_t : enum {MISS, HIT, RETRY};

  request_t : record
    full : boolean;
    op   : op_t;
  end;

  response_t : record
    full   : boolean;
    op     : op_t;
    answer : answer_t;
  end;

  engine_s : record
    held      : hold_t;             -- counted hits on the source frame
    reading   : boolean;            -- reading through the page table
    frame     : frame_t;            -- ... this frame
  end;

var
  -- TRACKER ENTRY OF THE PAGE
  state    : state_t;
  done     : boolean;
  failed   : boolean;
  count    : count_t;

  -- LANE
  working  : boolean;               -- the lane has the page and has not reported it

  -- PAGE TABLE AND ITS CLIENT
  mapping  : frame_t;
  reused   : boolean;               -- the source frame was handed out again
  table_readers : array [frame_t] of 0..ENGINES;

  -- ENGINES
  engine   : array [engine_t] of engine_s;

  -- CHANNELS, ONE SLOT EACH
  request  : array [engine_t] of request_t;
  response : array [engine_t] of response_t;
  done_msg : record full : boolean; failed : boolean; end;
  commit_msg : boolean;
  ack_msg  : boolean;

  -- GHOST
  retired  : boolean;               -- a failed page was retired and may be pushed again


function idle (i : engine_t) : boolean;
begin
  return !request[i].full & !response[i].full & !engine[i].reading;
end;

-- counted hits that engine i holds or has been sent
function counted (i : engine_t) : 0..HOLD_MAX+1;
begin
  return engine[i].held
         + (response[i].full & response[i].op = LOOKUP & response[i].answer = HIT ? 1 : 0);
end;

-- releases sent and not yet applied
function releasing (i : engine_t) : 0..1;
begin
  return request[i].full & request[i].op = RELEASE ? 1 : 0;
end;

function outstanding () : 0..ENGINES*(HOLD_MAX+2);
var n : 0..ENGINES*(HOLD_MAX+2);
begin
  n := 0;
  for i : engine_t do n := n + counted(i) + releasing(i); endfor;
  return n;
end;

procedure clear_entry ();
begin
  state := FREE;
  undefine done;
  undefine failed;
  undefine count;
end;


startstate
begin
  clear_entry();
  working := false;
  mapping := SOURCE;
  reused := false;
  for f : frame_t do table_readers[f] := 0; endfor;
  for i : engine_t do
    engine[i].held := 0;
    engine[i].reading := false;
    undefine engine[i].frame;
    request[i].full := false;
    undefine request[i].op;
    response[i].full := false;
    undefine response[i].op;
    undefine response[i].answer;
  endfor;
  done_msg.full := false;
  undefine done_msg.failed;
  commit_msg := false;
  ack_msg := false;
  retired := false;
end;


-- ENGINES

ruleset i : engine_t do

  rule "engine sends lookup"
    idle(i) & engine[i].held < HOLD_MAX
  ==>
  begin
    request[i].full := true;
    request[i].op := LOOKUP;
  end;

  rule "engine sends release"
    idle(i) & engine[i].held > 0
  ==>
  begin
    engine[i].held := engine[i].held - 1;
    request[i].full := true;
    request[i].op := RELEASE;
  end;

  rule "engine takes response"
    response[i].full
  ==>
  begin
    if response[i].op = RELEASE then
      if response[i].answer != HIT then error "release of a counted hit not counted"; endif;
    else
      switch response[i].answer
      case HIT:
        engine[i].held := engine[i].held + 1;
      case MISS:
        -- the page table client registers the reader with the mapping it hands out
        engine[i].reading := true;
        engine[i].frame := mapping;
        table_readers[mapping] := table_readers[mapping] + 1;
      case RETRY:
      endswitch;
    endif;
    response[i].full := false;
    undefine response[i].op;
    undefine response[i].answer;
  end;

  rule "engine ends a page-table read"
    engine[i].reading
  ==>
  begin
    table_readers[engine[i].frame] := table_readers[engine[i].frame] - 1;
    engine[i].reading := false;
    undefine engine[i].frame;
  end;

  -- TRACKER, PER REQUEST

  rule "tracker takes request"
    request[i].full & !response[i].full
  ==>
  var answer : answer_t;
  begin
    answer := MISS;
    if request[i].op = RELEASE then
      if state != FREE then
        if count > 0 then
          count := count - 1;
          answer := HIT;
        endif;
      endif;
    else
      switch state
      case FREE:
        answer := MISS;
      case IN_FLIGHT:
        if count < COUNT_MAX then
          count := count + 1;
          answer := HIT;
        else
          answer := RETRY;
        endif;
      case ISSUED:
        if REVISION = PLAN then
          if count < COUNT_MAX then
            count := count + 1;
            answer := HIT;
          else
            answer := RETRY;
          endif;
        elsif REVISION = BASE then
          answer := RETRY;
        else
          answer := MISS;
        endif;
      endswitch;
    endif;
    response[i].full := true;
    response[i].op := request[i].op;
    response[i].answer := answer;
    request[i].full := false;
    undefine request[i].op;
  end;

endruleset;


-- SOFTWARE AND LANE

rule "software pushes the page"
  state = FREE & mapping = SOURCE & !working
==>
begin
  state := IN_FLIGHT;
  done := false;
  failed := false;
  count := 0;
  working := true;
end;

ruleset bad : boolean do
  rule "lane reports the page"
    working & !done_msg.full
  ==>
  begin
    working := false;
    done_msg.full := true;
    done_msg.failed := bad;
  end;
endruleset;


-- TRACKER

rule "tracker takes done"
  done_msg.full
==>
begin
  if state != IN_FLIGHT then error "done for a page not in flight"; endif;
  if done then error "second done for a page"; endif;
  done := true;
  failed := done_msg.failed;
  done_msg.full := false;
  undefine done_msg.failed;
end;

rule "tracker issues the commit"
  state = IN_FLIGHT & done & !failed & count = 0
==>
begin
  state := ISSUED;
  commit_msg := true;
end;

rule "tracker retires the failed page"
  state = IN_FLIGHT & done & failed & count = 0
==>
begin
  clear_entry();
  retired := true;
end;

rule "tracker takes ack"
  ack_msg
==>
begin
  if state != ISSUED then error "ack without an issued commit"; endif;
  clear_entry();
  ack_msg := false;
end;


-- PAGE TABLE

rule "page table takes commit"
  commit_msg
==>
begin
  if mapping != SOURCE then error "second commit of a page"; endif;
  mapping := DESTINATION;
  commit_msg := false;
  ack_msg := true;
end;

rule "page-table client reuses the source frame"
  mapping = DESTINATION & state = FREE & !reused & table_readers[SOURCE] = 0
==>
begin
  reused := true;
end;


-- OWNERSHIP

invariant "no commit with a counted reader"
  state = ISSUED | mapping = DESTINATION -> forall i : engine_t do counted(i) = 0 endforall;

invariant "no page leaves the tracker with a counted reader"
  state = FREE -> forall i : engine_t do counted(i) = 0 endforall;

-- DATA

invariant "no reuse under a reader"
  reused -> forall i : engine_t do
              counted(i) = 0 & !(engine[i].reading & engine[i].frame = SOURCE)
            endforall;

invariant "count equals the counted hits"
  state != FREE -> count = outstanding();

-- REACHED CASES

cover "count saturates"
  exists i : engine_t do response[i].full & response[i].answer = RETRY endexists & state = IN_FLIGHT;

cover "lookup on an issued commit"
  state = ISSUED & exists i : engine_t do request[i].full & request[i].op = LOOKUP endexists;

cover "page-table read of the source during commit"
  state != IN_FLIGHT & exists i : engine_t do engine[i].reading & engine[i].frame = SOURCE endexists;

cover "source frame reused"
  reused;

cover "failed page pushed again"
  retired & state = IN_FLIGHT;

-- DEADLOCK

liveness "page settles"
  state = FREE & !working & !done_msg.full & !commit_msg & !ack_msg;
