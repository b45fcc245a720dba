=====================================================================
Run R: release 1.0 at commit cd63201
=====================================================================

Run R is the release run of Kallavesi-ISU 1.0. ``make signoff RECORD=1
NUM_CORES=8 THREADS=8`` ran in a fresh clone at commit ``cd63201`` with
``build/`` empty, from 11:10 to 15:39 (4 h 29 min). The flow inputs at
that commit are those of run M at ``a8d47ea``, because the commits
between change only documents, run records and the analysis scripts.
``signoff/pending`` was empty.

It ended in ``SIGNOFF PASS`` with every own check passing. The release
bars, the hand-off views and CI then ran at the same commit.

1. Stages
=========

Every stage repeated run M. The clock tree's detailed placement mirrored
one cell fewer than in run M (29,619 against 29,620, HPWL 717,010.4 um
against 717,010.3 um). From global route on, the stage logs are those of
run M but for times and paths, and the final netlist, DEF and SPEF are
equal to run M's byte for byte (the GDS differs only in its time stamps).
A CI run shared the machine during placement.

.. table:: Stage times

   ===================== ======= ==============================================
   Stage                 Ended   Figures
   ===================== ======= ==============================================
   Synthesis to grid     11:14   73,196 cells
   Scan and placement    11:35   beside the CI run
   Clock tree            11:38
   Global route          12:10   no overflow after 15 extra iterations
   Detailed route        13:48   47,276 to 0 violations
   ECO, one round        15:08   0 routing violations
   Threshold swaps       15:13   no swap needed
   Final and GDS         15:13
   ``signoff``           15:36   whole run, 1,369 s
   Own checks            15:39
   ===================== ======= ==============================================

2. ECO
======

The round split the same five nets as run M and ended at the same slack:

.. code-block:: text

   eco: before setup wns -27.7 ps tns -77.2 ps, hold wns -13.5 ps, 73 slew and 0 capacitance violations
   eco: round 1, 5 nets with slew violations, 9 split buffers
   eco: round 1, 4025 nets rerouted
   eco: round 1, 0 routing violations
   eco: after round 1 setup wns 0.1 ps tns 0.0 ps, hold wns 12.4 ps, 0 slew and 0 capacitance violations
   vt_eco: 0 cells swapped to another threshold

The detailed route of the round took 1 h 11 min on eight threads, from
28,781 violations after its first iteration to none, with a peak of
38.9 GB. The incremental global route again wrote its congestion report
to a file named by the control character 0x04 in the clone's root.

3. Sign-off
===========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  routing      6 of 6 items passed, 1325 s
   PASS  clocks       16 of 16 items passed, 1369 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kallavesi_isu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (lock, size, placement, structure, design, grid,
coverage, bench, equiv, crossings, rtl, parasitics, corners, macros,
power, gatesim, exceptions, constrained, sdc) passed too. Every figure in
the report equals run M's but the simulation time of the RTL bench, and
the row that ``RECORD=1`` wrote to ``runs/signoff.csv`` equals the row
of run M. ``make checks`` then passed: eight chains shifted, the reset
simulation, utilization 50.0%, SLVT 7.5% (6,262 of 83,788 cells), no
withdrawn macro in either netlist and none of 218 cells in the GDS
withdrawn, and the clock report.

.. code-block:: text

   CLOCK core_clk  insertion   270.0 to   496.2 ps, skew  226.2 ps (6_final.odb)
   CLOCK l2_clk    insertion   240.2 to   314.5 ps, skew   74.3 ps (6_final.odb)

4. Static drop by segment
=========================

``make -f scripts/analysis.mk ir-split`` on run R's sign-off folder gave
the figures of run M, and so exited 1 on the mesh shares:

.. code-block:: text

   PASS  VDD lower 0.729% (share 1.2%), with an ideal mesh
   FAIL  VDD mesh  0.822% (share 0.8%), whole drop less the drop with an ideal mesh
   PASS  VSS lower 0.746% (share 1.2%), with an ideal mesh
   FAIL  VSS mesh  1.059% (share 0.8%), whole drop less the drop with an ideal mesh

The drop maps that ``scripts/ir_picture.py`` drew from run R equal run M's
byte for byte (record M, section 5), as does the README picture from
``scripts/integration_picture.sh``. The congestion and routing pictures
were not drawn again, since the databases they read are run M's.

5. README figures against run R
===============================

Each figure of the README's targets table was read against run R's
sign-off report, ``make checks`` and the IR split.

.. table:: README figures and run R

   ================================ ============================ ===============
   README row                       Run R                        Agrees
   ================================ ============================ ===============
   Setup, SS                        +0.061 ps                    yes (+0.06)
   Hold, FF                         +4.4 ps                      yes
   Signal slew                      worst 312.2 ps, none over    yes
   Clock pin slew, TT               30.6 ps                      yes
   Port registers, ``core_clk`` SS  33.7 ps from the mean        yes
   Port registers, ``l2_clk`` SS    18.4 ps from the mean        yes
   Utilization                      50.0%                        yes
   Die area                         32,736.5 um2                 yes
   SLVT share                       6,262 of 83,788 (7.5%)       yes
   IR drop, VDD / VSS               1.551% / 1.805%              yes
   IR split, mesh / lower           section 4                    yes
   Replay latency, throughput       3 cycles, 100%               yes
   Withdrawn shapes                 none                         yes
   Cells                            73,196 and 83,788            yes
   Bench, coverage, mutants, gates  pass                         yes
   DRC, LVS, routing, equivalence   pass                         yes
   Verdict                          SIGNOFF PASS                 yes
   ================================ ============================ ===============

6. Release bars, views and CI
=============================

After ``make signoff``, ``signoff run signoff/kallavesi_isu.toml --release
-j 6 --out build/signoff/release`` ran in the same clone at ``cd63201`` on
run R's build, from 15:39 to 16:09:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1824 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kallavesi_isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views NUM_CORES=4`` ran beside it, from 15:39 to 15:50, and built
every hand-off view from run R's final database: both netlists, the SPEF
and Liberty of each corner (each in its own session), the SDC of both
modes, the port timing table, the pin order (unchanged against
``doc/pin_order.txt``) and the LEF abstract.

.. code-block:: text

   views: 3 shapes of other nets inside pin windows stay obstructed
   PASS  pin access    the detailed router finds access to all 2189 signal pins from a parent
   PASS check_abstract: kallavesi_isu.lef
   port_timing: 27 rows, 0 over the nominal budget
   slow     iss_       out core_clk  515    320.3        -        -    848.6    528.3    676     644    115.7

The port timing table equals run M's. ``.ci/run`` in another fresh clone
at ``cd63201``, with an empty HOME, passed 7 of 7 in 616 s during run R's
placement.

Nothing was waived in run R. In ``make signoff`` the ``signoff`` run
found nothing to judge in six groups and printed its reason for each: the
configuration freezes nothing and lists no rebuilt view, the kit has no
antenna rules, no macro is a hardened block, no fault is listed, and the
record was written rather than compared (the release run compared it).
The IR split's mesh shares are the one figure over a limit of the block
specification. The README lists them with the other items that stay open
at 1.0.
