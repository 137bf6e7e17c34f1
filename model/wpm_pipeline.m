const
  ENTRY_COUNT: 2;
  USE_LIMIT: 2;

  -- reports and d2h_ready stalls are checked with one open request only
  OPEN_LIMIT: 1;
  SNOOP_REPORTS: true;
  D2H_STALLS: true;
  PULL_TABLE: 2;

  -- model entry 1 stands for index 2 (same bank as index 0) or for index 1
  SAME_BANK: true;
  CREDITS: 5;
  OUTPUT_QUEUE: 4;
  COMPLETION_QUEUE: 3;

  -- host UQIDs, taken lowest first
  UQIDS: 2;

  -- set where enough requests and UQIDs can fill the output queue, which arms the covers
  QUEUE_FILLS: false;

  -- the pull port writes back the snooped bit it read, so a report in the same cycle is lost
  SNOOP_SETTLED_AT_PULL: true;

  -- fault switches, all false in the checked model
  FAULT_NO_READY_COMPARE: false;
  FAULT_NO_TURN: false;
  FAULT_NO_HOLD: false;
  FAULT_WRITE_AT_HEAD: false;
  FAULT_LATE_COUNT: false;

type
  index_t: 0..ENTRY_COUNT - 1;
  write_choice_t: 0..ENTRY_COUNT;
  lane_choice_t: 0..2 * ENTRY_COUNT;
  snoop_choice_t: 0..2 * ENTRY_COUNT;
  gen_t: 0..1;
  age_t: 0..7;
  report_age_t: 0..2;
  uqid_id_t: 0..UQIDS - 1;
  uqid_count_t: 0..UQIDS;
  credit_count_t: 0..7;
  pull_slot_t: 0..PULL_TABLE - 1;
  pull_count_t: 0..PULL_TABLE;
  write_slot_t: 0..1;
  beat_slot_t: 0..OUTPUT_QUEUE - 1;
  beat_count_t: 0..OUTPUT_QUEUE;
  completion_slot_t: 0..COMPLETION_QUEUE - 1;
  completion_count_t: 0..COMPLETION_QUEUE;

  plan_t: enum { PLAN_GO_PULL, PLAN_GO_WRITEPULL, PLAN_DROP };
  opcode_t: enum { OP_GO, OP_WRITEPULL, OP_GO_WRITEPULL, OP_DROP };
  status_t: enum { STATUS_OK, STATUS_DROPPED, STATUS_BOGUS };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_ISSUED, ENGINE_WRITTEN };

  entry_state_t: record
    allocated: boolean;
    gen: gen_t;
    go: boolean;
    pulled: boolean;
    sent: boolean;
    dropped: boolean;
    snooped: boolean;
  end;

  header_t: record
    valid: boolean;
    index: index_t;
    opcode: opcode_t;
    uqid: uqid_id_t;
  end;

  report_t: record
    valid: boolean;
    index: index_t;
    gen: gen_t;
    stale: boolean;
  end;

  pull_t: record
    index: index_t;
    uqid: uqid_id_t;
    ready: boolean;
  end;

  slot_t: record
    index: index_t;
    line: gen_t;
  end;

  read_t: record
    valid: boolean;
    index: index_t;
    uqid: uqid_id_t;
    tag: gen_t;
    bogus: boolean;
  end;

  beat_t: record
    uqid: uqid_id_t;
    stalled: boolean;
    age: age_t;
  end;

  completion_t: record
    index: index_t;
    status: status_t;
  end;

  engine_t: record
    state: engine_state_t;
    gen: gen_t;
    uses: 0..USE_LIMIT;
  end;

  host_t: record
    plan: plan_t;
    go_sent: boolean;
    pull_sent: boolean;
  end;

  uqid_t: record
    busy: boolean;
    loaded: boolean;
    index: index_t;
    gen: gen_t;
    bogus: boolean;
  end;

  score_t: record
    reported: boolean;
    report_age: report_age_t;
    issued: boolean;
    bogus: boolean;
  end;

var
  -- tracker and line buffer
  tracker: array [index_t] of entry_state_t;
  line: array [index_t] of gen_t;

  -- write port, and the slot that the sram takes its line from
  write_ready: boolean;
  write_count: 0..2;
  write_head: write_slot_t;
  write_slots: array [write_slot_t] of slot_t;
  write_stage: read_t;
  write_line_slot: write_slot_t;
  turn_pull: boolean;

  -- response decode and snoop reports
  h2d_ready: boolean;
  skid: array [0..1] of header_t;
  decoded: array [0..1] of header_t;
  report_skid: report_t;
  report_stage: report_t;

  -- pull scheduler
  pull_count: pull_count_t;
  pulls: array [pull_slot_t] of pull_t;
  issue_stage: read_t;
  access_stage: read_t;
  data_stage: read_t;
  data_held: boolean;
  beat_count: beat_count_t;
  beat_valid: array [beat_slot_t] of boolean;
  beats: array [beat_slot_t] of beat_t;
  beat_write: beat_slot_t;
  beat_read: beat_slot_t;
  beat_taken: boolean;
  credit_count: credit_count_t;
  credit_ok: boolean;

  -- completion queue
  completion_count: completion_count_t;
  completions: array [completion_slot_t] of completion_t;
  completion_taken: boolean;

  -- environment and scoreboard
  engine: array [index_t] of engine_t;
  host: array [index_t] of host_t;
  uqid: array [uqid_id_t] of uqid_t;
  score: array [index_t] of score_t;
  stale_ok: array [index_t] of boolean;
  write_waits: 0..1;
  pull_waits: 0..1;

  -- inputs of the coming clock, chosen one interface at a time
  phase: 0..2;
  lane_input: array [0..1] of lane_choice_t;
  write_input: write_choice_t;
  snoop_input: snoop_choice_t;

-- procedures

function bank(i: index_t): gen_t;
begin
  if SAME_BANK then return 0; endif;
  return i % 2;
end;

function open_count(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for i: index_t do
    if engine[i].state != ENGINE_IDLE then n := n + 1; endif;
  endfor;
  return n;
end;

function header_pending(i: index_t): boolean;
begin
  for l: 0..1 do
    if skid[l].valid & skid[l].index = i then return true; endif;
    if decoded[l].valid & decoded[l].index = i then return true; endif;
  endfor;
  return false;
end;

function write_pending(i: index_t): boolean;
begin
  for k: write_slot_t do
    if k < write_count then
      if write_slots[(write_head + k) % 2].index = i then return true; endif;
    endif;
  endfor;
  return write_stage.valid & write_stage.index = i;
end;

function part_opcode(i: index_t; part: 0..1): opcode_t;
begin
  if part = 1 then return OP_WRITEPULL; endif;
  switch host[i].plan
    case PLAN_GO_PULL: return OP_GO;
    case PLAN_GO_WRITEPULL: return OP_GO_WRITEPULL;
  else
    return OP_DROP;
  endswitch;
end;

function carries_pull(op: opcode_t): boolean;
begin
  return op = OP_WRITEPULL | op = OP_GO_WRITEPULL;
end;

-- a host message part is legal once the engine issued the request
function part_legal(i: index_t; part: 0..1): boolean;
begin
  if engine[i].state = ENGINE_IDLE then return false; endif;
  if part = 0 then return !host[i].go_sent; endif;
  return host[i].plan = PLAN_GO_PULL & !host[i].pull_sent;
end;

function free_uqids(): uqid_count_t;
var n: uqid_count_t;
begin
  n := 0;
  for u: uqid_id_t do
    if !uqid[u].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_uqid(): uqid_id_t;
begin
  for u: uqid_id_t do
    if !uqid[u].busy then return u; endif;
  endfor;
  error "no free UQID";
end;

function lane_uqids(c: lane_choice_t): 0..1;
begin
  if carries_pull(part_opcode(c / 2, c % 2)) then return 1; endif;
  return 0;
end;

-- every pull sent needs a free UQID
function lane_legal(c0: lane_choice_t; c1: lane_choice_t): boolean;
begin
  if c0 = 2 * ENTRY_COUNT then return c1 = 2 * ENTRY_COUNT; endif;
  if !h2d_ready then return false; endif;
  if !part_legal(c0 / 2, c0 % 2) then return false; endif;
  if c1 = 2 * ENTRY_COUNT then return lane_uqids(c0) <= free_uqids(); endif;
  if c1 = c0 then return false; endif;
  if !part_legal(c1 / 2, c1 % 2) then return false; endif;
  return lane_uqids(c0) + lane_uqids(c1) <= free_uqids();
end;

function snoop_legal(c: snoop_choice_t): boolean;
var i: index_t; g: gen_t;
begin
  if c = 2 * ENTRY_COUNT then return true; endif;
  if !SNOOP_REPORTS then return false; endif;
  i := c / 2;
  g := c % 2;
  if engine[i].state != ENGINE_IDLE & g = engine[i].gen then
    return !score[i].reported;
  endif;
  -- a late report for the finished request only while the next one cannot yet complete
  return stale_ok[i] & g != engine[i].gen & engine[i].state != ENGINE_WRITTEN
         & !write_pending(i);
end;

function write_legal(w: write_choice_t): boolean;
begin
  if w = ENTRY_COUNT then return true; endif;
  return write_ready & engine[w].state = ENGINE_ISSUED & !write_pending(w);
end;

-- a transferred beat holds its credit for one more cycle
function beats_in_flight(): 0..OUTPUT_QUEUE + 4;
var n: 0..OUTPUT_QUEUE + 4;
begin
  n := beat_count;
  if issue_stage.valid then n := n + 1; endif;
  if access_stage.valid then n := n + 1; endif;
  if data_stage.valid then n := n + 1; endif;
  if beat_taken then n := n + 1; endif;
  return n;
end;

-- completion places claimed by pushes already on their way
function completion_claims(): 0..16;
var n: 0..16;
begin
  n := completion_count;
  if issue_stage.valid then n := n + 1; endif;
  if write_stage.valid then n := n + 1; endif;
  for l: 0..1 do
    if skid[l].valid then n := n + 1; endif;
    if decoded[l].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function pull_claims(): 0..8;
var n: 0..8;
begin
  n := pull_count;
  for l: 0..1 do
    if skid[l].valid & carries_pull(skid[l].opcode) then n := n + 1; endif;
    if decoded[l].valid & carries_pull(decoded[l].opcode) then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.index;
  undefine r.uqid;
  undefine r.tag;
  undefine r.bogus;
end;

procedure clear_header(var h: header_t);
begin
  h.valid := false;
  undefine h.index;
  undefine h.opcode;
  undefine h.uqid;
end;

procedure clear_report(var r: report_t);
begin
  r.valid := false;
  undefine r.index;
  undefine r.gen;
  undefine r.stale;
end;

-- tracker ports

procedure push_completion(i: index_t; status: status_t);
begin
  assert completion_count < COMPLETION_QUEUE "completion queue overflow";
  completions[completion_count].index := i;
  completions[completion_count].status := status;
  completion_count := completion_count + 1;
end;

procedure try_complete(i: index_t; var freed: array [index_t] of boolean);
var status: status_t;
begin
  if tracker[i].allocated & tracker[i].go & (tracker[i].sent | tracker[i].dropped) then
    if tracker[i].snooped & !tracker[i].dropped then
      status := STATUS_BOGUS;
    elsif tracker[i].dropped then
      status := STATUS_DROPPED;
    else
      status := STATUS_OK;
    endif;
    push_completion(i, status);
    clear tracker[i].allocated;
    clear tracker[i].go;
    clear tracker[i].pulled;
    clear tracker[i].sent;
    clear tracker[i].dropped;
    clear tracker[i].snooped;
    undefine line[i];
    freed[i] := true;

    assert !(report_skid.valid & report_skid.stale & report_skid.index = i)
      "late report outlived the next request";
    stale_ok[i] := false;
  endif;
end;

procedure push_pull(i: index_t; u: uqid_id_t);
begin
  assert pull_count < PULL_TABLE "pull table overflow";
  pulls[pull_count].index := i;
  pulls[pull_count].uqid := u;
  pulls[pull_count].ready := tracker[i].allocated;
  pull_count := pull_count + 1;
end;

procedure apply_header(h: header_t; var freed: array [index_t] of boolean);
var i: index_t;
begin
  i := h.index;
  switch h.opcode
    case OP_GO:
      assert !tracker[i].go "repeat go";
      tracker[i].go := true;
    case OP_WRITEPULL:
      assert !tracker[i].pulled & !tracker[i].dropped "repeat pull";
      tracker[i].pulled := true;
      push_pull(i, h.uqid);
    case OP_GO_WRITEPULL:
      assert !tracker[i].go & !tracker[i].pulled & !tracker[i].dropped "repeat go or pull";
      tracker[i].go := true;
      tracker[i].pulled := true;
      push_pull(i, h.uqid);
    case OP_DROP:
      assert !tracker[i].go & !tracker[i].pulled & !tracker[i].dropped "repeat drop";
      tracker[i].go := true;
      tracker[i].dropped := true;
  endswitch;
  try_complete(i, freed);
end;

-- line and bogus bit are checked where the beat enters the output queue, which keeps its order
procedure check_beat(b: read_t);
var u: uqid_id_t;
begin
  u := b.uqid;
  assert uqid[u].busy & !uqid[u].loaded "beat on a UQID the host does not wait on";
  assert b.index = uqid[u].index & b.tag = uqid[u].gen "beat carries another request's line";
  assert b.bogus = uqid[u].bogus "bogus bit breaks the snoop cutoff";
  uqid[u].loaded := true;
  undefine uqid[u].index;
  undefine uqid[u].gen;
  undefine uqid[u].bogus;
end;

procedure take_beat(b: beat_t);
var u: uqid_id_t;
begin
  u := b.uqid;
  assert uqid[u].busy & uqid[u].loaded "beat on a UQID the host does not wait on";
  uqid[u].busy := false;
  uqid[u].loaded := false;
end;

procedure take_completion(c: completion_t);
var i: index_t; expected: status_t;
begin
  i := c.index;
  assert engine[i].state = ENGINE_WRITTEN "completion the engine does not expect";
  assert host[i].go_sent & (host[i].pull_sent | host[i].plan = PLAN_DROP)
    "completion before the host finished";
  assert score[i].issued | host[i].plan = PLAN_DROP "completion without data";
  if host[i].plan = PLAN_DROP then
    expected := STATUS_DROPPED;
  elsif score[i].bogus then
    expected := STATUS_BOGUS;
  else
    expected := STATUS_OK;
  endif;
  assert c.status = expected "wrong completion status";

  engine[i].state := ENGINE_IDLE;
  engine[i].gen := 1 - engine[i].gen;
  undefine host[i];
  clear score[i];
  undefine score[i].report_age;
  undefine score[i].bogus;
  stale_ok[i] := true;
end;

startstate
begin
  for i: index_t do
    clear tracker[i];
    tracker[i].gen := 1;
    undefine line[i];
    engine[i].state := ENGINE_IDLE;
    engine[i].gen := 0;
    engine[i].uses := 0;
    undefine host[i];
    clear score[i];
    undefine score[i].report_age;
    undefine score[i].bogus;
    stale_ok[i] := false;
  endfor;
  for u: uqid_id_t do
    uqid[u].busy := false;
    uqid[u].loaded := false;
    undefine uqid[u].index;
    undefine uqid[u].gen;
    undefine uqid[u].bogus;
  endfor;

  write_ready := false;
  write_count := 0;
  write_head := 0;
  undefine write_slots;
  clear_read(write_stage);
  write_line_slot := 0;
  turn_pull := false;

  h2d_ready := false;
  for l: 0..1 do
    clear_header(skid[l]);
    clear_header(decoded[l]);
  endfor;
  clear_report(report_skid);
  clear_report(report_stage);

  pull_count := 0;
  undefine pulls;
  clear_read(issue_stage);
  clear_read(access_stage);
  clear_read(data_stage);
  data_held := false;
  beat_count := 0;
  for k: beat_slot_t do beat_valid[k] := false; endfor;
  undefine beats;
  beat_write := 0;
  beat_read := 0;
  beat_taken := false;
  credit_count := CREDITS;
  credit_ok := false;

  completion_count := 0;
  undefine completions;
  completion_taken := false;

  write_waits := 0;
  pull_waits := 0;

  phase := 0;
  undefine lane_input;
  undefine write_input;
  undefine snoop_input;
end;

-- write-back engine issues a request to the host between clocks

ruleset i: index_t; p: plan_t do
  rule "engine issues a write"
    phase = 0 & engine[i].state = ENGINE_IDLE & open_count() < OPEN_LIMIT
    & engine[i].uses < USE_LIMIT
  ==>
  begin
    engine[i].state := ENGINE_ISSUED;
    engine[i].uses := engine[i].uses + 1;
    host[i].plan := p;
    host[i].go_sent := false;
    host[i].pull_sent := false;
    clear score[i];
    undefine score[i].report_age;
    undefine score[i].bogus;
  end;
end;

-- one core clock

ruleset c0: lane_choice_t; c1: lane_choice_t do
  rule "drive the response lanes"
    phase = 0 & lane_legal(c0, c1)
  ==>
  begin
    lane_input[0] := c0;
    lane_input[1] := c1;
    phase := 1;
  end;
end;

ruleset w: write_choice_t; s: snoop_choice_t do
  rule "drive the write and snoop ports"
    phase = 1 & write_legal(w) & snoop_legal(s)
  ==>
  begin
    write_input := w;
    snoop_input := s;
    phase := 2;
  end;
end;

ruleset d2h_ready: boolean; cmp_ready: boolean do
  rule "clock"
    phase = 2 & (d2h_ready | D2H_STALLS)
  ==>
  var
    w: write_choice_t;
    c0, c1: lane_choice_t;
    s: snoop_choice_t;
    freed: array [index_t] of boolean;
    shown: beat_t;
    d2h_valid, d2h_transfer: boolean;
    cmp_valid, cmp_transfer: boolean;
    shown_completion: completion_t;
    claims: 0..16;
    credit_free, pull_place: boolean;
    write_wants, write_place, write_go: boolean;
    write_index: index_t;
    oldest, other: 0..PULL_TABLE;
    pick: 0..PULL_TABLE;
    contested: boolean;
    port: read_t;
    report: report_t;
    report_hit: boolean;
    pulled_pick: pull_t;
    new_skid: array [0..1] of header_t;
    new_report: report_t;
    hold: boolean;
    credits: credit_count_t;
    line_slot: slot_t;
    tail: write_slot_t;
    u: uqid_id_t;
    i: index_t;
    n: 0..PULL_TABLE;
  begin
    w := write_input;
    c0 := lane_input[0];
    c1 := lane_input[1];
    s := snoop_input;
    phase := 0;
    undefine write_input;
    undefine lane_input;
    undefine snoop_input;
    for k: index_t do freed[k] := false; endfor;

    -- d2h output stage, the entry at the read pointer
    d2h_valid := beat_valid[beat_read];
    if d2h_valid then shown := beats[beat_read]; endif;
    d2h_transfer := d2h_valid & d2h_ready;
    if d2h_transfer then
      take_beat(shown);

      -- its credit comes back in the next cycle
      if !shown.stalled then
        assert shown.age + 1 <= CREDITS "credit held longer than the credits cover at full rate";
      endif;
    endif;

    -- completion output stage
    if completion_taken then
      cmp_valid := completion_count >= 2;
      if cmp_valid then shown_completion := completions[1]; endif;
    else
      cmp_valid := completion_count >= 1;
      if cmp_valid then shown_completion := completions[0]; endif;
    endif;
    cmp_transfer := cmp_valid & cmp_ready;
    if cmp_transfer then take_completion(shown_completion); endif;

    -- arbitration: pull issue, write grant, completion places
    claims := completion_claims();
    if h2d_ready then claims := claims + 2; endif;
    credit_free := credit_ok;
    pull_place := claims + 1 <= COMPLETION_QUEUE;

    write_wants := write_count > 0;
    if write_wants then write_index := write_slots[write_head].index; endif;

    oldest := PULL_TABLE;
    other := PULL_TABLE;
    if credit_free & pull_place then
      for k: pull_slot_t do
        if k < pull_count then
          if pulls[k].ready then
            if oldest = PULL_TABLE then oldest := k; endif;
            if write_wants & other = PULL_TABLE then
              if bank(pulls[k].index) != bank(write_index) then other := k; endif;
            endif;
          endif;
        endif;
      endfor;
    endif;

    pick := PULL_TABLE;
    write_go := false;
    contested := false;
    if write_wants then
      write_place := claims + 1 <= COMPLETION_QUEUE;
    else
      write_place := false;
    endif;
    if write_wants & write_place then
      if other != PULL_TABLE then
        pick := other;
        write_go := claims + 2 <= COMPLETION_QUEUE;
      elsif oldest != PULL_TABLE then
        contested := true;
        if turn_pull | FAULT_NO_TURN then
          pick := oldest;
        else
          write_go := true;
        endif;
      else
        write_go := true;
      endif;
    else
      pick := oldest;
    endif;
    if contested & !FAULT_NO_TURN then
      turn_pull := !turn_pull;
    endif;

    -- neither side of a contested bank loses twice in a row
    if contested then
      if write_go then
        assert pull_waits < 1 "pull starved by writes";
        pull_waits := pull_waits + 1;
        write_waits := 0;
      else
        assert write_waits < 1 "write starved by pulls";
        write_waits := write_waits + 1;
        pull_waits := 0;
      endif;
    endif;

    -- pull port: the pull issued last cycle reads its line and snooped bit
    port := issue_stage;
    report := report_stage;
    if report.valid then
      i := report.index;
      if tracker[i].allocated then
        report_hit := report.gen = tracker[i].gen & !tracker[i].sent;
      else
        report_hit := report.gen != tracker[i].gen;
      endif;
    else
      report_hit := false;
    endif;

    if port.valid then
      i := port.index;
      assert tracker[i].allocated "pull reads an entry that holds no line";
      assert !isundefined(line[i]) "pull reads a line that is not stored";
      port.tag := line[i];
      port.bogus := tracker[i].snooped;
      tracker[i].sent := true;
      try_complete(i, freed);
    endif;

    -- response lanes in order, then the allocate port
    for l: 0..1 do
      if decoded[l].valid then
        apply_header(decoded[l], freed);
      endif;
    endfor;

    if write_stage.valid then
      i := write_stage.index;
      assert !tracker[i].allocated "write to an allocated entry";
      tracker[i].allocated := true;
      tracker[i].gen := engine[i].gen;

      -- the sram takes the line from the slot granted last cycle, which may be reloaded at this edge
      if FAULT_WRITE_AT_HEAD then
        line_slot := write_slots[write_head];
      else
        line_slot := write_slots[write_line_slot];
      endif;
      assert !isundefined(line_slot.index) & line_slot.index = i & line_slot.line = engine[i].gen
        "SRAM written from the wrong write slot";
      line[i] := line_slot.line;
      undefine write_slots[write_line_slot];
      engine[i].state := ENGINE_WRITTEN;
      if !FAULT_NO_READY_COMPARE then
        for k: pull_slot_t do
          if k < pull_count then
            if pulls[k].index = i then pulls[k].ready := true; endif;
          endif;
        endfor;
      endif;
      try_complete(i, freed);
    endif;

    -- snoop port, a bit set on an entry freed this cycle is lost with it
    if report_hit then
      i := report.index;
      if !freed[i] then
        if SNOOP_SETTLED_AT_PULL & port.valid & port.index = i then
          -- the pull port wins
        else
          tracker[i].snooped := true;
        endif;
      endif;
    endif;

    -- credits, and the registered credit check of the next issue
    credits := credit_count;
    if beat_taken then credits := credits + 1; endif;
    if pick != PULL_TABLE then
      assert credits > 0 "pull issued without a credit";
      credits := credits - 1;
    endif;
    credit_count := credits;
    credit_ok := credits != 0 | d2h_transfer;

    -- read register holds while the registered count is full
    hold := data_stage.valid & beat_count = OUTPUT_QUEUE & !FAULT_NO_HOLD;

    -- output queue, the transferred entry is freed at the end of its cycle
    for k: beat_slot_t do
      if beat_valid[k] & !(k = beat_read & d2h_transfer) then
        beats[k].stalled := true;
        undefine beats[k].age;
      endif;
    endfor;
    if d2h_transfer then
      beat_valid[beat_read] := false;
      undefine beats[beat_read];
      beat_read := (beat_read + 1) % OUTPUT_QUEUE;
      if !FAULT_LATE_COUNT then beat_count := beat_count - 1; endif;
    endif;
    if FAULT_LATE_COUNT & beat_taken then beat_count := beat_count - 1; endif;

    if hold then
      -- the read register is loaded for every beat, so a beat behind would overwrite the held one
      assert !access_stage.valid "beat lost in the held read register";
      data_held := true;
    else
      if data_stage.valid then
        assert !beat_valid[beat_write] "output queue overflow";
        check_beat(data_stage);
        beats[beat_write].uqid := data_stage.uqid;
        beats[beat_write].stalled := data_held;
        if data_held then
          undefine beats[beat_write].age;
        else
          beats[beat_write].age := 4;
        endif;
        beat_valid[beat_write] := true;
        beat_write := (beat_write + 1) % OUTPUT_QUEUE;
        beat_count := beat_count + 1;
      endif;
      data_stage := access_stage;
      data_held := false;
    endif;
    beat_taken := d2h_transfer;

    access_stage := port;

    if pick != PULL_TABLE then
      pulled_pick := pulls[pick];
      issue_stage.valid := true;
      issue_stage.index := pulled_pick.index;
      issue_stage.uqid := pulled_pick.uqid;
      undefine issue_stage.tag;
      undefine issue_stage.bogus;
      i := pulled_pick.index;
      score[i].issued := true;
      score[i].bogus := score[i].reported & score[i].report_age = 2;
      uqid[pulled_pick.uqid].bogus := score[i].bogus;
      for k: pull_slot_t do
        if k >= pick & k + 1 < pull_count then
          pulls[k] := pulls[k + 1];
        endif;
      endfor;
      n := pull_count - 1;
      undefine pulls[n];
      pull_count := n;
    else
      clear_read(issue_stage);
    endif;

    -- completion queue pops one cycle after its transfer
    if completion_taken then
      for k: completion_slot_t do
        if k + 1 < completion_count then
          completions[k] := completions[k + 1];
        endif;
      endfor;
      undefine completions[completion_count - 1];
      completion_count := completion_count - 1;
    endif;
    completion_taken := cmp_transfer;

    -- write port, slots loaded and granted in turn
    write_line_slot := write_head;
    if write_go then
      write_stage.valid := true;
      write_stage.index := write_index;
      write_head := 1 - write_head;
      write_count := write_count - 1;
    else
      clear_read(write_stage);
    endif;
    if w != ENTRY_COUNT then
      tail := (write_head + write_count) % 2;
      write_slots[tail].index := w;
      write_slots[tail].line := engine[w].gen;
      write_count := write_count + 1;
    endif;

    -- headers move skid to decode
    for l: 0..1 do
      decoded[l] := skid[l];
      clear_header(new_skid[l]);
    endfor;
    if c0 != 2 * ENTRY_COUNT then
      new_skid[0].valid := true;
      new_skid[0].index := c0 / 2;
      new_skid[0].opcode := part_opcode(c0 / 2, c0 % 2);
    endif;
    if c1 != 2 * ENTRY_COUNT then
      new_skid[1].valid := true;
      new_skid[1].index := c1 / 2;
      new_skid[1].opcode := part_opcode(c1 / 2, c1 % 2);
    endif;
    for l: 0..1 do
      if new_skid[l].valid then
        i := new_skid[l].index;
        if new_skid[l].opcode = OP_WRITEPULL then
          host[i].pull_sent := true;
        elsif new_skid[l].opcode = OP_GO then
          host[i].go_sent := true;
        else
          host[i].go_sent := true;
          host[i].pull_sent := carries_pull(new_skid[l].opcode);
        endif;
        if carries_pull(new_skid[l].opcode) then
          u := first_free_uqid();
          new_skid[l].uqid := u;
          uqid[u].busy := true;
          uqid[u].loaded := false;
          uqid[u].index := i;
          uqid[u].gen := engine[i].gen;
          undefine uqid[u].bogus;
        endif;
      endif;
      skid[l] := new_skid[l];
    endfor;

    -- snoop reports
    report_stage := report_skid;
    clear_report(new_report);
    if s != 2 * ENTRY_COUNT then
      i := s / 2;
      new_report.valid := true;
      new_report.index := i;
      new_report.gen := s % 2;
      new_report.stale := !(engine[i].state != ENGINE_IDLE & s % 2 = engine[i].gen);
      if new_report.stale then
        stale_ok[i] := false;
        assert !freed[i] "late report outlived the next request";
      endif;
    endif;
    report_skid := new_report;

    -- report age of the open request, counted from its first report
    for k: index_t do
      if score[k].reported & score[k].report_age < 2 then
        score[k].report_age := score[k].report_age + 1;
      endif;
    endfor;
    if new_report.valid then
      if !new_report.stale & !score[new_report.index].reported then
        score[new_report.index].reported := true;
        score[new_report.index].report_age := 1;
      endif;
    endif;

    -- readies for the next cycle come from flops
    write_ready := write_count <= 1;
    h2d_ready := completion_claims() + 2 <= COMPLETION_QUEUE & pull_claims() + 2 <= PULL_TABLE;
  end;
end;

invariant "free entry holds no line"
  forall i: index_t do tracker[i].allocated | isundefined(line[i]) endforall;

invariant "d2h credits cover every beat in flight"
  credit_count + beats_in_flight() = CREDITS;

invariant "completion places never promised twice"
  completion_claims() + (h2d_ready ? 2 : 0) <= COMPLETION_QUEUE;

invariant "pull table places never promised twice"
  pull_claims() + (h2d_ready ? 2 : 0) <= PULL_TABLE;

liveness "every request completes"
  forall i: index_t do engine[i].state = ENGINE_IDLE endforall;

-- rumur fails a run in which a cover is never hit, so these apply only where the queue can fill
cover "ready pull waits for a credit"
  !QUEUE_FILLS | (!credit_ok & exists k: pull_slot_t do k < pull_count & pulls[k].ready endexists);

cover "output queue full"
  !QUEUE_FILLS | beat_count = OUTPUT_QUEUE;

cover "read register holds a beat"
  !QUEUE_FILLS | data_held;
