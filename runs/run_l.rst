=====================================================================
Run L: clean checkout to sign-off with margins and a two-round ECO
=====================================================================

Run L is ``make signoff RECORD=1 NUM_CORES=8 THREADS=8`` in a fresh clone
with ``build/`` empty, at flow commit ``1b1760d``. Against run K it takes
the frozen outline, an M8 and M9 mesh at a 4.4 um pitch, a setup margin
of 25 ps and a slew margin of 10% in the repair before detailed route,
and a routed ECO with margins of 30 ps setup, 15 ps hold and 15% slew
and capacitance, which writes its database before it extracts and runs a
second round when anything still fails.

1. Stages
=========

Synthesis, floorplan, grid, scan, placement and the clock tree repeated
run K: 73,196 cells, the same outline (die 213.462 x 153.36 um) and the
same port register taps.

.. table:: Stage times and figures

   ================= ======= ===============================================
   Stage             Ended   Figures
   ================= ======= ===============================================
   Synthesis         22:57   73,196 cells
   Placement         23:16   L 31.1%, R 62.5%, SL 6.4% of cells
   Clock tree        23:19   latest port register +40.5 ps (limit 55.6),
                             setup +8.3 ps, hold -2.7 ps
   Global route      23:52   822 hold buffers, no overflow after 15 extra
                             iterations; whole reroute -446.4 ps, hold
                             -27.0 ps
   Repair before     23:58   +18.7 ps at global route estimates, 4 slew
   detailed route            violations, 308 buffers
   ================= ======= ===============================================

2. Slack from stage to stage
============================

The six worst setup endpoints of the global route were timed at each
stage by ``scripts/stage_slack.tcl``, each stage in a session of its own.

.. code-block:: text

   endpoint                                          3_2_place  4_cts  5_1_groute
   u_decision.g_pend_lk$_DFF_P_/D                        133.1  119.3      -446.4
   u_decision.p_hit_def$_DFF_P_/D                         92.5   46.2      -401.1
   u_decision.g_block_lk$_DFF_P_/D                        96.4   57.5      -387.6
   u_replay_queue.stall_if_idle$_SDFF_PN0_/D             127.1   98.7      -329.4
   u_scoreboard.g_reg[35].g_real.held_q$_SDFFE_PN0P_/D   206.7  196.3      -323.5
   u_replay_queue.stall_if_needs$_SDFF_PN0_/D            122.9   94.5      -319.2

From placement to the clock tree the endpoints lose 10 to 50 ps, as the
capture clock arrives about 210 ps late and the skew against the paths
grows by 9 to 39 ps. At global route all six start at
``u_decision.g_group[36]``, whose output after the whole reroute drives
46.5 fF at 611 ps of slew, and whose next gate (``_069623_``, INVx1) then
takes 460 ps. This is the net of run K (record K, section 2). The repair
in the detailed routing session sizes and buffers it on the final global
routes and reads +18.7 ps before routing.

3. Clock tree
=============

``scripts/clock_report.tcl`` lists the insertion delay of every clock sink
by group. On ``4_cts.odb`` at SS, with the tree stage's M5 clock wire
model, ``core_clk`` runs from 307.8 to 428.7 ps:

.. code-block:: text

   group                          count    min   mean    max  depth
   gated u_decision                 256  336.0  343.6  353.1    7.0
   gated u_history                 1244  327.4  356.7  372.8    6.6
   port registers, tapped            83  339.7  388.8  394.9    8.0
   registers u_scoreboard          4202  350.1  382.5  428.7    9.0
   registers u_tracker              149  378.6  393.4  426.4    9.0
   sram fakeram_256x64                8  307.8  327.4  345.1    7.0

The late end is the ungated register tree, 5,136 sinks at depth 9. The
tree builder puts three delay buffers and the root buffer ahead of its
first split (about 130 ps), to balance it against the gated branches,
and its upper stages each drive 12 to 18 loads over 100 to 146 um at 37
to 63 ps a stage. The latest sinks are ``u_scoreboard``, ``u_tracker``
and ``u_history`` registers on those long branches. The early end is the
eight ``fakeram_256x64`` clock pins, which the tree stage hangs two levels
above the leaves for hold (block specification, section 4.4). With the
platform's clock wire model the same tree reads 304.8 to 494.8 ps, which
is the 270 to 497 ps of run K's target check, so about 65 ps of the top
figure is the wire model. ``l2_clk`` runs from 263.7 to 295.0 ps.

4. Congestion
=============

``scripts/congestion_nets.tcl`` reads the global router's gcell usage of
``5_1_groute.odb``: 47.5% of gcells at or over 85% and 2.6% at or over
100%, as in run K. The largest hot spot covers x 41 to 164 um and y 51 to
133 um, mostly in the horizontal direction. In the band between the queue
rows the crossings of hot gcells are shared out as follows.

.. code-block:: text

   scoreboard update            4095 nets  28.1%
   other, into u_decision       5860       21.9%
   scoreboard wakeup            2552        8.7%
   scoreboard lookup            1348        7.9%
   replay read data             1848        5.6%
   other, into u_replay_queue   1648        5.4%
   queue write data              613        5.0%
   fill bus                      105        2.2%

The band is filled by the scoreboard's update and wakeup logic across its
192 entries and by the logic into the decision registers, about two thirds
of the crossings. Queue write data and replay read data dominate only the
hot spots along the east strip. The fill bus is 4.6% of the largest spot,
where it reaches west over the fill corridor.

5. Detailed route
=================

Detailed route ran from 23:58 to 01:36, 1 h 37 min on eight threads, with
a peak of 37.0 GB. The violations went from 47,276 after the first
iteration through 13,892, 12,377, 842 and 70 to none. The routed block
held 18,021 um2 of cells.

6. ECO
======

The routed block read -27.7 ps of setup at SS once extracted, against
+18.7 ps at global route estimates in the same session, so routing cost
46 ps on the worst path, as in run K (48 ps).

.. code-block:: text

   eco: before setup wns -27.7 ps tns -77.2 ps, hold wns -13.5 ps, 73 slew and 0 capacitance violations
   eco: round 1, 3559 nets rerouted
   eco: round 1, 0 routing violations
   eco: after round 1 setup wns -14.7 ps tns -39.2 ps, hold wns 13.1 ps, 58 slew and 0 capacitance violations

Round 1 inserted 87 buffers for slew and 1,593 hold buffers, since 1,502
endpoints were under the hold margin of 15 ps with scan enable free. Setup
repair reached +30.2 ps with the changed nets estimated from placement,
and -14.7 ps once they were routed and extracted, a loss of 45 ps. Hold
came out at +13.1 ps. The router's patches survived: the database was
written before the extraction.

The worst slew misses after round 1 are the loads of two repair buffers
with 70 and 87 loads (``wire21276``, BUFx16f, up to 376 ps at SS, and
``place7678``, BUFx24), which the repair had sized on placement estimates.

Round 2 ran on the routed and extracted result of round 1.

.. code-block:: text

   eco: round 2, 214 nets rerouted
   eco: round 2, 0 routing violations
   eco: after round 2 setup wns -9.6 ps tns -11.5 ps, hold wns 14.8 ps, 48 slew and 0 capacitance violations

Each round lost setup once its nets were routed (45 ps in round 1, about
40 ps in round 2 against its +30 ps target), so the margin of 30 ps was
too small for the placement estimates of the changed nets. Hold held its
margin. The slew misses fell from 73 to 48 pins but did not clear, because
repair sizes the new buffers of high-fanout nets on placement estimates,
and the routed loads of those nets are larger.

7. Threshold swaps
==================

The swap stage read the ECO database with its own extraction, and one
round of swaps on the two failing endpoints cleared setup.

.. code-block:: text

   vt_eco: before setup wns -9.6 ps tns -11.5 ps, hold wns 8.0 ps
   vt_eco: round 1, 2 failing endpoints, 24 cells swapped, setup wns 5.8 ps
   vt_eco: 15 cells swapped to another threshold
   vt_eco: after setup wns 5.8 ps tns 0.0 ps, hold wns 8.0 ps

The 24 swaps fell on 15 cells, since a cell on both failing paths moved
two steps in the round (R to L to SL).

8. Sign-off
===========

The final stage placed fill and cut the M9 pins back to 44 feed points
under the 12 bumps. The whole ``signoff`` run took 27 minutes.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 534 s
           fail slew/func/SS: 30 pins over; worst _120264_/C1 0.376 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst _120264_/C1 0.3949 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 536 s
           fail pending/hold/*: nothing fails under the pending row kallavesi_isu:slack:hold/*: remove the row
   FAIL  ir           2 of 3 items passed, 1004 s
           fail pending/drop/*: nothing fails under the pending row kallavesi_isu:ir:drop/*: remove the row
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  routing      6 of 6 items passed, 1292 s
   PASS  clocks       16 of 16 items passed, 1613 s
   SIGNOFF FAIL kallavesi_isu (not signed off): 25 passed; failed: ir, slack; open: electrical

Hold and the static drop passed, and their rows in ``signoff/pending``,
which had nothing left under them, failed the run. Both rows were removed
with this run, and the slew row now gives run L's figure. The own checks
of ``make checks`` passed: eight chains shifted (1,398 flops in chains 0
to 6, 1,058 in chain 7), the reset simulation, utilization 50.0%, SLVT
7.4% (6,198 of 83,851 cells), no withdrawn shape in the netlists or the
GDS.

.. table:: Sign-off figures, run K and run L

   ========================= ======================= =========================
   Figure                    Run K (by hand)         Run L (make)
   ========================= ======================= =========================
   Setup, SS                 +1.4 ps                 +5.8 ps
   Hold, FF                  -10.3 ps, 56 endpoints  +4.8 ps
   Signal slew               144 pins, 361 ps at SS  48 pins (30 at SS),
                                                     376 ps at SS, 395 at FF
   Clock pin slew, TT        30.3 ps                 31.6 ps
   Port skew, core_clk       35.7 ps                 33.7 ps
   IR drop, VDD / VSS        1.945% / 2.012%         1.551% / 1.805%
   Routing, DRC, LVS         pass                    pass
   Cell area                 18,107 um2              18,159 um2
   ========================= ======================= =========================

The 48 slew misses are all loads of two nets, ``net21130`` (70 loads,
driven by the repair buffer ``wire21276``, BUFx16f) and ``net7669`` (87
loads, ``place7678``, BUFx24). Both buffers were sized on placement
estimates and drive their routed loads too slowly. A split of each net,
sized on its extracted load, in a scripted ECO on the routed database is
the next fix.

9. Static drop
==============

The mesh at a 4.4 um pitch took the drop from 2.012% to 1.805% on VSS and
from 1.945% to 1.551% on VDD. The worst VDD cells now lie in the east
strip beside the north-east and south-east queue macros, far from the
nearest VDD bumps.

.. image:: images/run_l_ir_vdd.png

.. image:: images/run_l_ir_vss.png

The maps are drawn by ``scripts/ir_picture.py`` from the pin voltages
that the ir check writes, as the worst drop in each 2 um bin. The split
between the M8 and M9 mesh and the lower layers, against the 0.8% and
1.2% shares of the block specification, section 5.4, was not measured:
the ir check writes the voltages of cell and macro pins and the current
of each segment, but no voltage at the M7 vias.

10. Pictures
============

.. image:: images/run_l_congestion.png

.. image:: images/run_l_route.png

11. Hand-off views
==================

``make views`` ran on run L's final database (a checkout at ``2191b1b``
with the final database linked in, 9 minutes on four threads). The
netlists, three SPEF and Liberty files, the two SDC, the port timing table
and the pin order were written, and the pin order agreed with the pin
table of the block specification, section 5.3. Every port group is within
its budget at every corner, the least margin 114.4 ps for ``iss_`` at SS.
The LEF abstract stopped at its own check:

.. code-block:: text

   views: 3 pin windows hold metal of another net: fill_out_ctrl[15] on M5, fill_out_data[461] on M5, fill_out_data[463] on M5

Another net's M5 wire passes within two track pitches of these pins in
the die margin, so the window that the abstract opens in its obstruction
would expose it. The abstract must obstruct such metal inside a window
instead of stopping; until then no LEF is handed over.

12. Not run or not checked
==========================

- The segment split of the static drop (section 9), measured later on
  run L's data (section 13).
- A whole ``signoff`` run with the new pending list. ``signoff run
  --only slack,electrical,ir`` on run L's final database with the new
  list gave slack and ir PASS and electrical OPEN (SIGNOFF PARTIAL); the
  other groups passed in the whole run of section 8.
- The views' LEF read-back, which did not start because the abstract
  stopped first; built and read back later (section 13).

13. Later runs on run L's data
==============================

These ran after run L, at commit ``a8d47ea`` and the commit that adds
``scripts/ir_split.py``, on run L's final database and sign-off folder.

**Static drop by segment.** ``make -f scripts/analysis.mk ir-split``
solves each rail twice in OpenROAD's grid analysis, with the database,
resistances, feed points and instance powers that the ir check used: once
as built, and once with M8, V8 and M9 made ideal. The first gave the
figures of the ir check (1.551% VDD, 1.805% VSS). The second is the drop
of M7 and below, and the difference is what the mesh adds:

.. code-block:: text

         VDD whole drop 1.551% (10.86 mV) at hold15808/VDD at (202.6350, 125.0100)
   PASS  VDD lower 0.728% (share 1.2%), with an ideal mesh, at clkbuf_2_1__f_u_history.g_stage\[4\].gclk/VDD at (133.6500, 124.4700)
   FAIL  VDD mesh  0.823% (share 0.8%), whole drop less the drop with an ideal mesh
         VSS whole drop 1.805% (12.64 mV) at u_bundle_buffer.g_slice\[3\].u_sram.u_macro/VSS at (5.2600, 133.3440)
   PASS  VSS lower 0.745% (share 1.2%), with an ideal mesh, at clkbuf_2_0__f_u_history.g_stage\[4\].gclk/VSS at (128.7900, 124.7400)
   FAIL  VSS mesh  1.060% (share 0.8%), whole drop less the drop with an ideal mesh

The mesh overruns its 0.8% share on both rails, and the lower layers use
about 0.75% of their 1.2%. The mesh is already at the densest that M8 and
M9 allow: 2.0 um straps, the widest, 0.2 um apart, so the two rails cover
91% of each layer. What is left is the distance from the worst pins to
the nearest bump of their rail on the assumed 50 um bump map (the VSS
worst is the north-west bundle buffer macro at x = 5 um) across M9 at
0.401 ohm a square. The block cannot lower the mesh share further
without more feed points, which the bump map of the block specification,
section 5.4, does not give. The whole drop stays within the 2% limit on
both rails.

**LEF abstract.** With other nets' metal inside a pin window kept as an
obstruction, ``make views`` built the abstract from run L's final
database (3 shapes kept, 2,233 windows on 5 layers), and its read-back
in a fresh session passed all eight verdicts, among them clearance and
pin access for all 2,189 signal pins from a parent.
