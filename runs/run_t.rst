=====================================================================
Run T: release 1.0's routed block judged at 1 GHz
=====================================================================

Run T builds nothing. It judges run R's final database, the routed block
of release 1.0, with the configuration of the 1 GHz grade,
``signoff/kallavesi_isu_1ghz.toml`` (``core_clk`` 1.0 ns, every other
limit as released), to give the grade its starting point and its budget
(block specification, section 11). It ran at commit ``3cbbb67`` plus the
grade's configuration, design description and constraints, on 24
December from 18:26 to 18:55:

.. code-block:: text

   signoff run signoff/kallavesi_isu_1ghz.toml -j 6 --out <folder>

with ``build/flow`` pointing at run R's build. Before it, the grade's
``--only lock,design,bench`` passed (16 of 16 bench items, 49 s), and
``--early`` on run R's placed database passed lock, placement,
constrained, exceptions and sdc.

1. Verdict
==========

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 576 s
         fail setup/func/SS: -0.11094 ns (at least 0), u_history.last[1]$_DFF_P_/QN to u_decision.p_capdef[1]$_DFF_P_/D; 1351 of 22608 endpoints miss, by 39.6 ns in all
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kallavesi_isu_1ghz: run once with --record, and commit it
   figures: ... power_mw=120.37 period_ns=1 setup_slack_ns=-0.11094 hold_slack_ns=0.004367 ...
   SIGNOFF FAIL kallavesi_isu_1ghz (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, the clock checks (port registers near the mean
arrival, clock pin slew) and IR included. Both failures stand in
``signoff/pending`` until a run of the grade passes them.

2. Setup endpoints that miss at 1 GHz
=====================================

The 1,351 failing endpoints of the SS setup list (``timing/func/SS``,
worst path per endpoint), grouped by register with bit indices folded.
The slack at 900 MHz is 111.1 ps more, since the constraints differ only
in the period.

.. table:: Failing endpoints by register, SS, run T

   =============================================== ===== ========= =========
   Register                                        Count Worst     Least
                                                         (ps)      (ps)
   =============================================== ===== ========= =========
   ``u_decision.p_capdef[*]``                          4    -110.9     -75.3
   ``u_decision.g_pend_lk``                            1    -107.4
   ``u_decision.p_hit_def``                            1    -102.9
   ``u_decision.p_pend``                               1    -100.5
   ``u_scoreboard.g_reg[*].g_real.load_q``           121     -99.9      -2.0
   ``u_decision.p_hit_capdef[*]``                      4     -99.0     -71.4
   ``u_decision.g_block_lk``                           1     -96.9
   ``u_decision.p_block``                              1     -93.0
   ``u_decision.g_capdef_lk[*]``                       4     -91.8     -61.2
   ``u_decision.p_hit_pend``                           1     -83.4
   ``u_scoreboard.g_reg[*].g_real.pend_q``            65     -82.8      -0.3
   ``u_scoreboard.g_reg[*].g_real.def_id[*]``        499     -81.0      -0.1
   ``u_scoreboard.g_reg[*].g_real.def_q``             99     -80.4      -2.0
   ``u_decision.r0_pend``                              1     -76.5
   ``u_replay_queue.stall_if_idle``                    1     -70.7
   ``u_scoreboard.g_reg[*].g_real.held_id[*]``       124     -67.2      -0.0
   ``u_decision.r0_hit_g``                             1     -67.1
   ``u_issue_out.iss_group[*]``                       54     -67.0      -1.0
   ``u_replay_queue.stall_if_needs``                   1     -60.2
   ``u_decision.r1_pend``                              1     -58.9
   ``u_replay_queue.queued[*]``                      132     -58.6      -0.0
   ``u_replay_queue.u_r1_gate.u_icg``                  1     -54.0
   ``u_decision.r1_hit_r0``                            1     -48.6
   ``u_tracker.qpos[*]``                               8     -46.4     -37.5
   ``u_tracker.live[*]``                               2     -40.8     -40.5
   ``u_issue_out.iss_operand[*]``                     88     -40.8      -0.1
   ``u_replay_queue.inflight[*]``                     54     -40.3      -0.1
   ``u_config.sts_error``                              1     -34.5
   ``u_scoreboard.g_reg[*].g_real.held_q``            47     -34.0      -0.5
   ``u_tracker.tag[*]``                                7     -33.7      -5.8
   ``u_replay_queue.u_r0_gate.u_icg``                  1     -29.5
   ``u_replay_queue.g_macro[*].u_sram.u_macro``       12     -27.9      -9.3
   ``u_bundle_buffer.u_skid_gate.u_icg``               1     -27.9
   ``u_replay_queue.r0_capture[*]``                    8     -17.3      -4.6
   ``u_replay_queue.u_r2_gate.u_icg``                  1     -14.7
   ``u_replay_queue.mem_count[*]``                     1     -13.4
   ``u_replay_queue.scan[*]``                          1      -1.6
   =============================================== ===== ========= =========

The worst paths of these endpoints start at ``u_decision.g_group[*]``
(828 endpoints), ``u_history.deferred[*]`` (229),
``u_replay_queue.r0_group[*]`` (144), ``u_history.last[*]`` (80),
``u_decision.g_loaded`` (20) and a few others.

Hold is unchanged, as the period does not enter it: +4.4 ps at FF
(``fill_in_data[183]`` to ``u_fill_pass.first_data[183]``), +22.8 ps
at SS.

The output ports, by their worst endpoint at SS: ``iss_valid`` +29.3 ps,
``bnd_ready`` +97.9 ps, ``iss_group`` +170.7 ps, ``scan_out`` +174.9 ps,
``sts_idle`` +295.1 ps, the rest more. The port timing table of the
hand-off views, whose least margin was 115.7 ps (``iss_`` at SS) at
900 MHz, was not written at 1 GHz.

3. Power and IR
===============

``power_mw`` is 120.37 mW against 112.47 mW at 900 MHz (run R's row of
``runs/signoff.csv``). It is the instances' power from Liberty on the
workload, 80.37 mW, plus the 40 mW that the limits state for the twelve
macros. ``make -f scripts/analysis.mk power-groups`` sums the run's
``power/instances.tsv`` by group (and run R's for 900 MHz):

.. table:: Instance power by group, run T (1 GHz) and run R (900 MHz)

   ============== ========== ==========
   Group          1 GHz      900 MHz
                  (mW)       (mW)
   ============== ========== ==========
   Macros         44.62      40.28
   Registers      13.45      12.10
   Clock tree     11.44      10.29
   Logic           8.82       7.94
   Hold buffers    2.05       1.86
   Total          80.37      72.47
   ============== ========== ==========

The grouping is by cell and instance name: the macros by their cells;
the clock tree as the tree's buffers and inverters, the SRAM and port
register taps and the clock gates; registers as flip-flops; hold buffers
by their ``hold`` names; logic the rest, with the tap and fill cells,
which draw no power.

The static drop, and ``make -f scripts/analysis.mk ir-split`` on the
run's folder:

.. code-block:: text

   VDD whole drop 1.668% (11.68 mV) at hold15808/VDD at (202.6350, 125.0100)
   PASS  VDD lower 0.809% (share 1.2%), with an ideal mesh
   FAIL  VDD mesh  0.859% (share 0.8%), whole drop less the drop with an ideal mesh
   VSS whole drop 1.954% (13.68 mV) at u_bundle_buffer.g_slice\[3\].u_sram.u_macro/VSS at (5.2600, 133.3440)
   PASS  VSS lower 0.830% (share 1.2%), with an ideal mesh
   FAIL  VSS mesh  1.124% (share 0.8%), whole drop less the drop with an ideal mesh

At 900 MHz (run R) the drop was 1.551% and 1.805%. At 1 GHz VSS keeps
0.046% of the 2% limit, about 2.4% of its drop.
