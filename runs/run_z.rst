=======================================================================
Run Z: clean-checkout make of the current RTL with two-pass hold repair
=======================================================================

Run Z builds the RTL with the shorter next-position search of the replay
queue (commit ``b6f8ec8``, block specification, section 2.4) with the
flow of record Y: global route reserves of 0.50 on M2, 0.35 on M3 and
0.15 above, and hold repair in two passes (``1f16d49``). ``make signoff
RECORD=1`` started at 13:45 on 26 December in a fresh clone of
``3c85f45`` with an empty build folder, on six threads and fourteen for
the detailed router. The clone was not changed during the run.

``3c85f45`` differs from ``1f16d49`` in two ways that touch the run: the
detailed router runs on fourteen threads instead of eight (section 4),
and ``make signoff`` judges the 900 MHz grade first, then runs the
project's own checks, then the 1 GHz grade.

1. Synthesis and placement
==========================

Synthesis repeated run Y's netlist byte for byte (``cmp``). The placement
database differs from run Y's: read in OpenROAD, every cell is at the
same place with the same master, and one cell has another orientation
(the mirroring step flipped 29,626 cells where run Y flipped 29,627;
integration notes, section 8).

.. code-block:: text

   75806 1.61E+04 cells
   floorplan: cells 9655.8 um2, macros 6554.2 um2, core 211.30 x 151.20 um, utilization 50.7%
   worst slack max 84.0
   place: SL VT   8155 cells   9.7%

Synthesis and the floorplan ended at 13:56, placement at 14:31.

2. Clock tree
=============

The stage ended at 14:47 with the figures of record Y's trial, section
4, to the tenth of a picosecond and to the cell: 668 and 2,324 hold cells in
its two passes, and

.. code-block:: text

   cts: core_clk has 1117 port registers, mean arrival 353.5 ps, from -14.5 to +27.2 ps of it, limit 50.0 ps
   cts: l2_clk has 1059 port registers, mean arrival 302.7 ps, from -6.3 to +21.5 ps of it, limit 111.1 ps
   cts: setup wns 55.4 ps tns 0.0 ps at slow, hold wns -4.3 ps at fast
   cts: 89726 instances

The database is not the trial's byte for byte: the same 89,726 cells
with the same masters, but 238 at another place and 174 with another
orientation.

3. Global route
===============

The stage ran from 14:48 to 15:34. Its first route needed 9 extra
iterations (the trial of record Y: 10); electrical repair found 45 slew
and 1 capacitance violations; setup repair started on 1,985 endpoints and
ended at +13.6 ps on its estimates (62 endpoints short of its 60 ps
margin; 1,678 cells resized, 1,385 of them to another threshold, and 29
buffers). The two hold passes added 1,047 hold cells (748 HB4xp67 and 299
BUFx2; the trial: 1,065). The whole route after repair needed 9 extra
iterations and ended within capacity:

.. code-block:: text

   M2              439790        287827           65.45%             0 /  0 /  0
   M3              751779        459049           61.06%             0 /  0 /  0
   M4              773973        374014           48.32%             0 /  0 /  0
   M5              807488        280806           34.78%             0 /  0 /  0
   M6              605469        216806           35.81%             0 /  0 /  0
   M7              543170         97387           17.93%             0 /  0 /  0
   Total          3921669       1715889           43.75%             0 /  0 /  0
   groute: setup wns -55.1 ps tns -65.2 ps at slow, hold wns -30.8 ps at fast
   groute: 90874 instances

.. table:: Hold cells counted in the databases by name (``hold*``)

   ============================== =============== ===============
   Database                       Run Y trial     Run Z
   ============================== =============== ===============
   Clock tree, all                3,810           3,810
   Clock tree, north of y 143 um  624             624
   Global route, all              4,875           4,857
   Global route, north of y 143   946             940
   ============================== =============== ===============

The stage ends 31.4 ps below the trial on setup at 1 GHz (the trial:
-23.7 ps); at 900 MHz the period is 111 ps longer. The detailed route
stage's repair on the global routes aims at +25 ps at 1 GHz before the
router starts.

4. Detailed route
=================

4.1 Router threads
------------------

Before this run the router was tried on record Y's trial global route
database at fourteen threads, alone on the machine but for this make's
floorplan and placement stages, to see whether more threads shorten its
iterations and what they cost in memory. The probe ran pin access and
the first iteration up to 30%, and was stopped:

.. table:: Detailed route probe on the same database

   ==================== ========================= =========================
   Step                 8 threads (record Y,      14 threads (probe)
                        section 5)
   ==================== ========================= =========================
   Pin access           5 min 22 s                3 min 23 s
   Iteration 0, 10%     2:59, 14.5 GB             2:13, 13.9 GB
   Iteration 0, 20%     6:00, 21.6 GB             4:04, 21.2 GB
   Iteration 0, 30%     9:45, 25.9 GB             6:39, 25.4 GB
   ==================== ========================= =========================

The router's memory does not grow with its threads, and fourteen threads
take about two thirds of the time of eight, so the flow now pins
fourteen (``3c85f45``); the make then uses 14 of the machine's 15 cores
during the route.

4.2 Repair and route
--------------------

The stage's repair on the global routes, to its 25 ps margin, split 64
nets for slew and capacitance (103 buffers) and took setup from -55.1 to
+21.0 ps at 1 GHz (41 cells resized, 9 buffers, 3 clones; one endpoint
short of the margin). It does not repair hold:

.. code-block:: text

   droute: before repair setup wns -55.1 ps, hold wns -30.8 ps, 122 slew violations
   droute: after repair setup wns 21.0 ps, hold wns -30.8 ps, 0 slew violations

The router took 2 h 14 min on fourteen threads, with a peak of 39.8 GB,
and ended at 17:57 with no violations and no antenna violations:

.. table:: Detailed route by iteration, run V (eight threads) and run Z (fourteen)

   ========= ====== ====== ====== ====== ===== ===== ===== =====
   Iteration 0      1      2      3      4     5     6     7
   ========= ====== ====== ====== ====== ===== ===== ===== =====
   Run V     39,348 9,513  7,919  388    16    3     3     0
   Run Z     41,666 10,410 9,120  418    21    15    15    0
   Minutes   34.4   39.9   27.1   17.7   4.0   1.7   2.1   7.2
   ========= ====== ====== ====== ====== ===== ===== ===== =====

The minutes are run Z's. Run V's whole route took 1 h 17 min on eight
threads; the cause of the longer iterations of runs X to Z is not found.
The first iteration's violations are again mostly end-of-line keep-out
on M2 (17,136 of 41,666).

.. code-block:: text

   droute: 0 routing violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 18367 um^2 57% utilization.

5. Routed ECO, threshold stage and GDS
======================================

On the extracted routes the ECO stage read, before its first round:

.. code-block:: text

   eco: before setup wns 16.8 ps tns 0.0 ps, hold wns -24.0 ps, 24 slew and 0 capacitance violations
   eco: round 1, net net13904: 45 loads split behind 4 buffers
   eco: round 1, 5 nets with slew violations, 4 split buffers
   eco: round 1, 2511 nets rerouted
   eco: round 1, 0 routing violations
   eco: after round 1 setup wns 24.0 ps tns 0.0 ps, hold wns 12.0 ps, 0 slew and 0 capacitance violations
   vt_eco: before setup wns 24.0 ps tns 0.0 ps, hold wns 4.6 ps
   vt_eco: 0 cells swapped to another threshold
   final: 44 supply feed points on M9 under 12 bumps
   Design area 18461 um^2 58% utilization.

So the routed block met setup at 1 GHz by 16.8 ps before any ECO, 4.2 ps
less than the estimate it was repaired to (run V: 15.2 ps, 8.8 ps less).
One round repaired hold and slew, and no second round was needed. The
round's reroute of 2,511 nets took 1 h 22 min on fourteen threads, with
a peak of 42.3 GB, in seven iterations (14,930, 977, 513, 26, 6, 6 and
0 violations). The threshold stage, which reads the ECO's database in a
fresh session, found +24.0 ps and nothing to swap; it read hold at
+4.6 ps where the ECO's session read +12.0 ps, and the difference was
not traced. The ECO's database was written at 19:37, the GDS at 19:47.

Routed layout (``scripts/integration_picture.sh`` on the final database
and GDS):

.. image:: images/run_z_layout.png

6. Sign-off
===========

The 900 MHz grade's ``signoff`` run, started by the make at 19:47, ended
at 20:38 in SIGNOFF FAIL on the clock checks:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 3039 s
         fail port_skew/func/SS/core_clk: 0.061454 ns (at most 0.05555), u_issue_out.iss_group[133]$_DFF_P_/CLK at 0.3614, mean 0.2999; 4 of 1128 port registers over
         fail slew/func/TT: 64.919 ps (at most 60), u_fill_pass.first_data[1]$_DFF_P_/CLK; 1 of 10848 pins over
         fail slew/shift/TT: 64.919 ps (at most 60), u_fill_pass.first_data[1]$_DFF_P_/CLK; 1 of 10848 pins over
   SIGNOFF FAIL kallavesi_isu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +135.0 ps at SS, hold slack +11.5 ps, 112.26
mW on the workload, 75,794 cells after synthesis, a die of 32,737 um2,
1.0006 m of wire, and 6 cycles of replay latency from the bench. Every
other check passed: lock, size, structure, placement, design, coverage,
crossings, equivalence, grid, bench, RTL, LVS, macros, power,
parasitics, electrical, slack, corners, gate simulation, IR, DRC,
mutants (the four survivors of the verification plan, section 5),
routing, exceptions, SDC, constrained and goals.

Two clock targets are missed:

- Port registers near the mean clock arrival: four of the 1,128
  ``core_clk`` port registers lie more than 55.6 ps from the mean at SS,
  the worst, ``u_issue_out.iss_group[133]``, at +61.5 ps (361.4 ps
  against a mean of 299.9 ps). The clock tree stage's own report, on
  placement estimates at 1 GHz, gave these registers -14.5 to +27.2 ps
  of their mean; what moved them after the tree was not traced.
- Clock pin slew at TT: one pin, ``u_fill_pass.first_data[1]``, reads
  64.9 ps against 60 ps, in both modes.

The run's ``--record`` wrote its figures into the clone's
``runs/signoff.csv``; they are not committed, since the run did not sign
off.

The make then ran the project's own checks. The scan shift through the
eight chains, the four-state reset simulation and the target checks with
the 900 MHz constraints passed:

.. code-block:: text

   PASS scan-shift
   PASS reset-sim
   PASS  utilization       50.8% (cells 9668 um2, macros 6554 um2, core 31949 um2), target 50 +- 1
   PASS  slvt              10153 of 87626 cells SLVT (11.6%) in 6_final.odb, limit 25%
   PASS  synthesis netlist 1_synth.v names no withdrawn macro
   PASS  final netlist     6_final.v names no withdrawn macro
   PASS  gds               238 cells in 6_final.gds, none withdrawn

7. Not done at this commit
==========================

The target checks with the 1 GHz constraints and the 1 GHz grade's
``signoff`` run had not ended at this commit. A congestion
picture of the global route database was started beside the sign-off
run and stopped by its 20-minute time-out, so this record has none. The
release bars and the hand-off views were not run.
