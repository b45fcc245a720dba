=======================================
Run A: flow on a stand-in netlist
=======================================

Run A took a stand-in netlist through synthesis, floorplan, macro and pin
placement, power grid, scan and placement while the RTL was being written.
The stand-in had the block's ports, the twelve macros and about 9,500 flops
in both clock domains. It was never committed and served only to make the
stage scripts work.

The run fixed the core at 50.0% utilization with an aspect ratio of 1.4 and
showed that the macro rows, pin channels and fill bus span placed legally.
Timing met with +130.3 ps at SS and the trial global route had no overflow
(18.4% of the routing resource used). Hold showed -7.3 ps on input ports
that feed registers directly, which is left for repair after the clock tree.

What was not checked: the stand-in's cell count (51,547) says nothing about
the real design, and no figure of this run is used elsewhere.
