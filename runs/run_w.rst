=====================================================================
Run W: the read pointer change, stopped at global route
=====================================================================

Run W was to build and sign off the RTL with the new read pointer of the
replay queue (block specification, section 2.4). ``make signoff
RECORD=1`` ran from 17:31 on 25 December in a fresh clone of commit
``09dbbd7`` with an empty build folder, and was stopped at 20:30 in the
global route stage, whose setup repair had not converged. No database
after the clock tree stage was written.

1. Read pointer and testbench
=============================

Release 1.0's read pointer moved one position per cycle over every queue
position that was not queued. After a replayed load missed, the pointer
went back to the oldest queued entry, and the next queued entry behind
released positions was read ahead only after one cycle per position. At
commit ``09dbbd7`` the testbench drives that case, and on the RTL before
``2f5de82`` its ``replay_latency`` run fails:

.. code-block:: text

   BENCH FAIL: cycle 2152: replay of group 83 took 9 cycles from the wakeup in cycle 2143, 3 expected
   BENCH FAIL: cycle 2996: replay of group 125 took 37 cycles from the wakeup in cycle 2959, 3 expected

From ``2f5de82`` the pointer moves from each read straight to the next
queued position before the tail, found by a lowest-set-bit search over
the 256 queued bits. On that RTL all twelve runs pass, with 240 more from
seeds 101 to 120. ``make mutants`` left a fourth survivor in the search
(a node of the wrap search stuck found, which costs one cycle of the
read-ahead), and commit ``4e51977`` adds replay streams across released
positions, which kill it.

2. Synthesis and placement
==========================

.. table:: Synthesis and placement, run W against run V

   ============================== ============== ==============
   Figure                         Run V          Run W
   ============================== ============== ==============
   Cells after synthesis          73,196         75,813
   Utilization at the floorplan   50.0%          50.9%
   Setup at placement (1 GHz)     +71.2 ps       +33.3 ps
   SLVT cells at placement        7.7%           8.1%
   ============================== ============== ==============

The search adds about 2,600 cells. At placement its path is the second
worst in the block, 30 cells from ``scan[6]`` to the D input of
``scan[3]`` (889.5 ps of 939.5 ps, +50.0 ps at 1 GHz on ideal clocks),
behind the decision loop at +33.3 ps:

.. code-block:: text

   Endpoint: u_decision.g_block_lk$_DFF_P_      33.3   slack (MET)
   Endpoint: u_replay_queue.scan[3]$_SDFFE_PN0P_ 50.0   slack (MET)

3. Clock tree
=============

No port register branch was needed: the ``core_clk`` port registers lay
from -37.9 to +23.7 ps of their mean (limit 50 ps at 1 GHz). Three SRAM
branches moved up a level. The stage ended at:

.. code-block:: text

   cts: setup wns 54.1 ps tns 0.0 ps at slow, hold wns -9.0 ps at fast
   cts: 95076 instances

4. Global route
===============

The first whole route needed 29 and then 26 extra iterations (run V: 12)
and took 1 h 3 min. The router removed the non-default rule of one upper
clock net to reduce congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_core_clk_regs
   [INFO GRT-0303] Global routing runtime = 01:02:45

``repair_design`` on the global routes found 310 slew and 11 capacitance
violations (run V's stage: 34 nets) and inserted 615 buffers. Setup
repair then started far from the estimates of the clock tree stage:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1092.164 |   -98719.7 |  -960898.0 |   7223 | u_decision.r1_pend$_DFF_P_/D
       1543* |       0 |    1051 |      105 |      6 |    92 |    +0.1% | -336.710 |   -46325.2 |   -76915.7 |   7223 | u_issue_out.u_gate.u_icg/ENA

The worst slack stayed at -336.7 ps from about iteration 1,400 on, with
all 7,223 endpoints still failing. The stage would then have repaired
hold and routed the whole block again, about two hours more, and the
detailed route and ECO after it take about three hours. The run could
not end within the session, and at -337 ps on global route estimates
(-226 ps at 900 MHz) it could not close either, so it was stopped.

4.1 Cause
---------

The first route was repeated on the clock tree stage's database in a
scratch folder, with the stage's own settings, and timed at once on its
estimates (``report_checks`` at SS, scan mode off). It took 1 h 6 min and
needed the same 55 extra iterations, with the same clock net stripped of
its rule. The worst path:

.. code-block:: text

   Startpoint: u_replay_queue.r1_group[225]$_DFF_P_
   Endpoint: u_decision.r1_pend$_DFF_P_
        6   92.31  280.65   69.27  518.24 ^ place21423/Y (BUFx3_ASAP7_75t_L)
        4    3.58  369.63  894.95 1413.18 v _131668_/Y (NOR2x1_ASAP7_75t_R)
        2   67.64   41.98   39.28 1777.51 ^ place13397/Y (BUFx6f_ASAP7_75t_L)
        1    0.71  139.71  436.51 2214.02 v _133700_/Y (NOR2x1_ASAP7_75t_R)
                                 -1145.55   slack (VIOLATED)

The net of ``place21423`` joins seven pins within a box of 98.6 x 7.0 um,
and the route gave it 92.3 fF, about four times what that box needs. The
net of ``place13397`` joins three pins within 43.7 x 9.4 um and got
67.6 fF. The router met the overflow by long detours around the core, and
the few nets so stretched dominate the estimates. The congestion map of
this route (``scripts/congestion_picture.sh``):

.. code-block:: text

   gcells       0 to 50%:    2766 (  2.7%)
   gcells      50 to 70%:   17471 ( 17.4%)
   gcells      70 to 85%:   28236 ( 28.1%)
   gcells     85 to 100%:   49027 ( 48.7%)
   gcells  100% and over:    3106 (  3.1%)

.. image:: images/run_w_congestion.png

Run V's route of the RTL without the search had 44.4% of gcells at 85 to
100% and 2.3% over, with 12 extra iterations. The search's 2,600 cells
sit in the replay queue logic between the queue rows, the most crowded
part of the core, and they tipped its route into detours.

5. Trial of the shorter search
==============================

Commit ``b6f8ec8`` drops the increment, subtraction, comparison and
addition around the two lowest-set-bit trees, and holds each find to the
tail by an 8-bit comparison. Its RTL was built in a scratch folder with
``make place`` and ``make cts`` (six threads):

.. table:: Run W and the trial of ``b6f8ec8``, by stage

   ============================== ============== ==============
   Figure                         Run W          Trial
   ============================== ============== ==============
   Cells after synthesis          75,813         75,806
   Utilization at the floorplan   50.9%          50.7%
   Weighted congestion, placement 1.140          1.119
   Setup at placement (1 GHz)     +33.3 ps       +84.0 ps
   SLVT cells at placement        8.1%           9.7%
   Setup after the clock tree     +54.1 ps       +55.7 ps
   Hold after the clock tree      -9.0 ps        -5.0 ps
   Instances after the tree       95,076         92,320
   ============================== ============== ==============

The earliest ``core_clk`` port register of the trial's tree lies 73.4 ps
before the mean, over the grade's 50 ps limit (run W: 37.9 ps); the
tree's branches move only registers that are late.

The first route of the stage, repeated on the trial's clock tree database
as in section 4.1 (eight threads), needed 20 extra iterations in place of
55 and took 22 min, but its estimates are no better before repair:

.. code-block:: text

   Startpoint: u_history.last[44]$_DFF_P_
   Endpoint: u_replay_queue.u_r1_gate.u_icg
       58   55.62  115.02  485.44 1309.47 v place11935/Y (BUFx6f_ASAP7_75t_SL)
        1   75.93  806.83  158.10 1529.71 ^ _135279_/Y (OAI22x1_ASAP7_75t_SL)
                  1275.45  364.87 1894.58 ^ u_replay_queue.u_r1_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                  -932.33   slack (VIOLATED)
   wns max -932.33
   tns max -209913.53

Its congestion map is no lighter than run W's, and it has a crowded strip
along the north edge west of the queue rows that run W's lacks:

.. code-block:: text

   gcells       0 to 50%:    2793 (  2.8%)
   gcells      50 to 70%:   16512 ( 16.4%)
   gcells      70 to 85%:   27683 ( 27.5%)
   gcells     85 to 100%:   50556 ( 50.3%)
   gcells  100% and over:    3062 (  3.0%)

.. image:: images/run_w_trial_congestion.png

The same kind of stretched net leads the list. Run V's record gives only
the end of its stage's repair (+8.6 ps), not the estimate before it, so
the two routes cannot be compared at this point, and whether repair
converges on the trial was not run.

6. Not done
===========

No database of run W exists after the clock tree stage, so no detailed
route, ECO, sign-off or view was made, and no figure of the targets
table comes from this run. The trial's global route was not repaired, so
whether ``b6f8ec8`` closes after repair is not known. The congestion of
the core, and the nets that its detours stretch, are the next work before
a release run.
