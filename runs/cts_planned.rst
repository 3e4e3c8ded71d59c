.. ============================================================================
.. cts_planned.rst
.. Planned clock trees on the three-channel placement
.. ============================================================================

==================================
Planned Clock Trees
==================================

1 Runs
======

Runs c2 to c9 built the clock trees on a copy of the placed database of run
p10 (CHANNELS = 3, 81,911 cells, 30 SRAMs). Each run read the copy with the
slow and fast libraries, built the trees with flow/cts/clock_trees.tcl,
read the constraints again with ``::clock_tree_built`` set, repaired setup
and hold with a hold margin of 10 ps and legalized, as
flow/cts/standalone.tcl does. Run c9 did the same in the flow's own clock
tree stage, and run c2 built the stock tree for comparison. Each session
ran on a pinned thread count of 2 to 6, and repeated runs gave the same
figures.

Each layout was judged three ways. The router's own estimate is what the
tree builder and the repair see. checks/timing/clock_tree.tcl and
checks/timing/crossing_table.tcl at the clock tree stage price clock wires
at the platform's 51 ohm/um. A trial route of the repaired database (global
and detailed routing, extraction with the platform's rules) was then judged
by the same checks at the final stage, reading the extracted SPEF.

2 Results
=========

The table compares the stock tree (c2) with the last planned tree (c8).
Arrivals are the rising edge midway between early and late at the register
and macro clock pins, at the slow corner.

==========================================  ==================  ==================
Figure                                      c2, stock tree      c8, planned
==========================================  ==================  ==================
clk_core, trial route                       357 to 379 ps       335 to 363 ps
clk_div2, trial route                       927 to 950 ps       350 to 366 ps
clk_div4, trial route                       881 to 907 ps       354 to 391 ps
Worst crossing pair skew, trial route       580 ps              34 ps
SRAM clock pins, trial route                not measured        354 to 381 ps
clk_div4_out from its registers' mean       62 ps               1 ps
adc_clk from its registers' mean            24 ps               -7 ps
Clock tree check, trial route, SS           7 failed            passed
Hold buffers inserted                       8,334               1,728
Setup WNS / TNS after repair, SS            -523 ps / -474 ns   -12.6 ps / -24 ps
Hold WNS after repair, FF                   +1.8 ps             +10.0 ps
==========================================  ==================  ==================

The setup misses left in c8 after repair lie at 7 endpoints inside the CIC
integrators of channel 2 (integral_i[1][29] and kin). On the trial route of
c8 the crossings between clk_core, clk_div2 and clk_div4 kept at least
+55 ps of setup slack at SS, and one group missed hold by 0.9 ps at FF
(channel[2].u_channel.u_capture.read_phase, clk_core to clk_div4). The same
checks passed in shift mode at both corners, with the bypass tap padded by
four delay buffers.

3 Causes and Fixes
==================

c3, one tree per root. The tree builder, left to find the clock sources
itself, followed the bypass arc of the muxes and timed every divided sink as
a clk_core sink, which put clk_div2 at 1,635 ps. The trees were therefore
built on named nets. With all nets in one call the gated trees were built
after the trees above them, and skew within clk_div2 and clk_div4 reached
166 and 182 ps.

c4, gated trees first. Building the trees behind the 55 clock gates before
the trees above them let the upper trees reach each gate early by the delay
behind it. The spread within each domain fell to 16 to 39 ps. Moving each
gate to the centroid of its registers was tried and dropped, since the
router's estimate put clk_div4 44 ps later with it.

c5, divider path. The divider cluster (both dividers, their next-state
logic, the inverters and the muxes) now stands in one row at the clock pin.
divider4 also fed a scan input 130 um away, which gave its output a slew of
548 ps. A buffer beside the divider now takes every load outside the
cluster, and the cluster cells take the SLVT threshold, with INVx3 for the
weak inverters. On the trial route of c6 the mux outputs switch 124 to
133 ps after the pin.

c6, one insertion target. Delay buffers at each synchronous root bring its
mean arrival within half a buffer of the latest domain, and the bypass
inputs of the muxes hang on a tap of their own, padded to the divider path,
so that shift mode sees the divided trees where functional mode does. The
port buffer of each forwarded clock climbs its tree while that brings the
port nearer to its registers' mean, which took clk_div4_out from 37 to 1 ps
off. The clk_div4 trunk carries the rule clock_trunk, at twice the width and
spacing. The router's estimate then showed all three domains within 335 to
363 ps, but the trial route put clk_core at 373 to 399 ps, over its limit.
The divided trees took four buffers in series over the 130 um from the muxes
to the clock gates.

c7, hub buffers. A trunk from each root to one buffer at the centroid of its
loads was tried against that chain. The router's estimate priced the long
wire badly, so the padding followed the wrong domain, and clk_div4 reached
473 ps on the trial route. It was dropped, as were a layer range for the
trunks and a longer buffer distance for the tree builder, which changed
nothing.

c8, larger tree buffers. With BUFx8, BUFx12, BUFx16f and BUFx24 in SLVT
for the trees, each level drives further and the divided trees need fewer
levels. The latest domain came 40 ps earlier, clk_core needed four delay
buffers in place of six, clk_div4 none, and the trial route met every
clock tree rule at the slow corner.

c9, inside the flow's clock tree stage. The stock stage ran on a copy of
the same placement in the build folder, with PRE_CTS_TCL set to
flow/cts/clock_trees.tcl and CTS_ARGS set to ``-keep_tree -apply_ndr none``,
so that the stock call kept the trees and only propagated the clocks. The
stage's session padded clk_core by five buffers and clk_div4 by two, and the
repair in flow/cts_timing.tcl inserted 1,979 hold buffers and left setup at
-9.7 ps / -16 ps, again in the channel 2 integrators. On its trial route
the clock tree check passed at both corners, with clk_core at 326 to
348 ps, clk_div2 at 339 to 359 ps, clk_div4 at 358 to 388 ps and a worst
pair skew of 50 ps. Three crossing groups missed hold at FF, by 9.6 ps at
channel[2].u_channel.u_capture.read_phase and by under 1 ps at the HB2 delay
lines of channels 0 and 2. The stage's own final report reads -256 ps of
setup, since the stock script writes it before POST_CTS_TCL reads the
constraints again.

4 Clock Tree Stage
==================

The checks at the clock tree stage read c8 as listed below. They price the
clock wires at the platform's 51 ohm/um, while the layers M4 to M7 that
carry the trees have 12 to 20 ohm/um, so they read the trees 70 to 125 ps
later than the trial route does, with two to three times its spread.

=====================================  ================  ================
Rule                                   SS                FF
=====================================  ================  ================
Insertion within 380 / 450 ps          3 failed          passed
Skew within each domain                1 failed          2 failed
Pair skew at crossings                 2 failed          2 failed
Forwarded clocks within 30 ps          passed            passed
Crossing setup / hold slack            setup passed      8 hold groups
                                                         failed
=====================================  ================  ================

5 Not Checked
=============

The trial routes were made in the build folder with the router's default
settings, and left 2 routing violations. They are no substitute for the
flow's routing stage, whose repair would still have to take the 0.9 ps hold
miss (9.6 ps in c9). Hold was repaired on the router's estimate only.
Sign-off was not run. The shift-mode checks ran on the trial routes of c6
and c8 only.
