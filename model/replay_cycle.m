-- ----------------------------------------------------------------------------
-- replay_cycle.m  Cycle model of the decision and replay pipeline
-- ----------------------------------------------------------------------------
--
-- One firing of "cycle" is one core_clk cycle. Cut down to run within five
-- minutes: groups arrive back to back (no gaps on the bundle input), slot 1
-- holds a load or nothing, and the store reading r1 is left out. Also left
-- out: the bundle buffer, configuration packets (limits are fixed), operand
-- values (versions stand for them), programs longer than GROUPS groups.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  GROUPS  : 3;
  SLOTS   : 2;
  REGS    : 3;
  PRED    : 2;
  QUEUE   : 2;
  TRACKER : 1;
  TAGS    : 2;
  DEPTH   : 5;
  OPS     : 9;
  WIDE    : false;
  GAPS    : false;

type
  gid_t   : 0..GROUPS-1;
  gcnt_t  : 0..GROUPS;
  slot_t  : 0..SLOTS-1;
  reg_t   : 0..REGS-1;
  tag_t   : 0..TAGS-1;
  pick_t  : 0..TAGS;
  wbsel_t : 0..REGS;
  op_t    : 0..OPS-1;
  ver_t   : 0..2*GROUPS;
  qidx_t  : 0..QUEUE-1;
  qcnt_t  : 0..QUEUE;
  stage_t : 1..DEPTH;
  trk_t   : 0..TRACKER-1;
  name_t  : 0..DEPTH;
  rstage_t: 0..2;

  kind_t  : enum { NOP, ALU, LONG, LOAD, STORE };
  miss_t  : enum { MNONE, MTAG, MUNTAG };
  pend_t  : enum { PNONE, PLOAD, PLONG };
  qstate_t: enum { QFREE, QWAIT, QFLIGHT, QDONE };

  slot_r : record
    kind  : kind_t;
    dst   : reg_t;
    src   : reg_t;
    grd   : boolean;
    valid : boolean;
    xsrc  : ver_t;
    xgrd  : ver_t;
    xmem  : ver_t;
    cap   : boolean;
    capv  : ver_t;
  end;

  group_r : record
    gid  : gid_t;
    slot : array [slot_t] of slot_r;
  end;

  -- a mark names a history stage until the queue write, then a queue entry
  mark_r : record
    on    : boolean;
    queue : boolean;
    index : name_t;
  end;

  hist_r : record
    valid  : boolean;
    defer  : boolean;
    replay : boolean;
    qpos   : qidx_t;
    grp    : group_r;
    memv   : array [slot_t] of ver_t;
  end;

  report_r : record
    miss : array [slot_t] of boolean;
    tag  : array [slot_t] of tag_t;
  end;

  qent_r : record
    state : qstate_t;
    grp   : group_r;
    miss  : array [slot_t] of miss_t;
  end;

  trk_r : record
    valid : boolean;
    tag   : tag_t;
    qpos  : qidx_t;
    slot  : slot_t;
  end;

  read_r : record
    valid : boolean;
    index : qidx_t;
    stage : rstage_t;
    grp   : group_r;
  end;

  -- scoreboard bits as the early lookup sees them
  bits_r : record
    pend : boolean;
    dfr  : boolean;
    hld  : boolean;
  end;

  -- scoreboard changes of the last cycle that the correction covers
  fix_r : record
    setp : boolean;
    clrp : boolean;
    setd : boolean;
    seth : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  decoded   : gcnt_t;
  refill    : boolean;
  gvalid    : boolean;
  g         : group_r;

  pending   : array [reg_t] of pend_t;
  deferred  : array [reg_t] of mark_r;
  held      : array [reg_t] of mark_r;
  early     : array [reg_t] of bits_r;
  fix       : array [reg_t] of fix_r;

  hist      : array [stage_t] of hist_r;
  report    : report_r;
  fillv     : boolean;
  fillt     : tag_t;
  wbv       : boolean;
  wbr       : reg_t;
  replayed  : boolean;

  queue     : array [qidx_t] of qent_r;
  qhead     : qidx_t;
  qcount    : qcnt_t;
  rpo       : qcnt_t;
  ahead     : array [0..1] of read_r;
  tracker   : array [trk_t] of trk_r;
  expect    : array [tag_t] of boolean;

  regfile   : array [reg_t] of ver_t;
  memory    : ver_t;
  lastw     : array [reg_t] of ver_t;
  lastst    : ver_t;
  line      : array [tag_t] of boolean;
  longbusy  : array [reg_t] of boolean;
  longver   : array [reg_t] of ver_t;
  phase     : boolean;

-- ============================================================================
-- Operation table
-- ============================================================================

-- 0 nop           4 long r1 <- r0     8 store [r0] <- r0
-- 1 alu r0 <- r1  5 load r0 <- [r0]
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
  case 1, 3, 7: return 1;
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

function version(x: gid_t; s: slot_t): ver_t;
begin
  return 1 + 2 * x + s;
end;

-- queue entry at an offset from the head
function at(o: qcnt_t): qidx_t;
begin
  return (qhead + o) % QUEUE;
end;

function offset(i: qidx_t): qcnt_t;
begin
  return (i + QUEUE - qhead) % QUEUE;
end;

-- first entry at or after offset o that waits for replay, qcount if none
function waiting_from(o: 0..QUEUE+1): qcnt_t;
begin
  for n: qcnt_t do
    if n >= o & n < qcount then
      if queue[at(n)].state = QWAIT then return n; endif;
    endif;
  endfor;
  return qcount;
end;

-- ============================================================================
-- Queries
-- ============================================================================

function holds(x: group_r; k: kind_t): boolean;
begin
  return exists s: slot_t do x.slot[s].valid & x.slot[s].kind = k end;
end;

-- register read or written by a slot
function touches(x: group_r; s: slot_t; r: reg_t): boolean;
begin
  return x.slot[s].valid &
    (x.slot[s].src = r | (x.slot[s].grd & r = PRED) |
     (writes(x.slot[s].kind) & x.slot[s].dst = r));
end;

function any_pending(x: group_r): boolean;
begin
  return exists s: slot_t do exists r: reg_t do
    touches(x, s, r) & pending[r] != PNONE end end;
end;

function early_pending(x: group_r): boolean;
begin
  return exists s: slot_t do exists r: reg_t do
    touches(x, s, r) & early[r].pend end end;
end;

function deferred_by_marks(x: group_r; dfr: array [reg_t] of boolean;
                           hld: array [reg_t] of boolean): boolean;
begin
  return exists s: slot_t do
    x.slot[s].valid &
    (dfr[x.slot[s].src] | (x.slot[s].grd & dfr[PRED]) |
     (writes(x.slot[s].kind) & (dfr[x.slot[s].dst] | hld[x.slot[s].dst])))
  end;
end;

function load_in_history(): boolean;
begin
  return exists k: stage_t do
    hist[k].valid & !hist[k].defer & holds(hist[k].grp, LOAD) end;
end;

function queued_kind(k: kind_t): boolean;
begin
  return
    (exists i: qidx_t do queue[i].state = QWAIT & holds(queue[i].grp, k) end) |
    (exists j: stage_t do hist[j].valid & hist[j].defer & holds(hist[j].grp, k) end);
end;

function in_use(): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  for i: trk_t do
    if tracker[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function history_needs(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for k: stage_t do
    if hist[k].valid & !hist[k].replay &
       (hist[k].defer | holds(hist[k].grp, LOAD)) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function replayable(i: qidx_t): boolean;
begin
  if queue[i].state != QWAIT then return false; endif;
  if exists s: slot_t do queue[i].grp.slot[s].valid & queue[i].miss[s] = MTAG end then
    return false;
  endif;
  if exists s: slot_t do queue[i].grp.slot[s].valid & queue[i].miss[s] = MUNTAG end then
    return in_use() < TRACKER;
  endif;
  return true;
end;

-- a replayed load missed last cycle, so replay order is about to move back
function replay_miss_due(): boolean;
begin
  return hist[DEPTH].valid & hist[DEPTH].replay &
    exists s: slot_t do hist[DEPTH].grp.slot[s].valid &
      hist[DEPTH].grp.slot[s].kind = LOAD & report.miss[s] end;
end;

function replay_present(): boolean;
begin
  return ahead[0].valid & ahead[0].stage = 2 & replayable(ahead[0].index);
end;

function corrected_pend(r: reg_t): boolean;
begin
  return (early[r].pend & !fix[r].clrp) | fix[r].setp;
end;

function corrected_pending(x: group_r): boolean;
begin
  return exists s: slot_t do exists r: reg_t do
    touches(x, s, r) & corrected_pend(r) end end;
end;

function drained(): boolean;
begin
  return decoded = GROUPS & !gvalid & !refill & qcount = 0 & !fillv & !wbv &
    (forall k: stage_t do !hist[k].valid end) &
    (forall r: reg_t do pending[r] = PNONE & !longbusy[r] end) &
    (forall t: tag_t do !line[t] end);
end;

-- ============================================================================
-- Ghost ownership checks
-- ============================================================================

function named(m: mark_r): gcnt_t;
begin
  if !m.on then return GROUPS; endif;
  if m.queue then
    if m.index >= QUEUE then return GROUPS; endif;
    if queue[m.index].state = QFREE then return GROUPS; endif;
    return queue[m.index].grp.gid;
  endif;
  if m.index = 0 then return GROUPS; endif;
  if !hist[m.index].valid then return GROUPS; endif;
  return hist[m.index].grp.gid;
end;

function youngest(r: reg_t; writer: boolean): gcnt_t;
var m: gcnt_t;
begin
  m := GROUPS;
  for i: qidx_t do
    if queue[i].state = QWAIT then
      for s: slot_t do
        if queue[i].grp.slot[s].valid then
          if writer then
            if writes(queue[i].grp.slot[s].kind) & queue[i].grp.slot[s].dst = r then
              if m = GROUPS | queue[i].grp.gid > m then m := queue[i].grp.gid; endif;
            endif;
          else
            if (!queue[i].grp.slot[s].cap & queue[i].grp.slot[s].src = r) |
               (queue[i].grp.slot[s].grd & r = PRED) then
              if m = GROUPS | queue[i].grp.gid > m then m := queue[i].grp.gid; endif;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for k: stage_t do
    if hist[k].valid & hist[k].defer then
      for s: slot_t do
        if hist[k].grp.slot[s].valid then
          if writer then
            if writes(hist[k].grp.slot[s].kind) & hist[k].grp.slot[s].dst = r then
              if m = GROUPS | hist[k].grp.gid > m then m := hist[k].grp.gid; endif;
            endif;
          else
            if (!hist[k].grp.slot[s].cap & hist[k].grp.slot[s].src = r) |
               (hist[k].grp.slot[s].grd & r = PRED) then
              if m = GROUPS | hist[k].grp.gid > m then m := hist[k].grp.gid; endif;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return m;
end;

-- ============================================================================
-- Execution
-- ============================================================================

-- Reads happen before writes within a group, memory operations in slot order.
procedure execute(var x: group_r; var memv: array [slot_t] of ver_t);
var v: ver_t;
begin
  for s: slot_t do
    if x.slot[s].valid then
      if x.slot[s].cap then
        v := x.slot[s].capv;
      else
        v := regfile[x.slot[s].src];
      endif;
      assert v = x.slot[s].xsrc "data: source read the wrong version";
      if is_mem(x.slot[s].kind) then
        x.slot[s].cap := true;
        x.slot[s].capv := v;
      endif;
      if x.slot[s].grd then
        assert regfile[PRED] = x.slot[s].xgrd "data: guard read the wrong version";
      endif;
    endif;
  endfor;

  for s: slot_t do
    if x.slot[s].valid then
      switch x.slot[s].kind
      case ALU:
        assert regfile[x.slot[s].dst] < version(x.gid, s) "ownership: older write after younger";
        regfile[x.slot[s].dst] := version(x.gid, s);
      case LONG:
        pending[x.slot[s].dst] := PLONG;
        longbusy[x.slot[s].dst] := true;
        longver[x.slot[s].dst] := version(x.gid, s);
      case LOAD:
        pending[x.slot[s].dst] := PLOAD;
        memv[s] := memory;
      case STORE:
        assert memory < version(x.gid, s) "order: store after a younger store";
        memory := version(x.gid, s);
      endswitch;
    endif;
  endfor;
end;

procedure set_mark(var m: mark_r; queue_name: boolean; index: name_t);
begin
  m.on := true;
  m.queue := queue_name;
  m.index := index;
end;

procedure clear_mark(var m: mark_r);
begin
  m.on := false;
  undefine m.queue;
  undefine m.index;
end;

-- ============================================================================
-- Decode
-- ============================================================================

ruleset o0: op_t; o1: op_t do
  rule "decode"
    refill &
    (o0 != 0 | o1 != 0) &
    !(writes(op_kind(o0)) & writes(op_kind(o1)) & op_dst(o0) = op_dst(o1)) &
    !(op_kind(o0) = LOAD & op_kind(o1) = STORE) &
    (WIDE | o1 = 0 | op_kind(o1) = LOAD)
  ==>
  var o: op_t;
      k: kind_t;
  begin
    undefine g;
    g.gid := decoded;
    for s: slot_t do
      if s = 0 then o := o0; else o := o1; endif;
      k := op_kind(o);
      g.slot[s].valid := k != NOP;
      if k != NOP then
        g.slot[s].kind := k;
        g.slot[s].src := op_src(o);
        g.slot[s].xsrc := lastw[op_src(o)];
        g.slot[s].grd := op_grd(o);
        if op_grd(o) then g.slot[s].xgrd := lastw[PRED]; endif;
        g.slot[s].cap := false;
        if writes(k) then g.slot[s].dst := op_dst(o); endif;
      endif;
    endfor;
    for s: slot_t do
      if g.slot[s].valid then
        if g.slot[s].kind = LOAD then
          g.slot[s].xmem := lastst;
        elsif g.slot[s].kind = STORE then
          lastst := version(decoded, s);
        endif;
      endif;
    endfor;
    for s: slot_t do
      if g.slot[s].valid & writes(g.slot[s].kind) then
        lastw[g.slot[s].dst] := version(decoded, s);
      endif;
    endfor;

    gvalid := true;
    refill := false;
    decoded := decoded + 1;
  end;
endruleset;

-- ============================================================================
-- Cycle
-- ============================================================================

-- Inputs presented in this cycle: miss reports for the loads of history stage
-- 4, one fill wakeup, one writeback wakeup, and whether decode offers a group.
-- A pick of 0 is a hit or no fill, otherwise tag pick-1. A wb pick of 0 is
-- no wakeup, otherwise register wb-1.
ruleset p0: pick_t; p1: pick_t; pf: pick_t; pw: wbsel_t; offer: boolean do
  rule "cycle"
    (p0 != 0 -> (hist[4].valid & !hist[4].defer & hist[4].grp.slot[0].valid &
                 hist[4].grp.slot[0].kind = LOAD)) &
    (p1 != 0 -> (hist[4].valid & !hist[4].defer & hist[4].grp.slot[1].valid &
                 hist[4].grp.slot[1].kind = LOAD)) &
    (pf != 0 -> line[pf - 1]) &
    (pw != 0 -> longbusy[pw - 1]) &
    (offer -> decoded < GROUPS) &
    (GAPS | offer = (decoded < GROUPS)) &
    !refill & !drained()
  ==>
  var
    outcome : enum { NONE, ISSUE, DEFER, REPLAY };
    x       : group_r;
    memv    : array [slot_t] of ver_t;
    dfr     : array [reg_t] of boolean;
    hld     : array [reg_t] of boolean;
    cdfr    : array [reg_t] of boolean;
    chld    : array [reg_t] of boolean;
    newfix  : array [reg_t] of fix_r;
    old     : array [reg_t] of bits_r;
    e       : hist_r;
    pos     : qidx_t;
    rpi     : qidx_t;
    writing : boolean;
    rewrite : boolean;
    anymiss : boolean;
    found   : boolean;
    d       : reg_t;
    o       : qcnt_t;
    m0      : boolean;
    m1      : boolean;
    t0      : tag_t;
    t1      : tag_t;
    fv      : boolean;
    ft      : tag_t;
    wv      : boolean;
    wr      : reg_t;
  begin
    m0 := p0 != 0;
    m1 := p1 != 0;
    if m0 then t0 := p0 - 1; else t0 := 0; endif;
    if m1 then t1 := p1 - 1; else t1 := 0; endif;
    fv := pf != 0;
    if fv then ft := pf - 1; else ft := 0; endif;
    wv := pw != 0;
    if wv then wr := pw - 1; else wr := 0; endif;
    undefine memv;
    undefine x;
    outcome := NONE;
    writing := false;
    rewrite := false;
    rpi := at(rpo);
    for r: reg_t do
      newfix[r].setp := false;
      newfix[r].clrp := false;
      newfix[r].setd := false;
      newfix[r].seth := false;
      old[r].pend := pending[r] != PNONE;
      old[r].dfr := deferred[r].on;
      old[r].hld := held[r].on;
      dfr[r] := deferred[r].on;
      hld[r] := held[r].on;
      cdfr[r] := early[r].dfr | fix[r].setd;
      chld[r] := early[r].hld | fix[r].seth;
    endfor;

    -- Decision
    -- The outcome from the corrected early lookup must equal the outcome
    -- from the scoreboard as it stands at the start of the cycle.
    if replay_present() & !replay_miss_due() then
      assert rpo < qcount & ahead[0].index = rpi "replay order: read-ahead is not the next entry";
      x := ahead[0].grp;
      assert corrected_pending(x) = any_pending(x) "early lookup: replay pending";
      if !any_pending(x) & !(holds(x, STORE) & load_in_history()) then
        outcome := REPLAY;
      endif;
    elsif gvalid & !replay_present() & !replayed then
      assert corrected_pending(g) = any_pending(g) "early lookup: pending";
      if !any_pending(g) then
        assert deferred_by_marks(g, cdfr, chld) = deferred_by_marks(g, dfr, hld)
          "early lookup: deferred or held";
      endif;
      if !any_pending(g) &
         in_use() < TRACKER &
         QUEUE - qcount >= 1 + history_needs() &
         !(holds(g, STORE) & load_in_history()) then
        x := g;
        if deferred_by_marks(x, dfr, hld) |
           (holds(x, LOAD) & queued_kind(STORE)) |
           (holds(x, STORE) & (queued_kind(LOAD) | queued_kind(STORE))) then
          outcome := DEFER;
        else
          outcome := ISSUE;
        endif;
      endif;
    endif;

    -- Reports of history stage 5, registered last cycle
    if hist[DEPTH].valid & !hist[DEPTH].defer & holds(hist[DEPTH].grp, LOAD) then
      e := hist[DEPTH];
      anymiss := false;
      if e.replay then pos := e.qpos; else pos := at(qcount); endif;
      for s: slot_t do
        if e.grp.slot[s].valid & e.grp.slot[s].kind = LOAD then
          d := e.grp.slot[s].dst;
          assert pending[d] = PLOAD "load report for a register not pending by a load";
          pending[d] := PNONE;
          newfix[d].clrp := true;
          if report.miss[s] then
            anymiss := true;
          else
            assert e.memv[s] = e.grp.slot[s].xmem "order: load read the wrong store";
            assert regfile[d] < version(e.grp.gid, s) "ownership: older load result after younger write";
            regfile[d] := version(e.grp.gid, s);
          endif;
        endif;
      endfor;

      if anymiss then
        -- write or rewrite with the missing loads only, guarded by p0
        writing := true;
        if !e.replay then
          assert qcount < QUEUE "queue overflow";
        endif;
        undefine queue[pos];
        queue[pos].state := QWAIT;
        queue[pos].grp.gid := e.grp.gid;
        for s: slot_t do
          if e.grp.slot[s].valid & e.grp.slot[s].kind = LOAD & report.miss[s] then
            queue[pos].grp.slot[s] := e.grp.slot[s];
            queue[pos].grp.slot[s].grd := false;
            undefine queue[pos].grp.slot[s].xgrd;
            d := e.grp.slot[s].dst;
            if !deferred[d].on then
              set_mark(deferred[d], true, pos);
              newfix[d].setd := true;
            endif;
            if fillv & fillt = report.tag[s] then
              queue[pos].miss[s] := MNONE;
            elsif in_use() < TRACKER then
              found := false;
              for i: trk_t do
                if !found & !tracker[i].valid then
                  found := true;
                  tracker[i].valid := true;
                  tracker[i].tag := report.tag[s];
                  tracker[i].qpos := pos;
                  tracker[i].slot := s;
                endif;
              endfor;
              queue[pos].miss[s] := MTAG;
            else
              queue[pos].miss[s] := MUNTAG;
              expect[report.tag[s]] := true;
            endif;
          else
            queue[pos].grp.slot[s].valid := false;
            queue[pos].miss[s] := MNONE;
          endif;
        endfor;
        if e.replay then
          rewrite := true;
        else
          qcount := qcount + 1;
        endif;
      elsif e.replay then
        queue[e.qpos].state := QDONE;
      endif;
    endif;

    -- Deferred group leaves the history: written whole, marks renamed
    if hist[DEPTH].valid & hist[DEPTH].defer then
      writing := true;
      assert qcount < QUEUE "queue overflow";
      pos := at(qcount);
      undefine queue[pos];
      queue[pos].state := QWAIT;
      queue[pos].grp := hist[DEPTH].grp;
      for s: slot_t do queue[pos].miss[s] := MNONE; endfor;
      for r: reg_t do
        if deferred[r].on & !deferred[r].queue & deferred[r].index = DEPTH then
          set_mark(deferred[r], true, pos);
        endif;
        if held[r].on & !held[r].queue & held[r].index = DEPTH then
          set_mark(held[r], true, pos);
        endif;
      endfor;
      qcount := qcount + 1;
    endif;

    for r: reg_t do
      assert !(deferred[r].on & !deferred[r].queue & deferred[r].index = DEPTH)
        "a mark names a group that leaves the history unwritten";
      assert !(held[r].on & !held[r].queue & held[r].index = DEPTH)
        "a mark names a group that leaves the history unwritten";
    endfor;

    -- Fill wakeup registered last cycle: tracker match
    if fillv then
      found := false;
      for i: trk_t do
        if tracker[i].valid then
          if tracker[i].tag = fillt then
            found := true;
            queue[tracker[i].qpos].miss[tracker[i].slot] := MNONE;
            undefine tracker[i];
            tracker[i].valid := false;
          endif;
        endif;
      endfor;
      if hist[DEPTH].valid & !hist[DEPTH].defer then
        for s: slot_t do
          if hist[DEPTH].grp.slot[s].valid & hist[DEPTH].grp.slot[s].kind = LOAD then
            if report.miss[s] then
              if report.tag[s] = fillt then found := true; endif;
            endif;
          endif;
        endfor;
      endif;
      assert found | expect[fillt] "fill wakeup with no outstanding miss";
      expect[fillt] := false;
    endif;

    -- Writeback wakeup registered last cycle
    if wbv then
      assert pending[wbr] = PLONG "wakeup for a register not pending by a long operation";
      pending[wbr] := PNONE;
      newfix[wbr].clrp := true;
    endif;

    -- Decision effects
    switch outcome
    case ISSUE, REPLAY:
      execute(x, memv);
      for s: slot_t do
        if x.slot[s].valid & (x.slot[s].kind = LOAD | x.slot[s].kind = LONG) then
          newfix[x.slot[s].dst].setp := true;
        endif;
      endfor;
    case DEFER:
      for s: slot_t do
        if x.slot[s].valid then
          if is_mem(x.slot[s].kind) & !deferred[x.slot[s].src].on then
            x.slot[s].cap := true;
            x.slot[s].capv := regfile[x.slot[s].src];
          else
            set_mark(held[x.slot[s].src], false, 0);
            newfix[x.slot[s].src].seth := true;
          endif;
          if x.slot[s].grd then
            set_mark(held[PRED], false, 0);
            newfix[PRED].seth := true;
          endif;
        endif;
      endfor;
      for s: slot_t do
        if x.slot[s].valid & writes(x.slot[s].kind) then
          set_mark(deferred[x.slot[s].dst], false, 0);
          newfix[x.slot[s].dst].setd := true;
        endif;
      endfor;
    endswitch;
    if outcome = ISSUE | outcome = DEFER then
      gvalid := false;
      undefine g;
    endif;
    if outcome = REPLAY then
      for r: reg_t do
        if deferred[r].on & deferred[r].queue & deferred[r].index = rpi then
          clear_mark(deferred[r]);
        endif;
        if held[r].on & held[r].queue & held[r].index = rpi then
          clear_mark(held[r]);
        endif;
      endfor;
      if holds(x, LOAD) then
        queue[rpi].state := QFLIGHT;
      else
        queue[rpi].state := QDONE;
      endif;
    endif;

    -- History shift, names of history stages move with their entries
    for r: reg_t do
      if deferred[r].on & !deferred[r].queue then
        deferred[r].index := deferred[r].index + 1;
      endif;
      if held[r].on & !held[r].queue then
        held[r].index := held[r].index + 1;
      endif;
    endfor;
    for k: stage_t do
      if k < DEPTH then
        hist[DEPTH + 1 - k] := hist[DEPTH - k];
      endif;
    endfor;
    undefine hist[1];
    hist[1].valid := false;
    if outcome = DEFER | ((outcome = ISSUE | outcome = REPLAY) & holds(x, LOAD)) then
      hist[1].valid := true;
      hist[1].defer := outcome = DEFER;
      hist[1].replay := outcome = REPLAY;
      if outcome = REPLAY then hist[1].qpos := rpi; endif;
      hist[1].grp := x;
      if outcome != DEFER then hist[1].memv := memv; endif;
    endif;

    -- Replay order and read-ahead
    if outcome = REPLAY then
      ahead[0] := ahead[1];
      undefine ahead[1];
      ahead[1].valid := false;
      rpo := waiting_from(rpo + 1);
    endif;
    if rewrite then
      -- back to the oldest waiting entry, read-ahead discarded
      for i: 0..1 do
        undefine ahead[i];
        ahead[i].valid := false;
      endfor;
      rpo := waiting_from(0);
    endif;
    for i: 0..1 do
      if ahead[i].valid & ahead[i].stage < 2 then
        ahead[i].stage := ahead[i].stage + 1;
      endif;
    endfor;
    -- queue writes take the macros, so a read waits
    if !writing & !ahead[1].valid then
      if ahead[0].valid then
        o := waiting_from(offset(ahead[0].index) + 1);
      else
        o := waiting_from(rpo);
      endif;
      if o < qcount then
        if ahead[0].valid then
          ahead[1].valid := true;
          ahead[1].index := at(o);
          ahead[1].stage := 0;
          ahead[1].grp := queue[at(o)].grp;
        else
          ahead[0].valid := true;
          ahead[0].index := at(o);
          ahead[0].stage := 0;
          ahead[0].grp := queue[at(o)].grp;
        endif;
      endif;
    endif;

    -- Release done entries from the head
    for n: qidx_t do
      if qcount > 0 then
        if queue[qhead].state = QDONE then
          assert rpo > 0 "replay order points at a released entry";
          undefine queue[qhead];
          queue[qhead].state := QFREE;
          qhead := (qhead + 1) % QUEUE;
          qcount := qcount - 1;
          rpo := rpo - 1;
        endif;
      endif;
    endfor;

    -- Early lookup for the next cycle and the changes it must be corrected by
    early := old;
    fix := newfix;

    -- Register this cycle's inputs
    replayed := outcome = REPLAY;
    undefine report;
    report.miss[0] := m0;
    report.miss[1] := m1;
    if m0 then report.tag[0] := t0; line[t0] := true; endif;
    if m1 then report.tag[1] := t1; line[t1] := true; endif;
    fillv := fv;
    if fv then
      fillt := ft;
      -- a miss in this same cycle on this tag is filled with it
      line[ft] := false;
    else
      undefine fillt;
    endif;
    wbv := wv;
    if wv then
      wbr := wr;
      assert regfile[wr] < longver[wr] "ownership: older write after younger";
      regfile[wr] := longver[wr];
      longbusy[wr] := false;
      undefine longver[wr];
    else
      undefine wbr;
    endif;

    if offer & !gvalid then refill := true; endif;
  end;
endruleset;

-- The drained state alternates between two copies, so that stuttering
-- detection flags every other state in which nothing can move.
rule "drained"
  drained()
==>
begin
  phase := !phase;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  decoded := 0;
  refill := true;
  gvalid := false;
  undefine g;
  for r: reg_t do
    pending[r] := PNONE;
    clear_mark(deferred[r]);
    clear_mark(held[r]);
    early[r].pend := false;
    early[r].dfr := false;
    early[r].hld := false;
    fix[r].setp := false;
    fix[r].clrp := false;
    fix[r].setd := false;
    fix[r].seth := false;
    regfile[r] := 0;
    lastw[r] := 0;
    longbusy[r] := false;
    undefine longver[r];
  endfor;
  for k: stage_t do
    undefine hist[k];
    hist[k].valid := false;
  endfor;
  undefine report;
  report.miss[0] := false;
  report.miss[1] := false;
  fillv := false;
  undefine fillt;
  wbv := false;
  undefine wbr;
  replayed := false;
  for i: qidx_t do
    undefine queue[i];
    queue[i].state := QFREE;
  endfor;
  qhead := 0;
  qcount := 0;
  rpo := 0;
  for i: 0..1 do
    undefine ahead[i];
    ahead[i].valid := false;
  endfor;
  for i: trk_t do
    undefine tracker[i];
    tracker[i].valid := false;
  endfor;
  for t: tag_t do
    expect[t] := false;
    line[t] := false;
  endfor;
  memory := 0;
  lastst := 0;
  phase := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: deferred names the youngest writer still to execute"
  forall r: reg_t do named(deferred[r]) = youngest(r, true) end;

invariant "ownership: held names the youngest reader still to execute"
  forall r: reg_t do named(held[r]) = youngest(r, false) end;

-- a fill registered in the last cycle is matched in this one
invariant "no lost wakeup"
  forall i: trk_t do tracker[i].valid ->
    (line[tracker[i].tag] | (fillv & fillt = tracker[i].tag)) end;

invariant "expected fill is owed by the cache"
  forall t: tag_t do expect[t] -> (line[t] | (fillv & fillt = t)) end;

invariant "tracker and queue status agree"
  forall i: qidx_t do forall s: slot_t do
    (queue[i].state != QFREE & queue[i].grp.slot[s].valid & queue[i].miss[s] = MTAG) =
    (exists j: trk_t do tracker[j].valid & tracker[j].qpos = i & tracker[j].slot = s end)
  end end;
