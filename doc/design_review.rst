=====================================
Kallavesi-ISU design review record
=====================================

The plan of Kallavesi-ISU, which became its block specification, was
reviewed against the requirements before design work began, and the replay
and ordering rules were reviewed again once the interface had been fixed.
Each finding below is a concrete case that failed, with the fix as it now
stands in the Kallavesi-ISU interface specification or the Kallavesi-ISU
block specification, and the test or run that covers it.

Testbench runs are named as in the block specification, section 8, and
check numbers refer to the Kallavesi-ISU verification plan, section 3. The
message model and the cycle model are the Murphi models run by
``make model``. Where a case is reached only by random traffic, the row
says so. A row is passing when every test named for it exists and passes,
and partial when they pass but part of the case is not shown, with the
reason given. A row stays open while its run has not been made.

Status is as of the commit that carries this file. At that commit the
twelve testbench runs and 240 seeded runs pass, both models pass within the
limits stated in the block specification, section 9, and the four-state
reset simulation passes. Run R, the release run of 1.0 at commit
``cd63201``, was built from a clean checkout by ``make signoff`` through
every stage, its routed ECO included, and ended in SIGNOFF PASS in both
modes. The budget rows below take their status from run R.

1. Plan review
==============

1.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

.. list-table:: Ordinary operation
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Load A writes r1 and misses. Group B loads r2 from r1+8 and is
       deferred. A's fill returns, B replays and its load misses on a line
       that was never requested. The plan treated that miss as an error,
       so r2 stayed pending and the core hung.
     - serious
     - A replayed load may miss. Its entry is rewritten in place and
       replay order returns to it (interface, section 4.6).
     - ``chained_misses``, directed chained loads whose replay misses;
       message model
     - passing
   * - O2
     - With one miss outstanding, the next group reads the deferred r1 and
       five ready sources. Only four sources could be captured, so issue
       stalled for the whole fill with 15 tracker entries free.
     - serious
     - Only the address sources of the two memory slots are captured, at
       fixed positions. Other ready sources become held, which defers a
       later writer (interface, sections 2.4 and 4.5).
     - ``hazards`` and ``chained_misses``, directed wide reader behind a
       miss; stall check 5
     - passing
   * - O3
     - The queue holds A (miss on r1), E (r1 <- r1+4), B (miss on r2) and
       F (r1 <- r2+1). After A and E replayed, r1 was marked clear and a
       new group read E's value instead of F's.
     - serious
     - Deferred and held marks name the youngest writer or reader, and a
       replay clears only the marks that name it (interface, sections 4.2
       and 4.5).
     - ``hazards`` and ``chained_misses``, directed youngest-writer
       sequence; cycle model
     - passing
   * - O4
     - A load group on the issue port in cycle 10 misses and is queued in
       cycle 14, the same cycle in which a deferred group and another
       group's captures are written to the single-port macros. The
       three-entry history also overflowed.
     - serious
     - A five-cycle history, with every queue write in cycle d+5, in
       decision order, at most one per cycle (interface, section 4.6).
     - Replay check 6 in ``chained_misses`` (a deferred group followed at
       once by a load group that misses) and in ``tracker_full`` (missing
       load groups back to back); random traffic in ``hazards`` and
       ``random``; cycle model
     - passing
   * - O5
     - Every group carries two loads. Reserving tracker entries for the six
       loads in flight stalled issue with 9 of 16 entries in use, and with
       N = 8 from the first miss.
     - serious
     - No reservation. A miss that finds the tracker full is queued
       untagged and replays once an entry is free (interface, sections 4.5
       and 4.6).
     - ``tracker_full``, ten groups of two missing loads filling all eight
       entries at the reset limit, from reset and after the limit is
       written back to eight, then untagged misses at ``TRACKER_LIMIT`` 1
       and 2; stall checks 4 and 5, replay check 7 and the drain check
     - passing
   * - O6
     - The queue head's own destination is deferred by its own miss, so
       the head could be neither issued nor deferred.
     - minor
     - A replay candidate checks pending marks only (interface,
       section 4.5).
     - ``replay_latency`` and ``chained_misses``, every replay of a group
       queued by its own miss
     - passing
   * - O7
     - Selecting 4 of 18 sources for capture needs 12 bits that the header
       does not have.
     - minor
     - Fixed capture positions and four ``capture_valid`` bits in the
       header (interface, sections 2.1 and 2.4).
     - Replay check 6 of ``iss_operand`` and the capture-valid bits, in
       ``replay_latency`` and every run with replays
     - passing
   * - O8
     - Queue-write contention was stated as C+1 cycles, but it lasts L+1
       cycles or more.
     - minor
     - Stated as L+2 cycles, with one cycle of delay per queue write
       (block specification, section 7, and interface, section 4.6).
     - Bound of check 8 in every run
     - passing, the twelve runs at commit ``09dbbd7`` judged 1,234
       replays, 503 of them with a queue write in cycles 1 to 3 or a hold
       by replay rule 1 or 2, and none exceeded the bound

1.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

.. list-table:: Limits, errors and mode changes
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Both loads of one group miss, to lines A and B. A's fill made the
       entry replayable, and B's load missed again.
     - serious
     - An entry is replayable only when none of its tagged misses is
       outstanding (interface, section 4.6).
     - ``chained_misses`` and ``offsets``, directed two misses in one group
       with fills in both orders; replay check 7
     - passing
   * - L2
     - With 255 of 256 entries in use, a deferred group takes the last
       entry while a miss decided two cycles earlier still needs one.
     - serious
     - The queue-full stall counts every group of the last five cycles
       that may need an entry (interface, section 4.5).
     - ``queue_full``, ``QUEUE_LIMIT`` 8 with deferred readers behind a long
       fill, then random misses; stall check 4
     - passing
   * - L3
     - A second load to line T is reported as a miss in the same cycle as
       T's fill wakeup. The wakeup missed the new tracker entry and the
       queue blocked for good.
     - serious
     - A wakeup in the same cycle as a miss with its tag is seen by that
       miss, and the data cache must not report a miss on a tag whose
       wakeup it has already sent (interface, section 4.3).
     - ``offsets``, directed offsets -1 to +2 and random same-cycle
       wakeups; message model
     - partial, neither model is shown to fail without the same-cycle bypass
   * - L4
     - ``core_rst_n`` falls. The second synchronizer flop had become a
       scan flop without reset, ``bnd_ready`` stayed high for two more
       edges, and two groups were accepted and lost.
     - serious
     - Asynchronous-clear synchronizers outside the scan replacement, and
       ``bnd_ready``, ``iss_valid`` and ``fill_out_valid`` gated by the
       synchronized reset (interface, section 5, and block specification,
       section 4.2).
     - ``reset_core``, ``reset_l2`` and the four-state reset simulation,
       all on the RTL
     - partial, no reset run on the scanned netlist, where the fault arose
   * - L5
     - A fill stage gated by the incoming valid keeps its own valid flop at
       1 and repeats the last beat.
     - minor
     - Valid flops are never gated, only data flops (interface,
       section 1.5, and block specification, section 4.3).
     - Fill bus check 13 in every run, with random gaps between beats;
       ``reset_l2``
     - passing

1.3 Budgets
-----------

The findings on area, pins, timing and power are listed below.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - 529 fill pins in 25 um put a pin every 0.095 um on each of M5 and
       M7, closer than two M7 tracks, which leaves no free track.
     - serious
     - A 40 um span with pins alternating on M5 and M7, and the fill clock
       and reset beside it (block specification, section 5.3).
     - Floorplan check in CI (pin sides and layers, fill order, 40 um
       span); placement run D
     - passing
   * - B2
     - The issue core held 34,600 cells in 6,640 um2, 84% locally.
     - serious
     - Narrower bundle column and east strip, with the history and queue
       logic beside the macro rows, for about 45% locally (block
       specification, section 5.2).
     - Placement and global route of runs L and M (congestion by net
       type, record L, section 4); routing of run R
     - partial, the block routes with no overflow and no router violation,
       but 47.5% of gcells are at 85% or more of capacity, mostly
       scoreboard update and decision logic in the band between the queue
       rows
   * - B3
     - The one-cycle decision loop takes about 1,250 ps at SS in RVT
       (880 ps all SLVT) against 915 ps available.
     - serious
     - Operand states are looked up one cycle early and registered, and
       the decision cycle only corrects them by compares (block
       specification, sections 2.2 and 2.3).
     - Slack by stage of run L (record L, section 2); ``signoff`` timing
       of run R
     - passing, +0.06 ps at SS in run R after detailed route and one
       routed ECO round, with no margin left; the decision loop loses
       about 45 ps from global route to routed parasitics, and each ECO
       round 40 to 50 ps against its estimate
   * - B4
     - Using the tracker match in the decision cycle adds about 325 ps to
       the loop.
     - serious
     - The match is registered first, for a latency of 3 cycles with the
       entry read ahead and 5 without (block specification, sections 2.3
       and 7, and interface, section 4.6).
     - ``replay_latency`` (3 cycles under the latency table); ``signoff``
       timing of run R
     - partial, the testbench at commit ``b6f8ec8`` measures 3 cycles
       under the latency table's conditions and 6 at most without
       contention, and setup passed at +0.06 ps in run R, on release 1.0's
       RTL; the current RTL has no signed-off layout (runs W, X and Y;
       run X reached +5.1 ps at 1 GHz on global route estimates)
   * - B5
     - The queue rows at about 3.2 W/mm2 drop 2.6% to 5.4% on a grid of
       the stock style.
     - serious
     - M5 straps over every macro, full-width M8 and M9 straps over the
       rows, feed points spread under the bumps, and the 2% shared between
       the mesh and the lower layers (block specification, section 5.4).
     - ``signoff`` ir check on the routed block of run R; IR split of
       run R (record R, section 4)
     - partial, 1.551% on VDD and 1.805% on VSS in run R with the mesh at a
       4.4 um pitch; the lower layers take 0.729% and 0.746% of their
       1.2% share, but the mesh adds 0.822% and 1.059% against its 0.8%,
       at the densest mesh that M8 and M9 allow
   * - B6
     - The cell estimate left out about 7,700 hold and scan buffers.
     - minor
     - Included in the estimate (block specification, section 1).
     - Synthesis and stage cell counts of runs L and M
     - partial, the frozen synthesis gives 73,196 cells against the 52,000
       estimate, and the specification now states the measured count
       (sections 1 and 5.1)
   * - B7
     - SRAM clock pins hung on leaf nets after clock tree synthesis add
       about 45 ps to those leaves.
     - minor
     - Each SRAM clock pin gets its own buffer on the nearest branch before
       skew and hold repair (block specification, section 4.4).
     - Clock report by sink group of run L (record L, section 3); the
       tree of run R is the same
     - passing, the SRAM clock pins arrive 20 to 60 ps before the register
       mean of 367.5 ps at SS on the built tree, and the block routes
       clean

2. Review of the replay and ordering rules
==========================================

The cases of the second review are listed below.

.. list-table:: Replay and ordering rules
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A store issues while an older load is still in the history and then
       misses, or a load issues while an older store waits in the replay
       queue. Memory sees the two out of program order.
     - serious
     - A group with a store stalls when a load issued in any of the last
       five cycles. A group with a load is deferred while a queued group
       holds a store, and a group with a store while a queued group holds
       any memory operation (interface, section 4.5).
     - ``memorder``, directed loads and stores around queued groups;
       order check 9
     - passing
   * - S2
     - A load guarded by p3 misses. Before its miss is known, a younger
       group writes p3 false. The replayed load reads the new p3 and is
       squashed, so its destination is never written.
     - serious
     - A group queued by a miss has the guards of its missing loads
       replaced by predicate 0 (interface, section 4.6).
     - ``hazards`` and ``chained_misses``, directed guard rewrite behind a
       miss; replay check 6
     - passing
   * - S3
     - Group A is deferred in cycle d-1 and reads r5 without a capture.
       Group B, decided in cycle d, writes r5. B's early lookup did not see
       the held mark and the correction compared destinations only, so B
       issued and overwrote r5 before A replayed.
     - serious
     - The decision sees every update of the previous cycle (interface,
       sections 4.2 and 4.5). The correction compares the candidate's
       destinations with the uncaptured sources and guards of the group
       deferred one cycle before (block specification, section 2.3).
     - ``hazards`` and ``chained_misses``, directed writer of a held
       register; cycle model
     - passing
   * - S4
     - Replayed load A writing r1 misses again. Replayed group B reads r1
       and stalls on its pending mark. The miss report clears the mark, and
       B, which checks pending marks only, issues with a stale r1.
     - serious
     - The miss of a replayed load is processed in cycle d+5, the entries
       read ahead are discarded, no replay is decided in cycles d+5 to d+8,
       and replay order returns to A (interface, section 4.6).
     - ``chained_misses``, directed replayed reader of a load that misses
       again; replay check 7; cycle model
     - partial, the cycle model does not fail without the suppression in d+5
   * - S5
     - Replayed loads A and B, decided in consecutive cycles, both miss.
       A's miss returns replay order to A, then B's miss moves it on to B,
       and A is never replayed.
     - serious
     - Replay order returns to the oldest queued entry and never passes an
       older one (interface, section 4.6).
     - ``chained_misses``, directed consecutive replay misses; message
       model
     - passing
   * - S6
     - With the tracker full, a miss is queued untagged. Its fill wakeup
       finds no tracker entry and sets ``sts_error`` in normal operation.
     - serious
     - A fill wakeup is an error only when no miss, tagged or untagged, is
       outstanding on its tag (interface, section 4.7). The block keeps one
       outstanding bit per tag (block specification, section 1).
     - ``tracker_full``, directed fill of an untagged miss;
       ``config_errors``, fill of a tag with no miss
     - passing

3. Review of the 1 GHz grade
============================

The budget of the 1 GHz grade (block specification, section 11) was
reviewed against the grade's limits and the records of release 1.0
before any layout of the grade. A row stays open until the grade's
release run covers it.

.. list-table:: 1 GHz grade
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The grade's limits first scaled the ``core_clk`` port budgets by
       0.9 (``wb_`` 549 ps). The execute units still deliver ``wb_`` at
       610 ps, so a port path that uses its whole allowance signs off and
       fails in the core by about 60 ps.
     - serious
     - The grade keeps the port budgets in picoseconds
       (``constraints/func_1ghz.sdc`` differs from the released
       constraints only in the period and the reset bound). Every port
       path loses 111.1 ps inside; release 1.0's least port margin of
       115.7 ps (``iss_``) leaves 9.7 ps against the grade's nominal
       budget (block specification, sections 11.1 and 11.5).
     - ``signoff`` port budgets of the grade (run T: sdc, constrained and
       clocks pass); port timing table of the grade's views
     - partial, the grade's Liberty per corner and port timing table
       are written by ``make views``; tried on run R's database only
       (no port over budget, ``iss_`` 9.7 ps at SS). Run V's layout
       passes the grade's port budgets in ``signoff`` (slack, sdc,
       constrained and clocks); its views are not written yet
   * - G2
     - The budget counted only the placed slack of ``p_hit_def`` (about
       -19 ps at 1 GHz). Routed, release 1.0's worst path
       (``u_history.last[1]`` to ``u_decision.p_capdef[1]``) reads about
       -111 ps, and the 5% placement gate would pass the unchanged block.
     - serious
     - The budget states the routed deficit by endpoint group, the losses
       of each stage and a placement gate of +117 ps at 1 GHz (block
       specification, sections 11.1 and 11.2).
     - Run T: -110.9 ps on 1,351 endpoints, by group; stage slack of the
       six worst endpoints at every stage of the grade's runs
     - partial, run T covers the deficit; runs U and V give the stage
       figures, and run V meets setup at 1 GHz (+47.8 ps at SS); the
       stage slack table of a release run is still to come
   * - G3
     - A static drop scaled by the whole power gives a false VSS figure;
       only the workload power scales, the macro figures of the limits do
       not.
     - minor
     - The drop was measured at 1 GHz on release 1.0's layout rather than
       scaled: 120.4 mW against 112.5 mW at 900 MHz, VSS 1.954% against
       2%, about 2.8 mW of headroom (block specification, section 11.4).
       The review's own figures, 165 mW against 152.5 mW, do not match
       the sign-off's power of either run; its VSS estimate of about 1.95%
       does.
     - ``signoff`` ir check of the grade (run T: VDD 1.668%, VSS 1.954%)
     - partial, run T measures release 1.0's layout; run V's layout at
       1 GHz: 121.88 mW, VDD 1.959%, VSS 1.987%, so the headroom is
       VSS keeps 0.013% of the supply below the limit
   * - G4
     - One database judged by both configurations moves the 900 MHz setup
       slack by about 111 ps, far beyond the 2% of the record check.
     - minor
     - The 900 MHz row of ``runs/signoff.csv`` is recorded again at the
       grade's release.
     - ``signoff`` record check at the grade's release
     - partial, run V rewrote the 900 MHz row (+158.8 ps against
       +0.06 ps) with ``--record``; no release of the grade yet

4. Review of the group register copies
======================================

The 1 GHz grade's fan-out fix planned two copies of ``u_decision.g_group``
on the same gated clock, a lookup copy for the decoders of ``g_pend_lk``,
``g_block_lk`` and ``g_capdef_lk`` and a marks copy for ``g_pend_set``,
``g_load_set``, ``g_def_set`` and ``g_held_set``, with ``g_group`` keeping
every other load. The plan was reviewed before any RTL was written, with
trial syntheses of ``isu_decision`` alone (Yosys, RVT at SS). Function at
the ports is unchanged by the plan; no fault was found in reset state,
equivalence or coverage.

.. list-table:: Group register copies
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Written as three ``always_ff`` processes on ``g_gclk`` with the
       same D, the copies are merged back into one register by
       synthesis (283 flops in the trial, as today), and equivalence
       still passes, so only a routed run would show the loss.
     - serious
     - A keep attribute on each of the three processes, or a clock gate
       of its own for each copy.
     - Flop count per register in the synthesized netlist (256 + 180 +
       190 expected) before placement starts
     - open, the change is not written
   * - F2
     - Full-width copies with keep leave 126 flops that drive only the
       scan chain (779 flops against 653), about 0.3 mW.
     - serious
     - Copies declared with only the fields they read (180 and 190
       bits), or separate gates without keep.
     - The same flop count
     - open, the change is not written
   * - F3
     - ``g_group`` keeps the issue register load in the east strip, at
       least 93 um from the decision logic (about 16 fF of wire), and the
       header bits of the stall decision, so it cannot meet 15 fF.
     - serious
     - The header bits of the decision loop move to the lookup copy and
       the 15 fF measure is stated per copy.
     - Global route capacitance and slew of each copy's nets before
       repair; stage slack of ``iss_group``, ``g_pend_lk``, ``p_hit_def``
     - open, the change is not written
   * - F4
     - The copies no longer share the 24 operand decoders: about 2,550
       logic cells and 370 flops more, about 1.2 mW at 1 GHz, half of
       the power headroom of the block specification, section 11.4.
     - serious
     - Each fix of the grade gets its own share of the headroom;
       scoreboard clock gating if the sum exceeds it.
     - ``signoff`` power and ir of the grade; instance power by group
     - open, the change is not written
   * - F5
     - One gate for 626 sinks gives a deeper tree and a later launch at
       G, where most failing endpoints start; separate gates add two
       enable pins to ``g_load``.
     - minor
     - Chosen by the gate's setup slack and the tree's insertion.
     - Clock report by sink group; stage slack at the gates
     - open, the change is not written
   * - F6
     - A mutated copy bit is seen only through stall and defer
       decisions, and the testbench is locked during the grade's work.
     - minor
     - The mutant check is run on the changed RTL before it lands; a
       survivor stops the change. Cloning the flops in the flow after
       synthesis leaves RTL, mutants and coverage as they are.
     - ``signoff`` bench, coverage and mutants of the grade on the
       changed RTL
     - open, the change is not written
   * - F7
     - Each ``p_group`` operand bit gets two more loads, on the paths of
       ``p_capdef``, ``p_pend`` and ``p_block``.
     - minor
     - The copies are kept beside G.
     - Global route capacitance of ``p_group`` nets; stage slack of
       ``p_capdef`` and ``p_pend``
     - open, the change is not written
   * - F8
     - ``g_def_set`` equals ``g_write`` and ``g_held_set`` decodes
       ``g_ids``, both also used by the lookups, so those loads stay on
       one copy unless decoded apart.
     - minor
     - The marks copy gets its own operand, write and capture-valid
       decodes.
     - Fan-out per copy bit in the synthesized netlist
     - open, the change is not written
