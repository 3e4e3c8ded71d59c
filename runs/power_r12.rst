.. ============================================================================
.. power_r12.rst
.. Power split of run s15 and hold buffers of layout r12
.. ============================================================================

=====================================
Power and Hold Buffers of Layout r12
=====================================

1 Runs and Files
================

The four-channel engine of release 1.1 (layout r12) draws 175.3 mW on the
workload at TT in sign-off run s15, of which 103.4 mW are the memories. This
record splits that figure by part, unit and clock domain, estimates what
gating the memory clocks to their accesses saves, and reads the cause of the
6,575 hold buffers of r12 from their paths. It sets the budget of the
power-recovered level ddc_engine_c4_lp, whose goal is 140 mW.

The runs and the files they read are listed below.

* ``make LEVEL=ddc_engine_c4 power-split POWER_RUN=build/signoff/c4_s15``
  runs ``checks/power/power_split.py`` on the s15 folder: its per-instance
  power table (``power/instances.tsv``), its workload activity, its mode
  constraints and the DEF that it wrote again from r12's final DEF (its
  report records r12's DEF by the checksum that ``build/ddc_engine_c4/final``
  has). The power table and that DEF hold the same 276,987 instances. It
  also reads the kit's cell and memory
  LEFs, the kit's two memory Liberty views and the level's limits file for
  the stated memory figures. It checks its sums against the s15 figures
  within 0.1 mW.
* ``make LEVEL=ddc_engine_c4 hold-cause`` lists the hold buffers of r12's
  placement, tree, global-route and fill stages (``3_place.def``,
  ``4_cts.def``, ``5_1_grt.odb`` and ``5_3_fillcell.odb``) with
  ``checks/timing/hold_buffers.tcl``, and then runs
  ``checks/timing/hold_cause.tcl`` on r12's final DEF and SPEF in one
  session for each mode at the fast corner. The sessions read the FF cell
  libraries, the two memory views and the mode's constraints, which set the
  5% derate (10% on the memories) and the 8 ps hold uncertainty as sign-off
  has them.

Sign-off was not run, no layout was changed, and nothing here was simulated.
The power of gated memories is an estimate from the s15 activity.

2 Power by Part
===============

Every instance of the s15 power table falls in one part in the table below
(s15, r12, mW). Clock-tree buffers and clock gates are the cells that the
clock nets reach from the roots in s15's mode constraints. Other repair
buffers are the buffers and inverters that the flow added under its own
names (rebuffer, input, output and load_slew cells). The cells that the
flow rebuilt from logic (remap cells) count as combinational logic.

========================  =======  ========  =========  =======  ======  ======
part                      cells    internal  switching  leakage  stated  total
========================  =======  ========  =========  =======  ======  ======
memories, stated figure        40      0.00       0.00     0.00   54.40   54.40
memories, Liberty views        40     43.83       0.04     5.16    0.00   49.02
flops                      20,994     29.06       5.68     0.08    0.00   34.83
clock-tree buffers          1,187      5.70       7.26     0.06    0.00   13.02
clock gates                    66      0.07       0.01     0.01    0.00    0.09
hold buffers                6,575      0.79       0.21     0.00    0.00    1.01
other repair buffers        7,177      0.40       2.42     0.01    0.00    2.83
combinational logic        88,847      9.02      11.01     0.13    0.00   20.15
physical and spare cells  152,101      0.00       0.00     0.00    0.00    0.00
all                       276,987     88.87      26.63     5.44   54.40  175.34
========================  =======  ========  =========  =======  ======  ======

The parts add up to every power figure of s15 to within 0.001 mW: total,
internal, switching, leakage, and the run's macro (103.42), clock (13.10),
sequential (34.83) and combinational (23.99) groups. The memory rows rest on
the kit's memory views and on the specification's stated figures (1.2 mW per
256x32 and 2.0 mW per 64x64, 54.4 mW in all), which sign-off adds per
instance. Of the 49.02 mW that the views give, 43.80 mW are the clock pins,
5.16 mW leakage and 0.06 mW the other pins. The logic's 0.28 mW of leakage
is all that leakage recovery could ever take.

3 Power by Unit and Clock Domain
================================

The units that draw more than 0.5 mW are listed below (s15, mW). The channel
units are summed over the four channels, which differ by less than 0.5 mW
each. Flow-added cells are named by their prefix.

==================  ======  ========  =========  =======  ======  =====
unit                cells   internal  switching  leakage  stated  total
==================  ======  ========  =========  =======  ======  =====
u_capture            4,243     29.52       0.01     4.13   38.40  72.06
u_fir               11,763     15.66       0.84     1.04   16.00  33.54
u_mixer_cordic      17,846     12.37       6.47     0.03    0.00  18.87
u_tone_cordic       18,341     11.46       5.71     0.03    0.00  17.20
clkbuf*              1,171      5.64       7.23     0.06    0.00  12.93
u_cic_integ          6,021      4.56       1.45     0.02    0.00   6.02
rebuffer*            6,895      0.37       2.30     0.01    0.00   2.68
u_hb1               11,104      2.05       0.35     0.05    0.00   2.44
u_cic_comb           6,682      1.62       0.32     0.01    0.00   1.95
u_phase_acc          1,579      1.14       0.46     0.01    0.00   1.60
u_hb2               11,586      1.21       0.20     0.01    0.00   1.42
u_tone_sum             754      0.81       0.27     0.01    0.00   1.09
hold*                6,575      0.79       0.21     0.00    0.00   1.01
u_conv                 360      0.52       0.28     0.00    0.00   0.81
remap*               6,088      0.32       0.33     0.02    0.00   0.67
==================  ======  ========  =========  =======  ======  =====

Registers, memories and clock-network cells take the clock that the netlist
trace finds at their clock pin. A logic cell takes the domains of the
registers, memory inputs and clock-gate enables that it feeds, traced back
through logic, and its power is shared equally among them. The split by
domain and part follows (s15, mW, stated memory figures left out).

===============  ========  =====  ==========  =====  ======  ======  =====  ======
domain           memories  flops  clock tree  gates  hold    repair  logic  total
===============  ========  =====  ==========  =====  ======  ======  =====  ======
clk_core             0.00  28.98        8.98   0.04    0.90    1.62  17.04   57.56
clk_div4            49.02   2.46        1.91   0.01    0.04    0.49   1.63   55.55
clk_div2             0.00   3.37        1.97   0.02    0.06    0.44   1.41    7.26
hclk                 0.00   0.02        0.15   0.02    0.00    0.06   0.02    0.28
no register fed      0.00   0.00        0.00   0.00    0.00    0.23   0.06    0.29
===============  ========  =====  ==========  =====  ======  ======  =====  ======

Outside the memories, clk_core draws 80% of the power, and half of that is
its 10,120 flops clocked at 1.4 GHz.

4 Memory Clock Pins
===================

The kit's views charge 1.345 pJ on each rising and each falling edge of a
memory clock pin, whether the memory is enabled or not. In the s15 workload
clk_div4 ran at 2.860 ns and stood still while the core reset was held, so
each memory clock pin saw 339.2 million rising edges a second and drew
0.912 mW. The access rate of a port is its enable's high time over the
clock period, per clock edge: ce_in for the 256x32, wen_in for the write
port and ren_in for the read port of the 64x64. A gated clock that passes
only the edges at which its port is accessed saves the rest, as listed below
(s15, estimate on the kit's memory views).

=====================  ====  ==========  ================  =====  =========
memory clock pin       pins  access pin  accessed edges    mW     saving mW
=====================  ====  ==========  ================  =====  =========
256x32 clk (capture)     32  ce_in       0.0113 to 0.0131  29.20      28.83
64x64 wclk (history)      8  wen_in      0.1249             7.30       6.39
64x64 rclk (history)      8  ren_in      1                  7.30       0.00
all                      48                                43.80      35.22
=====================  ====  ==========  ================  =====  =========

Every capture bank is accessed at one edge in 76 to 88, which is its write
every 128 clk_div4 cycles and the reads of the records sent. Each history
write port takes one write in 8 cycles. ren_in is high at every edge, and
also while the clock is stopped, so its rate is taken as 1. The design's
nine clock gates on clk_div4 draw 0.0012 mW each on average in s15, so 40
new gates cost about 0.05 mW.

5 Hold Buffers by Stage
=======================

r12 holds 6,575 instances named hold* (4,256 BUFx2, 2,272 BUFx4 and 47
HB1xp67 cells). A buffer belongs to the first stage whose layout holds it,
and the ones in no stage layout came from the shift-mode repair on the
routed database. The counts below are those of r12, and the power is that
of s15.

=====================  =======  ========  ==========
stage (repaired mode)  buffers  area um2  s15 mW
=====================  =======  ========  ==========
placement (func)            47       2.7       0.001
clock tree (func)        4,343     379.3       0.677
global route (func)      2,027     151.4       0.297
detailed route               0       0.0       0.000
shift repair (shift)       158      11.5       0.031
all                      6,575     545.0       1.005
=====================  =======  ========  ==========

The flow's own repairs read the functional constraints only, so 6,417
buffers answer functional-mode hold and 158 shift-mode hold. Together they
take 2.9% of r12's 18,558 um2 of cells and 0.6% of its power.

6 Hold Causes
=============

6.1 Method
----------

For every endpoint behind a hold buffer (4,969 endpoints) the worst hold path
of the mode is split as follows. The slack equals the data delay from the
launch clock pin, less the skew, the OCV part, the uncertainty and the
library hold time, and the session checks that the parts give back the
reported slack within 0.5 ps at every endpoint launched by a register
(4,724 of them).

* Skew is the capture minus the launch clock arrival, each the mean of its
  early and late arrival.
* Non-common is the length of the two clock paths after their last common
  pin.
* OCV is what the early launch and late capture clock paths add to the
  skew after the common-path credit, which is what the 5% derate makes of
  the non-common part.
* Buffer delay is the sum of the hold buffers' cell delays on the path. The
  data delay without them approximates the path before repair.

Three endpoints have no hold check in either mode (two CORDIC logic inputs
behind constants and one set pin) and are left out of the categories.

6.2 Categories
--------------

The categories of the functional repair that hold 20 or more buffers are
listed below, with medians in ps (r12, FF, func). A buffer is shared equally
by the endpoints behind it. Short and tight count the endpoints whose slack
without the buffers' delay is under 0 and under the flow's 10 ps repair
margin.

======================  =======  =====  =====  =====  ====  =====  ====  ====  ====  ====  =====
clock pair, endpoint    buffers  ends   short  tight  skew  nonc.  OCV   unc.  hold  data  slack
======================  =======  =====  =====  =====  ====  =====  ====  ====  ====  ====  =====
core to core, scan SI     2,307  1,516    500  1,095   2.5    230  17.1   8.0   6.9  36.9   30.5
div4 to div4, scan SI     1,068    878    118    619   1.3    204  15.0   8.0   7.8  37.4   27.2
div4, 64x64 write pins      901    555    517    549   2.1     77   5.7   8.0  50.0  55.4   27.1
core to div2, D             760    246    125    224  17.6    491  35.7   8.0   4.9  65.0   42.6
div2 to div2, scan SI       523    512      6    501   0.0      3   0.4   8.0   7.2  24.6   22.2
hclk to hclk, scan SI       260    234     18    147   6.0    153  13.5   8.0   7.1  41.5   27.4
core to core, D             177    258     18     46  10.5    227  16.6   8.0   6.2  54.7   34.9
div4, 256x32 pins           161    270    119    186   0.8     94   7.0   8.0  50.0  66.5   35.5
div4, 64x64 read pins        85     48     45     48   2.2     39   2.9   8.0  50.0  56.9   20.8
scan_in ports, scan SI       53     13      9     11     -      -     -   8.0   8.0     -   41.3
ADC ports to core, D         51     32     12     32     -      -     -   8.0   5.5     -   33.0
AHB ports to hclk, D         33    177      0      2     -      -     -   8.0   3.0     -   52.9
div4 to div4, D              32     67      0      0   0.0      0   0.0   8.0   3.8  73.2   89.0
======================  =======  =====  =====  =====  ====  =====  ====  ====  ====  ====  =====

The shift repair's 158 buffers sit at 148 scan SI pins and a few others
with the same figures as in the functional mode (clk_core links: skew -0.6,
non-common 227, OCV 17.1 ps). The script's summary of the functional mode
opens as follows.

.. code-block:: text

   launch    capture   endpoint kind                   buffers endpoints  short  tight   skew   nonc    ocv   crpr   unc  hold   data   bufd  slack
   clk_core  clk_core  scan SI                          2306.6      1516    500   1095    2.5  229.8   17.1   15.4   8.0   6.9   36.9   21.9   30.5
   clk_div4  clk_div4  scan SI                          1067.5       878    118    619    1.3  203.5   15.0   19.4   8.0   7.8   37.4   18.9   27.2
   clk_div4  clk_div4  memory fakeregfile_64x64/wclk     901.2       555    517    549    2.1   76.7    5.7   28.3   8.0  50.0   55.4   36.2   27.1
   clk_core  clk_div2  D                                 760.4       246    125    224   17.6  490.6   35.7   -0.0   8.0   4.9   65.0   44.6   42.6
   HOLD  6575 hold buffers, 4969 endpoints behind them, 4966 timed in func mode, 4724 of them launched by a register and split into parts
   PASS  hold causes func fast

6.3 Clock Trees at the Fast Corner
----------------------------------

The sink arrival of each domain is listed below (r12, FF, func, mean of early
and late, ps). The memory clock pins arrive with the clk_div4 flops.

========  =================  ======  =====  =====  =====  ======  ====
clock     sinks              count   mean   min    max    spread  sd
========  =================  ======  =====  =====  =====  ======  ====
clk_core  flops              10,120  234.0  220.3  246.3    26.1   4.8
clk_core  dividers                2   17.5   17.5   17.5     0.0   0.0
clk_div2  flops               3,679  253.8  249.8  259.2     9.5   2.4
clk_div4  flops               5,995  238.2  227.4  244.8    17.4   3.9
clk_div4  memory clock pins      48  237.9  230.9  244.3    13.5   3.4
hclk      flops               1,161   98.8   87.5  108.0    20.5   4.4
========  =================  ======  =====  =====  =====  ======  ====

In the shift mode clk_div2 arrives at 249.9 ps and clk_div4 at 237.3 ps on
average, and the rest is the same.

6.4 Dominant Causes
-------------------

Scan links between flops in different clock branches take 4,300 buffers.
The chains are stitched by placement in vertical slices across the channel
rows, so 1,313 of the 1,516 clk_core links share only the ungated root of
the clk_core tree, and only 398 stay within one channel. The two clock paths
then differ over about 230 ps, and the derate makes 17 ps of that, against
2.5 ps of skew. A direct link from QN to SI has 25 to 37 ps of data delay,
while it needs the OCV part, 8 ps of uncertainty, about 7 ps of hold and the
10 ps repair margin. The clk_div2 chains stay within their channel (490 of
512 links), their OCV part is 0.4 ps, and their 523 buffers come from the
repair margin alone: 501 of their 512 endpoints were under 10 ps without
the buffers and 6 under 0.

The memory input pins take 1,147 buffers, because the kit's memory views ask
for 50 ps of hold at every input. The memory clock does not arrive late: the
memory clock pins arrive at 237.9 ps against 238.2 ps for the clk_div4 flops,
and the skew at the pairs is 1 to 2 ps. The history's write data and address
take 901 of these buffers.

The crossings from clk_core to clk_div2 take 760 buffers at 246 inputs of the
CIC combs. clk_div2 arrives about 18 ps after clk_core at these pairs (20 ps
on average over the domains), and since the divided trees start at their own
tap at the clock pin, the two clock paths have nothing in common after the
pin. The derate then makes about 36 ps of the 490 ps of non-common path.

The rest are short paths within clk_core (177), inputs with a minimum input
delay of 0 (53 scan_in, 51 ADC and 33 AHB) and buffers shared with the
endpoints above.

7 Fixes and Budget
==================

The fixes below are ranked by the functional-mode buffers that each would
remove (r12, estimate). The estimate adds each fix's gain to the slack that
the endpoint has without its buffers' cell delay, and counts the buffer
shares of the endpoints that then clear the 10 ps margin. Wires, loads and
the repair's placement estimate before routing are not modelled.

=====  ==============================================  ==============  ======
fix    change                                          buffers         s15 mW
=====  ==============================================  ==============  ======
A      each chain stitched within one clock branch     2,899 of 4,157    0.53
B      repair margin of 5 ps instead of 10 ps          2,388 of 6,417    0.36
C      memory clock pins 50 ps ahead of the flops      1,147 of 1,147    0.02
D      clk_div2 balanced to clk_core at the crossings      733 of 761    0.05
A+C+D  fixes A, C and D together                       4,778 of 6,417    0.61
all    the four fixes together                         5,969 of 6,417    0.83
=====  ==============================================  ==============  ======

Fix A takes the OCV part of a link down to the 0.5 ps of a shared leaf. In
the shift repair, fixes A, C and D clear 142 of the 158 buffers (0.03 mW).
Fix A is the largest, and fix C has room because a memory's outputs then
lose 50 ps in a 2,856 ps cycle, but the FIR's read path (access and MAC
stage) has not been checked here at SS. The memory clock gates stand at the
memories and give a natural place to set that skew. Fix D works against the
level's tree settings, which keep clk_core 28 ps ahead of clk_div2 so that
clk_core stays under its 380 ps ceiling at SS. The OCV part at these
crossings stays as long as the divided trees start at their own tap.

The power budget that follows is built on s15 (mW). The memory rows rest on
the kit's memory views and the specification's stated figures, so they are
estimates.

=====================================================  =======
item                                                   s15 mW
=====================================================  =======
r12 on the workload                                     175.34
capture memories gated to their accesses                -28.83
history write clocks gated to their writes               -6.39
40 clock gates                                           +0.05
after memory gating                                     140.17
hold buffers removed at their cause (A, C, D)            -0.64
clock trees with fewer levels, at least                  -1.50
plan                                                    138.03
goal                                                    140.00
=====================================================  =======

Memory gating alone leaves the level 0.17 mW above its goal, so the logic
must give at least that and the plan keeps about 2 mW in hand for the gates'
enable logic and for changed activity. The hold fixes bear 0.6 to 0.9 mW,
since all hold buffers draw 1.01 mW. Leakage recovery bears at most the
logic's 0.28 mW. The clock trees (13.02 mW, of which clk_core 8.98 mW) are
the only logic part large enough for the rest, and the 1.5 mW given to them
is a budget, not a measurement.

8 Checks and Limits
===================

The power split fails on a missing file, an unparsed row, a power table that
does not match the layout, or sums that miss the run's figures by more than
0.1 mW. ``make power-split-bad`` runs it on a copy of s15 whose power table
is cut off within a row, and it fails as follows.

.. code-block:: text

   FAIL  .../power/bad_run/power/instances.tsv:178873: unparsed row: channel[1].u_channel.u_cic_integ._2375_ ...
   PASS  power split fails on a truncated power table

The hold cause session fails on a missing stage list, as below, and on parts
that do not give back the reported slack.

.. code-block:: text

   FAIL  no hold buffer list of stage cts at build/ddc_engine_c4/power/hold_buffers.missing.txt

The following were not checked. The per-endpoint gains of the fixes are
estimates on r12's routed paths, and no layout with a fix was built. The
memory power rests on typical-only views that charge every clock edge
alike, and the s15 activity comes from a run without cell delays. The
setup cost of fix C at SS was not read.
