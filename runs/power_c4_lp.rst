.. ============================================================================
.. power_c4_lp.rst
.. Power runs of the four-channel level
.. ============================================================================

=======================================
Power Runs of the Four-Channel Level
=======================================

1 Runs and Files
================

The power-recovered level ``ddc_engine_c4_lp`` (Sighnaghi-DDC Engine
Specification, section 13) was laid out in eight trials, l1 to l8, each in
a build folder of its own and each judged by the sign-off command's slack,
electrical, power and clocks checks (the flow document, section 18.3). Run
l8 is the committed flow. ``make final LEVEL=ddc_engine_c4_lp`` rebuilt it
in the level's own folder on 8 threads with the same final DEF, byte for
byte (f6379ba3...65bd9fb9b), as l7's.

Sign-off run s21 is the sign-off command's whole run of l8 with
``--record`` (``signoff run signoff/ddc_engine_c4_lp.toml -j 4 --record``).
Its verdict and figures stand in section 6. The power figures of this
record come from s21 for the level and from s15 for r12, and are split by
``make power-split`` (checks/power/power_split.py), whose sums equal the
runs' figures within 0.001 mW. The memory rows rest on the kit's memory
views and on the specification's stated figures, so they are estimates.

2 Power by Part
===============

The power on the workload at TT is listed below by part, for r12 (s15) and
for the level (s21).

==============================  ======  ==========  ==========  =========
Part                            Cells   r12 (mW)    l8 (mW)     Change
==============================  ======  ==========  ==========  =========
Memories, stated figures        40      54.40       54.40       0.00
Memories, Liberty views         40      49.02       13.79       -35.23
Flip-flops                      20,994  34.83       33.86       -0.97
Clock-tree buffers              1,080   13.02       12.69       -0.33
Clock gates                     106     0.09        0.12        +0.03
Hold buffers                    2,704   1.01        0.18        -0.83
Other repair buffers            7,150   2.83        3.10        +0.27
Combinational logic             87,519  20.15       19.43       -0.72
Total                                   175.34      137.57      -37.77
Internal                                88.87       51.36       -37.51
Switching                               26.63       26.50       -0.13
Leakage                                 5.44        5.30        -0.14
==============================  ======  ==========  ==========  =========

The cell counts are those of l8. Of the 37.8 mW recovered, 35.2 mW come
from the memory clock pins, whose internal power the gates take down from
43.8 mW to 8.6 mW; the memories' leakage (5.16 mW) and stated figures stay.
The rest comes from the threshold recovery on the logic and the
flip-flops (2.3 mW from l3, before the recovery, to l6, and 0.5 mW more
when the registers joined in l7) and from the hold buffers that the scan
order and the memory clock lead made unneeded (0.8 mW). The clock trees draw 0.3 mW less, with 107 fewer
buffers.

The units that changed most are listed below (mW, channel units summed over
the four channels).

====================  ==========  ==========
Unit                  r12 (s15)   l8 (s21)
====================  ==========  ==========
u_capture             72.06       43.23
u_fir                 33.54       27.15
u_mixer_cordic        18.87       18.31
u_tone_cordic         17.20       16.85
u_cic_integ           6.02        5.87
clkbuf* (tree)        12.93       12.56
hold*                 1.01        0.18
====================  ==========  ==========

The capture figure holds the 38.4 mW of stated figures of its 32 memories,
and the FIR figure the 16.0 mW of its 8 histories.

3 Memory Clock Pins
===================

The memory clock check on the level's RTL (``make check-memory-clocks``,
Sighnaghi-DDC Engine Verification, section 9.2) counts the edges that reach
each memory clock pin on the workload: 1.3% of the clk_div4 edges at a
capture bank and 12.5% at a history's write port, every one of them an
access. With the kit's 1.345 pJ a pin edge, the capture banks' clock pins
came down from 29.2 to about 0.4 mW and the histories' write clocks from
7.3 to about 0.9 mW; the histories' read clocks keep their 7.3 mW, as the
specification plans.

4 Hold Buffers
==============

r12 holds 6,575 hold buffers and l8 holds 2,704, with 50 added at
placement, 1,664 after the tree, 990 after global routing and none by the
shift-mode ECO. ``make hold-cause LEVEL=ddc_engine_c4_lp`` splits them by
the cause of their endpoint's path, as ``make hold-cause LEVEL=ddc_engine_c4``
split r12's (Power and Hold Buffers of Layout r12, section 6). The main
causes are listed below, in buffers of the functional repair, with the
medians at FF of l8.

======================  ======  ======  =====  ======  =====
Clock pair, endpoint    r12     l8      Skew   Nonc.   OCV
======================  ======  ======  =====  ======  =====
core to core, scan SI   2,307   92      0.3    149.1   11.7
div4 to div4, scan SI   1,068   60      0.1    3.3     0.5
div2 to div2, scan SI   523     354     0.0    2.8     0.4
div4, 64x64 write pins  901     468     -3.9   150.4   11.2
div4, 256x32 pins       161     41      -13.0  140.5   10.8
div4, 64x64 read pins   85      51      1.0    44.7    3.5
core to div2, D         760     853     22.1   509.0   36.6
======================  ======  ======  =====  ======  =====

The scan links were the first cause of r12 (about 4,300 buffers): most
joined flip-flops whose clock paths part at the root of their tree. The
chains of l8 keep to one clock branch and, after the tree, to one leaf
buffer wherever they can (906 of 20,897 links cross leaves, against 9,012
before the reorder), and their buffers fell to 506. The clk_div2 links keep
the buffers of the 10 ps repair margin, as in r12.

The memory inputs were the second cause (1,147 buffers), with the memory
clock pins balanced with the flip-flops. In l8 the memory clock pins stand
ahead of the flip-flops, so the capture banks' inputs take 41 buffers. The
histories' write ports still take 468: their pins stand only 3.9 ps ahead
at FF, where the lead of 25 ps was set on the tree stage's SS estimate, and
their own tree parts from the channel's at the channel gate, which adds
about 150 ps of separate clock path and 11 ps of derate.

The crossings from clk_core to clk_div2 at the CIC combs keep their cause
(853 buffers): the divided trees start at their own tap at the clock pin,
about 500 ps of separate clock path, and clk_div2 stands 22 ps after
clk_core at these pairs, which the level's tree settings keep for the
clk_core ceiling. No change of the level addressed them.

5 Trials
========

The trials and what each decided are listed in the flow document, section
18.3. In short: l1 showed that the gates as plain sinks of the channel's
tree put the memory pins 35 to 45 ps behind the flip-flops, as the design
review foresaw (finding P1), and drew 141.14 mW; l2 and l3 moved the memory
clocks ahead and reordered the scan chains, which took the hold buffers from
6,412 to 2,392 but the power only to 140.3 to 140.4 mW; l4 added the
threshold recovery (138.37 mW) and showed the reset path into the memory
gates (-24.5 ps at SS) and that clock cells must keep their thresholds
(clk_div2 at 443 ps); l5 and l6 kept the clock nets, took the reset out of
the memory gates' enable and repaired the scan enable's slews on the
extracted wires with the case analysis lifted, which sign-off read at up to
351 ps before; l7 and l8 let the registers move up a threshold as well
(137.57 mW).

The goal of 140 mW was met at the third well-founded change of the layout
(memory clock gates in l1, hold at its cause in l2 and l3, threshold
recovery from l4 on), so no pending row stands for it.

6 Sign-off
==========

Run s21 ran on 4 sign-off jobs for 76.5 minutes, at most 14.0 GB, and its
verdict was SIGNOFF PASS with 29 checks passed and 5 not applicable
(antenna, rebuilt, levels, faults, and record, whose 17 figures were
written to runs/signoff.csv). Its figures were 137.57 mW on the workload at
TT, setup +11.7 ps and hold +9.2 ps worst over both modes and all corners,
1.38% of static drop on VDD and 1.31% on VSS, and 108,057 cells at
synthesis. The frozen check found r12's ports, pins, pin order and outline
unchanged. Every own check and proof of ``make signoff`` passed on l8 (16
of 16), the equivalence with all 69 links proved. The check lines of the
run are copied below from its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  frozen       4 of 4 items passed, 307 s
   PASS  crossings    10 of 10 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  grid         7 of 7 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  electrical   13 of 13 items passed, 734 s
   PASS  parasitics   3 of 3 items passed, 737 s
   PASS  slack        45 of 45 items passed, 742 s
   PASS  corners      11 of 11 items passed, 742 s
   PASS  macros       11 of 11 items passed, 844 s
   PASS  power        4 of 4 items passed, 1347 s
   PASS  exceptions   3 of 3 items passed, 1645 s
   PASS  constrained  19 of 19 items passed, 1646 s
   PASS  clocks       28 of 28 items passed, 1646 s
   PASS  sdc          23 of 23 items passed, 1646 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  bench        16 of 16 items passed, 1877 s
   PASS  rtl          7 of 7 items passed, 2285 s
   PASS  routing      5 of 5 items passed, 3400 s
   PASS  gatesim      24 of 24 items passed, 4056 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  mutants      2 of 2 items passed, 4573 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared


7 Pictures
==========

runs/ddc_engine_c4_lp_final.png is the routed layout of l8
(``make picture-final LEVEL=ddc_engine_c4_lp``) and
runs/ddc_engine_c4_lp_units.png its cells by unit (``make picture-units``),
in the colours of the README. The layout keeps r12's outline, macro rows
and pins, and the placer put the units in other places than in r12.

8 Misses and Points Left Open
=============================

* clk_core reaches its registers in 379.3 ps at SS against its ceiling of
  380 ps. The level's trees arrive 8 to 43 ps later than r12's. The cause,
  read after the release from the clock tree stage's log and from
  ``make clock-spread`` on both routed layouts (section 9): the placer put
  the clk_div2 registers farther from their clock mux, so that tree came
  out of the tree builder 21.7 ps later than r12's and set the common
  insertion target, to which the other trees are padded. A placement that
  holds the decimation chain near the clock root would address it; no
  layout was run for it.
* The histories' write clocks stand only 3.9 ps ahead at FF, and their
  inputs keep 468 hold buffers.
* The memory power rests on the kit's typical-only memory views and on the
  stated figures.
* The threshold recovery times setup at SS in the functional mode only.
  Sign-off read +11.7 ps of setup on l7 and l8, where the stage kept 15 ps
  on its own extraction.


9 Clock Spread Against r12
==========================

Read after release 1.3 on the routed layouts of r12 and l8, with the clock
tree stage's log of each run (section "Clock arrival, after the trees" of
the flow's clock tree stage, estimated parasitics) and
``make clock-spread LEVEL=ddc_engine_c4`` and
``LEVEL=ddc_engine_c4_lp`` (checks/timing/clock_spread.tcl: functional
mode, SS, each final SPEF; distance of each clock pin's cell from the
clk_core port or from the divided clock's mux, and the late arrival with
the derate).

Mean sink arrival after the trees and before the common target, in ps:

========== ======= ======= ======
clock       r12      l8    l8-r12
========== ======= ======= ======
clk_core    270.3   299.9   +29.6
clk_div2    356.3   378.0   +21.7
clk_div4    329.5   332.9    +3.4
========== ======= ======= ======

The common target is the latest tree plus its expected routing lag: 386.3
ps in r12 and 408.0 ps in l8, both set by clk_div2. clk_core then took 4
delay buffers at its root in r12 and 3 in l8, and clk_div4 none in r12 and
2 in l8.

Routed, from ``make clock-spread`` (distance in um, arrival in ps):

========== ====== ========= ======== ======== ========= ======== ========
layout     clock   sinks    mean um  p90 um   max um    mean ps  max ps
========== ====== ========= ======== ======== ========= ======== ========
r12        core    10,122    229.4    396.9    462.8     386.8    399.5
r12        div2     3,679    109.0    173.1    241.7     413.0    420.4
r12        div4     6,035    237.5    320.3    385.2     393.9    405.8
l8         core    10,122    204.5    333.8    405.7     394.2    406.3
l8         div2     3,679    128.5    249.4    280.6     435.1    447.3
l8         div4     6,035    263.5    399.1    442.9     436.1    452.4
========== ====== ========= ======== ======== ========= ======== ========

The clk_div2 registers stand 18% farther from their mux on average and 44%
farther at the 90th percentile, and the clk_div4 registers 11% farther. The
level's units are placed by the timing-driven placer from its own netlist,
as r12's were, and the placement came out otherwise. The latest clk_div2
sink in l8 is a half-band flip-flop of channel 3 behind five buffers, the
channel's div2 gate and four more buffers, the last of which drives 36
flip-flops; r12's latest clk_div2 sink is a flip-flop outside the gates
behind ten buffers. The clk_core registers stand closer to
their port than in r12 and still arrive later, because clk_core is padded
to the common target.

