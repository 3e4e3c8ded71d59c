.. ============================================================================
.. handoff.rst
.. Hand-off views of the routed engine partitions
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
views are written again whenever the final files change, and ``make
signoff`` writes and checks them after the sign-off command. The four-channel
level ``ddc_engine_c4`` is handed over in the same way from
build/ddc_engine_c4 (``make views LEVEL=ddc_engine_c4``), and its views are
given in section 6. The power-recovered level ``ddc_engine_c4_lp`` follows in
section 9.

The table lists the files handed over. Sizes are those of the views of
layout r13, the routed layout of the flow of commit dd08270 (final DEF
SHA-256 9a743c1f), written by the own checks of sign-off run s23 with the
scripts of commit 2171eff. The layout holds 209,122 placed cells. r13
places the pins of r9 from the pin record flow/pins/ddc_engine.pins.def, so
the outline and the pins of the abstract are those of r9.

=========================  ===============================================  ========
File                       Content                                          Size
=========================  ===============================================  ========
ddc_engine.lef             abstract: die size, pins on their layers, every  42 kB
                           layer up to M7 blocked over the die
ddc_engine_ss.lib          timing view at SS, 0.63 V, 100 C                 660 kB
ddc_engine_tt.lib          timing view at TT, 0.70 V, 25 C                  663 kB
ddc_engine_ff.lib          timing view at FF, 0.77 V, 0 C                   662 kB
ddc_engine.v               routed netlist without fill, decap and tap       24 MB
                           cells (92,088 cells)
ddc_engine.physical.v      routed netlist with every placed cell and the    35 MB
                           supply connections (209,122 cells)
ddc_engine.spef            parasitics of the routed layout                  97 MB
ddc_engine.gds             the routed partition from the final stage        127 MB
ddc_engine.func.sdc        functional constraints, written out against      2.8 MB
                           the routed clock trees
ddc_engine.shift.sdc       scan shift constraints, likewise                 2.8 MB
=========================  ===============================================  ========

The routed database itself is the final DEF,
build/ddc_engine/final/ddc_engine.final.def, which the sign-off command
reads, with the layout tool's own database 6_final.odb among the flow's
results. ``make final`` builds both from the committed files. The
constraints of both modes as written by the project are
constraints/ddc_engine.func.sdc and constraints/ddc_engine.shift.sdc, which
read constraints/ddc_engine.common.sdc. The crossing table of the three
synchronous clocks is runs/crossings_ddc_engine.rst, as ``make
check-crossings`` writes it on r13. It lists 182 endpoint groups in the
functional mode, the worst with +73.8 ps of setup slack at SS and +24.1 ps
of hold slack at FF.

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
and VSS are the M7 stripes of the power grid, 14 of each at ``ddc_engine``
and 16 at ``ddc_engine_c4``.

The logical netlist leaves out the fill, decap and tap cells, which the LEF
marks as spacers and well taps. The physical netlist keeps them and writes
the supply connections, for the SoC's layout check.

Each mode's constraints are read at the slow corner on the routed layout and
written out flat. The port budgets then name their reference registers, and
the files no longer source the clock arrival procedures that the project's
constraints read.

3 Figures
=========

The table gives the figures of the r13 views on a few named ports, as
``make check-views`` printed them in run s23
(build/ddc_engine/check-views.log). Delays are read from the late tables at
a 20 ps clock edge and a 5 fF load, so they include the partition's clock
insertion. A negative setup lets data arrive after the clock edge at the
pin. The memories have a typical view only, which every corner reads with a
derate of 10%, so every figure on a path through a memory is an estimate.

==============  ===========================  ======  =======  ======
Port            Figure (ps)                  SS      TT       FF
==============  ===========================  ======  =======  ======
adc_i[0]        setup to clk_core            -149.6  -132.2   -121.0
adc_i[0]        hold to clk_core             231.3   188.5    168.0
frame_ready     setup to clk_core            288.4   175.1    112.4
frame_ready     hold to clk_core             222.3   182.3    163.2
ahb_hwdata[0]   setup to hclk                392.2   255.5    176.2
ahb_hwdata[0]   hold to hclk                 31.4    37.1     43.3
dac_i[0]        clk_core to output           485.9   359.9    289.9
frame_data[0]   clk_core to output           645.9   457.0    353.2
clk_div4_out    clk_core to output           382.2   294.4    246.8
adc_clk         clk_core to output           366.7   276.6    227.7
ahb_hrdata[0]   hclk to output               323.4   228.0    176.0
==============  ===========================  ======  =======  ======

The clock figures of each r13 view are given below. Insertion is the clock
tree path of the view's tables at a 20 ps clock edge, the later of rise and
fall for the late path and the earlier for the early one, and the minimum
period is the one that the view states for the partition's own paths. No
make target prints these figures. They were read from the clock pins of the
r13 views with the table reader of the views check
(checks/views/check_views.py), at the same evaluation point.

==========================  =======  =======  =======
Figure (ps)                 SS       TT       FF
==========================  =======  =======  =======
clk_core insertion, late    402.7    315.8    270.1
clk_core insertion, early   17.1     13.7     11.5
hclk insertion, late        148.6    115.4    98.3
clk_core minimum period     686.0    498.2    400.1
hclk minimum period         946.7    684.9    542.8
==========================  =======  =======  =======

The early clk_core insertion is the path to the divider registers beside
the clock pin, and the late one is that to the latest register of the
trees.

The SS view's clk_core period of 686.0 ps lies 28.0 ps inside the 714 ps
clock, which equals the worst setup slack of the routed audit of r13
(Sighnaghi-DDC Implementation Flow, section 10).

The worst paths behind these figures were reported on the views of run r9 by
separate SS and FF sessions on the same files and constraints, which no make
target repeats, and they were not reported again on the r13 views. On r9 the
sessions read a worst setup slack of +22.2 ps at SS, on the views' own
constraints with ideal edges at the ports, on a clk_core register path from
the ADC broadcast register u_conv.adc_bcast_q[2] into channel 0's mixer
CORDIC (fold_x[15]). The worst hold slacks read on r9 were -13.4 ps at SS,
-8.9 ps at TT and -5.9 ps at FF. At SS and FF they lay on the inputs
adc_i[4] and adc_q[8], and at SS also on scan_in[13] (-1.5 ps), where the
budget's zero minimum delay is timed from an ideal edge without the SoC's
driver. Every register-to-register path met hold, the worst by +26.5 ps at
SS and +9.8 ps at FF. With the SoC's drivers and the forwarded adc_clk, the
ADC inputs of r13 meet hold at every corner (section 4.1).

The figures of sections 1, 3, 4 and 4.1 are taken on the views of r13,
written in run s23 with the scripts of commit 2171eff, and ``make
check-views`` and ``make check-integration`` passed on them. The trials of
section 2, the broken copies of section 4, the trial of section 4.1 with the
AHB budgets at the hclk pin and the shifted-arc copies of section 5 were made
on the views of r9 or earlier and were not repeated on r13.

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

The results on the r13 views of section 1, in run s23 with the scripts of
commit 2171eff, are summarized in the table below.

=====================================================  ======
Check                                                  Result
=====================================================  ======
LEF size against the die, 280.8 by 140.4 um            pass
263 DEF ports against the LEF pins                     pass
physical netlist, 209,122 cells                        pass
logical netlist, 92,088 cells                          pass
ports and directions, each view                        pass
102 clocked inputs with setup and hold, each view      pass
152 clocked outputs with clock-to-output, each view    pass
corner order on 620 tables of 152 outputs              pass
top link and frame clock latency (333.8, 259.7 and     pass
219.9 ps at SS, TT and FF)
=====================================================  ======

``make check-views-bad`` shows the check refusing two broken inputs, and
passes only if the check ends with its failing verdict on each. A copy of the
SS view without dac_i[3] failed the port check of the slow view and its
clock-to-output check (dac_i[3] has no arc from clk_core). The FF view given
as the slow one and the SS view as the fast one failed the corner order on all
620 tables. The first was the early rise of adc_clk, 326.4 ps in the view
given as fast against 220.0 ps in the one given as slow. Both runs were made
on a copy of the views of run r9 at commit 2aca7f0, and the target passed.
Two more copies of the r9 views were checked by hand with the same script.
A LEF with adc_clk on M5 and a SIZE of 280.8 by 140.94 um failed the size and
pin checks, and an SS view without the merged clk_div4_out arcs failed the
clock-to-output check and the top link of the slow view. ``make
check-views-bad`` was not run on the r13 views.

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
Integration, section 4. The setup uncertainties are the partition's, with 86 ps
between clk_core and FRAME_CLOCK, and hclk is asynchronous to the others.
hclk is not forwarded, so the AHB budgets count from a copy of hclk whose
source latency is the insertion given by the view's clock tree arcs. In a
trial session on the r9 views with the AHB budgets on hclk at the pin, the
AHB inputs failed hold by 80.5 ps at SS, 71.6 ps at TT and 68.1 ps at FF, so
the SoC must balance its hclk against that insertion or hold the AHB inputs
that much longer. No make target runs that trial, and it was not repeated on
the r13 views. The check fails on a negative slack, on a port without a
setup or a hold path, on a missing view and on any error or warning of the
timer. ahb_htrans[0] has no arcs and is left out, and the reset, scan and
clock ports are not timed.

The worst slacks of each port group are given in the table below, run on the
views of r13 in run s23 with the scripts of commit 2171eff, as
build/ddc_engine/integration/verdict.log gives them. The hclk insertion read
from the views was 127.0 to 157.8 ps at SS, 98.0 to 119.8 ps at TT and 82.8
to 100.7 ps at FF.

==============  =====  ======  ======  ======  ======  ======  ======
Port group      Ports  Setup   Setup   Setup   Hold    Hold    Hold
                       SS      TT      FF      SS      TT      FF
==============  =====  ======  ======  ======  ======  ======  ======
ADC inputs      32     171.8   250.9   291.2   79.2    46.4    26.5
DAC outputs     32     154.1   240.1   286.3   127.9   89.3    66.7
frame inputs    1      767.9   982.3   1100.5  155.6   105.6   74.5
frame outputs   66     941.2   1120.8  1218.4  185.8   127.4   92.6
AHB inputs      51     938.6   1253.9  1432.1  46.2    27.2    15.3
AHB outputs     34     1603.9  1702.1  1756.9  129.2   84.2    57.7
==============  =====  ======  ======  ======  ======  ======  ======

``make check-integration-bad`` runs the same sessions without the multicycle
lines, and passes only if the check then fails on the frame ports. On a
copy of the views of run r9 at commit 2aca7f0 frame_ready and the frame
outputs failed setup at every corner, with the figures of section 5, every
other group passed, and the target passed. It was not run on the r13 views.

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
  the views of r13 in run s23, it gave frame_ready 767.9 ps of setup slack
  at SS and the frame outputs 941.2 ps, with hold slacks of 155.6 and
  185.8 ps at SS. Without the lines, on a copy of the r9 views, frame_ready
  failed setup by 1,330.0, 1,126.2 and 1,012.7 ps at SS, TT and FF, and the
  frame outputs by 1,176.4, 998.4 and 899.0 ps.

  The views could carry the divided clock instead. Copies of the r7 views
  whose frame-port arcs were related to clk_div4_out, each shifted by that
  pin's delay at a 20 ps edge and a 10 fF load, passed the same check at
  every corner without the multicycle lines, with frame slacks within a few
  tens of ps of those that the r7 views gave with the lines. The views keep
  the clk_core arcs and the lines, because an arc related to an output pin is
  not standard Liberty (OpenSTA warns once per arc, 134 a view of r7) and the
  shifted arcs hold only at the load on clk_div4_out that they assume.
* The writer puts early times into the timing groups that hold an sdf_cond
  and late times into those without one. A timer that ignores sdf_cond sees
  two arcs between the same pins, and must be confirmed to take the late
  group for setup and the early one for hold. Only OpenSTA has read the
  views here.
* The abstract holds no antenna data. Its signal pins are small shapes at
  the die edge (84 by 24 nm on M4, for example), as the pin record of the
  level places them, which the SoC must reach on their own tracks.
* The views hold no power figures.

6 Views of ddc_engine_c4
========================

6.1 Files
---------

``ddc_engine_c4`` is handed to the SoC as a hardened partition of 319.68 by
159.84 um with the ports, pin sides, clocks and budgets of ``ddc_engine``
(Sighnaghi-DDC Engine Specification, section 11). ``make views
LEVEL=ddc_engine_c4`` writes its views into build/ddc_engine_c4/views/ by
the scripts of section 2, and ``make check-views LEVEL=ddc_engine_c4``
checks them as section 4 describes. The views were written from the routed
layout r14 (flow of commit dd08270, final DEF SHA-256 c0bfddb2) by the own
checks of sign-off run s24, with the scripts of commit e8d4378. r14 places
the pins of r12 from the pin record flow/pins/ddc_engine_c4.pins.def, and
``make check-pins LEVEL=ddc_engine_c4`` passed on its final DEF in run s24.
The files and their sizes on disk are listed below.

===========================  ===============================================  ========
File                         Content                                          Size
===========================  ===============================================  ========
ddc_engine_c4.lef            abstract: die size, pins on their layers, every  43 kB
                             layer up to M7 blocked over the die
ddc_engine_c4_ss.lib         timing view at SS, 0.63 V, 100 C                 671 kB
ddc_engine_c4_tt.lib         timing view at TT, 0.70 V, 25 C                  674 kB
ddc_engine_c4_ff.lib         timing view at FF, 0.77 V, 0 C                   672 kB
ddc_engine_c4.v              routed netlist without fill, decap and tap       33 MB
                             cells (124,942 cells)
ddc_engine_c4.physical.v     routed netlist with every placed cell and the    46 MB
                             supply connections (277,541 cells)
ddc_engine_c4.spef           parasitics of the routed layout                  135 MB
ddc_engine_c4.gds            the routed partition from the final stage        167 MB
ddc_engine_c4.func.sdc       functional constraints, written out against      3.6 MB
                             the routed clock trees
ddc_engine_c4.shift.sdc      scan shift constraints, likewise                 3.6 MB
===========================  ===============================================  ========

The routed database is build/ddc_engine_c4/final/ddc_engine_c4.final.def.
The level's constraints, constraints/ddc_engine_c4.func.sdc and
constraints/ddc_engine_c4.shift.sdc, source those of ``ddc_engine``. The
crossing table is runs/crossings_ddc_engine_c4.rst, as ``make
check-crossings`` writes it on r14. It lists 230 endpoint groups in the
functional mode, the worst with +64.8 ps of setup slack at SS and +22.1 ps of
hold slack at FF. Both netlists hold the 518 spare cells of section 7 with
their tie nets. The limits of section 5 apply to these views too.

6.2 Figures
-----------

The figures of the r14 views on the ports of section 3, as ``make
check-views LEVEL=ddc_engine_c4`` printed them in run s24
(build/ddc_engine_c4/check-views.log), are given below, at a 20 ps clock
edge and a 5 fF load on the late tables.

==============  ===========================  ======  =======  ======
Port            Figure (ps)                  SS      TT       FF
==============  ===========================  ======  =======  ======
adc_i[0]        setup to clk_core            -131.7  -121.3   -116.1
adc_i[0]        hold to clk_core             209.3   177.3    159.4
frame_ready     setup to clk_core            346.7   211.7    136.7
frame_ready     hold to clk_core             184.7   153.8    141.1
ahb_hwdata[0]   setup to hclk                415.5   259.7    174.9
ahb_hwdata[0]   hold to hclk                 34.5    44.3     54.3
dac_i[0]        clk_core to output           506.4   377.7    306.8
frame_data[0]   clk_core to output           779.8   556.5    432.3
clk_div4_out    clk_core to output           366.4   285.6    241.0
adc_clk         clk_core to output           344.0   264.3    221.4
ahb_hrdata[0]   hclk to output               342.1   244.2    190.5
==============  ===========================  ======  =======  ======

The clock figures of the r14 views, read from their clock pins as in
section 3 with the table reader of the views check, are given below. No
make target prints them.

==========================  =======  =======  =======
Figure (ps)                 SS       TT       FF
==========================  =======  =======  =======
clk_core insertion, late    407.4    307.7    259.6
clk_core insertion, early   17.2     13.8     11.6
hclk insertion, late        201.8    160.4    139.3
clk_core minimum period     695.0    498.5    405.2
hclk minimum period         945.5    672.0    526.9
==========================  =======  =======  =======

As at ``ddc_engine``, the early clk_core insertion is the path to the divider
registers at the clock pin and the late one that to the latest register of
the trees. The SS view's clk_core period lies 19.0 ps inside the 714 ps
clock, which equals the worst setup slack of the routed audit of r14
(Sighnaghi-DDC Implementation Flow, section 10).

6.3 Checks
----------

The checks of section 4 were run on the r14 views with LEVEL=ddc_engine_c4
in run s24, with the scripts of commit e8d4378, and their results are
summarized below.

=====================================================  ======
Check                                                  Result
=====================================================  ======
LEF size against the die, 319.68 by 159.84 um          pass
263 DEF ports against the LEF pins                     pass
physical netlist, 277,541 cells                        pass
logical netlist, 124,942 cells                         pass
ports and directions, each view                        pass
102 clocked inputs with setup and hold, each view      pass
152 clocked outputs with clock-to-output, each view    pass
corner order on 620 tables of 152 outputs              pass
top link and frame clock latency (317.2, 248.3 and     pass
210.8 ps at SS, TT and FF)
=====================================================  ======

ahb_htrans[0] has no arcs, as at ``ddc_engine``. ``make check-views-bad
LEVEL=ddc_engine_c4`` passed on a copy of the r12 views: the copy without
dac_i[3] failed the slow view's port and clock-to-output checks, and the
swapped views failed the corner order. It was not run on the r14 views.

``make check-integration LEVEL=ddc_engine_c4`` passed at every corner on the
r14 views in run s24, with the worst slacks of each port group below, as
build/ddc_engine_c4/integration/verdict.log gives them. frame_ready, the
frame inputs row, has +689.4 ps of setup slack at SS. The hclk insertion
read from the views was 148.9 to 205.8 ps at SS, 116.0 to 161.4 ps at TT and
97.6 to 139.2 ps at FF.

==============  =====  ======  ======  ======  ======  ======  ======
Port group      Ports  Setup   Setup   Setup   Hold    Hold    Hold
                       SS      TT      FF      SS      TT      FF
==============  =====  ======  ======  ======  ======  ======  ======
ADC inputs      32     188.0   261.6   298.1   61.3    32.8    17.8
DAC outputs     32     118.8   201.6   248.7   133.9   96.6    75.4
frame inputs    1      689.4   935.9   1071.8  177.0   121.4   87.0
frame outputs   66     915.2   1094.7  1192.2  192.3   132.7   100.3
AHB inputs      51     772.8   1122.8  1314.3  41.3    22.7    11.0
AHB outputs     34     1616.6  1703.2  1750.0  104.6   60.8    34.5
==============  =====  ======  ======  ======  ======  ======  ======

``make check-integration-bad LEVEL=ddc_engine_c4`` passed on a copy of the
r12 views: without the multicycle lines frame_ready failed setup by 1,363.9,
1,148.7 and 1,030.0 ps at SS, TT and FF, and the frame outputs by 1,202.0,
1,012.6 and 908.6 ps. In a trial session on the r12 views with the AHB
budgets on hclk at the pin, as in section 4.1, the AHB inputs failed hold by
103.0 ps at SS, 89.1 ps at TT and 80.1 ps at FF. The same session on the r9
views of ``ddc_engine`` repeated that section's 80.5, 71.6 and 68.1 ps. No
make target runs that trial. Neither the bad-copy check nor the trial was
repeated on the r14 views.

7 Spare Cells
=============

``ddc_engine_c4`` and ``ddc_engine_c4_lp`` carry spare cells for metal-only
changes, in groups on a grid over the core (Sighnaghi-DDC Implementation
Flow, section 16.5). ``ddc_engine`` has none. One group holds the cells
listed below, all of the kit's RVT library.

=============  =====  ===========
Cell           Count  Area (um2)
=============  =====  ===========
INVx2          2      0.1166
BUFx2          2      0.1458
NAND2x1        2      0.1750
NOR2x1         2      0.1750
AOI22x1        1      0.1458
OAI22x1        1      0.1458
AO22x1         2      0.2624
DFFHQNx1       1      0.2916
TIELOx1        1      0.0437
Group          14     1.5017
=============  =====  ===========

Every input of a group's cells, the flip-flop's clock and data included, is
tied low by its TIELOx1, and every output is open. An AO22x1 with one of
the inverters makes a 2:1 multiplexer. The gates and the tie cell are kept
through every stage (dont_touch), and the flip-flop is on no scan chain and
no clock tree. A metal change connects a spare cell's inputs to the logic in
place of the tie net and its output to a load.

The grid points stand every 26 um in x and y, from half a pitch inside the
core's west and south edges, 12 columns by 6 rows, 72 points. A group stands
on the row of its point, centred on it, and only where it keeps 3 um from
every macro and stays out of the clock corner region, so no group stands in
a pin channel, beside a macro edge or in the clock corner. On the layouts
r12, r14 and l10 37 groups are placed, 518 cells in 55.6 um2. The names are
listed below, with X the column and Y the row of the group's grid point.

==============================  ==============================
Object                          Name
==============================  ==============================
Spare cell                      ``spare_X_Y_KIND_N``, KIND the
                                master's stem in lower case
                                (``inv``, ``buf``, ``nand2``,
                                ``nor2``, ``aoi22``, ``oai22``,
                                ``ao22``, ``dffhqn``), N from 0
Tie cell                        ``spare_X_Y_tie``
Tie net                         ``spare_X_Y_low``
==============================  ==============================

The positions are generated by flow/spare_table.py from the final DEF of
r14 (``python3 flow/spare_table.py
build/ddc_engine_c4/final/ddc_engine_c4.final.def``), whose output
follows unchanged. The floorplan and spare scripts are those of r12, and the
script gives the same 37 rows on r12's final DEF (SHA-256 e188aba2) and on
l10's (build/ddc_engine_c4_lp/final/ddc_engine_c4.final.def, SHA-256
b1c95aef). The other cells of a group stand east of its tie cell on the same
row.

The 37 groups (518 cells) of build/ddc_engine_c4/final/ddc_engine_c4.final.def (SHA-256 c0bfddb2) are listed below, as flow/spare_table.py writes them, with x and y the origin of each group's tie cell in die coordinates.

======  ===  =========  =========  =====
Column  Row  x (um)     y (um)     Cells
======  ===  =========  =========  =====
1       0    37.584     15.120     14
11      0    297.594    15.120     14
0       1    11.610     41.040     14
1       1    37.584     41.040     14
7       1    193.590    41.040     14
11      1    297.594    41.040     14
0       2    11.610     66.960     14
1       2    37.584     66.960     14
2       2    63.612     66.960     14
3       2    89.586     66.960     14
4       2    115.614    66.960     14
5       2    141.588    66.960     14
6       2    167.616    66.960     14
7       2    193.590    66.960     14
8       2    219.618    66.960     14
9       2    245.592    66.960     14
10      2    271.620    66.960     14
11      2    297.594    66.960     14
0       3    11.610     93.150     14
1       3    37.584     93.150     14
2       3    63.612     93.150     14
3       3    89.586     93.150     14
4       3    115.614    93.150     14
5       3    141.588    93.150     14
6       3    167.616    93.150     14
7       3    193.590    93.150     14
8       3    219.618    93.150     14
9       3    245.592    93.150     14
10      3    271.620    93.150     14
11      3    297.594    93.150     14
0       4    11.610     119.070    14
1       4    37.584     119.070    14
7       4    193.590    119.070    14
11      4    297.594    119.070    14
0       5    11.610     144.990    14
1       5    37.584     144.990    14
11      5    297.594    144.990    14
======  ===  =========  =========  =====

8 Build ddc_engine_c4_eco1
==========================

The build ``ddc_engine_c4_eco1`` was engineering change 1 (Sighnaghi-DDC
Engine Specification, section 12) as a metal-only change of r12, and its
views were those of run e2. It is no longer handed over. Its RTL carries both
defects that the repaired levels correct, a metal-only change of r12's masks
cannot carry the repair, and ``ddc_engine_c4_lp`` carries engineering change 1
in r12's slot (section 9). Its scripts run at commit f1842a5.

9 Views of ddc_engine_c4_lp
===========================

The power-recovered level ``ddc_engine_c4_lp`` (Sighnaghi-DDC Engine
Specification, section 13) is handed over with the same set of views as
section 6, written by ``make views LEVEL=ddc_engine_c4_lp`` into
build/ddc_engine_c4_lp/views/ from its final layout, run l11 (flow of commit
2cd7b1d), each timing view in a session of its own, by the own checks of
sign-off run s27. Its abstract equals that of ddc_engine_c4's r14 byte for
byte, since the pins and the outline are r12's at both levels and the
abstract blocks every layer up to M7 over the die. The timing views are the
level's own (Sighnaghi-DDC Engine Integration, section 10.3).

In s27, ``make check-views LEVEL=ddc_engine_c4_lp`` passed every check of
section 6.3 on these views, ``make check-integration LEVEL=ddc_engine_c4_lp``
passed at SS, TT and FF (frame_ready with +659.3 ps of setup at SS and
+65.9 ps of hold at FF), and ``make check-level-lef LEVEL=ddc_engine_c4_lp``
found the abstract's outline and 263 pins, shapes included, equal to those
of ddc_engine_c4's abstract; ``make check-level-lef-bad`` shows that
comparison failing on a copy with one pin moved by 0.1 um. The file sizes
and cell counts of l11's views were not tabulated here.

The level's crossing table is runs/crossings_ddc_engine_c4_lp.rst, as
``make check-crossings`` writes it on l11 (``make crossing-record``). It
lists 230 endpoint groups in the functional mode, the worst with +22.2 ps of
setup slack at SS and +29.6 ps of hold slack at FF.
