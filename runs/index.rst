=========================
Kallavesi-ISU run records
=========================

Each implementation run that decided something is listed below, with a
record of its cause and fix. Timing is at the SS corner with 5% OCV, 10% on
the SRAM macros and the specification's uncertainty. Before the clock tree
the clocks are ideal. Overflow is from a global route of the placed
database. A dash marks a figure the run did not reach.

.. table:: Runs

   ===== ======================= ========== ========= ======= ======== ======== ===== ==========
   Run   Stage reached           Cells      WNS (ps)  TNS     Hold     Overflow DRC   Area (um2)
                                 (synth)              (ps)    (ps)
   ===== ======================= ========== ========= ======= ======== ======== ===== ==========
   A     Placement (stub RTL)    51,547     +130.3    0       -7.3     0        --    --
   B     Placement               72,022     +4.5      0       -7.4     0        --    16,809
   C     Placement               74,866     +34.5     0       -7.4     0        --    17,163
   D     Placement               73,537     +12.1     0       -7.4     --       --    16,941
   E     Detailed route, stopped 74,866     +0.5      0       +9.4     0        75801 --
   F     Placement               73,196     +66.8     0       -7.3     --       --    16,926
   G     Detailed route, GDS,    73,196     -70.4     -6,212  -4.8     0        0     17,857
         whole sign-off
   H     Detailed route, ECO     73,196     -82.3     -3,307  -8.3     0        0     17,950
         stopped
   I     Clean checkout, GDS,    73,196     -37.1     -259    -1.5     0        0     18,067
         whole sign-off, ECO
         stopped
   J     Global route, stopped   73,196     +0.02     0       -8.8     0        --    --
   K     Clean checkout, GDS,    73,196     +1.4      0       -10.3    0        0     18,107
         whole sign-off; ECO
         lost patches, swaps
         on the detailed route
   L     Clean checkout, GDS,    73,196     +5.8      0       +4.8     0        0     18,159
         whole sign-off; two
         ECO rounds, swaps
   M     Clean checkout, GDS,    73,196     +0.06     0       +4.4     0        0     18,154
         SIGNOFF PASS; load
         split in one ECO round
   R     Release 1.0: clean      73,196     +0.06     0       +4.4     0        0     18,154
         checkout, SIGNOFF PASS,
         release bars, views
   U     1 GHz, global route;    73,196     -34.6     --      -35.0    0        --    --
         detailed route lost
   V     1 GHz, GDS, whole       73,196     +47.8     0       +14.4    0        0     18,635
         sign-off of both
         grades; two ECO rounds
   W     Read pointer change;    75,813     -336.7    --      -9.0     0        --    --
         global route, stopped
   X     Smaller reserves;       75,806     +5.1      0       -16.6    0        --    --
         detailed route,
         stopped
   Y     Global route over       75,806     -23.7     -34.5   -30.4    0        --    --
         capacity; two-pass
         hold repair trial
   Z     Clean checkout, GDS;    75,806     +135.0    0       +11.5    0        0     18,461
         SIGNOFF FAIL on clock
         skew and slew
   AA    Clock tree measured as  75,806     -0.1      -0.1    -40.9    0        0     --
         sign-off does; detailed
         route (trial)
   AB    Clean checkout, GDS;    75,806     +106.8    0       +11.5    0        0     18,341
         SIGNOFF PASS at
         900 MHz
   ===== ======================= ========== ========= ======= ======== ======== ===== ==========

The records are:

- `run_a.rst <run_a.rst>`_ floorplan and flow on a stand-in netlist
- `run_b.rst <run_b.rst>`_ first placement of the full RTL
- `run_c.rst <run_c.rst>`_ scan flop sizes opened to repair
- `run_d.rst <run_d.rst>`_ tracker of eight and replay read-ahead
- `run_e.rst <run_e.rst>`_ first clock tree and routing
- `run_f.rst <run_f.rst>`_ routing layers set for placement
- `run_g.rst <run_g.rst>`_ first clean detailed route and whole sign-off
- `run_h.rst <run_h.rst>`_ power grid for the bump feed points, ECO in the
  routing session, and the scan reordering fault
- `run_i.rst <run_i.rst>`_ clean-checkout ``make signoff`` with port
  buffers, port register clock taps and the grid of run H
- `run_j.rst <run_j.rst>`_ port register taps by their registers, more
  bump feed points, ECO route retry; cut off after the tree
- `run_k.rst <run_k.rst>`_ first ``make signoff`` through every stage, the
  ECO's lost patches, and threshold swaps on the detailed route
- `run_l.rst <run_l.rst>`_ frozen outline, denser mesh, margins before
  route and a two-round routed ECO; every class passes but signal slew
- `run_m.rst <run_m.rst>`_ load split on extracted slew in the routed
  ECO; ``make signoff`` from a clean checkout to SIGNOFF PASS
- `run_r.rst <run_r.rst>`_ release 1.0 at commit ``cd63201``: ``make
  signoff``, the release bars and the hand-off views
- `run_s.rst <run_s.rst>`_ rebuild at six threads at ``3cbbb67``: the
  global route fallback taken, where two runs of one commit part, and
  SIGNOFF FAIL on two pins 2.3 ps over the slew limit
- `run_t.rst <run_t.rst>`_ release 1.0's routed block judged with the
  1 GHz grade's configuration: the grade's starting point and budget
- `run_u.rst <run_u.rst>`_ first 1 GHz layout, to global route: setup
  margins kept through the clock tree and global route, the tree's split
  at the clock port, and placement routability with the router's derating
- `run_v.rst <run_v.rst>`_ second 1 GHz attempt: port registers and
  SRAMs on clock branches of their own, then ``make signoff``
- `run_w.rst <run_w.rst>`_ the read pointer change: congestion detours at
  global route stop the run, and a trial of the shorter search
- `run_x.rst <run_x.rst>`_ the current RTL with smaller global route
  reserves: repair converges at global route, the detailed route slows
- `run_y.rst <run_y.rst>`_ the current RTL's global route ends over
  capacity under the fill input pins; hold repair in two passes
- `run_z.rst <run_z.rst>`_ clean-checkout ``make signoff`` of the current
  RTL with two-pass hold repair and the router on fourteen threads
- `run_aa.rst <run_aa.rst>`_ the port registers measured against the mean
  of all registers, the late ``u_issue_out`` gated tree, far clock sinks
  buffered; a trial through detailed route
- `run_ab.rst <run_ab.rst>`_ clean-checkout ``make signoff`` of the
  mended clock tree
- `checks.rst <checks.rst>`_ own checks seen to fail on bad inputs
