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

==================  ===============================================  ==========================================
Target              Work                                             Result
==================  ===============================================  ==========================================
``synth``           synthesis for the functional constraints, cell   build/ddc_engine/synth/ddc_engine.synth.v
                    count by unit
``floorplan``       outline, scan swap, macro rows, taps, power      build/ddc_engine/floorplan/
                    grid                                             ddc_engine.floorplan.def
``place``           scan stitch, pins, timing-driven placement,      build/ddc_engine/place/ddc_engine.place.def
                    setup repair, legalization
``audit``           constraints, legality, supplies and setup        pass or fail, with one line per rule
                    slack of the placed design in both modes
``check``           floorplan and scan check on the placed DEF       pass or fail, with one line per rule
``equivalence``     routed netlist against the RTL, link by link     pass or fail, with one line per link
``picture``         picture of the placed DEF                        build/ddc_engine/place.png
``cts``             planned clock trees, constraints read again on   build/ddc_engine/cts/ddc_engine.cts.def
                    the built tree, setup and hold repair
``route``           global and detailed routing, filler cells        build/ddc_engine/flow/results/
``eco``             hold repair of the shift mode on the routed      build/ddc_engine/flow/results/
                    database
``final``           extraction, final netlist and DEF, GDS merge     build/ddc_engine/final/
``audit-final``     the audit of section 10 on the routed layout,    pass or fail, with one line per rule
                    both modes, slow and fast corners
``picture-final``   picture of the routed DEF                        build/ddc_engine/final.png
``views``           hand-off views of the routed partition           build/ddc_engine/views/
``ci``              the continuous-integration steps of section 15   one line per step and a count
==================  ===============================================  ==========================================

Synthesis keeps the pre-added pairs and the full sum of each half-band
filter as nets, so that the equivalence check of section 11 can prove the
filters, and draws every other operator afresh from the RTL and the
constraints. No recorded choice of an earlier synthesis is read.

Each stage is redone only when the content of its inputs changes. A stage's
key is a hash over its scripts and settings and the key of the stage before,
so a changed RTL file redoes everything, and a changed pin script redoes only
the placement. File dates are not used, because the build folder outlives
each checkout. Synthesis and the layout stages run on 8 threads, the own
timing checks, the views and the equivalence links on 4, and the simulation
checks on one.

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
check removed. hresetn also feeds some hclk registers directly, and its hold
exception rests on a proof (``make check-hresetn-release``). No false or
multicycle path stands between clk_core, clk_div2 and clk_div4. The SDC is
read again after the clock tree is built, with ``::clock_tree_built`` set, so
the clocks become propagated and the port budgets take their reference pins.

3 Outline
=========

The outline is a 2:1 rectangle. Its core is sized from the synthesized
netlist at 63% utilization, counting the cells, the area that the scan swap
adds, the taps and the macros, and it must be at least 68 um plus the longest
macro row long. The hook flow/outline.tcl derives it before the floorplan is
made, and the figures that it derived for the netlist of run r9 (CHANNELS = 3)
are given below.

======================================  ==============
Item                                    Value
======================================  ==============
Standard cells                          12,095 um2
Scan swap, DFFHQN to SDFH               1,167 um2
Taps                                    206 um2
Macros, 24 + 6                          9,831 um2
Core needed at 63%                      36,983 um2
Longest macro row, 18 macros            195.48 um
Core                                    276.48 x 136.08 um
Die, 2.16 um margin                     280.80 x 140.40 um
Utilization at the floorplan            61.9%
======================================  ==============

A row of n macros in n/2 back-to-back pairs with a 5 um pin channel per pair
is n x 8.36 + n/2 x 5 um long, which is 195.48 um for the 18 macros of the
south row. The length rule therefore asks for 263.48 um, and the area rule
sets the core here. The core height is rounded up to a multiple of 2.16 um,
which keeps the rows (0.27 um) and the M4 tracks (0.048 um) on one grid, and
the die is exactly twice as long as it is high.

4 Macro Rows
============

The 30 SRAMs stand in two rows flush with the south and north core edges,
from 68 um east of the west core edge. Each row is a run of pair slots one
pitch (21.72 um) apart. A slot holds an R0 macro (pins on the west edge) and
an MY macro (pins on the east edge) whose backs abut, followed by a 5 um pin
channel. The FIR pairs take the first slots east of 176 um, beside the FIR
region, the capture pairs fill the slots from 68 um, and those left over
follow east of the FIR pairs.

The channels are shared out so that the rows differ by one pair at most at
any CHANNELS. The south row holds the capture banks of the first half of the
channels, rounded up, and the FIR pairs of the first half, rounded down. The
north row holds the rest. The rows at CHANNELS = 3 are listed below.

=====  ==========  =====================  ====================================
Row    Slots       x from core edge       Content
=====  ==========  =====================  ====================================
south  1 to 4      68.00 to 154.88 um     capture banks 0 to 7 of channel 0
south  5           154.88 to 176.60 um    capture banks 0 and 1 of channel 1
south  6           176.60 to 198.32 um    FIR history A and B of channel 0
south  7 to 9      198.32 to 263.48 um    capture banks 2 to 7 of channel 1
north  1 to 4      68.00 to 154.88 um     capture banks 0 to 7 of channel 2
north  5           154.88 to 176.60 um    free, logic of the decimation band
north  6           176.60 to 198.32 um    FIR history A and B of channel 1
north  7           198.32 to 220.04 um    FIR history A and B of channel 2
=====  ==========  =====================  ====================================

The first R0 macro of each row faces the decimation region, and every other
pin edge faces a pin channel, which also holds hold buffers for the SRAM
inputs. East of the north row the core is free up to the framer and register
region. The north macros stand on the M4 track grid, so a 28 um FIR macro
stands up to one track pitch below the north core edge. The plan is made by
flow/macro_rows.tcl, which finds the macros by master and takes the channel,
bank and history side from the instance name, and both the outline and the
macro placement use it. Rows are cut 0.5 um beside and 0.54 um above and below
each macro.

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
M7     0.544 um    0.288 um    20 um     supply pins, a pair every 20 um
=====  ==========  ==========  ========  ============================

The SRAMs' M4 supply pins are reached from the M5 straps. The M6 to M7 vias
use a cut pitch of 0.34 by 0.08 um, since the default arrays break the via
spacing rule. Taps stand every 25 um in each row, with tap cells as end caps.

7 Scan
======

After the floorplan every DFFHQN flop is replaced by its SDFH twin of the
same drive and threshold. Both have only QN, so the swap keeps the polarity,
and each chain inverts at every flop. The flops of ddc_reset_sync, which
have asynchronous resets, the first stage of every synchronizer
(``sync_stage1``) and the two divider flip-flops stay plain. The dividers are
clocked from the root tap, about 340 ps ahead of the balanced tree at the
slow corner. Linked to a later flop, a divider's scan output took a chain of
hold buffers that left the functional mode 14 ps of setup (trial x11), and at
the end of its chain the divider became a scan_out port register 310 ps off
its clock's mean, which the sign-off command's port skew check refused (run
s9). Their function is covered by the testbench's divider alignment and the
reset simulation, not by scan.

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
0 to 7       clk_core  948 to 949
8 to 10      clk_div2  920
11 to 15     clk_div4  932 to 933
16, 17       hclk      480
===========  ========  ============

8 Placement
===========

Global placement is timing and routability driven at a target density of
0.62, at the slow corner with the scan flops, the clock gates, the derates
and the setup margins in place. After the stock slew and load repair, setup
is repaired on the placed netlist and the result is legalized. Hold is left
for the clock tree stage.

Two units are held in inclusive regions, which other cells may also enter.
The register file stands in the east band, from 250 um east of the west core
edge to 4 um short of the east core edge and between the macro rows with 2 um
to spare, as the floorplan of the Sighnaghi-DDC Engine Specification (section
9.1) places it. hresetn reaches the register file's transfer accept, whose
logic fans out into the read data and the write enables under the pin's 1 ns
bound. Left free, the placer drew the register file 100 to 140 um west of the
east pins in runs r7, x8 and x9, the pin's buffer chain alone then took 190 to
235 ps, and the placement estimate of r7 missed the bound by 74.8 ps. The core
reset synchronizer and the divider flip-flops stand in a 30 um square 8 um in
from the southwest core corner, beside the rst_core_n pin and clear of the
rows where the clock tree stage puts the divider path. In the shift mode
rst_core_n reaches registers through the synchronizer's scan bypass, and
with the synchronizer drawn 220 um east of the pin the placement estimate
missed the 1 ns bound by 38.6 ps (trial x10). The time base of the clock
generator stays free, since its counts fan out to every channel. The other
units are placed by the timing-driven placer alone, so their places differ
from the specification's table (Routing and Sign-off Runs, section 6).

9 Floorplan Check
=================

flow/check_floorplan.tcl holds the placed DEF and flow/config.mk to the
rules listed below, prints one line per rule and exits 1 on any failure.

==================  ==========================================================
Rule                Held to
==================  ==========================================================
Outline             die 2:1 within 0.5%
Utilization         cells, taps and macros at most 10 points over the 63% plan
Macro rows          10 macros per channel, each in its row as in section 4
                    and flush with that edge, all east of 68 um, FIR SRAMs
                    within 176 to 220 um
Macro orientation   R0 or MY only, R0 first in each pair, MY backing onto it
Pin channels        at least 5 um in front of every pin edge
Keep-outs           no cell inside a macro's row cut
Pin sides           each interface on its edge, as in section 5
Routing layers      top signal layer M7, supply pins on M7
Scan chains         18 chains from scan_in to scan_out, chains 0 to 15 on
                    core-derived flops and 16, 17 on hclk flops, no
                    synchronizer first stage, no scan flop left off a chain
==================  ==========================================================

10 Layout Audit
===============

flow/layout_audit.tcl reads a DEF with the constraints of one mode and the
views of one corner, and exits 1 on any failure. ``make audit`` runs it on
the placed DEF for func and shift at the slow corner. ``make audit-final``
runs it on the routed DEF with the final SPEF and the constraints read on the
built trees, for each mode at the slow corner for setup and at the fast
corner for hold, each in a session of its own. The rules are listed below.

==================  ==========================================================
Rule                Held to
==================  ==========================================================
Constraints         every object query of the SDC finds at least one object
Endpoints           no unconstrained endpoint, the forwarded clock ports
                    aside; a set_max_delay bound counts as a constraint
Macros              fixed, inside the core, no two overlapping
Cells               legal placement
Supplies            every supply pin on its net, both grids connected
Wires               every signal net with two or more pins has wires
                    (routed layout only)
Router              no violation in the router's reports of the route and of
                    the ECO (routed layout only)
Slack               no negative setup slack at the slow corner, or hold slack
                    at the fast corner, at clk_core, clk_div2, clk_div4 or
                    hclk, unless signoff/pending lists ``place_wns`` (placed)
                    or ``route_slack`` (routed)
==================  ==========================================================

The placed layout is not judged on hold, which is repaired with the clock
tree. The routed audit was seen to fail on a copy of the final DEF with the
wires of one net taken out and a router report with one short (runs/route.rst).

11 Equivalence
==============

``make equivalence`` proves the routed netlist equal to the RTL in links,
and only reads the final DEF, failing at once when it is missing. Synthesis
is run again in the check's folder to write its netlist with the kept units
apart. Each unit is proved against the RTL of its module, the top level
against the RTL with the units as boxes, the hierarchical netlist against the
flat one, and the flat netlist against the routed one, each with scan_en and
scan_mode held low and the scan outputs taken off both sides. The reference
is the RTL at its default CHANNELS, so the target stops when make was given
another value. Glitches and crossings between the clocks are not checked.
The links, their results and a run on a bad input are recorded in
runs/equivalence.rst, and the tool and its job file in tools/README.rst.

12 Clock Trees
==============

flow/cts/clock_trees.tcl builds the trees of the Sighnaghi-DDC Engine
Specification, section 9.4 before the stock tree step, which then only keeps
them. The divider flip-flops and their muxes sit in one row at the clock pin
on a tap of their own, outside the clk_core balancing. The clock gates' trees
are built first, then the trees of clk_core, clk_div2, clk_div4 and hclk below
their roots. Every load outside the row, of the dividers and of each cell
between them and the muxes, is moved behind a buffer of its own, so that the
divider path drives only its row. Without it, the time base loaded the
inverter ahead of the clk_div4 mux with 16 fF in trial x12, and the divided
trees started 45 ps later. The clk_div4 trunk, from the mux down to the last buffers ahead
of the sinks, takes a rule of double width and spacing.

The three synchronous trees are then brought to one insertion target with
delay buffers at their roots. On the routed layout clk_core and clk_div2
arrived about 35 ps after the tree step's estimate and clk_div4 about 60 ps,
so the target is set on the routed arrivals that these lags foretell.
clk_core stands 8 ps ahead of the target, since its ceiling of 380 ps is 70
ps under that of the divided trees; level with the target, in run r4, it
reached 383 to 385 ps. The bypass tap of the clock muxes, through which the
divided trees shift on clk_core in the shift mode, is padded to no later than
the divider path. With a 16 ps lead and a bypass tap up to half a delay step
late, the crossing pairs between clk_core and clk_div2 read 57.9 ps in func
and 67.4 ps in shift (trial x22); with both changes 56.0 and 51.1 ps (run r9,
common target 373.8 ps, clk_core 345.1 ps at SS). The forwarded clocks adc_clk and clk_div4_out are then matched to the
mean clock arrival of their port registers. ``make check-clocks`` measures
the result at each mode and corner (checks/timing/clock_tree.tcl).

13 Routing and Final Stage
==========================

Global and detailed routing run with the stock steps on M2 to M7, clocks on
M4 to M7, with antenna repair after global routing and after detailed
routing. The kit's technology LEF holds no antenna rule, so the repair finds
nothing. Filler and decap cells close every row. No metal fill is added,
because the LEF gives no density rule and the kit's deck checks none. The
final stage extracts the wires with the platform's rules, writes the final
database, DEF, netlist and SPEF, and merges the GDS. The memories' layouts
are abstracts with no shapes, so the merge leaves their cells empty. Sign-off
reads the DEF and the GDS.

14 Hold ECO
===========

The flow's repairs read the functional constraints only. flow/eco_hold.tcl
therefore takes the routed database once more, with the shift-mode constraints
and the fast corner alone, extracts it and buffers every hold miss to 5 ps.
The extraction reaches the timer through a SPEF that the stage writes and
reads again (5_4_eco.spef); until run r7 the stage repaired on the timer's
estimate, since the extraction alone left it without wires. The standing cells
are locked while the new ones are legalized, the nets on new and moved cells
lose their wires, and the router takes them again before the rows are filled.
The misses are the paths from the scan inputs into chains whose first
flip-flop sits on a divided tree, which shifts on clk_core through the bypass
tap. The stage also removes every buffer that drives nothing, as the tree
builder left one leaf buffer of the clk_div4 tree whose sinks had all gone to
other leaves, and routes its input net again. With nothing to repair the stage
leaves the database as it is.

15 Continuous Integration
=========================

``make ci`` runs the steps below one after another, each also after a
failure, and keeps each step's log in build/ddc_engine/ci. It prints one line
per step and ends with the count of steps passed and failed, and fails if any
step failed. A sign-off verdict of PARTIAL or OPEN passes, FAIL and ERROR
fail. The sign-off command runs on 8 cores. ci-clocks and ci-own name the
final stage and its DEF, so that they fail when the routed layout is
missing instead of judging an older stage.

==================  ==============================================================
Step                Command
==================  ==============================================================
ci-bench            ``signoff run signoff/ddc_engine.toml -j 8 --only
                    lock,design,bench,mutants,coverage``
ci-model            ``python3 model/test_model.py``
ci-flow             ``make final audit audit-final``, from synthesis at full
                    size to the GDS
ci-early            ``signoff run signoff/ddc_engine.toml -j 8 --early`` on the
                    placed DEF
ci-check            ``make check``
ci-clocks           ``make check-clocks CHECK_STAGE=final``
ci-own              ``make check-reset check-xprop check-slvt check-util
                    check-scan check-crossings``, each run, failing if one fails
ci-equivalence      ``make equivalence``
==================  ==============================================================
