=====================================================================
Run M: clean checkout to SIGNOFF PASS with the load split in the ECO
=====================================================================

Run M is ``make signoff RECORD=1 NUM_CORES=8 THREADS=8`` in a fresh clone
with ``build/`` empty, at commit ``a8d47ea``, from 04:55 to 09:37 (4 h
42 min). Against run L it changes the routed ECO only: each round first
splits the loads of every net with a pin over the slew limit on the
extracted parasitics, and repair aims at 50 ps of setup instead of 30.
The slew row had been taken off ``signoff/pending`` at the same commit,
so the list was empty.

It ended in ``SIGNOFF PASS`` with every own check passing.

1. Stages
=========

Synthesis through detailed route repeated run L exactly: the stage logs
of the clock tree and the figures of global and detailed route are the
same but for their times (73,196 cells, 822 hold buffers at global route,
-446.4 ps after the whole reroute, +18.7 ps after the repair before
detailed route, the same 47,276 to 0 violations in detailed route).

.. table:: Stage times

   ===================== ======= ==============================================
   Stage                 Ended   Figures
   ===================== ======= ==============================================
   Synthesis to grid     05:01   73,196 cells
   Placement             05:24   beside a CI run on the same machine
   Clock tree            05:28
   Global route          06:00   no overflow after 15 extra iterations
   Detailed route        07:49   0 violations, 18,021 um2 of cells
   ECO, one round        09:07   0 routing violations, 18,154 um2
   Threshold swaps       09:10   no swap needed
   Final and GDS         09:10
   ``signoff``           09:32   whole run, 1,302 s
   Own checks            09:37
   ===================== ======= ==============================================

2. ECO
======

The routed block read the same as run L's before the ECO. The load split
came first in the round:

.. code-block:: text

   eco: before setup wns -27.7 ps tns -77.2 ps, hold wns -13.5 ps, 73 slew and 0 capacitance violations
   eco: round 1, net net11262: 70 loads split behind 4 buffers
   eco: round 1, net net12270 with 3 loads is left to repair_design
   eco: round 1, net net10501: 70 loads split behind 4 buffers
   eco: round 1, net _022046_: 9 loads split behind 1 buffers
   eco: round 1, net _064307_ with 4 loads is left to repair_design
   eco: round 1, 5 nets with slew violations, 9 split buffers
   eco: round 1, 4025 nets rerouted
   eco: round 1, 0 routing violations
   eco: after round 1 setup wns 0.1 ps tns 0.0 ps, hold wns 12.4 ps, 0 slew and 0 capacitance violations

After the split, ``repair_design`` inserted 84 buffers in 92 nets, setup
repair resized 199 cells and reached +50.1 ps on its estimates, and hold
repair inserted 1,595 buffers. Once routed and extracted the round read
+0.1 ps: the changed nets again cost about 50 ps against their placement
estimates, as in run L (40 to 45 ps). With nothing failing, no second
round ran. The detailed route of the round took 1 h 7 min on eight
threads, from 28,781 violations after its first iteration to none, with
a peak of 38.1 GB.

The split of run L's final nets had been tried first on run L's final
database (12 buffers on ``net21130`` and ``net7669``, all 48 slew misses
cleared on estimated wires, setup unchanged). Here the split fell on the
nets that carry the misses after detailed route, before the repair
buffers of run L's round 1 existed, and no slew miss came back.

The incremental global route of the round wrote its congestion report
(one gcell one track over its vertical capacity) to a file
named by the control character 0x04 in the checkout's root, instead of
``reports/6_eco_congestion_1.rpt``. The route itself completed; the file
name is the tool's, and ``.gitignore`` does not cover it.

3. Threshold swaps
==================

.. code-block:: text

   vt_eco: before setup wns 0.1 ps tns 0.0 ps, hold wns 7.5 ps
   vt_eco: 0 cells swapped to another threshold

4. Sign-off
===========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  drc          3 of 3 items passed, 838 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  routing      6 of 6 items passed, 1210 s
   PASS  clocks       16 of 16 items passed, 1299 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kallavesi_isu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (lock, size, structure, placement, design, coverage,
bench, crossings, grid, equiv, rtl, macros, parasitics, corners, power,
gatesim, mutants, exceptions, constrained, sdc) passed too. ``make
checks`` then passed: eight chains shifted, the reset simulation from an
unknown state for each reset alone and both, utilization 50.0%, SLVT 7.5%
(6,262 of 83,788 cells), no withdrawn macro in the synthesized or final
netlist and none of 218 cells in the GDS withdrawn, and the clock report.

.. table:: Sign-off figures, run L and run M

   ========================== ========================= ==========================
   Figure                     Run L                     Run M
   ========================== ========================= ==========================
   Setup, SS                  +5.8 ps                   +0.06 ps, ``u_history.last[1]``
                                                        to ``u_decision.p_capdef[1]``
   Hold, FF                   +4.8 ps                   +4.4 ps, ``fill_in_data[183]``
                                                        to ``u_fill_pass.first_data[183]``
   Signal slew                48 pins over (395 ps FF)  none over; worst 312.2 ps at
                                                        SS (limit 320)
   Clock pin slew, TT         31.6 ps                   30.6 ps (limit 60)
   Port skew, ``core_clk`` SS 33.7 ps                   33.7 ps (limit 55.6)
   Port skew, ``l2_clk`` SS   18.5 ps                   18.4 ps (limit 111.1)
   IR drop, VDD / VSS         1.551% / 1.805%           1.551% / 1.805%
   Power, TT workload         112.48 mW                 112.47 mW
   Die area                   32,737 um2                32,737 um2 (goal 33,000)
   Cell area at final         18,159 um2                18,154 um2
   Routing, DRC, LVS          pass                      pass
   Mutants                    3 survivors               the same 3 survivors
                                                        (verification plan,
                                                        section 5)
   ========================== ========================= ==========================

The setup slack of +0.06 ps is a pass with no margin. It stands on the
routed ECO alone, since the swap stage had nothing to do; a later change
anywhere before the ECO would need margin that this run does not show.

5. Static drop by segment
=========================

``make -f scripts/analysis.mk ir-split`` (commit ``517021c``) on run M's
sign-off folder:

.. code-block:: text

         VDD whole drop 1.551% (10.86 mV) at hold15808/VDD at (202.6350, 125.0100)
   PASS  VDD lower 0.729% (share 1.2%), with an ideal mesh, at clkbuf_2_1__f_u_history.g_stage\[4\].gclk/VDD at (133.6500, 124.4700)
   FAIL  VDD mesh  0.822% (share 0.8%), whole drop less the drop with an ideal mesh
         VSS whole drop 1.805% (12.64 mV) at u_bundle_buffer.g_slice\[3\].u_sram.u_macro/VSS at (5.2600, 133.3440)
   PASS  VSS lower 0.746% (share 1.2%), with an ideal mesh, at clkbuf_2_0__f_u_history.g_stage\[4\].gclk/VSS at (128.7900, 124.7400)
   FAIL  VSS mesh  1.059% (share 0.8%), whole drop less the drop with an ideal mesh

The mesh overruns its planning share, as in run L (record L, section 13),
while the whole drop meets the 2% limit on both rails.

.. image:: images/run_m_ir_vdd.png

.. image:: images/run_m_ir_vss.png

6. Pictures
===========

Global route congestion (``make congestion``: 45.0% of gcells at 85 to
100% of capacity and 2.6% over before the extra iterations, as in run L)
and the routed layout (``scripts/route_picture.py`` on the final GDS).

.. image:: images/run_m_congestion.png

.. image:: images/run_m_route.png

7. Release bars and views
=========================

After ``make signoff``, ``signoff run signoff/kallavesi_isu.toml --release
-j 6 --out build/signoff/release`` ran in the same clone at ``a8d47ea`` on
run M's build, from 09:38 to 10:06:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kallavesi_isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with the row that run M had written to
``runs/signoff.csv``. This is not release 1.0: the release needs both runs
at the release commit, which comes after this record.

``make views NUM_CORES=4`` then built every hand-off view from run M's
final database in the same clone: both netlists, the SPEF and Liberty of
each corner (each in its own session), the SDC of both modes, the port
timing table, the pin order (unchanged against ``doc/pin_order.txt``) and
the LEF abstract, which kept three M5 shapes of other nets inside
``fill_out_`` pin windows as obstructions and passed its read-back. Every
port group is within its budget at every corner; the least margin is
115.7 ps for ``iss_`` at SS.

The CI run of ``.ci/run`` in a fresh clone at ``a8d47ea``, with an empty
HOME, passed 7 of 7 in 718 s, beside run M's placement.

8. Not run or not checked
=========================

- Slack by stage (``make -f scripts/analysis.mk stage-slack``) was not run
  again: the stages up to detailed route are those of run L (record L,
  section 2).
- Congestion and the ``core_clk`` spread are as in run L (record L,
  sections 3 and 4); run M did not change them.
