=======================================
Run B: first placement of the full RTL
=======================================

Run B was the first placement of the full RTL (the 20:30 state). Synthesis
gave 72,022 cells against the 50,000 planned. Placed timing met by only
+4.5 ps at SS.

The worst paths all started at an x1 scan flop of the group register with
nine loads.

.. code-block:: text

   Startpoint: u_decision.g_group[19]$_DFF_P_
   Endpoint: u_decision.p_hit_capdef[3]$_DFF_P_
        9   19.6  255.4  152.1  152.1 ^ u_decision.g_group[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   10.0  174.4  171.5  323.7 v _072685_/Y (INVx1_ASAP7_75t_R)
   ...
                                  4.5   slack (MET)

The placement script barred every ``SDF*`` cell from repair, as the
platform does, so each flop kept the x1 drive that the scan swap gave it.
The fix bars only ``SDFL*`` during repair, which opens the SDFH sizes.

.. table:: Before and after

   =============== ============ ============
   Figure          Run B        Run C
   =============== ============ ============
   WNS (ps)        +4.5         +34.5
   Worst path      g_group x1   wb_reg compare
   Area (um2)      16,809       17,163
   =============== ============ ============

The trial route had no overflow, with 24.4% of the resource used.
