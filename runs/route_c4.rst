.. ============================================================================
.. route_c4.rst
.. Routing runs and clock tree trials of the four-channel level
.. ============================================================================

==============================================
Routing Runs of the Four-Channel Level
==============================================

1 First Layout
==============

Run r10 took the four-channel level from synthesis to the GDS with the flow
of ddc_engine, its outline and macro rows sized by the level's settings, the
37 spare groups and the unguided placement of trial t1 (Unit Placement of the
Four-Channel Level, section 3). It routed with no overflow and no router
violation, and the layout audit passed in both modes at both corners (setup
+41.9 ps on clk_core at SS, hold +9.6 ps at FF). The own clock check failed
at the slow corner in both modes:

.. code-block:: text

   FAIL  clk_core insertion 414.1 ps within 380 ps
   pass  clk_div2 insertion 402.1 ps within 450 ps
   pass  clk_div4 insertion 414.2 ps within 450 ps
   pass  clk_core to clk_div2 pair skew 17.1 ps within 60 ps

The trees themselves were short. At the tree stage the clk_core sinks
arrived at 257.3 ps on average, clk_div2 at 365.3 ps and clk_div4 at
334.1 ps. The common target, 400.3 ps routed, came from clk_div2, and clk_core
was padded with 8 delay buffers to 8 ps ahead of it. The divided trees start
about 130 ps after the pin, behind the root tap, the divider flop, its
inverter and the bypass mux, and a clk_div2 sink of channel 3 took five
buffers to its channel gate and four below it (415 ps at SS in trial x25).
So the divided trees, not the clk_core tree, set the insertion, and at four
channels they reach 58 um further than at three.

2 Clock Tree Trials
===================

Trials x24 to x29 rebuilt the trees of r10 from its placement, each in a
build folder of its own, with the tree settings given on the make command
line (flow/cts/clock_trees.tcl at commit 5571ed0 reads them). All figures
are routed, at SS in the functional mode, from ``make check-clocks``.

=====  =============================================  ========  ========  ========  ===========
Run    Tree settings                                  clk_core  clk_div2  clk_div4  worst pair
=====  =============================================  ========  ========  ========  ===========
r10    flow of ddc_engine                             414.1     402.1     414.2     19.3
x24    skew bound 45 ps in place of 30                equal to r10 at the tree stage, not routed
x25    sink clusters of 40 within 50 um               399.5     394.1     390.9     26.6
x26    no trunk rule, clk_core lead 20 ps             395.0     404.2     383.0     39.4
x27    trunk rule on all three trees, lead 20 ps      384.1     403.1     398.1     40.5
x28    clusters 40/50 um, no trunk rule, lead 28 ps   369.4     392.3     409.6     50.8
x29    clusters 56/60 um, no trunk rule, lead 25 ps   378.6     384.6     401.8     41.8
r11    x28 with clk_div4 12 ps ahead, routed lags     371.2     392.1     376.7     34.3
=====  =============================================  ========  ========  ========  ===========

Insertions and pair skews are in ps. Three findings came out of the trials.
The skew bound was not binding. The clusters took about one buffer level off
the gated trees, 8 to 23 ps on every domain. The wide trunk rule of the
three-channel level's clk_div4 made that tree 31 ps later routed (x26 against
r10), because the routed arrival lagged the estimate by 60 ps with the rule
and by 36 ps without. With the clk_core lead alone (x28), clk_core passed,
but clk_div4, padded up to the clk_div2 target with the old lag, reached
409.6 ps and its pairs with clk_core 50.8 ps.

3 Fix
=====

The level's settings (flow/ddc_engine_c4.mk) take sink clusters of 40
within 50 um, no trunk rule, clk_core 28 ps and clk_div4 12 ps ahead of the
clk_div2 target, and the lags from the estimate to the routed arrival
measured in x28 (32, 30 and 45 ps). ddc_engine keeps its own settings and
rebuilds its release layout byte for byte. Run r11 took the layout from the
floorplan with these settings and the fixed outline. Its figures against
r10 are listed below (SS, functional mode, setup from the layout audit on
the router's extraction).

===============================  ========  ========
Figure                           r10       r11
===============================  ========  ========
clk_core insertion               414.1 ps  371.2 ps
clk_div2 insertion               402.1 ps  392.1 ps
clk_div4 insertion               414.2 ps  376.7 ps
Worst crossing pair skew         19.3 ps   34.3 ps
clk_core setup slack             41.9 ps   29.4 ps
clk_div2 setup slack             76.3 ps   29.9 ps
Hold slack, FF                   9.6 ps    9.8 ps
Router violations                0         0
===============================  ========  ========

The clk_core insertion keeps 8.8 ps under its ceiling and the crossing pairs
25.7 ps under the 60 ps limit. Setup lost 12.5 ps on clk_core and 46.4 ps on
clk_div2 and still meets; the paths behind that loss were not traced.

Run r12 is r11 with the spare groups' tie nets renamed (``spare_*_low``), since
the sign-off command's netlist reader refused a net of the same name as the
group's tie cell (run s14). Its trees and slacks equal those of r11.
