.. ============================================================================
.. handoff.rst
.. Hand-off views of the routed ddc_engine partition
.. ============================================================================

===============================
Sighnaghi-DDC Hand-off Views
===============================

1 Views
=======

``ddc_engine`` is handed to the SoC as a hardened partition of 280.8 by
140.4 um. ``make views`` writes its views from the routed layout into
build/ddc_engine/views/, and ``make check-views`` checks them. The target
reads the final DEF, netlist, SPEF and GDS of the layout flow, copies them
into views/input/ and works on that copy, so no layout stage is run. The
views are written again whenever the final files change.

The table lists the files handed over. Sizes are those of the routed layout
of run r7 (flow of commit 22c1b6b), which the figures in section 3 were
taken from, with 204,970 placed cells.

=========================  ===============================================  ========
File                       Content                                          Size
=========================  ===============================================  ========
ddc_engine.lef             abstract: die size, pins on their layers, every  42 kB
                           layer up to M7 blocked over the die
ddc_engine_ss.lib          timing view at SS, 0.63 V, 100 C                 666 kB
ddc_engine_tt.lib          timing view at TT, 0.70 V, 25 C                  669 kB
ddc_engine_ff.lib          timing view at FF, 0.77 V, 0 C                   664 kB
ddc_engine.v               routed netlist without fill, decap and tap       24 MB
                           cells (91,524 cells)
ddc_engine.physical.v      routed netlist with every placed cell and the    35 MB
                           supply connections (204,970 cells)
ddc_engine.spef            parasitics of the routed layout                  94 MB
ddc_engine.gds             the routed partition from the final stage        125 MB
ddc_engine.func.sdc        functional constraints, written out against      2.7 MB
                           the routed clock trees
ddc_engine.shift.sdc       scan shift constraints, likewise                 2.7 MB
=========================  ===============================================  ========

The routed database itself is the final DEF,
build/ddc_engine/final/ddc_engine.final.def, which the sign-off command
reads, with the layout tool's own database 6_final.odb among the flow's
results. ``make final`` builds both from the committed files. The
constraints of both modes as written by the project are
constraints/ddc_engine.func.sdc and constraints/ddc_engine.shift.sdc, which
read constraints/ddc_engine.common.sdc, and the crossing table of the three
synchronous clocks is runs/crossings_r7.rst.

2 How the Views Are Written
===========================

Each Liberty view is written in a session of its own, which reads the kit's
cell libraries of that corner alone (R, L and SL flavours), the memories'
typical libraries, the final DEF with the kit's LEFs, and the SPEF. With
one corner loaded, no figure of another corner can reach a view, such as
the slow clock latency in a fast view, which would hide hold misses at the
SoC. In a trial session with SS and FF loaded together, the FF model written
for the fast corner came out identical to the one written alone, apart from
the merged clk_div4_out arcs. The sessions stay separate all the same, so
that the views do not depend on that.

The SPEF is the one extraction of the final stage, made with the platform's
OpenRCX rules at their single process corner (model index 0). The same
parasitics therefore stand in all three views, and only the cells change
between corners.

The sessions read the functional mode from its own constraint file, which
sources the func constraints with set_driving_cell made a no-op. The
clocks are propagated through the routed trees, and the clock and data
inputs see an ideal edge, so that the SoC's own drivers are counted once.
With the writer's present version an SS view written with the driving
cells came out identical to one without them, and the constraint file
keeps them out regardless.

The model writer gives clk_div4_out no arc, because that port is reached
from clk_core only through the divider register, which it treats as the
source of clk_div4. Each session therefore writes a second model with
clk_div4 removed and clk_div4_out given an output delay on clk_core. The
divider register then launches the forwarded clock as data, and the
clock-to-output arcs of that port are merged into the view, with their table
templates renamed. The written constraints declare clk_div4_out as the
forwarded clk_div4, itself clk_core divided by four, and the SoC declares
that again on the partition's pin.

The abstract is written once. Every routing layer that the partition uses
(M1 to M7) is blocked over the whole die, so the SoC reaches the pins at the
edge and routes across the partition only on M8 and M9. The supply pins VDD
and VSS are the M7 stripes of the power grid, 15 of each.

The logical netlist leaves out the fill, decap and tap cells, which the LEF
marks as spacers and well taps. The physical netlist keeps them and writes
the supply connections, for the SoC's layout check.

Each mode's constraints are read at the slow corner on the routed layout and
written out flat. The port budgets then name their reference registers, and
the files no longer source the clock arrival procedures that the project's
constraints read.

3 Figures
=========

The table gives the views' figures on a few named ports. Delays are read
from the late tables at a 20 ps clock edge and a 5 fF load, so they include
the partition's clock insertion. A negative setup lets data arrive after the
clock edge at the pin. The memories have a typical view only, which every
corner reads with a derate of 10%, so every figure on a path through a
memory is an estimate.

==============  ===========================  ======  =======  ======
Port            Figure (ps)                  SS      TT       FF
==============  ===========================  ======  =======  ======
adc_i[0]        setup to clk_core            -176.5  -142.5   -125.1
adc_i[0]        hold to clk_core             252.6   196.1    168.7
frame_ready     setup to clk_core            461.5   283.5    189.3
frame_ready     hold to clk_core             193.3   159.6    142.6
ahb_hwdata[0]   setup to hclk                402.2   262.0    184.9
ahb_hwdata[0]   hold to hclk                 21.4    32.8     39.1
dac_i[0]        clk_core to output           480.6   349.4    276.9
frame_data[0]   clk_core to output           616.3   441.1    343.9
clk_div4_out    clk_core to output           358.7   273.8    227.0
adc_clk         clk_core to output           354.2   264.6    215.9
ahb_hrdata[0]   hclk to output               313.1   221.8    171.0
==============  ===========================  ======  =======  ======

The clock figures of each view are given below. Insertion is the clock
tree path of the view's tables at a 20 ps clock edge, the later of rise and
fall for the late path and the earlier for the early one, and the minimum
period is the one that the view states for the partition's own paths.

==========================  =======  =======  =======
Figure (ps)                 SS       TT       FF
==========================  =======  =======  =======
clk_core insertion, late    392.6    298.2    249.0
clk_core insertion, early   16.1     12.8     10.7
hclk insertion, late        174.5    138.1    119.0
clk_core minimum period     706.4    523.5    426.9
hclk minimum period         899.7    656.1    518.8
==========================  =======  =======  =======

The early clk_core insertion is the path to the divider registers beside
the clock pin, and the late one is that to the latest register of the
trees.

On this layout the sessions read a worst setup slack of +7.6 ps at SS and
a worst hold slack of +3.9 ps at FF, on the views' own constraints with
ideal edges at the ports. The SS view's clk_core period of 706.4 ps lies
7.6 ps inside the 714 ps clock. Every figure of this document is taken on
the views of run r7, written with the scripts of commit 22c1b6b, and
``make check-views`` passed on them again at commit 372c829.

4 Checks
========

``make check-views`` reads the DEF, the LEF, both netlists, the written
functional constraints and the three views, and judges the following.

* The LEF's SIZE equals the DEF's die, and every DEF port is a LEF pin with
  the same direction, layers and shapes, with no pin beyond them.
* The physical netlist holds the DEF's cells master by master, and the
  logical netlist the same cells without fill, decap and taps.
* In each view, every DEF port is a pin with the DEF's direction, and the
  supplies are pg_pins.
* In each view, every input with an input delay has setup and hold arcs
  against the clock port behind its clock (clk_core for clk_div4 ports), and
  every output with an output delay, and every forwarded clock, has an arc
  from that clock port.
* Every clock-to-output table of every output, rise and fall, early and
  late, is smaller at FF than at TT and smaller at TT than at SS.
* OpenSTA reads each view into a top that holds one partition instance,
  links it without errors, and traces a divide-by-4 clock declared on the
  instance's clk_div4_out pin back to clk_core with a latency above zero.

An input that no cell reads has no arcs and is reported instead of judged.
That holds for ahb_htrans[0], which the AHB slave does not decode.

The results on the views of section 1 are summarized in the table below.

=====================================================  ======
Check                                                  Result
=====================================================  ======
LEF size against the die                               pass
263 DEF ports against the LEF pins                     pass
physical netlist, 204,970 cells                        pass
logical netlist, 91,524 cells                          pass
ports and directions, each view                        pass
102 clocked inputs with setup and hold, each view      pass
152 clocked outputs with clock-to-output, each view    pass
corner order on 620 tables of 152 outputs              pass
top link and frame clock latency, each view            pass
=====================================================  ======

``make check-views-bad`` shows the check refusing two broken inputs, and
passes only if the check ends with its failing verdict on each. A copy of the
SS view without dac_i[3] failed the port check of the slow view and its
clock-to-output check (dac_i[3] has no arc from clk_core). The FF view given
as the slow one and the SS view as the fast one failed the corner order on all
620 tables. The first was the early rise of adc_clk, 317.6 ps in the view
given as fast against 201.3 ps in the one given as slow. Both runs were
repeated on the views of run r7. Two more copies were checked once by hand. A
LEF with adc_clk moved to M5 and a taller SIZE failed the size and pin checks,
and an SS view without the merged clk_div4_out arcs failed the clock-to-output
check and the top link.

4.1 Integration Timing
----------------------

``make check-integration`` times the ports of each view as the SoC sees them.
A test top holds the partition as instance ENGINE, with every pin wired to a
top port, and reads the LEF and the Liberty view of one corner, in a session
of its own per corner. clk_core and hclk are declared on the top ports, and
the other clocks and the budgets are listed in the table below.

=============  =========================================  ====================
Ports          Clock of the budget                        Input and output
                                                          delay
=============  =========================================  ====================
adc_*, dac_*   adc_clk, clk_core forwarded on             290 ps
               ENGINE/adc_clk
frame_*        FRAME_CLOCK, clk_core divided by 4 on      1.3 ns, with the
               ENGINE/clk_div4_out                        lines of section 5
ahb_*          hclk with the view's hclk insertion        2.0 ns
=============  =========================================  ====================

Every minimum delay is zero. The inputs are driven by BUFx2_ASAP7_75t_R of the
view's corner, and the loads are those of the Sighnaghi-DDC Engine
Integration, section 3. The setup uncertainties are the partition's, with 86 ps
between clk_core and FRAME_CLOCK, and hclk is asynchronous to the others.
hclk is not forwarded, so the AHB budgets count from a copy of hclk whose
source latency is the insertion given by the view's clock tree arcs. In a
trial session with the AHB budgets on hclk at the pin, the AHB inputs failed
hold by 74.6 ps at SS, 67.2 ps at TT and 66.3 ps at FF, so the SoC must
balance its hclk against that insertion or hold the AHB inputs that much
longer. The check fails on a negative slack, on a port without a setup or a
hold path, on a missing view and on any error or warning of the timer.
ahb_htrans[0] has no arcs and is left out, and the reset, scan and clock
ports are not timed.

The worst slacks of each port group are given in the table below, run on the
views of run r7, working tree on top of 98325d2. The hclk insertion read from
the views was 142.7 to 178.5 ps at SS, 111.4 to 139.1 ps at TT and 94.3 to
119.0 ps at FF.

==============  =====  ======  ======  ======  ======  ======  ======
Port group      Ports  Setup   Setup   Setup   Hold    Hold    Hold
                       SS      TT      FF      SS      TT      FF
==============  =====  ======  ======  ======  ======  ======  ======
ADC inputs      32     184.9   258.6   298.6   56.4    37.4    22.6
DAC outputs     32     237.3   294.7   326.2   106.2   69.5    48.2
frame inputs    1      628.9   891.2   1034.0  152.2   101.5   72.5
frame outputs   66     936.3   1125.3  1230.1  156.1   104.7   75.9
AHB inputs      51     860.6   1193.6  1381.2  68.2    44.2    28.0
AHB outputs     34     1519.7  1636.3  1702.8  137.8   92.5    65.9
==============  =====  ======  ======  ======  ======  ======  ======

``make check-integration-bad`` runs the same sessions without the multicycle
lines, and passes only if the check then fails on the frame ports. On the
views of run r7 frame_ready and the frame outputs failed setup at every
corner, with the figures of section 5, and every other group passed.

5 Limits
========

* The parasitics are one extraction at one process corner. The views carry
  no RC corners, so the SS view is optimistic and the FF view pessimistic by
  whatever wire variation the SoC's sign-off assumes.
* The memories have typical timing only. Their paths carry the constraints'
  10% derate at every corner, so the SS and FF figures of those paths are
  estimates.
* The model writer leaves out exceptions that end with -to. The reset inputs
  therefore get single-cycle setup and hold arcs, rst_core_n against
  clk_core and hclk and hresetn against hclk. They are tighter than the
  partition's own bound of 1.0 ns without clock latency.
* scan_mode and scan_en are held by case analysis in the functional mode and
  have no arcs. There is no view of the shift mode. The shift constraints
  are handed over for the SoC's own test timing.
* The frame ports are registered on clk_div4 inside the partition, but
  their arcs are related to clk_core, the only clock pin. At the SoC they
  then look like single-cycle clk_core paths, so the SoC times them with a
  multicycle of four clk_core cycles, and three for hold, as in the lines
  below::

      set_multicycle_path -setup -start 4 -from [get_clocks clk_core] \
          -to [get_clocks FRAME_CLOCK] -through [get_pins ENGINE/frame_*]
      set_multicycle_path -hold -start 3 -from [get_clocks clk_core] \
          -to [get_clocks FRAME_CLOCK] -through [get_pins ENGINE/frame_*]
      set_multicycle_path -setup -end 4 -from [get_clocks FRAME_CLOCK] \
          -to [get_clocks clk_core] -through [get_pins ENGINE/frame_ready]
      set_multicycle_path -hold -end 3 -from [get_clocks FRAME_CLOCK] \
          -to [get_clocks clk_core] -through [get_pins ENGINE/frame_ready]

  FRAME_CLOCK is the SoC's divide-by-4 clock on the partition's
  clk_div4_out pin and ENGINE the partition's instance. The four cycles
  follow from the clock relation of the specification (Sighnaghi-DDC Engine
  Specification, section 2.3): every rising edge of clk_div4 falls on a
  rising edge of clk_core, one in four, and the frame registers launch and
  capture on clk_div4 alone. ``make check-integration`` applies these lines
  with 1.3 ns of input and output delay on FRAME_CLOCK (section 4.1). Run on
  the views of run r7, working tree on top of 98325d2, it gave frame_ready
  628.9 ps of setup slack at SS and the frame outputs 936.3 ps, with hold
  slacks of 152.2 and 156.1 ps. Without the lines frame_ready failed setup
  by 1,513.1, 1,250.8 and 1,108.0 ps at SS, TT and FF, and the frame outputs
  by 1,205.7, 1,016.7 and 911.9 ps.

  The views could carry the divided clock instead. Copies of the r7 views
  whose frame-port arcs were related to clk_div4_out, each shifted by that
  pin's delay at a 20 ps edge and a 10 fF load, passed the same check at
  every corner without the multicycle lines, with frame slacks within a few
  tens of ps of those above. The views keep the clk_core arcs and the lines,
  because an arc related to an output pin is not standard Liberty (OpenSTA
  warns once per arc, 134 a view) and the shifted arcs hold only at the load
  on clk_div4_out that they assume.
* The writer puts early times into the timing groups that hold an sdf_cond
  and late times into those without one. A timer that ignores sdf_cond sees
  two arcs between the same pins, and must be confirmed to take the late
  group for setup and the early one for hold. Only OpenSTA has read the
  views here.
* The abstract holds no antenna data. Its signal pins are the pin placer's
  small shapes at the die edge (84 by 24 nm on M4, for example), which the
  SoC must reach on their own tracks.
* The views hold no power figures.
