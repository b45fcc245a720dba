=========================================
Run F: routing layers set for placement
=========================================

Run F placed the current RTL, with the issue flags reset (found by the
four-state reset simulation) and with the placement told that signals
route on M2 to M7 only. The routability-driven placer had judged
congestion on every layer before. Synthesis gave 73,196 cells.

Placed timing met at SS with +66.8 ps on ``core_clk``, against +12.1 ps in
run D. The worst path now starts in the issue history and ends at the
registered capture state of the group register.

.. code-block:: text

   Startpoint: u_history.last[86]$_DFF_P_
   Endpoint: u_decision.g_capdef_lk[0]$_DFF_P_
   core_clk period_min = 1044.19 fmax = 957.68
   worst slack max 66.8
   worst slack min -7.3
   Design area 16926 um^2 53% utilization.
   place: SL VT   5018 cells   6.6%

.. table:: Before and after

   =================== ============ ============
   Figure              Run D        Run F
   =================== ============ ============
   Cells (synthesis)   73,537       73,196
   WNS (ps)            +12.1        +66.8
   Area placed (um2)   16,941       16,926
   SLVT share          6.4%         6.6%
   =================== ============ ============

The floorplan check passes on this database, including the routing layer
setting. Nothing after placement was run on it.

.. image:: images/run_f_place.png
   :width: 600
