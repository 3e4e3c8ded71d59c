.. ============================================================================
.. cts_in_flow.rst
.. Planned clock trees in the flow's clock tree stage
.. ============================================================================

==================================
Planned Trees in the Flow
==================================

1 Run
=====

Run c10 took the placement of p12 through ``make cts`` with the planned
trees of flow/cts/clock_trees.tcl as the stage's PRE_CTS_TCL hook and the
stock tree call set to keep them (``-keep_tree -apply_ndr none``). The
constraints were then read again on the built tree and setup and hold were
repaired, as flow/cts_timing.tcl does. The stage took 32 s on 8 threads.

2 Results
=========

The hook reported the clock arrivals at the sinks below, at the slow corner
with the layout tool's estimate of the clock wires.

=========  ======  ==========  ==========  ==========  ========
Clock      Sinks   Min         Mean        Max         Spread
=========  ======  ==========  ==========  ==========  ========
clk_core   7,386   308.6 ps    318.7 ps    323.9 ps    15.3 ps
clk_div2   2,760   314.2 ps    322.6 ps    328.3 ps    14.1 ps
clk_div4   4,693   306.6 ps    322.2 ps    334.1 ps    27.5 ps
hclk       964     140.3 ps    146.7 ps    153.9 ps    13.6 ps
=========  ======  ==========  ==========  ==========  ========

clk_core was padded by six delay buffers to the common target, and the
clk_div4 trunk got the clock trunk rule on three nets. adc_clk ends 0.6 ps
and clk_div4_out 2.0 ps from the mean arrival at their port registers. The
repair inserted 615 buffers for setup and 1,956 for hold and ended at
+12.4 ps of setup slack and +10.0 ps of hold slack in its own view, the hold
margin of 10 ps included.

The stage's final report gives -261.5 ps on the DAC outputs, timed against
a capture clock of 0 ps at the port, so in that report the port budgets did
not take their reference pins.

3 Not Checked
=============

The trees were not routed, and every figure rests on the layout tool's wire
estimate. The clock tree check, the crossing table and sign-off were not
run on c10.
