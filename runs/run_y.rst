=====================================================================
Run Y: the current RTL with timing repair inside an incremental route
=====================================================================

Run Y builds the RTL with the shorter next-position search of the replay
queue (commit ``b6f8ec8``, block specification, section 2.4) with the
global route reserves that record X ended on: 0.50 on M2, 0.35 on M3 and
0.15 on M4 to M7. ``make signoff RECORD=1`` started at 05:11 on 26
December in a fresh clone of ``ebc6042`` with an empty build folder, on
six threads (eight for routing).

The global route stage of ``ebc6042`` ends over capacity on this RTL
(section 2). The make was stopped in that stage at 06:40, the clone was
moved forward to ``ce31080``, which changes only ``flow/groute.tcl`` and
``flow/incremental_route.tcl``, and ``make signoff RECORD=1`` was run
again in the same clone at 06:41. By the content stamps it kept
synthesis, placement and the clock tree and ran the global route stage
again, whose incremental route did not end (section 3); the make was
stopped at 10:02. The cause was then removed in a trial from the
placement onward (section 4), committed as ``1f16d49``. Run Y has no
routed layout from a make: no detailed route, routed ECO, GDS or
``signoff`` of this RTL ran in a make in this session.

1. Synthesis, placement and clock tree
======================================

The stages repeated run X's: the synthesized netlist and the placement
and clock tree databases are the same as run X's byte for byte (``cmp``),
at the same thread count.

.. code-block:: text

   75806 1.61E+04 cells
   floorplan: cells 9655.8 um2, macros 6554.2 um2, core 211.30 x 151.20 um, utilization 50.7%
   worst slack max 84.0
   place: SL VT   8155 cells   9.7%
   cts: setup wns 55.7 ps tns 0.0 ps at slow, hold wns -5.0 ps at fast
   cts: 92197 instances

Synthesis and the floorplan ended at 05:22, placement at 05:54 and the
clock tree at 06:11.

2. Global route
===============

2.1 The stage of ``ebc6042``
----------------------------

Since the clock tree database was run X's, the stage of ``ebc6042`` was
run in a scratch folder on run X's clock tree database (four threads)
from 05:13, ahead of the make. It repeated the trial of record X, section
5, figure for figure: 10 extra iterations on the first route, 31 slew
and 4 capacitance violations, setup repair from 2,306 endpoints to
+31.0 ps (22 endpoints short of the 60 ps margin) and 1,695 hold
buffers. The whole route after repair then used its 30 iterations and
ended over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              439792        278655           63.36%             1 /  0 /  5
   M3              751779        475006           63.18%             0 /  1 /  4
   M4              773973        408809           52.82%             1 /  0 /  7
   M5              807488        346245           42.88%             0 /  1 /  3
   M6              605469        222240           36.71%             1 /  0 /  4
   M7              543170        108041           19.89%             0 /  1 /  1
   Total          3921671       1838996           46.89%             3 /  3 / 24
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage took 1 h 24 min on four threads, with a peak of 3.6 GB. Its
congestion report lists 23 gcells, each one track over, all within
x 60 to 72 um and y 147 to 153.4 um: under the fill input pins, which
lie on the north edge from x 64.5 to 104.4 um (529 pins). The nets named
there are fill data inputs (``fill_in_data``) and buffered nets beside
them.

2.2 Cause
---------

No SRAM lies near that strip. What crowds it are hold buffers on the fill
inputs. In run X's global route database (same RTL, same hold repair) a
script traced every hold buffer back through buffers to its source:
1,843 of the 2,124 hold buffers north of y 143 um lie on paths from
``fill_in_data`` pins, 80 from ``fill_in_ctrl``. Each fill data bit runs
through three or four of them, all ``BUFx2_ASAP7_75t_R``:

.. code-block:: text

   fill_in_data[100]: hold25551 -> hold20689 -> hold25552 -> input18472 -> hold20690 -> u_fill_pass.first_data[100]

The fill inputs have an input delay of 0 at the ``l2_clk`` mean arrival,
and their first registers are clocked up to 21.5 ps after the mean, so
each bit needs 40 to 50 ps of hold delay at FF beside its pin. The first
route of the stage, before the global route repair added 1,695 hold
buffers, had no overflow.

2.3 Whole route with more iterations, and repair inside an incremental route
----------------------------------------------------------------------------

Two changes were tried, on the same clock tree database:

- ``ce31080``: timing repair inside an incremental route, as the repair
  on the first route already did, so that the routes of the nets that
  repair leaves alone are kept; where the incremental route ends over
  capacity, the existing fallback routes the block whole, now with up to
  100 congestion iterations instead of 30. The make ran this commit
  (section 3).
- a trial in a scratch folder (four threads): the whole route after
  repair with 100 iterations, with a congestion report every ten.

The trial's overflow by iteration, counted from its reports:

.. table:: Whole route after repair with 100 iterations: gcells over capacity

   ========= ==== ==== ==== ==== ==== ==== ==== ====
   Iteration 10   20   30   40   50   60   70   80
   ========= ==== ==== ==== ==== ==== ==== ==== ====
   Gcells    58   27   25   15   9    19   12   3
   ========= ==== ==== ==== ==== ==== ==== ==== ====

The router stopped its iterations at 84 of 100 and ended over capacity
(GRT-0116) after 2 h 13 min:

.. code-block:: text

   M4              773973        407739           52.68%             1 /  0 /  3
   M5              807488        348536           43.16%             0 /  1 /  2
   M7              543170        110545           20.35%             0 /  1 /  2
   Total          3921671       1841511           46.96%             1 /  2 /  7

So more iterations alone do not route the block within capacity, and the
fallback of ``ce31080`` ends the same way wherever the incremental route
does not succeed.

3. The make at ``ce31080``
==========================

The make's global route stage repeated the first route, its repair and
the setup repair of the trial figure for figure (+31.0 ps, 22 endpoints
short of the margin), and hold repair again inserted 1,695 buffers; it
had started by 07:32 and ended by 08:11. The incremental route's end
then ran on one thread, with two warnings and nothing else in the log:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: l2_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_1_l2_clk

It had not ended at 10:02, 1 h 50 min later, when the make was stopped
by its process group. The global route stage of ``1f16d49`` routes the
block whole after repair again, as at ``ebc6042``; the whole route that
replaces an ended-over-capacity incremental route keeps 100 iterations.

4. Hold repair in two passes
============================

4.1 Change
----------

``BUFx2_ASAP7_75t_R`` gives about 13 ps at FF; ``HB4xp67_ASAP7_75t_R``
gives about 34 ps for 1.4 times the area (Liberty tables of the FF
corner, smallest slew and load), so one delay cell replaces two or three
buffers. The HB cells are barred in the flow because one takes about
200 ps at SS and an earlier hold repair put them on nets whose other
loads were on the decision loop. ``flow/hold_repair.tcl`` therefore
repairs hold in two passes, in the clock tree and global route stages:
first with ``HB4xp67_ASAP7_75t_R`` as the only buffer and a setup margin
of 500 ps, so that it delays only paths that keep that much setup slack
(the ``l2_clk`` inputs and scan shift paths), then with the usual
buffers and the stage's margins.

4.2 Trial
---------

The clock tree stage and the global route stage with the change were run
on run X's placement database (which is run Y's) in a scratch folder on
eight threads, from 08:59; the global route stage had the whole route
after repair of ``ebc6042``. The clock tree stage took 13 minutes:

.. code-block:: text

   [INFO RSZ-0032] Inserted 668 hold buffers.
   [INFO RSZ-0032] Inserted 2324 hold buffers.
   cts: core_clk has 1117 port registers, mean arrival 353.5 ps, from -14.5 to +27.2 ps of it, limit 50.0 ps
   cts: l2_clk has 1059 port registers, mean arrival 302.7 ps, from -6.3 to +21.5 ps of it, limit 111.1 ps
   cts: setup wns 55.4 ps tns 0.0 ps at slow, hold wns -4.3 ps at fast
   cts: 89726 instances

The global route stage took 46 minutes, with a peak of 3.5 GB. Its first
route needed 10 extra iterations; electrical repair found 47 slew and 2
capacitance violations; setup repair started at -86.8 ps on 2,779
endpoints and ended at +7.7 ps (18 endpoints short of its 60 ps margin);
the two hold passes inserted 619 and 446 cells. The whole route after
repair needed 9 extra iterations and ended within capacity:

.. code-block:: text

   M2              439782        288214           65.54%             0 /  0 /  0
   M3              751779        460245           61.22%             0 /  0 /  0
   M4              773973        374193           48.35%             0 /  0 /  0
   M5              807488        280601           34.75%             0 /  0 /  0
   M6              605469        215803           35.64%             0 /  0 /  0
   M7              543170         97921           18.03%             0 /  0 /  0
   Total          3921661       1716977           43.78%             0 /  0 /  0
   groute: setup wns -23.7 ps tns -34.5 ps at slow, hold wns -30.4 ps at fast
   groute: 90891 instances

.. table:: Hold cells by stage, counted in the databases by name (``hold*``)

   ============================== =============== ===============
   Database                       Run X (one      Run Y trial (two
                                  pass)           passes)
   ============================== =============== ===============
   Clock tree, all                6,281           3,810
   Clock tree, north of y 143 um  1,825 BUFx2     536 HB4xp67, 88 BUFx2
   Global route, all              7,667           4,875
   Global route, north of y 143   2,124 BUFx2     842 HB4xp67, 104 BUFx2
   ============================== =============== ===============

The stage ends 28.8 ps below run X's on setup at 1 GHz (run X: +5.1 ps;
at 900 MHz the period is 111 ps longer), and the worst hold paths are
the direct hops from ``u_issue_out.iss_group`` to ``u_history.group``
(-30.4 ps at FF), which the routed ECO repairs. The change went in as
``1f16d49``, with the global route stage's whole route after repair.

5. Detailed route trial
=======================

The detailed route stage at ``1f16d49`` (its repair on the global
routes, the router on eight threads, and the routed ECO that it sources)
was started at 10:02 on the trial's global route database, in the same
scratch folder, to see whether the router comes back to run V's time
with these reserves. Its repair on the global routes, to its 25 ps
margin, read:

.. code-block:: text

   droute: before repair setup wns -23.7 ps, hold wns -30.4 ps, 46 slew violations
   droute: after repair setup wns 25.6 ps, hold wns -30.4 ps, 0 slew violations

The router's first iteration took 53 min on eight threads, with a peak
of 34.1 GB, and ended with 41,546 violations (run X: 52,569 in 56 min;
run V: 39,348), most of them end-of-line keep-out on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    426      0    250      0     73      0     41      0
   EOL                  0   3241      0    420      0    272      0     30      0      0      0      0
   Metal Spacing       78   1008      0   1812      0    690      0    123      0     17      0      6
   Recheck             18   4267      0   2918      0    880      0    255      0     55      0      4
   Short                0   2670     78    597     26    847     24    225     16    165      3     34
   eolKeepOut           0  17220      0   1308      0   1299      0    150      0      0      0      0

Run X's first iteration had 19,752 end-of-line keep-out markers on M2
and 4,471 shorts there. The second iteration took 1 h 9 min, with a
peak of 37.0 GB, and ended with 10,532 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    222      0     91      0     19      0      1
   EOL                  0   1077      0    130      0    160      0     14      0      1      0
   Metal Spacing       37    210      0    871      0    165      0     20      0      2      0
   Recheck              3    273      0    170      0     16      0      0      0      0      0
   Short                0    582     14    200      1    168      2     10      0      0      0
   eolKeepOut           0   4908      0    436      0    668      0     58      0      3      0

.. table:: Detailed route by iteration, runs V, X and the trial of run Y

   ============================== ============== ============== ==============
   Figure                         Run V          Run X          Run Y trial
   ============================== ============== ============== ==============
   Violations after iteration 0   39,348         52,569         41,546
   Time of iteration 0            --             56 min         53 min
   Violations after iteration 1   9,513          18,239         10,532
   Time of iteration 1            --             about 85 min   69 min
   Whole route                    1 h 17 min     not ended      not ended
   ============================== ============== ============== ==============

So with the two-pass hold repair the violation counts come back near
run V's, but each of the first two iterations takes nearly as long as
run V's whole route. The third iteration started at 12:23 and stood at
70% with 9,724 violations after 35 min, when the trial was stopped at
12:53, before the end of the session; the route, the routed ECO and a
sign-off of this database did not run. If the later iterations follow run V's counts, the route alone
takes three hours or more, and a whole ``make signoff`` of ``1f16d49``
takes longer than run V's six hours.

6. CI
=====

``.ci/run`` in a fresh clone at ``4c79b84`` passed 9 of 9 in 1,572 s,
beside the detailed route trial. A first attempt, started under
``env -i``, failed 6 of 9 because the flow's setup found no
``FLOW_HOME`` in the emptied environment; that was the way it was
started, not the checkout, and it is not counted.

7. Not done
===========

No make ran ``1f16d49``: the clock tree and global route figures of
section 4 come from stages run by hand in a scratch folder on run X's
placement, with the stage scripts of the commit. Run Y has no routed
database from a make, no GDS, and no ``signoff`` verdict for either
grade; the views and release bars did not run. The stage figures are at 1 GHz, the grade that
the flow closes at.
