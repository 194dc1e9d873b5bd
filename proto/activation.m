-- ============================================================================
-- activation.m : messages between top, slices and clusters
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  CORES           : 2;
  IDS             : 1;
  WAIT_RETARGET   : true;
  WAIT_PRIORITY   : true;
  LINK_DEPTH      : 1;
  DELIVERY_DEPTH  : 1;
  NEST_DEPTH      : 1;
  WRITEBACK_DEPTH : 1;
  LEVEL_ID        : 0;
  WRITE_PRIORITY  : false;
  WRITE_ENABLE    : true;
  WRITE_TARGET    : true;

type
  core_t    : 0..CORES - 1;
  id_t      : 0..IDS - 1;
  prio_t    : 0..1;
  eff_t     : 0..2;
  link_t    : 0..LINK_DEPTH;

  field_t   : enum { F_PRIORITY, F_ENABLE, F_TARGET };
  update_op_t : enum { U_SET, U_CLEAR, U_PRIORITY };
  notify_op_t : enum { N_ACTIVATED, N_ENDED, N_CLEARED };
  rx_op_t   : enum { R_ACK, R_END };

  config_t : record
    prio   : prio_t;
    enable : boolean;
    target : core_t;
  end;

  update_t : record
    op        : update_op_t;
    id        : id_t;
    prio      : eff_t;
    report    : boolean;
    recompute : boolean;
  end;

  entry_t : record
    valid : boolean;
    id    : id_t;
    prio  : eff_t;
  end;

  activate_t : record
    id   : id_t;
    prio : eff_t;
  end;

  rx_t : record
    op      : rx_op_t;
    id      : id_t;
    running : eff_t;
  end;

  notify_t : record
    op   : notify_op_t;
    id   : id_t;
    core : core_t;
    old  : boolean;
  end;

  frame_t : record
    id    : id_t;
    saved : eff_t;
  end;

  slice_t : record
    updates      : array [1..LINK_DEPTH] of update_t;
    updateCount  : link_t;
    pending      : array [id_t] of boolean;
    summary      : entry_t;
    mirror       : array [id_t] of eff_t;
    running      : eff_t;
    delivery     : array [1..DELIVERY_DEPTH] of activate_t;
    deliveryCount : 0..DELIVERY_DEPTH;
    txCredit     : link_t;
    rx           : array [1..LINK_DEPTH] of rx_t;
    rxCount      : link_t;
    notifyCredit : link_t;
    notify       : array [1..LINK_DEPTH] of notify_t;
    notifyCount  : link_t;
  end;

  cluster_t : record
    tx         : array [1..LINK_DEPTH] of activate_t;
    txCount    : link_t;
    rxCredit   : link_t;
    running    : eff_t;
    stack      : array [1..NEST_DEPTH] of frame_t;
    stackCount : 0..NEST_DEPTH;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- top
  config        : array [id_t] of config_t;
  active        : array [id_t] of boolean;
  line          : boolean;
  lineSend      : boolean;
  updateCredit  : array [core_t] of link_t;

  -- a CONFIG write between its table write and the launch of its updates
  writeBusy     : boolean;
  writeId       : id_t;
  writeField    : field_t;
  writeOldCore  : core_t;
  writeOldEff   : eff_t;

  -- a retarget waiting for CLEARED, then for room to send its SET
  moveBusy      : boolean;
  moveId        : id_t;
  moveOld       : core_t;
  moveSet       : boolean;

  writeback     : array [1..WRITEBACK_DEPTH] of notify_t;
  writebackCount : 0..WRITEBACK_DEPTH;

  slice         : array [core_t] of slice_t;
  cluster       : array [core_t] of cluster_t;

  -- reference state
  owed          : array [id_t] of array [core_t] of boolean;
  seenActive    : array [id_t] of array [core_t] of 0..NEST_DEPTH;
  overlap       : array [id_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function effective(c : config_t) : eff_t;
begin
  if c.enable then
    return c.prio;
  endif;
  return 2;
end;

function beatsEntry(p : eff_t; i : id_t; e : entry_t) : boolean;
begin
  if !e.valid then
    return true;
  endif;
  if p < e.prio then
    return true;
  endif;
  return p = e.prio & i < e.id;
end;

function tree(c : core_t) : entry_t;
var e : entry_t;
begin
  undefine e;
  e.valid := false;
  for i : id_t do
    if slice[c].pending[i] then
      if beatsEntry(slice[c].mirror[i], i, e) then
        e.valid := true;
        e.id    := i;
        e.prio  := slice[c].mirror[i];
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

function activeCount(i : id_t) : 0..CORES * NEST_DEPTH;
var n : 0..CORES * NEST_DEPTH;
begin
  n := 0;
  for c : core_t do
    n := n + seenActive[i][c];
  endfor;
  return n;
end;

function pendingCount(i : id_t) : 0..CORES;
var n : 0..CORES;
begin
  n := 0;
  for c : core_t do
    if slice[c].pending[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a new activation must beat the running priority and every queued one
function deliverable(c : core_t; i : id_t; p : eff_t) : boolean;
begin
  if slice[c].deliveryCount = DELIVERY_DEPTH | slice[c].txCredit = 0 then
    return false;
  endif;
  if p >= slice[c].running then
    return false;
  endif;
  for k := 1 to DELIVERY_DEPTH do
    if k <= slice[c].deliveryCount then
      if p >= slice[c].delivery[k].prio | slice[c].delivery[k].id = i then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function lookupHeld(i : id_t) : boolean;
begin
  if WAIT_PRIORITY & writeBusy & writeId = i & writeField != F_TARGET then
    return true;
  endif;
  if WAIT_RETARGET & writeBusy & writeId = i & writeField = F_TARGET then
    return true;
  endif;
  if WAIT_RETARGET & moveBusy & moveId = i then
    return true;
  endif;
  return false;
end;

-- an update of the ID still on its way to the core's slice
function updateOnWay(c : core_t; i : id_t) : boolean;
begin
  if writeBusy & writeId = i then
    return true;
  endif;
  if moveBusy & moveId = i then
    return true;
  endif;
  for k := 1 to LINK_DEPTH do
    if k <= slice[c].updateCount then
      if slice[c].updates[k].id = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function notifyOnWay(i : id_t) : boolean;
begin
  for c : core_t do
    for k := 1 to LINK_DEPTH do
      if k <= slice[c].notifyCount then
        if slice[c].notify[k].id = i & slice[c].notify[k].op != N_CLEARED then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  for k := 1 to WRITEBACK_DEPTH do
    if k <= writebackCount then
      if writeback[k].id = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the level line's interrupt is held somewhere on its way to the core
function levelHeld() : boolean;
begin
  if lineSend then
    return true;
  endif;
  if moveBusy & moveId = LEVEL_ID then
    return true;
  endif;
  for c : core_t do
    if slice[c].pending[LEVEL_ID] then
      return true;
    endif;
    for k := 1 to LINK_DEPTH do
      if k <= slice[c].updateCount then
        if slice[c].updates[k].id = LEVEL_ID & slice[c].updates[k].op = U_SET then
          return true;
        endif;
      endif;
      if k <= slice[c].rxCount then
        if slice[c].rx[k].id = LEVEL_ID then
          return true;
        endif;
      endif;
      if k <= slice[c].notifyCount then
        if slice[c].notify[k].id = LEVEL_ID & slice[c].notify[k].op = N_ENDED then
          return true;
        endif;
      endif;
      if k <= cluster[c].txCount then
        if cluster[c].tx[k].id = LEVEL_ID then
          return true;
        endif;
      endif;
    endfor;
    for k := 1 to DELIVERY_DEPTH do
      if k <= slice[c].deliveryCount then
        if slice[c].delivery[k].id = LEVEL_ID then
          return true;
        endif;
      endif;
    endfor;
    for k := 1 to NEST_DEPTH do
      if k <= cluster[c].stackCount then
        if cluster[c].stack[k].id = LEVEL_ID then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------
-- The update fan-out holds a credit counter per slice. A PRIORITY goes to
-- every slice in one launch, so it waits for a credit of each, and only the
-- slice of the core named in it recomputes its summary.
function room(all : boolean; c : core_t) : boolean;
begin
  if all then
    return forall k : core_t do updateCredit[k] > 0 end;
  endif;
  return updateCredit[c] > 0;
end;

procedure launch(u : update_t; all : boolean; c : core_t);
var v : update_t;
begin
  for k : core_t do
    if all | k = c then
      v := u;
      if v.op = U_PRIORITY then
        v.recompute := k = c;
      endif;
      assert updateCredit[k] > 0 "update sent without credit";
      updateCredit[k] := updateCredit[k] - 1;
      assert slice[k].updateCount < LINK_DEPTH "update queue overflow";
      slice[k].updateCount := slice[k].updateCount + 1;
      slice[k].updates[slice[k].updateCount] := v;
    endif;
  endfor;
end;

procedure sendSet(i : id_t);
var u : update_t;
begin
  undefine u;
  u.op        := U_SET;
  u.id        := i;
  u.prio      := effective(config[i]);
  u.report    := false;
  u.recompute := false;
  launch(u, false, config[i].target);
end;

procedure sendNotify(c : core_t; op : notify_op_t; i : id_t; old : boolean);
begin
  assert slice[c].notifyCredit > 0 "notify sent without credit";
  slice[c].notifyCredit := slice[c].notifyCredit - 1;
  assert slice[c].notifyCount < LINK_DEPTH "notify link overflow";
  slice[c].notifyCount := slice[c].notifyCount + 1;
  slice[c].notify[slice[c].notifyCount].op   := op;
  slice[c].notify[slice[c].notifyCount].id   := i;
  slice[c].notify[slice[c].notifyCount].core := c;
  if op = N_CLEARED then
    slice[c].notify[slice[c].notifyCount].old := old;
  else
    undefine slice[c].notify[slice[c].notifyCount].old;
  endif;
end;

procedure sendRx(c : core_t; op : rx_op_t; i : id_t; r : eff_t);
begin
  assert cluster[c].rxCredit > 0 "rx flit sent without credit";
  cluster[c].rxCredit := cluster[c].rxCredit - 1;
  assert slice[c].rxCount < LINK_DEPTH "rx buffer overflow";
  slice[c].rxCount := slice[c].rxCount + 1;
  slice[c].rx[slice[c].rxCount].op      := op;
  slice[c].rx[slice[c].rxCount].id      := i;
  slice[c].rx[slice[c].rxCount].running := r;
end;

-- ACTIVATE: delivery queue entry and a flit to the cluster
procedure activate(c : core_t; i : id_t; p : eff_t);
begin
  assert owed[i][c] "delivered twice for one SET, or after its CLEAR";
  assert p = effective(config[i]) | updateOnWay(c, i) "delivered priority is not the effective one";
  owed[i][c] := false;

  slice[c].deliveryCount := slice[c].deliveryCount + 1;
  slice[c].delivery[slice[c].deliveryCount].id   := i;
  slice[c].delivery[slice[c].deliveryCount].prio := p;

  assert slice[c].txCredit > 0 "ACTIVATE sent without credit";
  slice[c].txCredit := slice[c].txCredit - 1;
  assert cluster[c].txCount < LINK_DEPTH "cluster buffer overflow";
  cluster[c].txCount := cluster[c].txCount + 1;
  cluster[c].tx[cluster[c].txCount].id   := i;
  cluster[c].tx[cluster[c].txCount].prio := p;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for i : id_t do
    config[i].prio   := 1;
    config[i].enable := true;
    config[i].target := 0;
    active[i]        := false;
    overlap[i]       := false;
    for c : core_t do
      owed[i][c]       := false;
      seenActive[i][c] := 0;
    endfor;
  endfor;
  if IDS > 1 then
    config[IDS - 1].prio := 0;
  endif;
  line     := false;
  lineSend := false;
  for c : core_t do
    updateCredit[c] := LINK_DEPTH;
  endfor;
  writeBusy := false;
  undefine writeId;
  undefine writeField;
  undefine writeOldCore;
  undefine writeOldEff;
  moveBusy := false;
  undefine moveId;
  undefine moveOld;
  undefine moveSet;
  undefine writeback;
  writebackCount := 0;

  for c : core_t do
    undefine slice[c];
    slice[c].updateCount := 0;
    for i : id_t do
      slice[c].pending[i] := false;
      slice[c].mirror[i]  := effective(config[i]);
    endfor;
    slice[c].summary.valid := false;
    slice[c].running       := 2;
    slice[c].deliveryCount := 0;
    slice[c].txCredit      := LINK_DEPTH;
    slice[c].rxCount       := 0;
    slice[c].notifyCredit  := LINK_DEPTH;
    slice[c].notifyCount   := 0;

    undefine cluster[c];
    cluster[c].txCount    := 0;
    cluster[c].rxCredit   := LINK_DEPTH;
    cluster[c].running    := 2;
    cluster[c].stackCount := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Sources: a level line and messages
-- ----------------------------------------------------------------------------
rule "line toggles"
  true
==>
begin
  line     := !line;
  lineSend := true;
end;

rule "line scan"
  lineSend & !lookupHeld(LEVEL_ID) & room(false, config[LEVEL_ID].target)
==>
var u : update_t;
begin
  if line then
    sendSet(LEVEL_ID);
  else
    undefine u;
    u.op        := U_CLEAR;
    u.id        := LEVEL_ID;
    u.report    := false;
    u.recompute := false;
    launch(u, false, config[LEVEL_ID].target);
  endif;
  lineSend := false;
end;

ruleset i : id_t do
rule "message"
  !lookupHeld(i) & room(false, config[i].target)
==>
begin
  sendSet(i);
end;
endruleset;

-- ----------------------------------------------------------------------------
-- CONFIG writes, in two steps
-- ----------------------------------------------------------------------------
ruleset i : id_t; f : field_t do
rule "CONFIG write"
  !writeBusy & !moveBusy &
  (f = F_PRIORITY -> WRITE_PRIORITY) &
  (f = F_ENABLE -> WRITE_ENABLE) &
  (f = F_TARGET -> WRITE_TARGET & CORES > 1)
==>
begin
  writeBusy    := true;
  writeId      := i;
  writeField   := f;
  writeOldCore := config[i].target;
  writeOldEff  := effective(config[i]);
  switch f
  case F_PRIORITY: config[i].prio   := 1 - config[i].prio;
  case F_ENABLE:   config[i].enable := !config[i].enable;
  else             config[i].target := (config[i].target + 1) % CORES;
  endswitch;
end;
endruleset;

rule "CONFIG write sends its updates"
  writeBusy &
  (writeField = F_TARGET -> room(false, writeOldCore)) &
  (writeField != F_TARGET -> room(true, 0))
==>
var u : update_t;
begin
  undefine u;
  u.id := writeId;
  if writeField = F_TARGET then
    u.op        := U_CLEAR;
    u.report    := true;
    u.recompute := false;
    launch(u, false, writeOldCore);
    moveBusy := true;
    moveId   := writeId;
    moveOld  := writeOldCore;
    moveSet  := false;
  elsif effective(config[writeId]) != writeOldEff then
    u.op        := U_PRIORITY;
    u.prio      := effective(config[writeId]);
    u.report    := false;
    u.recompute := true;
    launch(u, true, config[writeId].target);
  endif;
  writeBusy := false;
  undefine writeId;
  undefine writeField;
  undefine writeOldCore;
  undefine writeOldEff;
end;

rule "retarget sends SET to the new core"
  moveBusy & moveSet & room(false, config[moveId].target)
==>
begin
  sendSet(moveId);
  moveBusy := false;
  undefine moveId;
  undefine moveOld;
  undefine moveSet;
end;

-- ----------------------------------------------------------------------------
-- Notify collector
-- ----------------------------------------------------------------------------
ruleset c : core_t do
rule "collector takes a notification"
  slice[c].notifyCount > 0 &
  (slice[c].notify[1].op = N_CLEARED | writebackCount < WRITEBACK_DEPTH |
   (slice[c].notify[1].op = N_ENDED & exists k : 1..WRITEBACK_DEPTH do
      k <= writebackCount & writeback[k].id = slice[c].notify[1].id & writeback[k].op = N_ACTIVATED end))
==>
var n      : notify_t;
    cancel : 0..WRITEBACK_DEPTH;
begin
  n := slice[c].notify[1];
  for k := 1 to LINK_DEPTH do
    if k < slice[c].notifyCount then
      slice[c].notify[k] := slice[c].notify[k + 1];
    endif;
  endfor;
  undefine slice[c].notify[slice[c].notifyCount];
  slice[c].notifyCount := slice[c].notifyCount - 1;
  slice[c].notifyCredit := slice[c].notifyCredit + 1;

  switch n.op
  case N_CLEARED:
    if !moveBusy then
      error "CLEARED without a retarget";
    endif;
    if moveSet | moveId != n.id | moveOld != n.core then
      error "CLEARED does not match the retarget";
    endif;
    if n.old then
      moveSet := true;
    else
      moveBusy := false;
      undefine moveId;
      undefine moveOld;
      undefine moveSet;
    endif;

  case N_ACTIVATED:
    if seenActive[n.id][n.core] = NEST_DEPTH then
      error "ACTIVATED nested deeper than the priorities allow";
    endif;
    seenActive[n.id][n.core] := seenActive[n.id][n.core] + 1;
    if activeCount(n.id) > 1 then
      overlap[n.id] := true;
    endif;
    writebackCount := writebackCount + 1;
    writeback[writebackCount] := n;

  case N_ENDED:
    if seenActive[n.id][n.core] = 0 then
      error "ENDED without ACTIVATED";
    endif;
    seenActive[n.id][n.core] := seenActive[n.id][n.core] - 1;
    if activeCount(n.id) = 0 then
      overlap[n.id] := false;
    endif;

    -- a queued ACTIVATED of the same ID cancels against this ENDED
    cancel := 0;
    for k := 1 to WRITEBACK_DEPTH do
      if k <= writebackCount & cancel = 0 then
        if writeback[k].id = n.id & writeback[k].op = N_ACTIVATED then
          cancel := k;
        endif;
      endif;
    endfor;
    if cancel > 0 then
      for k := 1 to WRITEBACK_DEPTH do
        if k >= cancel & k < writebackCount then
          writeback[k] := writeback[k + 1];
        endif;
      endfor;
      undefine writeback[writebackCount];
      writebackCount := writebackCount - 1;
    else
      writebackCount := writebackCount + 1;
      writeback[writebackCount] := n;
    endif;

    -- a level line still high is served again
    if n.id = LEVEL_ID & line then
      lineSend := true;
    endif;
  endswitch;
end;
endruleset;

rule "active state written back"
  writebackCount > 0
==>
begin
  active[writeback[1].id] := writeback[1].op = N_ACTIVATED;
  for k := 1 to WRITEBACK_DEPTH do
    if k < writebackCount then
      writeback[k] := writeback[k + 1];
    endif;
  endfor;
  undefine writeback[writebackCount];
  writebackCount := writebackCount - 1;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------
ruleset c : core_t do

rule "slice takes an update"
  slice[c].updateCount > 0 &
  !(slice[c].updates[1].op = U_CLEAR & slice[c].updates[1].report & slice[c].notifyCredit = 0)
==>
var u   : update_t;
    old : boolean;
begin
  u := slice[c].updates[1];
  for k := 1 to LINK_DEPTH do
    if k < slice[c].updateCount then
      slice[c].updates[k] := slice[c].updates[k + 1];
    endif;
  endfor;
  undefine slice[c].updates[slice[c].updateCount];
  slice[c].updateCount := slice[c].updateCount - 1;
  updateCredit[c] := updateCredit[c] + 1;

  switch u.op
  case U_SET:
    owed[u.id][c] := true;

    if beatsEntry(u.prio, u.id, slice[c].summary) & deliverable(c, u.id, u.prio) then
      activate(c, u.id, u.prio);
    else
      slice[c].pending[u.id] := true;
      if beatsEntry(u.prio, u.id, slice[c].summary) then
        slice[c].summary.valid := true;
        slice[c].summary.id    := u.id;
        slice[c].summary.prio  := u.prio;
      endif;
    endif;

  case U_CLEAR:
    owed[u.id][c] := false;
    old := slice[c].pending[u.id];
    slice[c].pending[u.id] := false;
    slice[c].summary := tree(c);
    if u.report then
      sendNotify(c, N_CLEARED, u.id, old);
    endif;

  case U_PRIORITY:
    slice[c].mirror[u.id] := u.prio;
    if u.recompute then
      slice[c].summary := tree(c);
    endif;
  endswitch;
end;

rule "TAKE of the winner"
  slice[c].summary.valid &
  deliverable(c, slice[c].summary.id, slice[c].summary.prio)
==>
var e : entry_t;
begin
  e := slice[c].summary;
  slice[c].pending[e.id] := false;
  slice[c].summary := tree(c);
  activate(c, e.id, e.prio);
end;

rule "slice takes an rx flit"
  slice[c].rxCount > 0 & slice[c].notifyCredit > 0
==>
var f     : rx_t;
    match : 0..DELIVERY_DEPTH;
begin
  f := slice[c].rx[1];
  for k := 1 to LINK_DEPTH do
    if k < slice[c].rxCount then
      slice[c].rx[k] := slice[c].rx[k + 1];
    endif;
  endfor;
  undefine slice[c].rx[slice[c].rxCount];
  slice[c].rxCount := slice[c].rxCount - 1;
  cluster[c].rxCredit := cluster[c].rxCredit + 1;

  slice[c].running := f.running;
  if f.op = R_ACK then
    match := 0;
    for k := 1 to DELIVERY_DEPTH do
      if k <= slice[c].deliveryCount then
        if slice[c].delivery[k].id = f.id then
          match := k;
        endif;
      endif;
    endfor;
    if match = 0 then
      error "ACKNOWLEDGE matches no delivery queue entry";
    endif;
    for k := 1 to DELIVERY_DEPTH do
      if k >= match & k < slice[c].deliveryCount then
        slice[c].delivery[k] := slice[c].delivery[k + 1];
      endif;
    endfor;
    undefine slice[c].delivery[slice[c].deliveryCount];
    slice[c].deliveryCount := slice[c].deliveryCount - 1;
    sendNotify(c, N_ACTIVATED, f.id, false);
  else
    sendNotify(c, N_ENDED, f.id, false);
  endif;
end;

endruleset;

-- ----------------------------------------------------------------------------
-- Cluster
-- ----------------------------------------------------------------------------
ruleset c : core_t do

rule "core acknowledges"
  cluster[c].txCount > 0 & cluster[c].rxCredit > 0
==>
var a : activate_t;
begin
  a := cluster[c].tx[1];
  if a.prio >= cluster[c].running then
    error "ACTIVATE not above the core's running priority";
  endif;
  for k := 1 to LINK_DEPTH do
    if k < cluster[c].txCount then
      cluster[c].tx[k] := cluster[c].tx[k + 1];
    endif;
  endfor;
  undefine cluster[c].tx[cluster[c].txCount];
  cluster[c].txCount := cluster[c].txCount - 1;
  slice[c].txCredit := slice[c].txCredit + 1;

  assert cluster[c].stackCount < NEST_DEPTH "cluster nesting overflow";
  cluster[c].stackCount := cluster[c].stackCount + 1;
  cluster[c].stack[cluster[c].stackCount].id    := a.id;
  cluster[c].stack[cluster[c].stackCount].saved := cluster[c].running;
  cluster[c].running := a.prio;
  sendRx(c, R_ACK, a.id, a.prio);
end;

rule "core ends"
  cluster[c].stackCount > 0 & cluster[c].rxCredit > 0
==>
var f : frame_t;
begin
  f := cluster[c].stack[cluster[c].stackCount];
  undefine cluster[c].stack[cluster[c].stackCount];
  cluster[c].stackCount := cluster[c].stackCount - 1;
  cluster[c].running := f.saved;
  sendRx(c, R_END, f.id, f.saved);
end;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "an interrupt is pending at one core at most"
  forall i : id_t do pendingCount(i) <= 1 end;

invariant "a high level line is never lost"
  line -> levelHeld();

invariant "credits and buffer contents add up"
  forall c : core_t do
    updateCredit[c] + slice[c].updateCount = LINK_DEPTH &
    slice[c].txCredit + cluster[c].txCount = LINK_DEPTH &
    cluster[c].rxCredit + slice[c].rxCount = LINK_DEPTH &
    slice[c].notifyCredit + slice[c].notifyCount = LINK_DEPTH
  end;

function topQuiet() : boolean;
begin
  return !writeBusy & !moveBusy;
end;

function sliceExact(c : core_t) : boolean;
var e : entry_t;
begin
  if !topQuiet() | slice[c].updateCount > 0 then
    return true;
  endif;
  for i : id_t do
    if slice[c].mirror[i] != effective(config[i]) then
      return false;
    endif;
  endfor;
  e := tree(c);
  return sameEntry(slice[c].summary, e);
end;

invariant "quiet: every mirror holds the effective priority and the summary the best entry"
  forall c : core_t do sliceExact(c) end;

invariant "quiet: the active bit follows the notifications"
  forall i : id_t do
    (notifyOnWay(i) | overlap[i]) |
    (active[i] = exists c : core_t do seenActive[i][c] > 0 end)
  end;

function linksEmpty() : boolean;
begin
  if writebackCount > 0 | writeBusy | moveBusy then
    return false;
  endif;
  for c : core_t do
    if slice[c].updateCount > 0 | slice[c].rxCount > 0 | slice[c].notifyCount > 0 | cluster[c].txCount > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

liveness "every link drains and its credits return"
  linksEmpty();
