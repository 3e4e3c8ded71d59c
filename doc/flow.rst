.. ============================================================================
.. flow.rst
.. Implementation flow and floorplan of the engine levels
.. ============================================================================

==================================
Sighnaghi-DDC Implementation Flow
==================================

1 Flow
======

The engine is synthesized to one flat netlist and laid out with the stock
OpenROAD-flow-scripts stages, which read the project's settings and hooks
from flow/. The tools that run each step are named in tools/README.rst. Two
levels are built from the same RTL and scripts: ``ddc_engine`` (three
channels, the released partition) and ``ddc_engine_c4`` (four channels,
section 16). A third level, ``ddc_engine_c4_lp`` (section 18), is built from a
copy of the RTL in which the units of its power recovery replace those of
``ddc_engine_c4``. Every target builds the level named by ``LEVEL``,
``ddc_engine`` unless make is given another (``make final
LEVEL=ddc_engine_c4``), and writes into the level's own folder build/LEVEL.
The make targets are listed below, each with the files it writes for LEVEL =
ddc_engine.

==================  ===============================================  ==========================================
Target              Work                                             Result
==================  ===============================================  ==========================================
``synth``           synthesis for the functional constraints, cell   build/ddc_engine/synth/ddc_engine.synth.v
                    count by unit
``floorplan``       outline, scan swap, macro rows, taps, power      build/ddc_engine/floorplan/
                    grid                                             ddc_engine.floorplan.def
``place``           pins from the pin record, scan stitch,           build/ddc_engine/place/ddc_engine.place.def
                    timing-driven placement, setup repair,
                    legalization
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
``pin-record``      outline and pins of the final DEF of the layout  flow/pins/ddc_engine.pins.def
                    that RUN names (section 5)
``ci``              the continuous-integration steps of section 15   one line per step and a count
==================  ===============================================  ==========================================

Synthesis keeps the pre-added pairs and the full sum of each half-band
filter as nets, so that the equivalence check of section 11 can prove the
filters, and draws every other operator afresh from the RTL and the
constraints. No recorded choice of an earlier synthesis is read.

Each stage is redone only when the content of its inputs changes. A stage's
key is a hash over its scripts and settings and the key of the stage before,
so a changed RTL file redoes everything, and a changed pin record redoes the
stages from placement on. The settings are split into flow/config.mk, common
to all levels, and the level's own file flow/LEVEL.mk, which config.mk
includes at its end. Both files enter the keys from the floorplan on, so a
change to flow/ddc_engine_c4.mk leaves the stages of ``ddc_engine`` as they
are. File dates are not used, because the build folder outlives each
checkout.
Synthesis and the layout stages run on 8 threads, the own timing checks, the
views and the equivalence links on 4, and the simulation checks on one.

The layout tool writes databases that other tools cannot read. Every stage
therefore also writes a DEF, which the check, the picture and sign-off read.

2 Constraints
=============

The constraints are written per mode. constraints/ddc_engine.func.sdc and
constraints/ddc_engine.shift.sdc create the clocks and set the test
controls, and both source constraints/ddc_engine.common.sdc for margins,
derates, drivers and loads, port budgets and the bounded crossings. Times are
in ps and loads in fF. The files of ``ddc_engine_c4`` only source those of
``ddc_engine`` of the same mode, so both levels have the same clocks, margins
and budgets.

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
are given below. A level may instead fix its outline with DDC_DIE_SIZE, and
the hook then prints the derivation beside the fixed size (section 16.2).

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

The SRAMs stand in two rows flush with the south and north core edges,
from 68 um east of the west core edge. Each row is a run of pair slots one
pitch (21.72 um) apart. A slot holds an R0 macro (pins on the west edge) and
an MY macro (pins on the east edge) whose backs abut, followed by a 5 um pin
channel. The FIR pairs take the first slots east of 176 um, beside the FIR
region, the capture pairs fill the slots from 68 um, and those left over
follow east of the FIR pairs.

The channels are shared out so that the rows differ by one pair at most at
any CHANNELS. The south row holds the capture banks of the first half of the
channels, rounded up, and the FIR pairs of the first half, rounded down. The
north row holds the rest. The rows of ``ddc_engine`` (CHANNELS = 3, 30 SRAMs)
are listed below, and those of ``ddc_engine_c4`` in section 16.3.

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

Every level keeps the pins and outline of its released layout, so that a new
layout of the level keeps its slot in the SoC. They are held in the level's
pin record flow/pins/DESIGN.pins.def, which copies the outline and the PINS
section of that layout's final DEF unedited. ``ddc_engine`` keeps those of r9,
and ``ddc_engine_c4`` and ``ddc_engine_c4_lp`` those of r12. ``make
pin-record LEVEL=... RUN=...`` writes the record with flow/pin_record.py from
the level's final DEF and puts the run and the DEF's sha256 in its header.
Both records were written from the final DEFs of r9 (sha256 2e313aac...) and
r12 (sha256 e188aba2...), each rebuilt byte for byte from release 1.3 (commit
4bad9e2). A derived level reads its base level's record, and make pin-record
refuses to write one for it.

The hook flow/pins_from_def.tcl runs before and after the pin placer. Before
it, the hook fixes every signal pin, found by name, with the layer, shape and
place that the record gives it, and stops on a port that the record lacks.
After it, the hook gives each pin the record's placement status again and
stops if any pin has moved. The supply pins come from the power grid. The
record enters the placement key.

``make check-pins`` compares the die and every pin of the final DEF with the
record, and ``make check-pins-bad`` passes only when that comparison fails on
a copy of the record with adc_i[0] moved by one database unit. Both run in CI
(section 15) and after the sign-off command in ``make signoff``. The outline
of ``ddc_engine`` is derived from its netlist (section 3), so check-pins also
fails if a netlist derives a die other than r9's.

The pins of the records lie by interface, as listed below. flow/pins.tcl
placed them so for r9 and r12, finding the ports by name and the band between
the macro rows from the placed macros, and the flow does not call it.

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
lengths of ``ddc_engine`` (run r13, 15,974 flip-flops) are listed below, and
those of ``ddc_engine_c4`` in section 16.8.

===========  ========  ============
Chains       Domain    Flops each
===========  ========  ============
0 to 7       clk_core  949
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

Two units are held in inclusive regions, which other cells may also enter
(flow/regions.tcl). The register file stands in the east band, from
DDC_REGS_WEST east of the west core edge (250 um at ``ddc_engine``) to 4 um
short of the east core edge and between the macro rows with 2 um to spare,
as the floorplan of the Sighnaghi-DDC Engine Specification (section 9.1)
places it. hresetn reaches the register file's transfer accept, whose
logic fans out into the read data and the write enables under the pin's 1 ns
bound. Left free, the placer drew the register file 100 to 140 um west of the
east pins in runs r7, x8 and x9, the pin's buffer chain alone then took 190 to
235 ps, and the placement estimate of r7 missed the bound by 74.8 ps. The core
reset synchronizer and the divider flip-flops stand in a square of
DDC_CLKGEN_SIZE (30 um at ``ddc_engine``) 8 um in from the southwest core
corner, beside the rst_core_n pin and clear of the rows where the clock tree
stage puts the divider path. In the shift mode
rst_core_n reaches registers through the synchronizer's scan bypass, and
with the synchronizer drawn 220 um east of the pin the placement estimate
missed the 1 ns bound by 38.6 ps (trial x10). The time base of the clock
generator stays free, since its counts fan out to every channel. The other
units are placed by the timing-driven placer alone, so their places differ
from the specification's table (Routing and Sign-off Runs, section 6).

9 Floorplan Check
=================

flow/check_floorplan.tcl holds the placed DEF to flow/config.mk and the
level's own settings file by the rules listed below, prints one line per
rule and exits 1 on any failure.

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
                    or ``route_slack`` (routed), with the level's tag
                    (``place_wns_c4`` and ``route_slack_c4`` at
                    ``ddc_engine_c4``, ``place_wns_c4_lp`` and
                    ``route_slack_c4_lp`` at ``ddc_engine_c4_lp``)
==================  ==========================================================

The placed layout is not judged on hold, which is repaired with the clock
tree. The routed audit was seen to fail on a copy of the final DEF with the
wires of one net taken out and a router report with one short (runs/route.rst).

The current layouts r13 and r14 were laid out with the flow of commit dd08270
from the RTL that repairs the frame port and the dividers (Frame Port and
Divider Repair, Release 1.4, section 3). Their routed audits in the
functional mode are listed below, with the clk_core insertion at SS that
``make check-clocks`` measured. The layouts of ``ddc_engine_c4_lp`` are
listed in section 18.3.

=====  ==============  ========  ==========  ==========  ==================
Run    Level           Flow      Setup, SS   Hold, FF    clk_core insertion
=====  ==============  ========  ==========  ==========  ==================
r13    ddc_engine      dd08270   +28.0 ps    +9.0 ps     370.7 ps
r14    ddc_engine_c4   dd08270   +19.0 ps    +9.1 ps     349.6 ps
=====  ==============  ========  ==========  ==========  ==================

The placement audit of r14 misses setup with ideal clocks and estimated
wires, and stands in signoff/pending as ``place_wns_c4`` with its cause. It
reads -24.9 ps on channel 3's phase accumulator, where the placement
repair's own estimate had closed at +18.1 ps. The repair of the clock tree
stage mends the path, and the routed audit of r14 passes in both modes. The
placement audit of l10 read -497.9 ps on the reset sequencer behind
dividers_running, because a buffer that the placement repair added on that
net joined the clock generator's corner region with its driver and was moved
192 um into it. Layout l11 takes such buffers out of the regions (section
18.1), and its placement audit passes with +23.6 ps at SS.

11 Equivalence
==============

``make equivalence`` proves the routed netlist equal to the RTL in links,
and only reads the final DEF, failing at once when it is missing. Synthesis
is run again in the check's folder to write its netlist with the kept units
apart. Each unit is proved against the RTL of its module, the top level
against the RTL with the units as boxes, the hierarchical netlist against the
flat one, and the flat netlist against the routed one, each with scan_en and
scan_mode held low and the scan outputs taken off both sides. The routed
netlist is written from the final DEF without the spare cells
(flow/equivalence_netlist.tcl). A spare cell with no load on its outputs is
left out, and its tie cell once nothing else is tied to it, while a spare cell
that drives a load was taken into the logic by a metal change and stays. The
reference is the RTL at the CHANNELS of the level's top file, so the target
stops when make was given another value. Glitches and crossings between the
clocks are not checked. The links, their results and a run on a bad input are recorded in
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

At ``ddc_engine`` the clock gates' trees take the tree builder's own sink
clusters, and the clk_div4 trunk its rule (DDC_SINK_CLUSTER_SIZE and
DDC_TRUNK_CLOCKS left unset). A level may set both, as ``ddc_engine_c4`` does
(section 16.6).

The three synchronous trees are then brought to one insertion target with
delay buffers at their roots. On the routed layout clk_core and clk_div2
arrived about 35 ps after the tree step's estimate and clk_div4 about 60 ps,
so the target is set on the routed arrivals that these lags foretell. A level
may give its own lags (DDC_ROUTE_LAG) and leads (DDC_DOMAIN_LEAD), and the
figures in the rest of this section are those of ``ddc_engine``. clk_core
stands 8 ps ahead of the target, since its ceiling of 380 ps is 70 ps under
that of the divided trees; level with the target, in run r4, it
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
other leaves, and routes its input net again. Cells marked dont_touch are
never removed, because the spare buffers of section 16.5 drive nothing by
design. With nothing to repair the stage leaves the database as it is.

15 Continuous Integration
=========================

``make ci`` runs the steps below for ``ddc_engine``, ``ddc_engine_c4`` and
``ddc_engine_c4_lp``, one after another, each also after a failure, and keeps
each step's log in the level's folder build/LEVEL/ci. It prints one line per
step, named by level and step (``ddc_engine_c4/ci-flow``), and ends with the
count of listed misses and of steps passed and failed, and fails if any step
failed. A failed step whose key stands in signoff/pending (``ci-equivalence``
under ``routed_equivalence`` or ``routed_equivalence_c4``) is printed as a
listed miss and does not fail the run. A sign-off verdict of PARTIAL or OPEN
passes, FAIL and ERROR fail. The sign-off command runs on 8 jobs at
``ddc_engine`` and on 4 at the four-channel levels, which fit in memory only
so (mk/signoff.mk). The whole run has a budget of 180 minutes. A step still
running when it is spent is stopped and fails, and the steps after it fail
unrun, so that the count line always ends the run. ci-clocks and ci-own name
the final stage and its DEF, so that they fail when the routed layout is
missing instead of judging an older stage. ``ddc_engine_c4_lp`` first runs
ci-source, which makes its copy of the sources (section 18.1), and its
ci-own also runs the memory clock check and its tied-open mutant
(check-memory-clocks, check-memory-clocks-mutant).

==================  ==============================================================
Step                Command
==================  ==============================================================
ci-source           ``make source``, at ``ddc_engine_c4_lp`` only
ci-bench            ``signoff run signoff/LEVEL.toml --only
                    lock,design,bench,mutants,coverage``
ci-model            ``python3 model/test_model.py``
ci-flow             ``make final audit audit-final``, from synthesis at full
                    size to the GDS
ci-early            ``signoff run signoff/LEVEL.toml --early`` on the placed
                    DEF
ci-check            ``make check``
ci-clocks           ``make check-clocks CHECK_STAGE=final``
ci-own              ``make check-reset check-xprop check-slvt check-util
                    check-scan check-crossings check-pins check-pins-bad``,
                    each run, failing if one fails
ci-equivalence      ``make equivalence``
==================  ==============================================================

16 Four-Channel Level
=====================

16.1 Settings
-------------

``ddc_engine_c4`` is the engine at CHANNELS = 4 with 40 SRAMs
(Sighnaghi-DDC Engine Specification, section 11). It runs the stages and
hooks of sections 1 to 15 unchanged, and its own settings file
flow/ddc_engine_c4.mk gives the values below where they differ from
flow/ddc_engine.mk or from the defaults of the scripts. Every other setting
of the level files (utilization 0.63, die margin 2.16 um, macro rows from
68 um, 5 um pin channels, FIR SRAMs at 176 to 220 um, taps every 25 um, 4 um
port strip, clock corner 8 um in from the core corner) is the same at both
levels.

========================================  ==================  =======================  ============
Setting                                   ddc_engine          ddc_engine_c4            Stage
========================================  ==================  =======================  ============
DDC_DIE_SIZE                              unset, derived      319.68 x 159.84 um       floorplan
DDC_REGS_WEST                             250 um              270 um                   floorplan
DDC_CLKGEN_SIZE                           30 um               12 um                    floorplan
DDC_SPARE_PITCH_X, DDC_SPARE_PITCH_Y      unset, no spares    26 um, 26 um             floorplan
DDC_SINK_CLUSTER_SIZE, _DIAMETER          unset, the tree     40 sinks, 50 um          clock tree
                                          builder's own
DDC_TRUNK_CLOCKS                          unset, clk_div4     empty, no trunk rule     clock tree
DDC_DOMAIN_LEAD                           unset, clk_core     clk_core 28 ps,          clock tree
                                          8 ps                clk_div4 12 ps
DDC_ROUTE_LAG                             unset, 35 ps, 60    clk_core 32, clk_div2    clock tree
                                          ps on a trunk       30, clk_div4 45 ps
========================================  ==================  =======================  ============

The current layout of the level is r14, laid out from the repaired RTL with
the settings above, and its routed audit and clock insertion stand in section
10. The settings were chosen on the earlier layouts of the level, and the
figures of this section come from run r12, the layout of release 1.3, unless
another run is named. r12 is r11 with the spare groups' tie nets renamed, and
its trees and slacks equal those of r11 (Routing Runs of the Four-Channel
Level, section 3). Its floorplan figures are those that the
hooks printed in its make log, and its checks are those of ``make
audit-final``, ``check-clocks``, ``check-util``, ``check-scan``,
``check-slvt``, ``check-crossings``, ``check-reset``, ``check-xprop`` and
``equivalence`` with LEVEL=ddc_engine_c4 on its final DEF.

16.2 Outline
------------

The outline was fixed from the first synthesis of the level and stands in
its settings as DDC_DIE_SIZE, so that a later netlist cannot move it.
flow/outline.tcl still derives the size as in section 3, counts the spare
groups at every point of their grid, and prints the derived die beside the
fixed one. The derivation that it printed for the netlist of run r12 is
listed below.

======================================  ==============================
Item                                    Value
======================================  ==============================
Standard cells                          15,716.4 um2
Scan swap, DFFHQN to SDFH               1,528.3 um2
Taps                                    251.9 um2
Spare groups, 72 grid points            108.1 um2
Macros, 32 + 8                          13,108.5 um2
Core needed at 63%                      48,751.3 um2
Longest macro row, 20 macros            217.20 um
Core                                    315.36 x 155.52 um
Die, 2.16 um margin                     319.68 x 159.84 um, as derived
Utilization at the floorplan            62.6%
======================================  ==============================

The area rule sets the size, since the rows need only 68 + 217.2 = 285.2 um
of the 315.36 um core. The die area is 51,097.6 um2 against the
specification's 53,000 um2. ``make check-util`` read 62.5% at the
floorplan, 63.2% after placement, 64.7% after the clock tree and 65.1% on
the routed layout of r12. It counts the 37 placed spare groups, where the
derivation counts all 72 points.

16.3 Macro Rows
---------------

flow/macro_rows.tcl gives each row 20 SRAMs at four channels: the south row
takes the capture banks of channels 0 and 1 and the FIR pairs of channels 0
and 1, the north row those of channels 2 and 3. A pair slot is 2 x 8.36 +
5 = 21.72 um, so each row runs 10 slots, 217.2 um from x = 68 um. The FIR
pairs take slots 5 and 6 (176.60 to 220.04 um), ten capture banks fill slots
0 to 4 and the other six slots 7 to 9, as the slot table of the
specification gives them (Sighnaghi-DDC Engine Specification, section
11.7). Both rows end at 285.2 um, 30.16 um short of the east core edge.

16.4 Regions
------------

The level keeps the two regions of section 8 and no other. The register
file region runs from 270 um east of the west core edge to the port strip,
between the macro rows with 2 um to spare, and the clock corner region is a
12 um square, sized to its seven cells, since the 30 um square of
``ddc_engine`` stood empty around them (Unit Placement of the Four-Channel
Level, section 3). The floorplan of r12 placed them as listed below, in die
coordinates.

==============  =========================  =========================  =====
Region          x (um)                     y (um)                     Cells
==============  =========================  =========================  =====
regs_east       272.16 to 313.52           46.16 to 113.68            4,419
clkgen_corner   10.16 to 22.16             10.16 to 22.16             7
==============  =========================  =========================  =====

flow/regions.tcl also holds tone bank regions in the west band, one row a
channel (DDC_TONE_BANK_WIDTH with DDC_TONE_BANK_ROWS) or one region of the
cells named by DDC_TONE_BANK_CELLS. The level sets none of them. In trials
t2 to t5 they missed setup by 109.5 to 980.8 ps, where the free placement of
t1 met it by 28.6 ps with the shortest wires. The accumulators, tone CORDICs
and mixers are tied by single-cycle clk_core paths to the active
configuration banks, the ADC registers and the tone adder, and a region that
holds one side leaves the other behind (Unit Placement of the Four-Channel
Level, sections 1 and 2). The tone path therefore stands where the placer
puts it, east of the decimation chain.

16.5 Spare Cells
----------------

The spare cells are added at the end of the floorplan stage, after the power
grid (flow/save_floorplan.tcl), and only at a level that sets
DDC_SPARE_PITCH_X. flow/spare_plan.tcl gives the group's mix and the grid,
and flow/spares.tcl places the groups. A group holds 2 INVx2, 2 BUFx2, 2
NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 2 AO22x1 and 1 DFFHQNx1, all RVT,
and the TIELOx1 that ties them. An AO22x1 with a spare inverter serves as the
2:1 multiplexer that the kit lacks.

The grid points stand every 26 um each way, starting half a pitch from the
core's west and south edges, 12 columns by 6 rows over the core. In the band
between the macro rows a metal change then finds a group within about 18 um,
half the diagonal of a grid square. A group is placed on the row that holds
its point, centred on it and snapped to the sites, with a site between
cells, and steps east past the well taps already in the row. It is left out
where it would come within 3 um of a macro, which keeps the pin channels free
for the SRAM inputs' hold buffers, or enter the clock corner region. The
placed cells are fixed.

Every input of a group's cells, the flip-flop's clock and data included, is
tied to the group's TIELOx1, and every output is left open. The tied clock
makes the spare flip-flop no clock sink, and since the scan swap has run by
then it stays a plain DFFHQNx1 off the chains. The gates, the tie cell and
the tie net are marked dont_touch, so that the later stages keep them as
they are. The flip-flop stays free, because the tree
builder stops on a flip-flop that may not be touched. The names are
spare_X_Y_KIND_N for the cells (X column, Y row, KIND the master's stem in
lower case, N the count within the group), spare_X_Y_tie for the tie cell
and spare_X_Y_low for its net. Run r11 named the net as its tie cell, which
the sign-off command's netlist reader refused (run s14), and r12 renamed it.

The floorplan of r12 placed 37 groups of 14 cells, 518 cells in 55.6 um2.
The other 35 grid points fall within 3 um of a macro or, for column 0 of
row 0, in the clock corner. The group positions are tabled in the hand-off
document (Sighnaghi-DDC Hand-off Views, section 7). The clock check counts
the 37 spare flip-flops with a tied clock pin apart from the registers, and
the scan check of r12 found them among the 79 flip-flops off the chains.

16.6 Clock Trees
----------------

The trees are built as in section 12, with the level's four tree settings.
Their reasons come from the first layout r10 and the trials x24 to x29 on
its placement (Routing Runs of the Four-Channel Level, sections 1 to 3),
and are summarized below.

* Sink clusters of up to 40 sinks within 50 um took about one buffer level
  off the gated trees, 8 to 23 ps on every domain (x25).
* The wide trunk rule made the clk_div4 tree 31 ps later routed (x26
  against r10). Its routed arrival lagged the estimate by 60 ps with the rule
  and by 36 ps without, so no trunk takes it.
* At four channels the divided trees set the insertion, and clk_div2 sets
  the common target. clk_core stands 28 ps ahead of it to stay under its
  380 ps ceiling. With that lead alone clk_div4, padded up to the target
  with the old lag, reached 409.6 ps and its pairs with clk_core 50.8 ps
  (x28), so clk_div4 stands 12 ps ahead too.
* The lags from the estimate to the routed arrival, 32, 30 and 45 ps for
  clk_core, clk_div2 and clk_div4, were measured in x28.

The tree stage of r12 set the common target at 386.3 ps routed and padded
clk_core with 4 delay buffers and the bypass tap with 4. The routed trees of
r12 in the functional mode, as ``make check-clocks`` measured them, are
listed below, with the latest sink arrival, the skew within each domain and
the worst skew between crossing pairs.

==========================  ========  ========  ========  ========
Figure (ps)                 SS        TT        FF        Limit
==========================  ========  ========  ========  ========
clk_core insertion          371.2     287.1     246.3     380
clk_div2 insertion          392.1     304.4     259.2     450
clk_div4 insertion          376.7     290.5     244.8     450
clk_core skew               25.6      21.7      26.1      60
clk_div2 skew               13.9      9.4       9.5       60
clk_div4 skew               25.9      20.1      17.4      60
Worst crossing pair skew    34.3      30.0      28.0      60
adc_clk from its registers  -5.3      -3.9      -3.4      30
clk_div4_out from its       +0.2      +0.7      +0.4      30
registers
==========================  ========  ========  ========  ========

In the shift mode the divided trees arrive up to 8.6 ps earlier at SS and
the worst pair reads 25.7 ps. The worst clock-path slew at SS was 92.1 ps.

16.7 Hold ECO and Equivalence
-----------------------------

The hold ECO of section 14 skips every cell marked dont_touch when it looks
for buffers that drive nothing, so the 74 spare buffers stay. On r12 it
started at 9.3 ps of shift-mode hold slack at FF with one other buffer
that drove nothing, routed 351 nets again and ended at 9.8 ps.

``make equivalence`` leaves the spare cells out of the routed netlist as
section 11 describes. On r12 it left out all 518, kept none as logic, and
proved all 41 links (38 units, the top level, the hierarchy and the routed
netlist).

16.8 Scan and Results
---------------------

The level has the 18 chains of section 7. ``make check-scan`` shifted
through every chain of the routed netlist of r14, with the lengths listed
below, 20,916 flip-flops in all.

===========  ========  ============
Chains       Domain    Flops each
===========  ========  ============
0 to 7       clk_core  1,260 to 1,261
8 to 10      clk_div2  1,226 to 1,227
11 to 15     clk_div4  1,198 to 1,199
16, 17       hclk      578, 579
===========  ========  ============

The other results of r12, the layout of release 1.3, are listed below, each
with the check or run that gave it.

==================================  ==============================  ==================
Figure                              r12                             Source
==================================  ==============================  ==================
Setup slack, func, SS               +29.4 ps clk_core, +29.9 ps     ``audit-final``
                                    clk_div2
Hold slack, both modes, FF          +9.8 ps                         ``audit-final``
Crossing groups, worst, func        +86.3 ps setup at SS, +29.7     ``check-crossings``
                                    ps hold at FF
SLVT share                          15.1% of 125,327 cells          ``check-slvt``
Reset alignment, four-state reset   pass, pass                      ``check-reset``,
                                                                    ``check-xprop``
Sign-off verdict                    SIGNOFF PASS, 28 checks         run s15
Setup and hold, worst of modes      +34.4 ps at SS, +9.3 ps at FF   run s15
==================================  ==============================  ==================

Sign-off run s15 judged the final DEF of r12 with the level's configuration
on 4 jobs. It extracts the parasitics afresh, and its setup reads 5.0 ps
more and its hold 0.5 ps less than the routed audit.

17 Engineering Change 1
=======================

Engineering change 1 (Sighnaghi-DDC Engine Specification, section 12) was
built as ``ddc_engine_c4_eco1``, a metal-only ECO on the routed database of
r12. Its RTL and test changes were patches in eco/ that make applied to a
copy of the sources. A scripted stage read r12's database, found the
registers by their RTL names and the nets of the ID patch by function,
reconnected pins and spare cells of section 16.5 by metal with no cell added,
removed, moved or resized, and ran the detailed router on the nets whose
pins had changed. Its run e2 rerouted 21 nets with no router, slew or
capacitance violation and changed V1 and M2 to M7 (Engineering Change 1 on
Layout r12).

The ECO build is not made any more and does not run in CI, and ``LEVEL``
does not take ``ddc_engine_c4_eco1``. Its patches and scripts stay in eco/
beside its make include eco/eco.mk, and they run at commit f1842a5, where the
include is mk/eco.mk. On the four-channel layout r14 its net query found no
net of the read-accept path (``eco1_query: no net carries read_accept``),
because synthesis draws that logic anew. A metal-only change of r12's masks
cannot carry the repair of the frame port and the dividers either.
``ddc_engine_c4_lp`` carries engineering change 1 in its RTL in r12's slot
(section 18), and it still applies the test patch eco/eco1_test.patch to its
copy of the bench.

18 Power-Recovered Level
========================

18.1 Build
----------

The level of the specification's section 13 is built as
``ddc_engine_c4_lp``, a derived level of ``ddc_engine_c4``. Every make
target takes it as ``LEVEL=ddc_engine_c4_lp``. Its top module and
constraints are those of ``ddc_engine_c4``, and its settings file,
flow/ddc_engine_c4_lp.mk, reads the common settings and the four-channel
level's before its own. The steps that differ from ``ddc_engine_c4`` are
listed below.

===========================  ================================================  ==================================
Step                         What it does                                      Files
===========================  ================================================  ==================================
``make source``              copies rtl, tb, model, tests and checks into      rtl/c4_lp, eco/eco1_test.patch,
                             build/ddc_engine_c4_lp/src, puts the level's      mk/derived.mk
                             units of rtl/c4_lp in place of the released
                             ones and applies the test patch of
                             engineering change 1
``make synth``               synthesizes the level's copy of the RTL           tools/synth.tcl
``make floorplan``           brings ``ddc_engine_c4`` up to date in its own    mk/derived.mk
                             make first, since sign-off freezes the level
                             against its final DEF
place, scan stitch           cuts each chain from one clock branch             flow/scan_stitch.tcl
                             (DDC_SCAN_ORDER = branch)
place, before legalization   takes every buffer and inverter that the          flow/place_repair_regions.tcl,
                             resizer added out of its unit region and moves    flow/place_repair.tcl
                             it to the centre of the other pins on its nets,
                             before the setup repair of section 8 and again
                             after it
clock tree, before           moves each memory clock gate beside its pin       flow/cts/memory_gates.tcl
                             and takes it off its channel gate's net, moves
                             every other clock gate to the centre of its
                             loads, builds the trees without the memory
                             gates, then gives each channel's gates one root
                             buffer, drives each memory pin from its ICGx3
                             and pads the root until the pins stand 25 ps
                             ahead of the channel's flip-flops
clock tree, after            reorders each scan chain by clock leaf, then      flow/cts/scan_reorder.tcl,
                             the repair of section 12                          flow/cts_timing.tcl
routed, before the hold ECO  slew repair on the extracted wires with the       flow/vt_recovery.tcl
                             scan controls' case analysis lifted, then the
                             threshold rounds
===========================  ================================================  ==================================

The level places its pins from the pin record of ``ddc_engine_c4``, which
holds r12's pins (section 5). Sign-off freezes the level's ports, pins, pin
order and outline against the final DEF of ``ddc_engine_c4``, so that level
is built first.

A buffer that the resizer adds on the net of a region member joins the
member's region, and placement then puts it in that region however far its
other pins stand. In layout l10 a buffer on u_clkgen.dividers_running
joined the clock generator's corner region with its driver, while the net's
input came from x = 164 um and its loads stood at x = 233 um. The net ran out
to the corner and back through about 650 ps of buffers, set the placement
audit at -497.9 ps and, in sign-off run s25, missed setup at SS by 8.8 ps
at the scan input of u_clkgen.dividers_started. The level's hook before
legalization, flow/place_repair_regions.tcl, therefore takes every buffer
or inverter that the resizer added out of its region and moves it to the
centre of the other pins on its nets, once before the setup repair of
section 8 and once after it, and the step's own placer legalizes them. In
layout l11 the hook moved 78 buffers, legalization's largest move fell from
192.3 um (l10) to 20.8 um, and the placement audit reads +23.6 ps at SS.

The placer sets each channel's clock gates among their flip-flops and the
memory clock gates that hang on their outputs. Once the memory gates stand at
their pins and have left the channel gates' nets, a channel gate left in its
place drives a tree that runs out to it and back. In layout l9 the four
channels' clk_div4 gates stood at x = 247 um, up to 120 um east of most of
their flip-flops, and clk_div4 left the tree builder at 380.8 ps (estimate)
against 330.9 ps in l10, which moves them to the centre of their loads. The
common target followed clk_div4, and clk_core, padded up to it, reached
420.6 ps at SS against its ceiling of 380 ps (section 18.3). The tree stage
legalizes the moved gates.

18.2 Threshold Recovery
-----------------------

The stage reads the routed database with the slow corner's libraries of
all three thresholds and the functional constraints, and extracts its own
parasitics. The slew repair runs first with a 10% margin, and the nets of
new or resized cells are routed again by the incremental global route and
the detailed router, as in the hold ECO. Each round then times every cell
outside the clock network, the divider paths and the scan control trees,
and moves the cells whose worst setup slack exceeds the round's floor one
threshold up, most slack first, in batches of 400. A batch that takes the
worst setup slack below 15 ps goes back and is tried again in halves down
to 12 cells. A cell whose output edge then exceeds 200 ps at SS goes back
too. The cells keep their footprints, so no wire changes in the rounds.

18.3 Runs
---------

The trials of the level were built in build folders of their own, each from
the committed state of its step, and judged by the sign-off command's
slack, electrical, power and clocks checks (``--only``). They are listed
below, with the power on the workload at TT and the hold buffers of the
final layout. Layouts l9 to l11 are of the repaired RTL (Frame Port and
Divider Repair, Release 1.4, section 3) and were judged by the routed audit
in the functional mode, by the placement audit and by ``make check-clocks``,
so the power of l9 and l10 and their hold buffers are not given. The power
of l11 is that of its sign-off run s27, and its hold buffers are the
instances named hold* in its final DEF. l10 was built on l9's placement from
the clock trees on, and l11 was placed anew from the same synthesis.

=====  ==============================================  ========  =========  ==========================================
Run    Change                                          Power mW  Hold bufs  Result
=====  ==============================================  ========  =========  ==========================================
l1     memory clock gates (ICGx1) as sinks of the      141.14    6,412      all four checks pass, memory pins 35 to 45
       channel's tree; pins from r12                                        ps behind the flip-flops
l2     gates on a tree of their own, 25 ps ahead;      140.33    4,118      27 scan-enable pins at 332 ps slew at SS
       scan chains cut by clock branch                                      against 320 ps
l3     scan chains reordered by clock leaf             140.42    2,392      as l2, 35 pins
l4     threshold recovery, clock cells not yet kept    138.37    2,462      setup -24.5 ps at SS from the reset into
                                                                            the memory gates' enable, clk_div2 at 443
                                                                            ps
l5     reset out of the memory gates' enable; clock    138.09    2,704      94 scan-enable pins over 320 ps
       nets kept; slew repair on the extracted wires
l6     case analysis lifted for that slew repair       138.09    2,704      all four checks pass
l7     registers in the threshold recovery             137.57    2,704      all four checks pass
l8     divider paths kept as well                      137.57    2,704      final DEF equal to l7's byte for byte
l9     repaired RTL, pins from the pin record (flow                         setup +15.0 ps at SS, hold +6.1 ps at FF,
       dd08270)                                                             clk_core 420.6 ps at SS against 380 ps
l10    other clock gates at the centre of their loads                       setup +15.0 ps at SS, hold +8.2 ps at FF,
       (flow 51b3510)                                                       clk_core 363.4 ps, clk_div2 390.1 ps and
                                                                            clk_div4 384.0 ps at SS
l11    resizer's buffers out of the unit regions,      136.60    2,361      placement audit +23.6 ps at SS, setup
       placed anew (flow 2cd7b1d)                                           +15.1 ps at SS, hold +5.1 ps at FF,
                                                                            clk_core 360.9 ps, clk_div2 396.3 ps and
                                                                            clk_div4 378.3 ps at SS, skew 49.9 ps in a
                                                                            domain and 51.8 ps at crossing pairs
=====  ==============================================  ========  =========  ==========================================

Run l8 is the layout of release 1.3, and ``make final
LEVEL=ddc_engine_c4_lp`` rebuilt it in the level's own folder with the same
final DEF, byte for byte. Its sign-off and the figures by part stand in the
run record of the level (Power Runs of the Four-Channel Level). l11 is the
current layout of the level, and its placement audit passes (section 10).
Sign-off run s27 of l11 (``--record``) gave SIGNOFF PASS with 29 checks
passed, setup +3.9 ps at SS and hold +8.0 ps at FF, and 136.60 mW on the
workload at TT.
