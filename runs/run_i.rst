=========================================================
Run I: clean checkout to sign-off with port buffers
=========================================================

Run I is the first ``make signoff RECORD=1`` from a clean checkout, with
``build/`` empty. It rebuilt every stage from synthesis to GDS, ran the
timing ECO in the detailed routing session, then ran ``signoff`` whole and
the project's own checks. Flow commit ``b299f68`` up to global route, and
``f6dae42`` from detailed route on (the second commit changes only
``flow/droute.tcl``, and was taken in before that stage started).

1. Cause
========

Run G failed the port buffer check on four ports and the port skew check
on eleven ``u_feedback_in`` registers (67.8 ps after the mean arrival of
the port registers at SS, against 55.6 ps). Its timing ECO did not run.
Run H's in-session ECO started from -82.3 ps of setup after extraction,
although its global route had read -21.0 ps, and its global route had
repaired hold from -171 ps at ``u_feedback_in`` registers that its tree
clocked up to 636 ps late.

On run H's placement the tree put 83 port registers 39 to 75 ps after
their mean. They hang under two branches whose upper buffers drove long
wires: one such net carried 62 fF at global route, and the leaf buffer
behind it took 248 ps at SS where the others take 30 to 60 ps.

Run H's long nets came out 5 to 11% above their global route estimates
once routed and extracted.

.. table:: Routed against estimated capacitance, run H

   ================= ======= ============= ========== =======
   Estimated net     Nets    Estimate (fF) Routed     Ratio
   ================= ======= ============= ========== =======
   Under 2 fF        61,296  29,825        23,554     0.790
   2 to 5 fF         8,090   25,738        26,944     1.047
   5 to 10 fF        4,891   35,076        38,876     1.108
   10 to 20 fF       3,100   42,537        47,193     1.109
   20 to 40 fF       1,168   29,916        33,067     1.105
   40 fF and over    48      2,189         2,299      1.050
   ================= ======= ============= ========== =======

2. Fix
======

- Placement buffers every input and output port (``buffer_ports``) after
  global placement: 1,130 input and 1,055 output buffers.
- The tree builder places a buffer at least every 60 um. Port registers
  clocked more than 27.8 ps after the mean get a tap buffer of their own,
  fed from the net two buffers above their leaf and placed halfway between
  that net's driver and the registers (block specification, section 4.5).
- Global route raises the capacitance per micron of M2 to M7 by 10%.
- The detailed routing session repairs slew and setup on the final global
  routes before it routes (added once run I's global route had ended, see
  section 4).

3. Placement and clock tree
===========================

.. table:: Run H against run I before global route

   ================================ ============ ============
   Figure                           Run H        Run I
   ================================ ============ ============
   Synthesized cells                73,196       73,196
   Placed WNS (ps), ideal           +92.5        +92.5
   Placed utilization               --           54%
   Latest port register, core_clk   --           +75.2 ps,
   (tree, before taps)                           +37.4 ps after
   Hold buffers, tree               5,937        4,617
   WNS after the tree (ps)          +15.2        +10.6
   Hold after the tree (ps)         --           -2.7
   ================================ ============ ============

The taps took 15 buffers for 83 registers. The SRAM taps and the chain
reordering are as in run H, and ``signoff --only equiv`` and the scan shift
simulation pass on the tree database.

4. Global route
===============

Global route took 13 extra iterations to clear its overflow and ended with
none. Setup repair reached -12.8 ps at one endpoint of the decision loop,
and hold repair then added 1,405 buffers. After the last incremental
route, setup read -155.4 ps at SS.

.. code-block:: text

        1   73.5  307.1   67.8  554.4 v place5152/Y (BUFx2_ASAP7_75t_L)
                  1242.1  415.9  970.4 v output14662/A (BUFx2_ASAP7_75t_L)
   groute: setup wns -155.4 ps tns -8172.1 ps at slow, hold wns 5.4 ps at fast

The worst net, from a buffer in the middle of the core to the output
buffer of ``iss_group[32]`` on the east edge, was routed 325 guide boxes
long, first westwards, around the crowded channel under the north SRAM
row. Other gates drove 55 fF with slews over 600 ps. The detailed routing
session now repairs slew and setup on those routes before it routes.

.. code-block:: text

   droute: before repair setup wns -155.4 ps, hold wns 5.4 ps, 257 slew violations
   droute: after repair setup wns 0.6 ps, hold wns -4.1 ps, 3 slew violations

The repair inserted 183 buffers on 104 nets and resized 69 cells.

The congestion map of ``5_1_groute.odb`` has 45.8% of gcells at 85 to
100% of capacity and 2.5% at or over it, close to run H.

.. image:: images/run_i_congestion.png

5. Detailed route
=================

Detailed route converged in nine passes and 86 minutes on eight threads,
with a peak of 35.4 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47354.
   [INFO DRT-0199]   Number of violations = 13231.
   [INFO DRT-0199]   Number of violations = 12117.
   [INFO DRT-0199]   Number of violations = 746.
   [INFO DRT-0199]   Number of violations = 43.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 routing violations
   eco: before setup wns -37.1 ps tns -258.6 ps, hold wns -1.5 ps, 182 slew and 0 capacitance violations

Extraction of the routed block read -37.1 ps of setup at SS, against
-82.3 ps in run H and -70.4 ps in run G.

6. ECO
======

The ECO stopped at its first ``repair_design``, and ``make signoff`` with
it.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire1523/Y'
   and net 'net1518' at grid (208905, 12825): found route to 1 pins, expected 29

The routing session had estimated parasitics from global routes for the
repair before detailed route. The resizer then estimated a net that it
changed from its global route, which no longer matched the routed net. In
run H the session had made no such estimate, and its ECO repaired. The
ECO now sets placement estimates before it reads the extracted
parasitics (commit ``c22d526``).

That fix was tried in a separate session on run I's ``5_2_route.odb``,
after the same global route estimate, up to the end of the incremental
global route and without detailed route. It repaired 37 slew violations
with 23 buffers, took setup to +0.3 ps with 35 resized cells, added 50 hold
buffers for +5.0 ps of hold, and marked 288 nets for rerouting. The
failing session was not reproduced without the fix, and no ECO has been
routed.

7. Final stage and sign-off
===========================

The final stage was then run by hand on ``5_2_route.odb``
(``FINAL_SOURCE=5_2_route.odb``), outside make, since make would have run
detailed route again for the missing ECO database. The GDS is 170 MB, and
the final utilization is 57%. ``signoff run --record`` and ``make checks``
were run on it from the same checkout.

.. table:: Sign-off of run I against run G

   ============================ ======================== ========================
   Check                        Run G                    Run I
   ============================ ======================== ========================
   Setup, SS                    -70.4 ps, 308 endpoints  -37.1 ps, 14 endpoints
   Hold, FF                     -4.8 ps, 7 SRAM inputs   -1.5 ps, 2 scan inputs
   Slew, SS                     684 pins, worst 884 ps   160 pins, worst 360 ps
   Capacitance                  1 output                 pass
   Port buffers                 4 ports without          pass
   Port skew, core_clk          67.8 ps at SS            56.3 ps at FF, 5 registers
   Clock pin slew, TT           pass                     142.8 ps on 10 pins
   IR drop, VDD and VSS         6.29%, 6.34%             2.30%, 2.31%
   DRC, LVS, equivalence        pass                     pass
   Gate simulation, mutants     pass                     pass
   ============================ ======================== ========================

The worst setup path runs from ``u_decision.g_group[61]`` to
``u_decision.p_hit_def``, in the decision loop, and the worst hold path
from ``u_scoreboard.g_reg[12].g_real.held_q`` to the scan input of
``u_bundle_buffer.p_group[148]``.

.. code-block:: text

   fail setup/func/SS: -0.037142 ns (at least 0), u_decision.g_group[61]$_DFF_P_/QN
        to u_decision.p_hit_def$_DFF_P_/D; 14 of 22608 endpoints miss, by 0.2586 ns in all
   fail hold/func/FF: -0.001455 ns (at least 0), u_scoreboard.g_reg[12].g_real.held_q$_SDFFE_PN0P_/QN
        to u_bundle_buffer.p_group[148]$_DFF_P_/SI; 2 of 22606 endpoints miss
   fail slew/func/TT: 142.76 ps (at most 60), u_feedback_in.wb_reg_r[27]$_DFF_P_/CLK; 10 of 10848 pins over
   fail port_skew/func/FF/core_clk: 0.056262 ns (at most 0.05555), u_feedback_in.wb_reg_r[27]$_DFF_P_/CLK
        at 0.2586, mean 0.2023; 5 of 1127 port registers over
   fail drop/VDD: 2.3036 % (at most 2), 16.1 mV at hold21719 (202.635, 15.93)
   fail drop/VSS: 2.3089 % (at most 2), 16.2 mV at u_bundle_buffer.g_slice[3].u_sram.u_macro (5.26, 133.344)

The port buffers and the grid of run H fixed their checks, and the drop
fell from 6.3% to 2.3%. The port register taps moved the port skew miss
from SS to FF and from eleven registers to five, but one tap drives ten
``u_feedback_in`` clock pins with a 142.8 ps slew at TT, so it breaks the
clock slew limit of 60 ps. That tap was placed by the midpoint rule and
not sized or checked for slew. Setup, hold and signal slew are what the
ECO was to repair.

The whole run ended SIGNOFF FAIL, because two rows of ``signoff/pending``
(port buffers and capacitance) no longer had anything under them, and the
clock slew miss had no row. The rows were brought up to date after it,
and ``signoff run --only electrical,clocks,slack`` on the same database
then reported each of the three groups OPEN (SIGNOFF PARTIAL, as an
``--only`` run). The IR rows were not run again.
The own checks passed: the scan shift through the eight chains, the
four-state reset simulation, utilization 50.0% at the floorplan, SLVT
7.5% of cells, no withdrawn shape in either netlist or the GDS, and the
clock figures (``core_clk`` insertion 270.0 to 516.4 ps, ``l2_clk`` 240.2
to 314.5 ps).

8. Open
=======

- The ECO: the fix of section 6 has not been routed. The next run from
  the clock tree stage needs about three hours to sign-off.
- The clock slew and port skew of the ``u_feedback_in`` tap: the tap
  needs a slew check, or a split, at the tree stage.
- IR drop at 2.3% against 2%.
- Global route leaves detours after hold repair, which the routing
  session now repairs. The two copies of the capacitance scaling, in
  ``groute.tcl`` and ``droute.tcl``, were left as run.

.. image:: images/run_i_route.png
