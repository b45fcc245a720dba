=======================================
Run E: first clock tree and routing
=======================================

Run E took the placed database of run C through the clock tree, global
route and detailed route, to see every class of miss after placement. It
reached a streamed GDS only by capping detailed routing at its first pass,
so its layout is not clean and no figure after global route is used
elsewhere.

Clock tree and hold repair (about 4 minutes) met setup at SS with +12.5 ps
and hold at FF with +1.8 ps on placement estimates. The SRAM clock pins,
taken off the net before the tree and hung on a leaf driver each, arrive 16
to 45 ps after the register mean. Register latency on ``core_clk`` spread
from 304 to 368 ps at SS.

.. code-block:: text

   [INFO RSZ-0046] Found 4582 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10662 hold buffers.

Global route had no overflow, with 34.7% of the resource used overall and
49.8% on M2, and setup stayed met (+0.5 ps at SS). Detailed route did not
converge.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1123408 um
   Total          4668672       1619187           34.68%             0 /  0 /  0
       Completing 100% with 75801 violations.
       Completing 10% with 85201 violations.       (second pass, stopped at 35 minutes)

Most markers are on M2 (26,136 end-of-line keep-outs and 11,017 shorts).
The 10,662 hold buffers, almost one for each scan flop, crowd M2 in the
dense core. They sit on the direct hops between scan flops, which have no
logic to absorb the skew of the tree, and they raised the instance count
from 77,809 to 90,616.

.. table:: Before and after

   ===================== ============ ============ ============
   Figure                Placed       Clock tree   Global route
   ===================== ============ ============ ============
   WNS at SS (ps)        +34.5        +12.5        +0.5
   Worst hold at FF (ps) --           +1.8         +9.4
   Instances             77,809       90,616       91,661
   Utilization           53%          57%          57%
   ===================== ============ ============ ============

The fixes for the next run, in order: stitch the chains again after the
tree, ordering each chain by clock arrival so that most hops need no hold
buffer; route M2 with a higher global-route adjustment than the layers
above; and place the core at a lower density. The ECO stage and the
hand-off views were not run on a routed database, and no sign-off run was
made.
