=======================================
Run C: scan flop sizes opened to repair
=======================================

Run C placed the 21:14 RTL with the scan flop sizes open to repair. Placed
timing met at SS with +34.5 ps on ``core_clk``, inside the placement target
of -56 ps (5% of the period). No endpoint had negative slack. The trial
global route had no overflow, with 24.7% of the resource used and 986 mm of
wire.

The worst path now runs from a registered writeback wakeup through the
register ID compare to the registered pending state of the prefetched
group, which is the early operand lookup of the decision loop.

.. code-block:: text

   Startpoint: u_feedback_in.wb_reg_r[34]$_DFF_P_
   Endpoint: u_decision.p_pend$_DFF_P_
       13   10.2  134.3  111.5  111.5 ^ u_feedback_in.wb_reg_r[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   16.1  254.7  138.0  614.9 ^ _114349_/Y (AO21x1_ASAP7_75t_R)
        3   14.7  210.1  171.0  786.0 v _114350_/Y (INVx1_ASAP7_75t_R)
   ...
   core_clk period_min = 1076.49 fmax = 928.95
   worst slack max 34.5
   worst slack min -7.4

The two weak stages (AO21x1 and INVx1 at 255 and 210 ps slew) are left to
the repair after the clock tree. SLVT cells were 6.8% of the total, well
inside the 25% limit. Hold (-7.4 ps, ideal clocks) is on ports that feed
registers directly (``opc_data``, ``bnd_data``).

What was not checked: the shift mode, the fast corner and anything after
placement.
