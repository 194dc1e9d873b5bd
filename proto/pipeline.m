-- ============================================================================
-- pipeline.m : slice update pipeline of one core, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  FOLLOW_ON_DIRECT : true;
  DIRECT_VS_QUARTER : true;
  CHECK_QUIET      : true;
  QUEUE_DEPTH      : 2;
  DELIVERY_DEPTH   : 1;
  STARVE_LIMIT     : 15;

type
  id_t      : enum { ID1, ID33, ID34 };
  group_t   : 0..1;
  prio_t    : 0..1;
  running_t : 0..2;
  op_t      : enum { OP_SET, OP_CLEAR, OP_PRIORITY };
  kind_t    : enum { SLOT_UPDATE, SLOT_FOLLOW, SLOT_TAKE };
  input_t   : enum { IN_NONE, IN_SET, IN_CLEAR, IN_PRIORITY };
  cluster_t : enum { CL_NONE, CL_ACK, CL_END };
  qcount_t  : 0..QUEUE_DEPTH;
  dcount_t  : 0..DELIVERY_DEPTH;
  stage_t   : 0..4;
  starve_t  : 0..STARVE_LIMIT;

  update_t : record
    op   : op_t;
    id   : id_t;
    prio : prio_t;
  end;

  entry_t : record
    valid : boolean;
    id    : id_t;
    prio  : prio_t;
  end;

  word_t    : array [id_t] of boolean;
  mirror_t  : array [id_t] of prio_t;
  summary_t : array [group_t] of entry_t;

  slot_t : record
    busy    : boolean;
    kind    : kind_t;
    count   : 1..2;
    update  : array [1..2] of update_t;
    take    : id_t;
    tree    : boolean;
    group   : group_t;
    pair    : boolean;
    word    : word_t;
    mirror  : mirror_t;
    result  : entry_t;
    summary : summary_t;
  end;

  follow_t : record
    waiting : boolean;
    update  : update_t;
    word    : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- SRAM contents
  pending  : word_t;
  mirror   : mirror_t;
  summary  : summary_t;

  -- registers of the core
  quarter  : entry_t;
  winner   : entry_t;
  running  : running_t;
  delivery : array [1..DELIVERY_DEPTH] of entry_t;
  dcount   : dcount_t;

  -- update path
  queue    : array [1..QUEUE_DEPTH] of update_t;
  qcount   : qcount_t;
  stage    : array [stage_t] of slot_t;
  follow   : follow_t;
  lastTake : boolean;

  -- cluster: running priorities saved by each acknowledge
  saved      : array [1..2] of running_t;
  savedCount : 0..2;

  -- reference state, in port order
  config : array [id_t] of prio_t;
  armed  : array [id_t] of boolean;
  starve   : starve_t;
  starveId : id_t;

  clockDue : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function groupOf(i : id_t) : group_t;
begin
  if i = ID1 then
    return 0;
  endif;
  return 1;
end;

function rank(i : id_t) : 0..2;
begin
  switch i
  case ID1:  return 0;
  case ID33: return 1;
  else       return 2;
  endswitch;
end;

function beats(p : prio_t; i : id_t; q : prio_t; j : id_t) : boolean;
begin
  if p < q then
    return true;
  endif;
  return p = q & rank(i) < rank(j);
end;

function beatsEntry(p : prio_t; i : id_t; e : entry_t) : boolean;
begin
  if !e.valid then
    return true;
  endif;
  return beats(p, i, e.prio, e.id);
end;

function better(e : entry_t; f : entry_t) : entry_t;
begin
  if !f.valid then
    return e;
  endif;
  if beatsEntry(f.prio, f.id, e) then
    return f;
  endif;
  return e;
end;

function tree(w : word_t; m : mirror_t; g : group_t) : entry_t;
var e : entry_t;
begin
  undefine e;
  e.valid := false;
  for i : id_t do
    if groupOf(i) = g then
      if w[i] then
        if beatsEntry(m[i], i, e) then
          e.valid := true;
          e.id    := i;
          e.prio  := m[i];
        endif;
      endif;
    endif;
  endfor;
  return e;
end;

function sameEntry(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.id = b.id & a.prio = b.prio;
end;

function needsTree(u : update_t) : boolean;
begin
  return u.op != OP_SET;
end;

-- CLEAR, PRIORITY and TAKE name their ID; a SET names none
function names(s : slot_t; i : id_t) : boolean;
begin
  if !s.busy then
    return false;
  endif;
  if s.kind = SLOT_TAKE then
    return s.take = i;
  endif;
  for k := 1 to 2 do
    if k <= s.count then
      if s.update[k].id = i & needsTree(s.update[k]) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function followNames(i : id_t) : boolean;
begin
  if !follow.waiting then
    return false;
  endif;
  return follow.update.id = i;
end;

function maskedAtIssue(i : id_t) : boolean;
begin
  for k := 1 to 4 do
    if names(stage[k], i) then
      return true;
    endif;
  endfor;
  return followNames(i);
end;

function deliverable(p : prio_t) : boolean;
begin
  if dcount = DELIVERY_DEPTH | p >= running then
    return false;
  endif;
  for k := 1 to DELIVERY_DEPTH do
    if k <= dcount then
      if p >= delivery[k].prio then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- a SET or PRIORITY in flight is a candidate that a direct SET must beat
function beatsInFlight(i : id_t; p : prio_t) : boolean;
begin
  for k := 1 to 4 do
    if stage[k].busy & stage[k].kind != SLOT_TAKE then
      for n := 1 to 2 do
        if n <= stage[k].count then
          if stage[k].update[n].op != OP_CLEAR then
            if !beats(p, i, stage[k].update[n].prio, stage[k].update[n].id) then
              return false;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if follow.waiting then
    if follow.update.op = OP_PRIORITY then
      if !beats(p, i, follow.update.prio, follow.update.id) then
        return false;
      endif;
    endif;
  endif;
  return true;
end;

function directOk(u : update_t) : boolean;
begin
  if u.op != OP_SET then
    return false;
  endif;
  if !deliverable(u.prio) then
    return false;
  endif;
  if DIRECT_VS_QUARTER then
    if !beatsEntry(u.prio, u.id, quarter) then
      return false;
    endif;
  else
    if !beatsEntry(u.prio, u.id, winner) then
      return false;
    endif;
  endif;
  return beatsInFlight(u.id, u.prio);
end;

function priorityAhead(i : id_t) : boolean;
begin
  for k := 1 to QUEUE_DEPTH do
    if k <= qcount then
      if queue[k].op = OP_PRIORITY & queue[k].id = i then
        return true;
      endif;
    endif;
  endfor;
  for k := 0 to 4 do
    if stage[k].busy & stage[k].kind != SLOT_TAKE then
      for n := 1 to 2 do
        if n <= stage[k].count then
          if stage[k].update[n].op = OP_PRIORITY & stage[k].update[n].id = i then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if follow.waiting then
    return follow.update.op = OP_PRIORITY & follow.update.id = i;
  endif;
  return false;
end;

function namedAnywhere(i : id_t) : boolean;
begin
  for k := 1 to QUEUE_DEPTH do
    if k <= qcount then
      if queue[k].id = i then
        return true;
      endif;
    endif;
  endfor;
  for k := 0 to 4 do
    if names(stage[k], i) then
      return true;
    endif;
  endfor;
  return followNames(i);
end;

-- ----------------------------------------------------------------------------
-- Activation
-- ----------------------------------------------------------------------------
procedure activate(i : id_t; p : prio_t);
begin
  assert armed[i] "double delivery or delivery of a cleared ID";
  assert p = config[i] | priorityAhead(i) "delivered priority is not the effective one";
  armed[i] := false;
  dcount := dcount + 1;
  delivery[dcount].valid := true;
  delivery[dcount].id    := i;
  delivery[dcount].prio  := p;
end;

-- ----------------------------------------------------------------------------
-- Issue, cycle 0
-- ----------------------------------------------------------------------------
procedure readMirror(var s : slot_t);
begin
  for i : id_t do
    if groupOf(i) = s.group then
      s.mirror[i] := mirror[i];
    endif;
  endfor;
end;

procedure issueUpdate();
var u1 : update_t;
    u2 : update_t;
begin
  alias s : stage[0] do
    s.busy  := true;
    s.kind  := SLOT_UPDATE;
    s.pair  := false;
    u1 := queue[1];
    s.update[1] := u1;
    if qcount = 2 then
      u2 := queue[2];
      s.count := 2;
      s.update[2] := u2;
    else
      undefine u2;
      s.count := 1;
    endif;

    -- group of this slot
    s.tree := true;
    if s.count = 2 & needsTree(u1) & needsTree(u2) & groupOf(u1.id) != groupOf(u2.id) then
      s.group := groupOf(u1.id);
      s.pair  := true;
      follow.waiting := true;
      follow.update  := u2;
    elsif needsTree(u1) then
      s.group := groupOf(u1.id);
    elsif s.count = 2 & needsTree(u2) then
      s.group := groupOf(u2.id);
    else
      s.tree := false;
    endif;

    -- cycle 0 reads
    s.word := pending;
    if s.tree then
      readMirror(s);
    endif;

    -- reference, port order
    for n := 1 to 2 do
      if n <= s.count then
        if s.update[n].op = OP_SET then
          armed[s.update[n].id] := true;
        elsif s.update[n].op = OP_CLEAR then
          armed[s.update[n].id] := false;
        endif;
      endif;
    endfor;
  endalias;

  -- pop
  if qcount = 2 then
    undefine queue;
    qcount := 0;
  else
    queue[1] := queue[2];
    undefine queue[2];
    qcount := qcount - 1;
  endif;
end;

procedure issueTake();
begin
  alias s : stage[0] do
    s.busy  := true;
    s.kind  := SLOT_TAKE;
    s.count := 1;
    s.take  := winner.id;
    s.tree  := true;
    s.group := groupOf(winner.id);
    s.pair  := false;
    s.word  := pending;
    readMirror(s);
  endalias;
  activate(winner.id, winner.prio);
end;

procedure issueFollow();
begin
  alias s : stage[0] do
    s.busy      := true;
    s.kind      := SLOT_FOLLOW;
    s.count     := 1;
    s.update[1] := follow.update;
    s.tree      := true;
    s.group     := groupOf(follow.update.id);
    s.pair      := false;

    -- no pending read: the merged word comes from the holding register
    s.word := follow.word;
    readMirror(s);
  endalias;
  undefine follow;
  follow.waiting := false;
end;

procedure issueDirect();
var u : update_t;
begin
  u := queue[1];
  armed[u.id] := true;
  activate(u.id, u.prio);
  queue[1] := queue[2];
  undefine queue[2];
  qcount := qcount - 1;
end;

procedure issue();
var slotFree   : boolean;
    takeReady  : boolean;
    updateReady : boolean;
begin
  slotFree := !stage[1].busy;

  -- follow-on slot
  if FOLLOW_ON_DIRECT & slotFree & follow.waiting then
    issueFollow();
    return;
  endif;

  -- direct delivery takes no slot
  if qcount > 0 then
    if directOk(queue[1]) then
      issueDirect();
      return;
    endif;
  endif;

  if !slotFree then
    return;
  endif;

  takeReady := false;
  if winner.valid then
    if !maskedAtIssue(winner.id) & deliverable(winner.prio) then
      takeReady := true;
    endif;
  endif;
  updateReady := qcount > 0 | follow.waiting;

  -- TAKEs and updates alternate while both wait
  if takeReady & (!updateReady | !lastTake) then
    issueTake();
    if updateReady then
      lastTake := true;
    endif;
  elsif updateReady then
    if follow.waiting then
      issueFollow();
    else
      issueUpdate();
    endif;
    if takeReady then
      lastTake := false;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Cycles 1 to 4
-- ----------------------------------------------------------------------------
procedure cycle1(var s : slot_t);
begin
  -- merged pending word
  if s.kind = SLOT_UPDATE then
    for n := 1 to 2 do
      if n <= s.count then
        if s.update[n].op = OP_SET then
          s.word[s.update[n].id] := true;
        elsif s.update[n].op = OP_CLEAR then
          s.word[s.update[n].id] := false;
        endif;
      endif;
    endfor;
    pending := s.word;
    if s.pair then
      follow.word := s.word;
    endif;
  elsif s.kind = SLOT_TAKE then
    s.word[s.take] := false;
    pending := s.word;
  endif;

  -- mirror entry written, tree levels 1 to 3
  if s.tree then
    if s.kind != SLOT_TAKE then
      for n := 1 to 2 do
        if n <= s.count then
          if s.update[n].op = OP_PRIORITY & groupOf(s.update[n].id) = s.group then
            mirror[s.update[n].id]   := s.update[n].prio;
            s.mirror[s.update[n].id] := s.update[n].prio;
          endif;
        endif;
      endfor;
    endif;
    s.result := tree(s.word, s.mirror, s.group);
  endif;
  undefine s.word;
  undefine s.mirror;

  -- summary read
  s.summary := summary;
end;

procedure cycle2(var s : slot_t);
var e : entry_t;
begin
  if s.tree then
    s.summary[s.group] := s.result;
  endif;
  if s.kind = SLOT_UPDATE then
    for n := 1 to 2 do
      if n <= s.count then
        if s.update[n].op = OP_SET & (!s.tree | groupOf(s.update[n].id) != s.group) then
          e.valid := true;
          e.id    := s.update[n].id;
          e.prio  := s.update[n].prio;
          s.summary[groupOf(e.id)] := better(s.summary[groupOf(e.id)], e);
        endif;
      endif;
    endfor;
  endif;
  summary := s.summary;
  undefine s.result;
end;

procedure cycle3(var s : slot_t);
begin
  quarter := better(s.summary[0], s.summary[1]);
  undefine s.summary;
end;

procedure cycle4();
var hidden : boolean;
begin
  hidden := false;
  if quarter.valid then
    for k := 0 to 3 do
      if names(stage[k], quarter.id) then
        hidden := true;
      endif;
    endfor;
    if followNames(quarter.id) then
      hidden := true;
    endif;
  endif;
  if hidden then
    undefine winner;
    winner.valid := false;
  else
    winner := quarter;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for i : id_t do
    pending[i] := false;
    if i = ID34 then
      mirror[i] := 0;
      config[i] := 0;
    else
      mirror[i] := 1;
      config[i] := 1;
    endif;
    armed[i]   := false;
  endfor;
  for g : group_t do
    undefine summary[g];
    summary[g].valid := false;
  endfor;
  undefine quarter;
  quarter.valid := false;
  undefine winner;
  winner.valid := false;
  running := 2;
  undefine delivery;
  dcount := 0;
  undefine queue;
  qcount := 0;
  for k : stage_t do
    undefine stage[k];
    stage[k].busy := false;
  endfor;
  undefine follow;
  follow.waiting := false;
  lastTake := false;
  undefine saved;
  savedCount := 0;
  starve := 0;
  undefine starveId;
  clockDue := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
rule "clock"
  clockDue
==>
var b      : entry_t;
    before : 0..3;
begin
  before := dcount + savedCount;

  -- issue, then cycles 4 down to 1 of the slots in flight
  issue();
  if stage[4].busy then
    cycle4();
  endif;
  if stage[3].busy then
    cycle3(stage[3]);
  endif;
  if stage[2].busy then
    cycle2(stage[2]);
  endif;
  if stage[1].busy then
    cycle1(stage[1]);
  endif;

  -- advance the pipeline
  for k := 4 to 1 by -1 do
    stage[k] := stage[k - 1];
  endfor;
  undefine stage[0];
  stage[0].busy := false;

  -- starvation: cycles in which one deliverable interrupt waits
  undefine b;
  b.valid := false;
  for i : id_t do
    if armed[i] then
      if beatsEntry(config[i], i, b) then
        b.valid := true;
        b.id    := i;
        b.prio  := config[i];
      endif;
    endif;
  endfor;
  if dcount + savedCount > before | !b.valid then
    starve := 0;
  elsif !deliverable(b.prio) | namedAnywhere(b.id) then
    starve := 0;
  elsif starve > 0 & starveId != b.id then
    starve := 1;
  else
    assert starve < STARVE_LIMIT "pending winner starved";
    starve := starve + 1;
  endif;
  if starve = 0 then
    undefine starveId;
  else
    starveId := b.id;
  endif;

  clockDue := false;
end;

-- The ports are sampled between two clock steps, so each cycle takes one
-- clock rule and one input rule.
ruleset input : input_t; id : id_t; action : cluster_t do
rule "inputs"
  !clockDue &
  (input != IN_NONE | id = ID1) &
  (input != IN_CLEAR | id != ID34) &
  (input != IN_PRIORITY | id = ID33) &
  (input = IN_NONE | qcount < QUEUE_DEPTH) &
  (action = CL_NONE | input = IN_NONE) &
  (action != CL_ACK | dcount > 0) &
  (action != CL_END | savedCount > 0)
==>
var best  : 1..DELIVERY_DEPTH;
    acked : entry_t;
begin
  -- cluster
  if action = CL_ACK then
    best := 1;
    for k := 1 to DELIVERY_DEPTH do
      if k <= dcount then
        if delivery[k].prio < delivery[best].prio then
          best := k;
        endif;
      endif;
    endfor;
    acked := delivery[best];
    assert acked.prio < running "ACTIVATE not above the running priority";
    for k := 1 to DELIVERY_DEPTH do
      if k >= best & k < dcount then
        delivery[k] := delivery[k + 1];
      endif;
    endfor;
    undefine delivery[dcount];
    dcount := dcount - 1;
    savedCount := savedCount + 1;
    saved[savedCount] := running;
    running := acked.prio;
  elsif action = CL_END then
    running := saved[savedCount];
    undefine saved[savedCount];
    savedCount := savedCount - 1;
  endif;

  -- update port
  if input != IN_NONE then
    qcount := qcount + 1;
    queue[qcount].id := id;
    if input = IN_SET then
      queue[qcount].op   := OP_SET;
      queue[qcount].prio := config[id];
    elsif input = IN_CLEAR then
      queue[qcount].op   := OP_CLEAR;
    else
      config[id] := 1 - config[id];
      queue[qcount].op   := OP_PRIORITY;
      queue[qcount].prio := config[id];
    endif;
  endif;

  clockDue := true;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function quiet() : boolean;
begin
  if !CHECK_QUIET | qcount > 0 | follow.waiting then
    return false;
  endif;
  for k : stage_t do
    if stage[k].busy then
      return false;
    endif;
  endfor;
  return true;
end;

function summaryExact() : boolean;
var e : entry_t;
begin
  for g : group_t do
    e := tree(pending, mirror, g);
    if !sameEntry(summary[g], e) then
      return false;
    endif;
  endfor;
  e := better(summary[0], summary[1]);
  return sameEntry(quarter, e) & sameEntry(winner, quarter);
end;

invariant "quiet: pending bits equal the reference"
  quiet() -> forall i : id_t do pending[i] = armed[i] end;

invariant "quiet: mirror equals the configuration"
  quiet() -> forall i : id_t do mirror[i] = config[i] end;

invariant "quiet: summary, quarter best and winner hold the best pending entry"
  quiet() -> summaryExact();
