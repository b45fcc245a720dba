-- ----------------------------------------------------------------------------
-- replay_msg.m  Message model of issue, defer and replay
-- ----------------------------------------------------------------------------
--
-- Timing is abstracted: every report, wakeup and fill may arrive in any order
-- the ports allow, except that reports keep issue order. A program of GROUPS
-- groups is decoded one group at a time, so group numbers double as the IDs
-- that marks name. Register 2 stands for predicate p1, the only guard. Left
-- out: configuration packets (limits are fixed), a deferred group waiting in
-- the history after its reports, groups outside the operation table below.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  GROUPS  : 3;
  SLOTS   : 2;
  REGS    : 3;
  QUEUE   : 2;
  TRACKER : 2;
  TAGS    : 2;
  PRED    : 2;
  OPS     : 10;
  WIDE    : true;

type
  gid_t   : 0..GROUPS-1;
  gcnt_t  : 0..GROUPS;
  mark_t  : 0..GROUPS;
  slot_t  : 0..SLOTS-1;
  reg_t   : 0..REGS-1;
  tag_t   : scalarset(TAGS);
  op_t    : 0..OPS-1;
  ver_t   : 0..2*GROUPS;

  kind_t  : enum { NOP, ALU, LONG, LOAD, STORE };
  miss_t  : enum { MNONE, MTAG, MUNTAG };
  pend_t  : enum { PNONE, PLOAD, PLONG };
  gstate_t: enum { GIDLE, GBUF, GHIST, GQUEUED, GREPLAYED, GDONE, GRETIRED };

  slot_r : record
    kind   : kind_t;
    dst    : reg_t;
    src    : reg_t;
    grd    : boolean;
    valid  : boolean;
    xsrc   : ver_t;
    xgrd   : ver_t;
    xmem   : ver_t;
    cap    : boolean;
    capv   : ver_t;
    due    : boolean;
    memv   : ver_t;
    missed : boolean;
    miss   : miss_t;
    mtag   : tag_t;
  end;

  group_r : record
    defer : boolean;
    slot  : array [slot_t] of slot_r;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  decoded  : gcnt_t;
  gstate   : array [gid_t] of gstate_t;
  grp      : array [gid_t] of group_r;

  pending  : array [reg_t] of pend_t;
  deferred : array [reg_t] of mark_t;
  held     : array [reg_t] of mark_t;
  expect   : array [tag_t] of boolean;

  regfile  : array [reg_t] of ver_t;
  memory   : ver_t;
  lastw    : array [reg_t] of ver_t;
  lastst   : ver_t;

  reports  : array [gid_t] of mark_t;
  nreports : gcnt_t;
  line     : array [tag_t] of boolean;
  longbusy : array [reg_t] of boolean;
  longver  : array [reg_t] of ver_t;

-- ============================================================================
-- Operation table
-- ============================================================================

-- 0 nop           4 long r1 <- r0     8 store [r0] <- r0
-- 1 alu r0 <- r1  5 load r0 <- [r0]   9 store [r1] <- r1
-- 2 alu r1 <- r0  6 load r1 <- [r0]
-- 3 alu p1 <- r1  7 load r0 <- [r1] if p1

function op_kind(o: op_t): kind_t;
begin
  switch o
  case 0:       return NOP;
  case 1, 2, 3: return ALU;
  case 4:       return LONG;
  case 5, 6, 7: return LOAD;
  else          return STORE;
  endswitch;
end;

function op_dst(o: op_t): reg_t;
begin
  switch o
  case 2, 4, 6: return 1;
  case 3:       return PRED;
  else          return 0;
  endswitch;
end;

function op_src(o: op_t): reg_t;
begin
  switch o
  case 1, 7, 3, 9: return 1;
  else             return 0;
  endswitch;
end;

function op_grd(o: op_t): boolean;
begin
  return o = 7;
end;

function writes(k: kind_t): boolean;
begin
  return k = ALU | k = LONG | k = LOAD;
end;

function is_mem(k: kind_t): boolean;
begin
  return k = LOAD | k = STORE;
end;

function version(g: gid_t; s: slot_t): ver_t;
begin
  return 1 + 2 * g + s;
end;

-- ============================================================================
-- Queries
-- ============================================================================

function live(g: gid_t): boolean;
begin
  return gstate[g] != GIDLE & gstate[g] != GRETIRED;
end;

function resident(g: gid_t): boolean;
begin
  return gstate[g] = GQUEUED | gstate[g] = GREPLAYED | gstate[g] = GDONE;
end;

-- slot that still has to execute from the queue
function queued_slot(g: gid_t; s: slot_t): boolean;
begin
  if gstate[g] = GQUEUED then return grp[g].slot[s].valid; endif;
  if gstate[g] = GHIST & grp[g].defer then return grp[g].slot[s].valid; endif;
  if gstate[g] = GHIST | gstate[g] = GREPLAYED then
    return grp[g].slot[s].valid & grp[g].slot[s].missed;
  endif;
  return false;
end;

function queued_kind(k: kind_t): boolean;
begin
  return exists g: gid_t do exists s: slot_t do
    queued_slot(g, s) & grp[g].slot[s].kind = k end end;
end;

function load_due(): boolean;
begin
  return exists g: gid_t do exists s: slot_t do
    live(g) & grp[g].slot[s].valid & grp[g].slot[s].due end end;
end;

function tracked(): 0..GROUPS*SLOTS;
var n: 0..GROUPS*SLOTS;
begin
  n := 0;
  for g: gid_t do
    if live(g) then
      for s: slot_t do
        if grp[g].slot[s].valid & grp[g].slot[s].miss = MTAG then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function in_history(): gcnt_t;
var n: gcnt_t;
begin
  n := 0;
  for g: gid_t do
    if gstate[g] = GHIST then n := n + 1; endif;
  endfor;
  return n;
end;

function in_queue(): gcnt_t;
var n: gcnt_t;
begin
  n := 0;
  for g: gid_t do
    if resident(g) then n := n + 1; endif;
  endfor;
  return n;
end;

function holds(g: gid_t; k: kind_t): boolean;
begin
  return exists s: slot_t do grp[g].slot[s].valid & grp[g].slot[s].kind = k end;
end;

function any_pending(g: gid_t): boolean;
begin
  return exists s: slot_t do
    grp[g].slot[s].valid &
    (pending[grp[g].slot[s].src] != PNONE |
     (grp[g].slot[s].grd & pending[PRED] != PNONE) |
     (writes(grp[g].slot[s].kind) & pending[grp[g].slot[s].dst] != PNONE))
  end;
end;

function must_defer(g: gid_t): boolean;
begin
  if holds(g, LOAD) & queued_kind(STORE) then return true; endif;
  if holds(g, STORE) & (queued_kind(LOAD) | queued_kind(STORE)) then return true; endif;
  return exists s: slot_t do
    grp[g].slot[s].valid &
    (deferred[grp[g].slot[s].src] != GROUPS |
     (grp[g].slot[s].grd & deferred[PRED] != GROUPS) |
     (writes(grp[g].slot[s].kind) &
      (deferred[grp[g].slot[s].dst] != GROUPS | held[grp[g].slot[s].dst] != GROUPS)))
  end;
end;

-- oldest entry in replay order, GROUPS when none
function replay_head(): mark_t;
begin
  for g: gid_t do
    if gstate[g] = GQUEUED then return g; endif;
  endfor;
  return GROUPS;
end;

function decode_due(): boolean;
begin
  return decoded < GROUPS & !(exists g: gid_t do gstate[g] = GBUF end);
end;

function replayable(g: gid_t): boolean;
begin
  if exists s: slot_t do grp[g].slot[s].valid & grp[g].slot[s].miss = MTAG end then
    return false;
  endif;
  if exists s: slot_t do grp[g].slot[s].valid & grp[g].slot[s].miss = MUNTAG end then
    return tracked() < TRACKER;
  endif;
  return true;
end;

function replay_present(): boolean;
var h: mark_t;
begin
  h := replay_head();
  return h != GROUPS & replayable(h);
end;

function youngest_writer(r: reg_t): mark_t;
var m: mark_t;
begin
  m := GROUPS;
  for g: gid_t do
    for s: slot_t do
      if queued_slot(g, s) & writes(grp[g].slot[s].kind) then
        if grp[g].slot[s].dst = r then m := g; endif;
      endif;
    endfor;
  endfor;
  return m;
end;

function youngest_reader(r: reg_t): mark_t;
var m: mark_t;
begin
  m := GROUPS;
  for g: gid_t do
    for s: slot_t do
      if queued_slot(g, s) then
        if (!grp[g].slot[s].cap & grp[g].slot[s].src = r) |
           (grp[g].slot[s].grd & r = PRED) then
          m := g;
        endif;
      endif;
    endfor;
  endfor;
  return m;
end;

-- ============================================================================
-- Actions
-- ============================================================================

procedure retire(g: gid_t);
begin
  gstate[g] := GRETIRED;
  undefine grp[g];
end;

-- Reads happen before writes within a group, memory operations in slot order.
procedure execute(g: gid_t);
var v: ver_t;
begin
  for s: slot_t do
    if grp[g].slot[s].valid then
      if grp[g].slot[s].cap then
        v := grp[g].slot[s].capv;
      else
        v := regfile[grp[g].slot[s].src];
      endif;
      assert v = grp[g].slot[s].xsrc "data: source read the wrong version";
      if is_mem(grp[g].slot[s].kind) then
        grp[g].slot[s].cap := true;
        grp[g].slot[s].capv := v;
      endif;
      if grp[g].slot[s].grd then
        assert regfile[PRED] = grp[g].slot[s].xgrd "data: guard read the wrong version";
      endif;
    endif;
  endfor;

  for s: slot_t do
    if grp[g].slot[s].valid then
      switch grp[g].slot[s].kind
      case ALU:
        assert regfile[grp[g].slot[s].dst] < version(g, s) "ownership: older write after younger";
        regfile[grp[g].slot[s].dst] := version(g, s);
      case LONG:
        pending[grp[g].slot[s].dst] := PLONG;
        longbusy[grp[g].slot[s].dst] := true;
        longver[grp[g].slot[s].dst] := version(g, s);
      case LOAD:
        pending[grp[g].slot[s].dst] := PLOAD;
        grp[g].slot[s].due := true;
        grp[g].slot[s].memv := memory;
        grp[g].slot[s].missed := false;
        grp[g].slot[s].miss := MNONE;
        undefine grp[g].slot[s].mtag;
      case STORE:
        assert memory < version(g, s) "order: store after a younger store";
        memory := version(g, s);
      endswitch;
    endif;
  endfor;
  if holds(g, LOAD) then
    reports[nreports] := g;
    nreports := nreports + 1;
  endif;
end;

procedure defer_group(g: gid_t);
begin
  for s: slot_t do
    if grp[g].slot[s].valid then
      if is_mem(grp[g].slot[s].kind) & deferred[grp[g].slot[s].src] = GROUPS then
        grp[g].slot[s].cap := true;
        grp[g].slot[s].capv := regfile[grp[g].slot[s].src];
      else
        held[grp[g].slot[s].src] := g;
      endif;
      if grp[g].slot[s].grd then
        held[PRED] := g;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if grp[g].slot[s].valid & writes(grp[g].slot[s].kind) then
      deferred[grp[g].slot[s].dst] := g;
    endif;
  endfor;
  grp[g].defer := true;
  gstate[g] := GHIST;
end;

-- keep only the missing loads, guarded by predicate 0
procedure requeue(g: gid_t);
begin
  for s: slot_t do
    if grp[g].slot[s].valid & grp[g].slot[s].missed then
      grp[g].slot[s].grd := false;
      undefine grp[g].slot[s].xgrd;
      grp[g].slot[s].missed := false;
    else
      undefine grp[g].slot[s];
      grp[g].slot[s].valid := false;
    endif;
  endfor;
  grp[g].defer := false;
  gstate[g] := GQUEUED;
end;

procedure fill(t: tag_t);
begin
  for g: gid_t do
    if live(g) then
      for s: slot_t do
        if grp[g].slot[s].valid & grp[g].slot[s].miss = MTAG then
          if grp[g].slot[s].mtag = t then
            grp[g].slot[s].miss := MNONE;
            undefine grp[g].slot[s].mtag;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  expect[t] := false;
  line[t] := false;
end;

-- Writes and releases are done as soon as they are allowed. A history write
-- comes a fixed time after the reports, so only its order matters here.
procedure write_history();
var stop: boolean;
begin
  stop := false;
  for g: gid_t do
    if !stop & gstate[g] = GHIST then
      if exists s: slot_t do grp[g].slot[s].valid & grp[g].slot[s].due end then
        stop := true;
      elsif grp[g].defer then
        assert in_queue() < QUEUE "queue overflow";
        gstate[g] := GQUEUED;
      elsif exists s: slot_t do grp[g].slot[s].valid & grp[g].slot[s].missed end then
        assert in_queue() < QUEUE "queue overflow";
        requeue(g);
      else
        retire(g);
      endif;
    endif;
  endfor;
end;

procedure release();
var stop: boolean;
begin
  stop := false;
  for g: gid_t do
    if !stop & resident(g) then
      if gstate[g] = GDONE then retire(g); else stop := true; endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Decode
-- ============================================================================

ruleset o0: op_t; o1: op_t do
  rule "decode"
    decode_due() &
    (o0 != 0 | o1 != 0) &
    !(writes(op_kind(o0)) & writes(op_kind(o1)) & op_dst(o0) = op_dst(o1)) &
    !(op_kind(o0) = LOAD & op_kind(o1) = STORE) &
    (WIDE | o1 = 0 | o1 = 3 | op_kind(o1) = LOAD)
  ==>
  var g: gid_t;
      o: op_t;
      k: kind_t;
  begin
    g := decoded;
    undefine grp[g];
    grp[g].defer := false;
    for s: slot_t do
      if s = 0 then o := o0; else o := o1; endif;
      k := op_kind(o);
      grp[g].slot[s].valid := k != NOP;
      if k != NOP then
        grp[g].slot[s].kind := k;
        grp[g].slot[s].src := op_src(o);
        grp[g].slot[s].xsrc := lastw[op_src(o)];
        grp[g].slot[s].grd := op_grd(o);
        if op_grd(o) then
          grp[g].slot[s].xgrd := lastw[PRED];
        endif;
        grp[g].slot[s].cap := false;
        grp[g].slot[s].due := false;
        grp[g].slot[s].missed := false;
        grp[g].slot[s].miss := MNONE;
        if writes(k) then
          grp[g].slot[s].dst := op_dst(o);
        endif;
      endif;
    endfor;

    for s: slot_t do
      if grp[g].slot[s].valid then
        if grp[g].slot[s].kind = LOAD then
          grp[g].slot[s].xmem := lastst;
        elsif grp[g].slot[s].kind = STORE then
          lastst := version(g, s);
        endif;
      endif;
    endfor;
    for s: slot_t do
      if grp[g].slot[s].valid & writes(grp[g].slot[s].kind) then
        lastw[grp[g].slot[s].dst] := version(g, s);
      endif;
    endfor;

    gstate[g] := GBUF;
    decoded := decoded + 1;
  end;
endruleset;

-- ============================================================================
-- Decision
-- ============================================================================

ruleset g: gid_t do
  rule "decide new group"
    !decode_due() &
    gstate[g] = GBUF &
    !replay_present() &
    !any_pending(g) &
    tracked() < TRACKER &
    QUEUE - in_queue() >= 1 + in_history() &
    !(holds(g, STORE) & load_due())
  ==>
  begin
    if must_defer(g) then
      defer_group(g);
    else
      execute(g);
      if holds(g, LOAD) then
        gstate[g] := GHIST;
      else
        retire(g);
      endif;
    endif;
    write_history();
  end;
endruleset;

rule "replay head"
    !decode_due() &
  replay_present() &
  !any_pending(replay_head()) &
  !(holds(replay_head(), STORE) & load_due())
==>
var h: gid_t;
begin
  h := replay_head();
  execute(h);
  for r: reg_t do
    if deferred[r] = h then deferred[r] := GROUPS; endif;
    if held[r] = h then held[r] := GROUPS; endif;
  endfor;
  if holds(h, LOAD) then
    gstate[h] := GREPLAYED;
  else
    gstate[h] := GDONE;
  endif;
  release();
end;

-- ============================================================================
-- History write and queue release
-- ============================================================================

-- ============================================================================
-- Load reports
-- ============================================================================

procedure report_done(g: gid_t);
begin
  if gstate[g] = GREPLAYED &
     !(exists y: slot_t do grp[g].slot[y].valid & grp[g].slot[y].due end) then
    if exists y: slot_t do grp[g].slot[y].valid & grp[g].slot[y].missed end then
      requeue(g);
    else
      gstate[g] := GDONE;
    endif;
  endif;
end;

procedure report_miss(g: gid_t; s: slot_t);
var d: reg_t;
begin
  assert gstate[g] = GHIST | gstate[g] = GREPLAYED "unexpected load report";
  d := grp[g].slot[s].dst;
  assert pending[d] = PLOAD "load report for a register not pending by a load";
  pending[d] := PNONE;
  grp[g].slot[s].due := false;
  undefine grp[g].slot[s].memv;
  if deferred[d] = GROUPS then deferred[d] := g; endif;
  grp[g].slot[s].missed := true;
  grp[g].slot[s].grd := false;
  undefine grp[g].slot[s].xgrd;
end;

-- Reports come in issue order, both loads of a group in the same cycle. A
-- fill wakeup may arrive in that cycle too, and every miss on its tag then
-- counts as filled.
ruleset o0: boolean; t0: tag_t; o1: boolean; t1: tag_t;
        with_fill: boolean; f: tag_t do
  rule "load reports"
    !decode_due() &
    nreports > 0 &
    (o0 -> (grp[reports[0]].slot[0].valid & grp[reports[0]].slot[0].due)) &
    (o1 -> (grp[reports[0]].slot[1].valid & grp[reports[0]].slot[1].due)) &
    (with_fill -> line[f])
  ==>
  var d: reg_t;
      miss: boolean;
      t: tag_t;
      g: gid_t;
  begin
    g := reports[0];
    for i: gid_t do
      if i < GROUPS - 1 then reports[i] := reports[i + 1]; endif;
    endfor;
    reports[GROUPS - 1] := GROUPS;
    nreports := nreports - 1;
    if with_fill then
      fill(f);
    endif;
    for s: slot_t do
      if grp[g].slot[s].valid & grp[g].slot[s].due then
        if s = 0 then miss := o0; t := t0; else miss := o1; t := t1; endif;
        if miss then
          report_miss(g, s);
          if with_fill & t = f then
            grp[g].slot[s].miss := MNONE;
          else
            line[t] := true;
            if tracked() < TRACKER then
              grp[g].slot[s].miss := MTAG;
              grp[g].slot[s].mtag := t;
            else
              grp[g].slot[s].miss := MUNTAG;
              expect[t] := true;
            endif;
          endif;
        else
          assert gstate[g] = GHIST | gstate[g] = GREPLAYED "unexpected load report";
          d := grp[g].slot[s].dst;
          assert pending[d] = PLOAD "load report for a register not pending by a load";
          pending[d] := PNONE;
          grp[g].slot[s].due := false;
          assert grp[g].slot[s].memv = grp[g].slot[s].xmem "order: load read the wrong store";
          assert regfile[d] < version(g, s) "ownership: older load result after younger write";
          regfile[d] := version(g, s);
          undefine grp[g].slot[s].memv;
        endif;
      endif;
    endfor;
    report_done(g);
    write_history();
    release();
  end;
endruleset;

-- ============================================================================
-- Fill and writeback wakeups
-- ============================================================================

ruleset t: tag_t do
  rule "fill wakeup"
    !decode_due() &
    line[t]
  ==>
  begin
    assert expect[t] |
      (exists g: gid_t do exists s: slot_t do
         live(g) & grp[g].slot[s].valid & grp[g].slot[s].miss = MTAG &
         grp[g].slot[s].mtag = t end end)
      "fill wakeup with no outstanding miss";
    fill(t);
  end;
endruleset;

ruleset r: reg_t do
  rule "writeback wakeup"
    !decode_due() &
    longbusy[r]
  ==>
  begin
    assert pending[r] = PLONG "wakeup for a register not pending by a long operation";
    assert regfile[r] < longver[r] "ownership: older write after younger";
    regfile[r] := longver[r];
    pending[r] := PNONE;
    longbusy[r] := false;
    undefine longver[r];
  end;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  decoded := 0;
  for g: gid_t do
    gstate[g] := GIDLE;
    undefine grp[g];
  endfor;
  for r: reg_t do
    pending[r] := PNONE;
    deferred[r] := GROUPS;
    held[r] := GROUPS;
    regfile[r] := 0;
    lastw[r] := 0;
    longbusy[r] := false;
    undefine longver[r];
  endfor;
  for t: tag_t do
    expect[t] := false;
    line[t] := false;
  endfor;
  memory := 0;
  lastst := 0;
  for g: gid_t do reports[g] := GROUPS; endfor;
  nreports := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pending marks match the operations in flight"
  forall r: reg_t do
    (pending[r] = PLONG) = longbusy[r] &
    (pending[r] = PLOAD) =
      (exists g: gid_t do exists s: slot_t do
         live(g) & grp[g].slot[s].valid & grp[g].slot[s].due &
         grp[g].slot[s].dst = r end end)
  end;

invariant "ownership: deferred names the youngest writer still to execute"
  forall r: reg_t do deferred[r] = youngest_writer(r) end;

invariant "ownership: held names the youngest reader still to execute"
  forall r: reg_t do held[r] = youngest_reader(r) end;

invariant "no lost wakeup"
  forall g: gid_t do forall s: slot_t do
    (live(g) & grp[g].slot[s].valid & grp[g].slot[s].miss = MTAG) ->
      line[grp[g].slot[s].mtag]
  end end;

invariant "expected fill is owed by the cache"
  forall t: tag_t do expect[t] -> line[t] end;

invariant "queue within its size"
  in_queue() <= QUEUE;

-- Only the drained state may have nothing left to do. The checker runs with
-- stuck-state detection, so any other state without a successor fails.
rule "drained"
  decoded = GROUPS &
  forall g: gid_t do gstate[g] = GRETIRED end
==>
begin
end;
