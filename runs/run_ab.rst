=============================================================
Run AB: clean-checkout make signoff of the mended clock tree
=============================================================

Run AB is ``make signoff RECORD=1`` in a fresh clone of ``1e0770f``
(the clock tree stage of ``391c8fa``, the RTL of ``b6f8ec8``), with its
``build`` folder linked to an empty folder and the clone unchanged during
the run. It started at 21:43 on 27 December, with the make's default
thread counts: six for synthesis to global route, fourteen for the
detailed router and eight for each ``signoff`` run.

1. Synthesis, placement and clock tree
======================================

Synthesis ended at 21:52 with 75,806 cells in its statistics, the
floorplan at 21:53 and placement at 22:24; placement mirrored 29,627
cells (run Z: 29,626) and ended at +84.0 ps worst setup slack and
+9.6 ps hold, as in runs Z and AA. The clock tree stage ended at 22:39
with the figures of the AA trial to the tenth: 89,791 instances, setup
+47.3 ps at 1 GHz, hold -4.3 ps, seven far clock sinks buffered (four
port registers put back), and the worst register clock pin slew 34.1 ps
at SS:

.. code-block:: text

   cts: setup wns 47.3 ps tns 0.0 ps at slow, hold wns -4.3 ps at fast
   cts: 89791 instances
   cts: core_clk at slow has 1128 port registers from -20.7 to +30.8 ps of the mean arrival of its 9788 registers (319.6 ps), limit 50.0 ps
   cts: core_clk at fast has 1128 port registers from -18.2 to +27.0 ps of the mean arrival of its 9788 registers (188.3 ps), limit 50.0 ps
   cts: l2_clk at slow has 1059 port registers from -5.2 to +51.4 ps of the mean arrival of its 1060 registers (281.8 ps), limit 111.1 ps
   cts: worst register clock pin slew 34.1 ps at u_fill_pass.first_data[15]$_DFF_P_/CLK

2. Global route
===============

Global route ended at 23:24 with no overflow (43.8% of the resources
used). Its repair gave other figures than the AA trial's, which ran this
stage on eight threads:

.. code-block:: text

   groute: setup wns -34.0 ps tns -39.7 ps at slow, hold wns -25.3 ps at fast
   groute: 90862 instances
   groute: core_clk at slow has 1128 port registers from -35.4 to +49.0 ps of the mean arrival of its 9788 registers (333.6 ps), limit 50.0 ps
   groute: core_clk at fast has 1128 port registers from -25.4 to +48.3 ps of the mean arrival of its 9788 registers (200.6 ps), limit 50.0 ps
   groute: l2_clk at slow has 1059 port registers from -22.6 to +57.9 ps of the mean arrival of its 1060 registers (315.4 ps), limit 111.1 ps
   groute: worst register clock pin slew 41.3 ps at u_fill_pass.first_data[28]$_DFF_P_/CLK

.. figure:: images/run_ab_groute.png
   :width: 100%

   Run AB's global route database, drawn by ``scripts/layout_picture.sh``
   from its ``5_1_groute.odb``: logic cells blue, registers green, clock
   gates red, the twelve macros grey.

The AA trial's global route had -49.8 ps setup, -37.9 ps hold and the
latest ``core_clk`` port register at +46.5 ps (SS) and +44.0 ps (FF).
Here the latest is 2.5 ps later at SS and 4.3 ps later at FF, 1.0 and
1.7 ps inside the 1 GHz grade's limit of 50 ps on these parasitics.

3. Detailed route
=================

The detailed route stage started at 23:34. Its repair on the global
route's parasitics took setup from -34.0 to -1.7 ps at 1 GHz and the 38
slew violations to none; the router ran two hours (elapsed 2:02:05,
peak 39.6 GB) through 42,054, 10,156, 9,103, 469, 59, 19, 18, 18 and 0
violations, with no antenna violation, and wrote ``5_2_route.odb`` at
01:37. The routed ECO then extracted it and printed, before any change
of its own:

.. code-block:: text

   eco: before setup wns -0.5 ps tns -0.5 ps, hold wns -14.7 ps, 16 slew and 0 capacitance violations
   eco: routed: core_clk at slow has 1128 port registers from -31.5 to +50.4 ps of the mean arrival of its 9788 registers (298.9 ps), limit 50.0 ps
   eco: routed: core_clk at fast has 1128 port registers from -23.2 to +46.7 ps of the mean arrival of its 9788 registers (181.5 ps), limit 50.0 ps
   eco: routed: l2_clk at slow has 1059 port registers from -9.4 to +62.3 ps of the mean arrival of its 1060 registers (277.1 ps), limit 111.1 ps
   eco: routed: worst register clock pin slew 41.3 ps at u_history.last[169]$_DFF_P_/CLK

On the flow's own measure the latest ``core_clk`` port register is
+50.4 ps after the mean at SS: inside the 900 MHz limit of 55.6 ps and
0.4 ps over the 1 GHz grade's 50 ps (the AA trial's routed block:
+44.4 ps). The worst register clock pin slew is 41.3 ps at SS (AA:
56.8 ps).

4. Routed ECO
=============

The routed ECO's first round split the loads of three nets over the
slew limit behind five buffers, left one net to ``repair_design``,
repaired, and rerouted 2,799 nets with no violations left (1 h 08 min
in the router, peak 42.8 GB); it wrote ``6_eco.odb`` at 03:00:

.. code-block:: text

   eco: after round 1 setup wns -6.7 ps tns -13.9 ps, hold wns 10.0 ps, 0 slew and 0 capacitance violations
   eco: round 2, 0 nets with slew violations, 0 split buffers
   eco: round 2, 370 nets rerouted

The second round rerouted 370 nets with no violations left and wrote
``6_eco.odb`` at 04:10:

.. code-block:: text

   eco: after round 2 setup wns -4.2 ps tns -6.6 ps, hold wns 11.5 ps, 0 slew and 0 capacitance violations
   eco: core_clk at slow has 1128 port registers from -31.8 to +50.2 ps of the mean arrival of its 9788 registers (299.2 ps), limit 50.0 ps
   eco: core_clk at fast has 1128 port registers from -23.3 to +45.8 ps of the mean arrival of its 9788 registers (181.6 ps), limit 50.0 ps
   eco: l2_clk at slow has 1059 port registers from -9.3 to +62.5 ps of the mean arrival of its 1060 registers (277.3 ps), limit 111.1 ps
   eco: worst register clock pin slew 42.0 ps at u_history.last[169]$_DFF_P_/CLK

These are the flow's own extracted figures at the 1 GHz grade's
constraints, with the slow and fast corners in one session. Setup at
1 GHz ends 4.2 ps short (run Z: +24.0 ps), which leaves the 900 MHz
grade about 107 ps; the latest ``core_clk`` port register stands 0.2 ps
over the 1 GHz grade's limit and 5.4 ps inside the 900 MHz one

5. Threshold swaps, final database and GDS
==========================================

The threshold swap stage found two failing endpoints at 1 GHz and
swapped no cell (setup -4.2 ps, hold +4.6 ps on its own extraction); the
final database and a GDS of 169,105,984 bytes were written at 04:19 and
04:20, with 44 supply feed points on M9 under 12 bumps.

6. Sign-off of the 900 MHz grade
================================

The 900 MHz ``signoff`` run started at about 04:20 and ended at 05:06
in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2645 s
   SIGNOFF PASS kallavesi_isu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Run AB at 900 MHz, from ``signoff``'s report

   ====================================== ==========================================
   Figure                                 Value
   ====================================== ==========================================
   Setup slack, SS                        +106.8 ps (run Z: +135.0 ps)
   Hold slack, FF                         +11.5 ps (SS +25.8 ps, TT +19.4 ps)
   ``core_clk`` port registers from the   50.2 ps at SS (``iss_group[128]``), 45.6
   mean (limit 55.55 ps)                  at TT, 45.8 at FF; 0 of 1,128 over
   ``l2_clk`` port registers (limit       62.5 ps at SS
   111.1 ps)
   Register clock pin slew, TT (limit     35.7 ps (``u_history.last[169]``)
   60 ps)
   Static IR drop                         1.872%
   Power on the workload                  112.42 mW
   Cells after synthesis, placed at the   75,794; 87,776
   end
   Replay latency figure                  6 cycles
   DRC and router violations              0 and 0
   ====================================== ==========================================

``--record`` wrote the run's figures to runs/signoff.csv, which this
commit carries unchanged from the run's clone.

7. The project's checks, and what was not reached
=================================================

``make checks`` in the same make passed: scan shift through all eight
chains (10,844 scan flops, all on chains), the four-state reset
simulation of both domains, and the target checks:

.. code-block:: text

   PASS scan-shift
   PASS reset-sim
   PASS  utilization       50.8% (cells 9668 um2, macros 6554 um2, core 31949 um2), target 50 +- 1
   PASS  slvt              10272 of 87776 cells SLVT (11.7%) in 6_final.odb, limit 25%
   PASS  synthesis netlist 1_synth.v names no withdrawn macro
   PASS  final netlist     6_final.v names no withdrawn macro
   PASS  gds               239 cells in 6_final.gds, none withdrawn
   PASS check-targets

The 1 GHz grade's ``signoff`` run had started and not ended when this
record was written, and its rows of runs/signoff.csv still hold run V's
figures. On the flow's own measure the 1 GHz grade's setup is 4.2 ps
short and the latest ``core_clk`` port register 0.2 ps over its 50 ps
limit (section 4), so those items of the 1 GHz grade are expected to
miss.
