=====================================================
Run G: first clean detailed route and whole sign-off
=====================================================

Run G took the placed database of run F through the clock tree, global
route and detailed route, then streamed a GDS and ran ``signoff`` whole on
it in both modes. Its timing ECO did not run (see below), so the GDS holds
the detailed route as the router left it. Flow commit ``b913b4a``, with the
final stage of ``da17d77``.

1. Clock tree and hold repair
=============================

Run E had put almost one hold buffer on every scan hop, because the chains
were stitched by location before the tree existed and neighbouring flops
hung on different leaves. The chains are now ordered again leaf by leaf
after the tree (159 to 229 leaves for each core chain, 84 for the
``l2_clk`` chain). The SRAM clock taps are taken two buffers above the
nearest leaf, since the macro inputs needed up to 62 ps of hold at FF
while their input paths kept at least 106 ps of setup slack at SS. The hold
margin after the tree is 5 ps, topped up to 8 ps at global route.

.. code-block:: text

   [INFO RSZ-0046] Found 2104 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5509 hold buffers.
   cts: setup wns 5.3 ps tns 0.0 ps at slow, hold wns -8.8 ps at fast

Most of the remaining hold buffers sit behind input ports, whose minimum
input delay is 0 against the mean register arrival, and in front of the
SRAM inputs.

2. Global and detailed route
============================

Global route reserves 0.50 of M2 and 0.35 of M3 (0.25 above). It took 20
extra iterations to clear its overflow and ended with none.

.. code-block:: text

   M2              440242        250749           56.96%             0 /  0 /  0
   M3              751779        420486           55.93%             0 /  0 /  0
   Total          3719550       1565017           42.08%             0 /  0 /  0
   groute: setup wns 0.3 ps tns 0.0 ps at slow, hold wns -4.9 ps at fast

The picture below is OpenROAD's routing congestion heat map of
``5_1_groute.odb``, drawn by ``make congestion`` after the run. It gives
each gcell's global route usage in percent of its capacity, and the
hatched boxes are the SRAMs.

.. table:: Gcells by congestion, run G

   ============== ======= =======
   Usage          Gcells  Share
   ============== ======= =======
   Under 50%      8,901   8.8%
   50 to 70%      22,496  22.4%
   70 to 85%      24,782  24.6%
   85 to 100%     43,068  42.8%
   100% and over  1,359   1.4%
   ============== ======= =======

.. image:: images/run_g_congestion.png

The map counts 1,359 gcells at or over capacity, although global route
reported no overflow. This difference was not traced.

Detailed route converged in nine passes and 70 minutes on eight threads,
with a peak of 31.9 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42660.
   [INFO DRT-0199]   Number of violations = 11597.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 routing violations

3. ECO
======

Extraction of the routed block gave -70.4 ps of setup at SS, 730 slew and
one capacitance violation. The worst path runs through an ``OR3x1`` whose
routed net grew to 52 fF, with a 445 ps slew into the next buffer.

.. code-block:: text

   4   52.3  444.8  114.3  937.0 v _075333_/Y (OR3x1_ASAP7_75t_SL)
  10   16.7   94.9  310.4 1247.4 v place7439/Y (BUFx2_ASAP7_75t_SL)
                            -70.4   slack (VIOLATED)

The ECO stage, started from ``5_2_route.odb`` in a session of its own,
repaired the design and marked 696 nets for rerouting, but the incremental
global route then gave every net a new route and the router routed them
all again over the old wires: 3.9 million markers at 80% of its first pass,
with 41 GB in use. It was stopped. The ECO now runs in the detailed routing
session itself (commit ``084ca0b``), where the router reroutes only the
changed nets. Run G's GDS was streamed from the database as routed.

4. Sign-off
===========

``signoff run signoff/kallavesi_isu.toml`` ran whole on run G while run H
was being routed beside it. Its setup and hold figures equal the flow's own
extraction to the picosecond.

.. table:: Sign-off of run G

   =========== ========= ==========================================================
   Check       Verdict   Figure or cause
   =========== ========= ==========================================================
   slack       FAIL      setup -70.4 ps at SS (308 endpoints), hold -4.8 ps at FF
                         (7 endpoints, SRAM inputs), in both modes
   electrical  FAIL      684 pins over the 320 ps slew limit at SS, one output
                         over its capacitance limit, and four ports
                         (``core_rst_n``, ``l2_rst_n``, ``fill_in_valid``,
                         ``fill_out_valid``) with no buffer to their logic
   clocks      FAIL      port registers of ``u_feedback_in`` up to 67.8 ps from
                         the mean arrival at SS, against 55.6 ps (11 of 1,127)
   ir          FAIL      6.29% on VDD and 6.34% on VSS, at the bundle buffer
                         macros, with the pins at the bump feed points
   routing     ERROR     one tile of the rule check was killed (exit -9) for
                         want of memory beside run H's router; run alone
                         afterwards (``--only routing``), it passed
   record      ERROR     ``runs/signoff.csv`` not written yet (see below)
   drc, lvs, gatesim, equiv, rtl, crossings, grid, placement, macros,
   power, bench, coverage, mutants, sdc, constrained, exceptions,
   corners, parasitics, goals, size, structure, design, lock             PASS
   =========== ========= ==========================================================

The drop is in the M5 and M6 straps over the SRAMs and in the M9 mesh. The
0.12 um M5 straps over each 8.4 x 28 um register file, which draws 7.0 mW
(5.0 mW from its Liberty view and the 2.0 mW that the limits add), fed only
two M6 straps. An own static analysis of the placed database read 5.5% with
this grid and 1.4% with the grid of run H.

.. table:: Before and after

   ====================== ============ ============
   Figure                 Run E        Run G
   ====================== ============ ============
   Hold buffers, tree     10,662       5,509
   Instances, global      91,661       85,598
   route
   Global route WNS (ps)  +0.5         +0.3
   Markers, first pass    85,201       42,660
   Markers, final         (stopped)    0
   Routed WNS (ps)        --           -70.4
   Routed hold (ps)       --           -4.8
   Static IR drop         --           6.3%
   ====================== ============ ============

The project's own checks on run G's final database all pass: the scan
shift through all eight reordered chains, the four-state reset simulation,
utilization at the floorplan (50.0%), the SLVT share (7.2%), no withdrawn
macro in either netlist or the GDS, and the clock figures for integration
(``core_clk`` insertion 290.7 to 437.6 ps at SS, ``l2_clk`` 237.7 to
312.2 ps, SRAM clock pins included).

A second whole run with ``--record`` wrote ``runs/signoff.csv``. It
passed 24 checks, routing among them, and left ir, slack, clocks and
electrical open under their pending rows. Its one other failure was the
pending row of the record check itself, which it no longer needed and which
was then removed.

Not run on this block: the ECO and the hand-off views. No congestion picture was made. Global route had no
overflow, so it wrote no congestion report, and OpenROAD's congestion
heatmap could not be dumped in batch (GUI-0072).

.. image:: images/run_g_route.png
   :width: 600

Picture made by ``scripts/route_picture.py`` from run G's GDS: M2 to M7
and the M8 and M9 mesh.
