const
  ENTRY_COUNT: 2;
  UQID_COUNT: 2;

  -- fault switches, all false in the checked model
  FAULT_DROP_SENDS_BEAT: false;
  FAULT_NO_GENERATION: false;

  -- a snoop report reaches the block before the next request on its index completes
  REPORT_LAG_BOUND: true;

type
  entry_t: scalarset(ENTRY_COUNT);
  uqid_t: scalarset(UQID_COUNT);
  gen_t: 0..1;
  lag_t: 0..2;

  plan_t: enum { PLAN_GO_PULL, PLAN_ERROR_GO_PULL, PLAN_GO_WRITEPULL, PLAN_FAST,
                 PLAN_GO_ERR_WRITEPULL, PLAN_DROP };
  opcode_t: enum { OP_WRITEPULL, OP_GO, OP_GO_WRITEPULL, OP_EXTCMP, OP_GO_WRITEPULL_DROP,
                   OP_FAST_GO_WRITEPULL, OP_GO_ERR_WRITEPULL };
  status_t: enum { STATUS_OK, STATUS_DROPPED, STATUS_BOGUS, STATUS_ERROR };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_ISSUED, ENGINE_WRITTEN };

  entry_state_t: record
    allocated: boolean;
    gen: gen_t;
    go: boolean;
    pulled: boolean;
    sent: boolean;
    dropped: boolean;
    ext_need: boolean;
    ext_done: boolean;
    snooped: boolean;
    err: boolean;
  end;

  pull_t: record
    valid: boolean;
    uqid: uqid_t;
  end;

  beat_t: record
    valid: boolean;
    index: entry_t;
    gen: gen_t;
    bogus: boolean;
  end;

  completion_t: record
    valid: boolean;
    status: status_t;
  end;

  engine_t: record
    state: engine_state_t;
    gen: gen_t;
  end;

  host_t: record
    plan: plan_t;
    go_sent: boolean;
    pull_sent: boolean;
    ext_sent: boolean;
  end;

  binding_t: record
    valid: boolean;
    index: entry_t;
    gen: gen_t;
  end;

  report_t: record
    valid: boolean;
    lag: lag_t;
  end;

  score_t: record
    report_seen: boolean;
    beat_issued: boolean;
    bogus_sent: boolean;
  end;

var
  -- block
  tracker: array [entry_t] of entry_state_t;
  line: array [entry_t] of gen_t;
  pulls: array [entry_t] of pull_t;
  completions: array [entry_t] of completion_t;

  -- links
  beats: array [uqid_t] of beat_t;
  reports: array [entry_t] of array [gen_t] of report_t;

  -- environment and scoreboard
  engine: array [entry_t] of engine_t;
  host: array [entry_t] of host_t;
  binding: array [uqid_t] of binding_t;
  score: array [entry_t] of score_t;

-- block

function ext_ready(e: entry_state_t): boolean;
begin
  return !e.ext_need | e.ext_done;
end;

procedure free_entry(i: entry_t);
var keep: gen_t;
begin
  keep := tracker[i].gen;
  clear tracker[i];
  tracker[i].gen := keep;
  undefine line[i];

  -- age the reports still in flight for this index
  for g: gen_t do
    if reports[i][g].valid & reports[i][g].lag < 2 then
      reports[i][g].lag := reports[i][g].lag + 1;
    endif;
  endfor;
end;

procedure try_complete(i: entry_t);
var status: status_t;
begin
  if tracker[i].allocated & tracker[i].go & (tracker[i].sent | tracker[i].dropped)
     & ext_ready(tracker[i]) then
    if tracker[i].err then
      status := STATUS_ERROR;
    elsif tracker[i].snooped & !tracker[i].dropped then
      status := STATUS_BOGUS;
    elsif tracker[i].dropped then
      status := STATUS_DROPPED;
    else
      status := STATUS_OK;
    endif;
    assert !completions[i].valid "second completion for one index";
    completions[i].valid := true;
    completions[i].status := status;
    free_entry(i);
  endif;
end;

procedure apply_response(i: entry_t; op: opcode_t; u: uqid_t; error_state: boolean);
var go, pull, drop, ext_need, ext_done, err: boolean;
begin
  go := op = OP_GO | op = OP_GO_WRITEPULL | op = OP_FAST_GO_WRITEPULL
        | op = OP_GO_ERR_WRITEPULL | op = OP_GO_WRITEPULL_DROP;
  pull := op = OP_WRITEPULL | op = OP_GO_WRITEPULL | op = OP_FAST_GO_WRITEPULL
          | op = OP_GO_ERR_WRITEPULL;
  drop := op = OP_GO_WRITEPULL_DROP;
  ext_need := op = OP_FAST_GO_WRITEPULL;
  ext_done := op = OP_EXTCMP;
  err := op = OP_GO_ERR_WRITEPULL | (op = OP_GO & error_state);

  -- a legal host never repeats, so every protocol error is a model failure
  assert !(go & tracker[i].go) "repeat go";
  assert !(pull & (tracker[i].pulled | tracker[i].dropped)) "repeat pull";
  assert !(drop & (tracker[i].pulled | tracker[i].dropped)) "repeat drop";
  assert !(ext_done & tracker[i].ext_done) "repeat ExtCmp";

  if go then tracker[i].go := true; endif;
  if pull then
    tracker[i].pulled := true;
    assert !pulls[i].valid "pull table already holds this index";
    pulls[i].valid := true;
    pulls[i].uqid := u;
  endif;
  if drop then tracker[i].dropped := true; endif;
  if ext_need then tracker[i].ext_need := true; endif;
  if ext_done then tracker[i].ext_done := true; endif;
  if err then tracker[i].err := true; endif;
  try_complete(i);
end;

procedure apply_report(i: entry_t; g: gen_t);
begin
  if FAULT_NO_GENERATION then
    if !tracker[i].sent then
      tracker[i].snooped := true;
    endif;
  elsif tracker[i].allocated then
    if g = tracker[i].gen & !tracker[i].sent then
      tracker[i].snooped := true;
    endif;
  else
    if g != tracker[i].gen then
      tracker[i].snooped := true;
    endif;
  endif;
end;

-- host side procedures

function pull_plan(p: plan_t): boolean;
begin
  return p = PLAN_GO_PULL | p = PLAN_ERROR_GO_PULL;
end;

function host_done(h: host_t): boolean;
begin
  return h.go_sent & (h.pull_sent | h.plan = PLAN_DROP)
         & (h.ext_sent | h.plan != PLAN_FAST);
end;

procedure host_send(i: entry_t; op: opcode_t; u: uqid_t; error_state: boolean);
begin
  if op = OP_WRITEPULL | op = OP_GO_WRITEPULL | op = OP_FAST_GO_WRITEPULL
     | op = OP_GO_ERR_WRITEPULL then
    binding[u].valid := true;
    binding[u].index := i;
    binding[u].gen := engine[i].gen;
  endif;
  apply_response(i, op, u, error_state);
end;

startstate
begin
  for i: entry_t do
    clear tracker[i];
    tracker[i].gen := 1;
    undefine line[i];
    clear pulls[i];
    undefine pulls[i].uqid;
    clear completions[i];
    undefine completions[i].status;
    engine[i].state := ENGINE_IDLE;
    engine[i].gen := 0;
    undefine host[i];
    clear score[i];
    for g: gen_t do
      clear reports[i][g];
      undefine reports[i][g].lag;
    endfor;
  endfor;
  for u: uqid_t do
    clear beats[u];
    undefine beats[u].index;
    undefine beats[u].gen;
    undefine beats[u].bogus;
    clear binding[u];
    undefine binding[u].index;
    undefine binding[u].gen;
  endfor;
end;

-- write-back engine

ruleset i: entry_t; p: plan_t do
  rule "engine issues a write, host picks its answer"
    engine[i].state = ENGINE_IDLE
  ==>
  begin
    engine[i].state := ENGINE_ISSUED;
    host[i].plan := p;
    host[i].go_sent := false;
    host[i].pull_sent := false;
    host[i].ext_sent := false;
    clear score[i];
  end;
end;

ruleset i: entry_t do
  rule "line reaches the block"
    engine[i].state = ENGINE_ISSUED
  ==>
  begin
    assert !tracker[i].allocated "write to an allocated entry";
    tracker[i].allocated := true;
    tracker[i].gen := engine[i].gen;
    line[i] := engine[i].gen;
    engine[i].state := ENGINE_WRITTEN;
    try_complete(i);
  end;
end;

ruleset i: entry_t do
  rule "engine takes a completion"
    completions[i].valid
  ==>
  var expected: status_t;
  begin
    assert engine[i].state = ENGINE_WRITTEN "completion the engine does not expect";
    assert host_done(host[i]) "completion before the host finished";
    assert score[i].beat_issued | host[i].plan = PLAN_DROP "completion without data";

    if host[i].plan = PLAN_GO_ERR_WRITEPULL | host[i].plan = PLAN_ERROR_GO_PULL then
      expected := STATUS_ERROR;
    elsif score[i].bogus_sent then
      expected := STATUS_BOGUS;
    elsif host[i].plan = PLAN_DROP then
      expected := STATUS_DROPPED;
    else
      expected := STATUS_OK;
    endif;
    assert completions[i].status = expected "wrong completion status";

    clear completions[i];
    undefine completions[i].status;
    engine[i].state := ENGINE_IDLE;
    engine[i].gen := 1 - engine[i].gen;
    undefine host[i];
    clear score[i];
  end;
end;

-- host responses

ruleset i: entry_t do
  rule "host sends GO"
    engine[i].state != ENGINE_IDLE & pull_plan(host[i].plan) & !host[i].go_sent
  ==>
  var u: uqid_t;
  begin
    undefine u;
    host[i].go_sent := true;
    apply_response(i, OP_GO, u, host[i].plan = PLAN_ERROR_GO_PULL);
  end;

  rule "host sends ExtCmp"
    engine[i].state != ENGINE_IDLE & host[i].plan = PLAN_FAST & !host[i].ext_sent
  ==>
  var u: uqid_t;
  begin
    undefine u;
    host[i].ext_sent := true;
    apply_response(i, OP_EXTCMP, u, false);
  end;
end;

ruleset i: entry_t; u: uqid_t do
  rule "host sends WritePull"
    engine[i].state != ENGINE_IDLE & pull_plan(host[i].plan) & !host[i].pull_sent
    & !binding[u].valid
  ==>
  begin
    host[i].pull_sent := true;
    host_send(i, OP_WRITEPULL, u, false);
  end;

  rule "host sends a combined GO and pull"
    engine[i].state != ENGINE_IDLE & !host[i].go_sent & !binding[u].valid
    & (host[i].plan = PLAN_GO_WRITEPULL | host[i].plan = PLAN_FAST
       | host[i].plan = PLAN_GO_ERR_WRITEPULL)
  ==>
  var op: opcode_t;
  begin
    host[i].go_sent := true;
    host[i].pull_sent := true;
    if host[i].plan = PLAN_GO_WRITEPULL then
      op := OP_GO_WRITEPULL;
    elsif host[i].plan = PLAN_FAST then
      op := OP_FAST_GO_WRITEPULL;
    else
      op := OP_GO_ERR_WRITEPULL;
    endif;
    host_send(i, op, u, false);
  end;

  -- the host names a UQID in the drop but waits for no data on it
  rule "host sends GO_WritePull_Drop"
    engine[i].state != ENGINE_IDLE & host[i].plan = PLAN_DROP & !host[i].go_sent
    & !binding[u].valid
  ==>
  begin
    host[i].go_sent := true;
    if FAULT_DROP_SENDS_BEAT then
      apply_response(i, OP_GO_WRITEPULL, u, false);
    else
      apply_response(i, OP_GO_WRITEPULL_DROP, u, false);
    endif;
  end;
end;

-- block issues a ready pull

ruleset i: entry_t do
  rule "block sends a beat"
    pulls[i].valid & tracker[i].allocated
  ==>
  var u: uqid_t;
  begin
    u := pulls[i].uqid;
    assert !score[i].beat_issued "second beat for one pull";
    assert host[i].plan != PLAN_DROP "beat after a drop";
    assert tracker[i].snooped = score[i].report_seen "bogus bit disagrees with the reports";
    assert !beats[u].valid "two beats in flight on one UQID";

    beats[u].valid := true;
    beats[u].index := i;
    beats[u].gen := line[i];
    beats[u].bogus := tracker[i].snooped;
    score[i].beat_issued := true;
    score[i].bogus_sent := tracker[i].snooped;

    clear pulls[i];
    undefine pulls[i].uqid;
    tracker[i].sent := true;
    try_complete(i);
  end;
end;

ruleset u: uqid_t do
  rule "host takes a beat"
    beats[u].valid
  ==>
  begin
    assert binding[u].valid "beat on a UQID the host does not wait on";
    assert beats[u].index = binding[u].index & beats[u].gen = binding[u].gen
      "beat carries another request's line";
    clear beats[u];
    undefine beats[u].index;
    undefine beats[u].gen;
    undefine beats[u].bogus;
    clear binding[u];
    undefine binding[u].index;
    undefine binding[u].gen;
  end;
end;

-- snoop reports from the coherence engine

ruleset i: entry_t do
  rule "snoop takes the line of the current request"
    engine[i].state != ENGINE_IDLE & !reports[i][engine[i].gen].valid
  ==>
  begin
    -- a report raised after the block freed the entry already counts as late
    reports[i][engine[i].gen].valid := true;
    reports[i][engine[i].gen].lag := completions[i].valid ? 1 : 0;
  end;
end;

ruleset i: entry_t; g: gen_t do
  rule "snoop report reaches the block"
    reports[i][g].valid
  ==>
  begin
    -- only a report raised during the request still open counts for its beat
    if reports[i][g].lag = 0 & engine[i].state != ENGINE_IDLE & engine[i].gen = g then
      score[i].report_seen := true;
    endif;
    apply_report(i, g);
    clear reports[i][g];
    undefine reports[i][g].lag;
  end;
end;

assume "report lag bound"
  !REPORT_LAG_BOUND | forall i: entry_t do forall g: gen_t do
    !reports[i][g].valid | reports[i][g].lag < 2 endforall endforall;

invariant "free entry holds no line"
  forall i: entry_t do tracker[i].allocated | isundefined(line[i]) endforall;

invariant "pull only for a pulled entry"
  forall i: entry_t do !pulls[i].valid | tracker[i].pulled endforall;

invariant "bound UQID is waited on by an open pull"
  forall u: uqid_t do !binding[u].valid
    | beats[u].valid
    | (pulls[binding[u].index].valid & pulls[binding[u].index].uqid = u)
  endforall;

liveness "every request completes"
  forall i: entry_t do engine[i].state = ENGINE_IDLE endforall;
