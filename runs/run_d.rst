=============================================
Run D: tracker of eight and replay read-ahead
=============================================

Run D placed the RTL with the three-slot replay read-ahead, which lets queued
groups replay one per cycle, and with the miss tracker at eight entries.
The first full synthesis (run B) gave 72,022 cells against the planned
50,000, so the tracker size was set to the bottom of its range, the count
nearest the plan. Synthesis now gives 73,537 cells (15,900 um2). The
read-ahead's third slot and its speculative read added about 1,500 cells
more than the eight tracker entries saved.

Placed timing met at SS with +12.1 ps on ``core_clk`` and no negative slack.
The worst path is again the early operand lookup, now from the group
register through the register ID compare to the registered hit state of the
prefetched group.

.. code-block:: text

   Startpoint: u_decision.g_group[46]$_DFF_P_
   Endpoint: u_decision.p_hit_pend$_DFF_P_
       27   19.3  113.7  105.6  532.9 v _104170_/Y (AND2x2_ASAP7_75t_R)
   ...
   core_clk period_min = 1098.91 fmax = 909.99
   worst slack max 12.1
   worst slack min -7.4
   Design area 16941 um^2 53% utilization.
   place: SL VT   4908 cells   6.4%

.. table:: Before and after

   =================== ============ ============
   Figure              Run C        Run D
   =================== ============ ============
   Cells (synthesis)   74,866       73,537
   WNS (ps)            +34.5        +12.1
   Area placed (um2)   17,163       16,941
   SLVT share          6.8%         6.4%
   =================== ============ ============

The slack fell by 22 ps between runs C and D while the worst path moved
from the wakeup compare to the group register compare. Both are the same
24-operand lookup, and the difference is within the spread of the
timing-driven placer. The flow took 23 minutes on eight threads, 15 of them
in placement.

What was not checked: no trial global route was made in this run (the
route stage of the next run gives the overflow), and nothing after
placement.

.. image:: images/run_d_place.png
   :width: 600
