=========================================
Run H: power grid for the bump feed points
=========================================

Run H rebuilt the block from the power grid onwards with a grid sized for
the bump feed points, and ran the timing ECO in the detailed routing
session. Synthesis, floorplan, macros and pins are those of runs F and G.
Flow commit ``f61011d`` with ``084ca0b`` merged.

1. Cause
========

Once the supply pins stood only at the bump feed points, run G's grid
dropped 6.3% on each rail, against 2%. The worst points were the bundle
buffer register files, which draw 7.0 mW each over 8.4 x 28 um. Their
current crossed 0.12 um M5 straps to reach the two M6 straps over each
macro, up to 10 um away, and then the 1.6 um M9 straps to the nearest bump.

2. Fix
======

The grid keeps its structure, and the straps are made denser and wider.

.. table:: Power grid straps

   ======== ====================== ======================
   Layer    Run G                  Run H
   ======== ====================== ======================
   M5, SRAM 0.12 um, 2.16 um pitch 0.216 um, 2.16 um pitch
   M6       0.288 um, 10.8 um      0.288 um, 5.4 um
   M7       0.544 um, 10.8 um      0.544 um, 5.4 um
   M8, M9   1.6 um, 10.8 um        2.0 um, 5.4 um
   ======== ====================== ======================

The M8 and M9 straps are at the widest that pdngen takes (2.0 um). An own
static analysis in OpenROAD, with the instance power of run E's sign-off
run, the supply pins at the bump feed points and the kit's sheet
resistances, read 5.52% on run G's placed database and 1.44% on run H's.
The same analysis reproduced the sign-off figure of run E (2.88%) when fed
over the whole M9 straps.

3. Placement, clock tree and global route
=========================================

.. table:: Run G against run H before detailed route

   ============================ ============ ============
   Figure                       Run G        Run H
   ============================ ============ ============
   Placed WNS (ps), ideal       +66.8        +92.5
   Hold buffers, tree           5,509        5,937
   WNS after the tree (ps)      +5.3         +15.2
   Hold buffers, global route   1,286        2,289
   Global route WNS (ps)        +0.3         -21.0
   Global route hold (ps)       -4.9         -15.2
   Global route overflow        0            0
   M6 and M7 usage              37%, 17%     38%, 19%
   Instances                    85,598       86,700
   ============================ ============ ============

The denser straps took 6% of M6 and 12% of M7, and global route needed
longer routes, which left setup 21 ps short at SS before detailed route.

The congestion map of ``5_1_groute.odb`` (``make congestion``, drawn after
the run) has 45.3% of gcells at 85 to 100% of capacity and 2.5% at or over
it, against 42.8% and 1.4% in run G. The crowding lies in the logic between
the register files on the left and the SRAM columns.

.. image:: images/run_h_congestion.png

4. Detailed route and ECO
=========================

Detailed route converged in nine passes and 89 minutes on eight threads,
with a peak of 34.4 GB, against 70 minutes in run G.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44370.
   [INFO DRT-0199]   Number of violations = 11716.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 routing violations

The ECO then ran in the same session. Extraction gave -82.3 ps of setup,
-8.3 ps of hold, 638 slew and two capacitance violations. Repair inserted
86 buffers for slew, resized 215 cells for setup and added 79 hold
buffers, and 1,005 nets were marked for rerouting. The router kept every
other wire, but its first ECO pass still visited the whole die and ended
with 16,789 markers after 20 minutes. It was stopped there, because the
session had no time left for the passes after it and a whole sign-off
run, so run H has no ECO result.

5. Equivalence failure
======================

A GDS was streamed from ``5_2_route.odb`` to check the drop. The workload
of the power check failed on its netlist, with bit 235 of every issued
group at 0, and ``signoff --only equiv`` found three points that differ
from the synthesized netlist.

.. code-block:: text

   fail registers: 2 of 10848 registers' next states differ from the synthesised
   netlist: u_bundle_buffer.p_group[235], u_bundle_buffer.skid_data[235]
   fail macros: 1 of 1176 macro inputs differ from the synthesised netlist:
   u_bundle_buffer.g_slice[3].u_sram.u_macro/wdata_in[43]

The cause is the chain reordering after the clock tree. ``input_data[235]``
was the last flop of chain 0, and placement repair had hung its functional
loads behind the buffer that drives ``scan_out[0]``. The reordering walked
back from the port through that buffer and moved it, with those loads, to
the new last flop. In run G the same walk found no shared buffer, and its
netlist passed equivalence. The walk now stops at the first net with
another load, and the nets to sweep are kept by name.

The clock tree stage was run again on run H's placement with the fixed
reordering. ``signoff --only equiv`` passes on that database (6 of 6) and
fails on run H's own tree database with the same three points, and the
scan shift simulation passes through all eight chains of the fixed one.
No block has been routed with the fix.

Run H gives no sign-off figure. Its drop was not measured by ``signoff``,
since the power check needs the workload to pass on the final netlist.
