.. ============================================================================
.. flow.rst
.. Implementation flow and floorplan of ddc_engine
.. ============================================================================

==================================
Sighnaghi-DDC Implementation Flow
==================================

1 Flow
======

The engine is synthesized to one flat netlist and laid out with the stock
OpenROAD-flow-scripts stages, which read the project's settings and hooks
from flow/. The tools that run each step are named in tools/README.rst. The
make targets are listed below, each with the files it writes.

==============  ===================================================  ==========================================
Target          Work                                                 Result
==============  ===================================================  ==========================================
``synth``       synthesis for the functional constraints, cell       build/ddc_engine/synth/ddc_engine.synth.v
                count by unit
``floorplan``   outline, scan swap, macro rows, taps, power grid     build/ddc_engine/floorplan/
                                                                     ddc_engine.floorplan.def
``place``       scan stitch, pins, timing-driven placement, setup    build/ddc_engine/place/ddc_engine.place.def
                repair, legalization
``check``       floorplan and scan check on the placed DEF           pass or fail, with one line per rule
``picture``     picture of the placed DEF                            build/ddc_engine/place.png
``cts``         stock clock tree, constraints read again on the      build/ddc_engine/cts/ddc_engine.cts.def
                built tree, setup and hold repair
``route``       routing with the stock steps                         build/ddc_engine/flow/results/
==============  ===================================================  ==========================================

Each stage is redone only when the content of its inputs changes. A stage's
key is a hash over its scripts and settings and the key of the stage before,
so a changed RTL file redoes everything, and a changed pin script redoes only
the placement. File dates are not used, because the build folder outlives
each checkout. All tools run on 8 threads.

The layout tool writes databases that other tools cannot read. Every stage
therefore also writes a DEF, which the check, the picture and sign-off read.

2 Constraints
=============

The constraints are written per mode. constraints/ddc_engine.func.sdc and
constraints/ddc_engine.shift.sdc create the clocks and set the test
controls, and both source constraints/ddc_engine.common.sdc for margins,
derates, drivers and loads, port budgets and the bounded crossings. Times are
in ps and loads in fF.

=============  ==========  ==============  ===========================================
Clock          Period      Setup margin    Defined at
=============  ==========  ==============  ===========================================
clk_core       714 ps      21 ps           port clk_core
clk_div2       1,428 ps    43 ps           output of u_clkgen.u_mux_div2.u_cell
clk_div4       2,856 ps    86 ps           output of u_clkgen.u_mux_div4.u_cell
hclk           4,000 ps    120 ps          port hclk
adc_clk        714 ps      21 ps           port adc_clk, forwarded clk_core
clk_div4_out   2,856 ps    86 ps           port clk_div4_out, forwarded clk_div4
=============  ==========  ==============  ===========================================

In shift mode clk_core and hclk run at 10 ns and the divided clocks follow
clk_core through the bypass muxes one to one. A crossing between clk_core and
a divided clock takes the larger of the two margins, and the hold margin is
8 ps everywhere. Cells and nets carry 5% early and late derates, and the two
SRAM macros, which have a typical view only, carry 10%.

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``). The asynchronous reset ports and every hclk crossing
are bounded by ``set_max_delay 1000 -ignore_clock_latency`` with the hold
check removed. No false or multicycle path stands between clk_core, clk_div2
and clk_div4. The SDC is read again after the clock tree is built, with
``::clock_tree_built`` set, so the clocks become propagated and the port
budgets take their reference pins.

3 Outline
=========

The outline is a 2:1 rectangle. Its core is sized from the synthesized
netlist at 63% utilization, counting the cells, the area that the scan swap
adds, the taps and the macros, and it must be at least 68 um plus the
macro row long. The hook flow/outline.tcl derives it before the floorplan is
made, and the figures of the current netlist are given below.

======================================  ==============
Item                                    Value
======================================  ==============
Standard cells                          15,499 um2
Scan swap, DFFHQN to SDFH               1,505 um2
Taps                                    252 um2
Macros, 32 + 8                          13,109 um2
Core needed at 63%                      48,198 um2
Macro row, 20 macros and 10 channels    217.2 um
Core                                    315.36 x 155.52 um
Die, 2.16 um margin                     319.68 x 159.84 um
Utilization at the floorplan            61.9%
======================================  ==============

A row of n macros in n/2 back-to-back pairs with a 5 um pin channel per pair
is n x 8.36 + n/2 x 5 um long, which is 217.2 um for 20 macros. The length
rule therefore asks for 285.2 um, and the area rule sets the core here. The
core height is rounded up to a multiple of 2.16 um, which keeps the rows
(0.27 um) and the M4 tracks (0.048 um) on one grid, and the die is exactly
twice as long as it is high.

4 Macro Rows
============

The 40 SRAMs stand in two rows flush with the south and north core edges,
from 68 um east of the west core edge. The south row holds the SRAMs of
channels 0 and 1, the north row those of channels 2 and 3. Each row is laid
out from west to east as listed below, in pairs of an R0 macro (pins on the
west edge) and an MY macro (pins on the east edge) whose backs abut, and a
5 um pin channel after each pair.

==========  =====================  ==========================================
Pairs       x from core edge       Content
==========  =====================  ==========================================
1 to 4      68.00 to 154.88 um     capture banks 0 to 7 of the first channel
5           154.88 to 176.60 um    capture banks 0 and 1 of the second channel
6           176.60 to 198.32 um    FIR history A and B of the first channel
7           198.32 to 220.04 um    FIR history A and B of the second channel
8 to 10     220.04 to 285.20 um    capture banks 2 to 7 of the second channel
==========  =====================  ==========================================

The first R0 macro faces the decimation region, and every other pin edge
faces a pin channel, which also holds hold buffers for the SRAM inputs. The
north macros stand on the M4 track grid, so a 28 um FIR macro stands up to
one track pitch below the north core edge. The hook flow/macros.tcl finds
the macros by master and takes the channel, bank and history side from the
instance name. Rows are cut 0.5 um beside and 0.54 um above and below each
macro.

5 Pins
======

Pins are placed by interface, as listed below. The hook flow/pins.tcl finds
the ports by name and the band between the macro rows from the placed
macros.

=======================================  ======================================
Ports                                    Side
=======================================  ======================================
clk_core, rst_core_n                     west edge at the southwest corner, M4
adc_*, dac_*, adc_clk                    west edge, south half
frame_*, clk_div4_out, hclk, hresetn,    east edge, between the macro rows
ahb_*
scan_mode, scan_en, scan_in, scan_out    north edge, west of the north row
=======================================  ======================================

Pins lie on M4 and M6 along the west and east edges and on M5 along the
north edge. Signals route on M2 to M7, clocks from M4.

6 Power Grid
============

The grid is built by flow/pdn.tcl with the layers listed below. The M7
straps are the block's supply pins, where the SoC grid drops onto the block.

=====  ==========  ==========  ========  ============================
Layer  Width       Spacing     Pitch     Use
=====  ==========  ==========  ========  ============================
M1     0.018 um    rails       0.54 um   standard cell rails
M2     0.018 um    rails       0.54 um   standard cell rails
M5     0.120 um    0.072 um    5.4 um    core and macro mesh
M6     0.288 um    0.096 um    5.4 um    core mesh
M7     0.544 um    0.288 um    40 um     supply pins, a pair every 40 um
=====  ==========  ==========  ========  ============================

The SRAMs' M4 supply pins are reached from the M5 straps. The M6 to M7 vias
use a cut pitch of 0.34 by 0.08 um, since the default arrays break the via
spacing rule. Taps stand every 25 um in each row, with tap cells as end caps.

7 Scan
======

After the floorplan every DFFHQN flop is replaced by its SDFH twin of the
same drive and threshold. Both have only QN, so the swap keeps the polarity,
and each chain inverts at every flop. The flops of ddc_reset_sync, which
have asynchronous resets, and the first stage of every synchronizer
(``sync_stage1``) stay plain.

After a first global placement the chains are stitched by location. The
flops are sorted by clock domain, traced from each clock pin through buffers
and clock gates to its source. The 16 chains on clk_core-derived flops are
shared out between clk_core, clk_div2 and clk_div4, each further chain going
to the domain whose chains are longest, so that no chain mixes functional
clocks. The hclk flops form chains 16 and 17. Each chain takes a vertical
slice of its domain, runs south along the slice's west half and back north
along its east half, and so starts and ends near the north edge. The chain
lengths of the current netlist are listed below.

===========  ========  ============
Chains       Domain    Flops each
===========  ========  ============
0 to 7       clk_core  1,220 to 1,221
8 to 10      clk_div2  1,226 to 1,227
11 to 15     clk_div4  1,198 to 1,199
16, 17       hclk      578, 579
===========  ========  ============

8 Placement
===========

Global placement is timing and routability driven at a target density of
0.62, at the slow corner with the scan flops, the clock gates, the derates
and the setup margins in place. After the stock slew and load repair, setup
is repaired on the placed netlist and the result is legalized. Hold is left
for the clock tree stage.

9 Floorplan Check
=================

flow/check_floorplan.tcl holds the placed DEF and flow/config.mk to the
rules listed below, prints one line per rule and exits 1 on any failure.

==================  ==========================================================
Rule                Held to
==================  ==========================================================
Outline             die 2:1 within 0.5%
Utilization         cells, taps and macros at most 10 points over the 63% plan
Macro rows          40 macros, channels 0 and 1 flush south, 2 and 3 flush
                    north, all east of 68 um, FIR SRAMs within 176 to 220 um
Macro orientation   R0 or MY only, R0 first in each pair, MY backing onto it
Pin channels        at least 5 um in front of every pin edge
Keep-outs           no cell inside a macro's row cut
Pin sides           each interface on its edge, as in section 5
Routing layers      top signal layer M7, supply pins on M7
Scan chains         18 chains from scan_in to scan_out, chains 0 to 15 on
                    core-derived flops and 16, 17 on hclk flops, no
                    synchronizer first stage, no scan flop left off a chain
==================  ==========================================================
