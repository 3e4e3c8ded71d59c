.. ============================================================================
.. cts_first.rst
.. First clock tree on the full-size placement
.. ============================================================================

==================================
First Clock Tree
==================================

1 Run
=====

Run c1 built the stock clock tree on the placement of run p8, read the
constraints again on the built tree (flow/cts_timing.tcl) and repaired setup
and hold at both corners. Nothing of the tree was planned yet: no root tap
for the dividers, no trunk and no balancing between the clocks. The run was
made to try the constraints with propagated clocks.

2 Results
=========

The tree builder saw one clock net from the clk_core pin, through the
dividers and bypass muxes, to 19,526 sinks. The results are given below.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
clk_core latency at its registers        463 to 481 ps
clk_div2 latency at its registers        about 1,125 ps
hclk latency, 1,161 sinks                285 to 301 ps
Setup WNS / TNS, slow corner             -547 ps / -431 ns
Failing setup endpoints after repair     1,725
Hold buffers inserted                    9,363
Hold WNS after repair, fast corner       +0.9 ps
=======================================  ==========================

3 Diagnosis
===========

The divided trees start at the divider flops, which the tree builder clocked
as ordinary clk_core sinks, so clk_div2 arrives about 700 ps after clk_core.
Every crossing between clk_core and a divided clock then misses, as do the
clock gate enables of the divided domains. This is the case that the design
review found, and the plan's fix stands: the dividers are clocked from a tap
at the root, and all three trees are built to one insertion target.

The worst endpoint was scan_out[10], the end of a clk_div2 chain, whose
functional budget of 290 ps counted against clk_core. The SoC does not use
the scan ports in functional mode, so their functional budgets were set to
the whole cycle (run p9).

4 Not Checked
=============

The tree was not routed, and the figures rest on placement parasitics. The
clk_core insertion limit of 380 ps and the 60 ps skew limit at crossings were
not met and wait for the planned tree.
