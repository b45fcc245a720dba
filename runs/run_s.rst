=====================================================================
Run S: rebuild at six threads with the global route fallback
=====================================================================

Run S rebuilds the block at commit ``3cbbb67``, which gives every
incremental global route of the flow a fallback to a whole route, at
another thread count than release 1.0: ``make signoff RECORD=1
NUM_CORES=6 THREADS=6`` in a fresh clone with ``build/`` empty, from
17:37. Every stage but detailed routing ran on six threads; the flow pins
the detailed router at eight (``ROUTE_THREADS``). ``signoff/pending`` was
empty at that commit.

Beside it, the clock tree stage was repeated on run R's placement and the
cell mirroring step on its own, to find which stage first differs between
runs (section 2).

1. Stages
=========

.. table:: Stage times and figures, run S against run R

   ===================== ======= ========================================= =========================
   Stage                 Ended   Run S                                     Run R
   ===================== ======= ========================================= =========================
   Synthesis to grid     17:42   73,196 cells                              73,196 cells
   Scan and placement    18:01   26,497 cells mirrored, HPWL 680,415.0 um  26,494, 680,413.9 um
   Clock tree            18:05   29,620 mirrored, HPWL 717,011.0 um;       29,619, 717,010.4 um;
                                 4,724 hold buffers; setup +8.3 ps, hold   the same
                                 -2.7 ps
   Global route, whole           no overflow after 14 extra iterations,    15 iterations,
                                 1,113,693 um                              1,116,738 um
   Repair on global              302 buffers in 171 nets, 31 resized
   routes
   Incremental route             GRT-0116, one track over capacity;        within capacity
                                 fallback taken
   Fallback whole route          no overflow after 14 extra iterations,
                                 8 min 4 s
   Whole route after     18:44   no overflow after 14 extra iterations;    15 iterations;
   timing repair                 setup -133.2 ps, hold -11.3 ps            -446.4 ps, -27.0 ps
   Repair before                 setup +25.4 ps, 6 slew violations         +18.7 ps, 4
   detailed route
   Detailed route        20:47   0 violations                              0 violations
   ECO, round 1          22:20   setup -2.1 ps, hold +10.7 ps, 21 slew     +0.1 ps, +12.4 ps,
                                 violations                                none
   ===================== ======= ========================================= =========================

Up to the failed incremental route, run S repeated the rebuild of release
1.0 on another machine figure for figure: clock tree HPWL 717,011.0 um,
14 extra iterations, and 302 buffers in 171 nets with 31 resized by
``repair_design``. Where that rebuild stopped, run S printed:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   groute: incremental global route ends over capacity (GRT-0116), routed again whole
   ...
   groute: whole global route within capacity

The routed ECO's incremental global routes, now given no report file,
left no file named 0x04 in the clone's root.

2. Where two runs part
======================

Run S's placement equals run R's but for the orientation of five cells:
its DEF differs from run R's in five lines, each a cell flipped the
other way, and the placement log differs only in the count of cells that
``optimize_mirroring`` flipped (26,497 against 26,494). Runs M and R,
both at eight threads, had placed identically.

The clock tree stage was then run seven times on run R's placement with
run R's settings (eight threads, one machine, nothing else of the flow
changed), twice with the database written just before
``optimize_mirroring`` and twice with address space randomization off:

.. table:: Clock tree stage repeated on run R's placement

   ===== ============== ================= ==================
   Run   Randomization  Cells mirrored    HPWL after (um)
   ===== ============== ================= ==================
   1     on             29,620            717,010.3
   2     on             29,620            717,010.7
   3     on             29,619            717,010.4
   4     on             29,619            717,010.4
   5     on             29,620            717,010.3
   6     off            29,621            717,010.6
   7     off            29,620            717,010.3
   ===== ============== ================= ==================

Runs 4 and 5 wrote the placement before mirroring as DEF: the two files
are equal byte for byte, and after mirroring they differ in one cell
(``_089418_``, ``FS`` against ``S``). Run 1's stage log agrees with run
R's line for line up to the mirroring, as run M's did. Run 4's database from before the
mirroring was then read into fresh sessions and mirrored eight times, at
one and at eight threads, with randomization on and off: all eight gave
29,621 cells and the same DEF.

So ``optimize_mirroring`` is the first step that differs. Its result
does not depend on its input alone but on the state that the session's
earlier steps leave in memory, and it varies at a fixed thread count and
with randomization off. Placement itself (global placement, its repair
and legalization) gave the same cells at the same places at six and at
eight threads. The tool's source was not read, so the cause inside the
step is not known.

Global route congestion (``make congestion`` on run S's global route
database): 44.8% of gcells at 85 to 100% of capacity and 2.6% over before
the extra iterations, against 45.0% and 2.6% in run M.

.. image:: images/run_s_congestion.png

3. End of the run and sign-off
==============================

.. code-block:: text

   eco: after round 1 setup wns -2.1 ps tns -7.9 ps, hold wns 10.7 ps, 21 slew and 0 capacitance violations
   eco: round 2, 2 nets with slew violations, 4 split buffers
   eco: round 2, 385 nets rerouted
   eco: round 2, 0 routing violations
   eco: after round 2 setup wns 5.6 ps tns 0.0 ps, hold wns 14.2 ps, 2 slew and 0 capacitance violations

The ECO stops after its two rounds, so the two slew misses went on to
sign-off. The run ended at 23:53, 6 h 16 min after its start, with a
peak of 40.9 GB; the ECO's second round added about 1 h 10 min.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 534 s
         fail slew/func/SS: 2 pins over; worst _112816_/A2 0.3223 ns (at most 0.32), _112102_/A 0.3223 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst _112816_/A2 0.3223 ns (at most 0.32), _112102_/A 0.3223 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 539 s
   PASS  ir           2 of 2 items passed, 1384 s
   figures: ... cell_area_um2=11469 wire_length_um=9.435e+05 power_mw=112.46 period_ns=1.111 setup_slack_ns=0.005632 hold_slack_ns=0.005278 ...
   SIGNOFF FAIL kallavesi_isu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed. The own checks all passed: eight chains
shifted, the reset simulation, utilization 50.0%, SLVT 7.4% (6,245 of
83,886 cells), no withdrawn macro in either netlist or the GDS, and the
clock report (``core_clk`` 270.0 to 496.4 ps, ``l2_clk`` 240.2 to
314.5 ps at SS). The static drop is 1.55% (VDD) and 1.81% (VSS).

.. table:: Sign-off figures, run S against run R

   ====================== ============= =============
   Figure                 Run S         Run R
   ====================== ============= =============
   Setup slack, SS        +5.6 ps       +0.06 ps
   Hold slack, FF         +5.3 ps       +4.4 ps
   Signal slew over limit 2 pins        none
   Power                  112.46 mW     112.47 mW
   Wire length            943,504 um    944,297 um
   Cell area              11,468.6 um2  11,466.7 um2
   ====================== ============= =============

``RECORD=1`` rewrote the clone's ``runs/signoff.csv`` with these figures.
That row is not committed, because the run did not sign off:
``runs/signoff.csv`` keeps run R's row of release 1.0.

4. Verdict
==========

The flow no longer stops where release 1.0's rebuild stopped, but the
rebuild does not close on its own: a run whose results moved a little
from run R's needed a second ECO round and still left two pins 2.3 ps
over the slew limit. The block has less margin than release 1.0 states.
Release 1.0.1 is not made from this run; the miss stands in
``signoff/pending`` and is the first item of the 1 GHz grade's work.
``signoff run --release``, the hand-off views and the IR maps were not
run or drawn for run S.

``.ci/run`` at commit ``9cc0351`` passed 9 of 9 in 778 s with an empty
HOME, the 1 GHz grade's lock, design and early runs included.

.. image:: images/run_s_route.png
