.. ============================================================================
.. integration.rst
.. Notes for the SoC integration of the engine levels
.. ============================================================================

===================================
Sighnaghi-DDC Engine Integration
===================================

1 Partition
===========

``ddc_engine`` is delivered as one hardened partition in ASAP7 with the views
listed below. ``make final`` builds the GDS and ``make views`` the others, as
the hand-off document describes (Sighnaghi-DDC Hand-off Views, section 1).

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the routed partition, macros as the kit's abstracts
LEF         the partition's abstract, supply pins on M7
Liberty     one timing view per corner (SS, TT, FF), each written alone
Netlist     the routed Verilog netlist, with scan
SPEF        one extraction of the routed layout, shared by the three corners
SDC         the functional and scan-shift constraints
==========  ==================================================================

The SoC places 16 engines, one per feedline. Each engine abuts its converter
PHY on the west edge. The four-channel level ``ddc_engine_c4`` is delivered
with the same views and ports, and sections 1 to 7 apply to it except where
section 8 gives its own figures. The power-recovered level
``ddc_engine_c4_lp`` takes the same slot with the changes of section 10. The
figures of sections 2 to 7 are those of ``ddc_engine`` on its layout r13
(flow of commit dd08270), signed off by run s23 (SIGNOFF PASS, 28 checks
passed), and of the views and own checks that run s23 wrote and ran on it.

2 Pins
======

The signal pins lie on the die edges, on M4 and M6 on the west and east
edges and on M5 on the north edge, as the table below gives them on the
final layout of run r9. r13 places the same pins from the pin record
flow/pins/ddc_engine.pins.def, which holds r9's outline and pins, so the SoC
sees the pins of r9. Each is a small shape placed half a pin length inside
the die on its layer's track, which the SoC reaches on its own track. The supply pins are the M7 straps (section 6).

=========  ========  ===============================================  ==================
Edge       Layers    Pins                                             Span (um from the
                                                                      south edge)
=========  ========  ===============================================  ==================
West       M4        clk_core, rst_core_n                             3.2 to 4.2
West       M4        adc_clk                                          37.6
West       M4, M6    adc_i, adc_q, dac_i, dac_q                       66.7 to 70.2
East       M4, M6    frame_data, frame_valid, frame_first,            45.2 to 48.9
                     frame_ready, clk_div4_out
East       M4, M6    hclk, hresetn, ahb_*                             61.2 to 93.5
North      M5        scan_in, scan_out, scan_en, scan_mode            at 12 to 68 um from
                                                                      the west edge
=========  ========  ===============================================  ==================

3 Clocks
========

clk_core enters at the southwest corner. The engine divides it into clk_div2
and clk_div4 on the block, so the SoC delivers only clk_core and hclk. The
converter and frame budgets count from the clock's mean arrival at the port
registers, so the SoC uses the forwarded clocks listed below and not its own
copies of clk_core or of a divided clock.

============  ========================  =====================================
Port          Carries                   Use in the SoC
============  ========================  =====================================
adc_clk       clk_core, forwarded       the PHY launches ADC data and
                                        captures DAC data on this clock
clk_div4_out  clk_div4, forwarded       the frame receiver clocks frame_data,
                                        frame_valid, frame_first and
                                        frame_ready on this clock
============  ========================  =====================================

Each forwarded clock leaves the block with its arrival matched to the mean
arrival at its port registers. On the routed layout of r13 (``make
check-clocks`` in run s23, functional mode) the forwarded clocks reach their
pins at the times below after the rising edge of clk_core at its pin, with
the offset from their port registers' mean, against the 30 ps that the
budgets allow.

=============  ======================  ======================  ======================
Clock          SS                      TT                      FF
=============  ======================  ======================  ======================
adc_clk        344.9 ps, -10.5 ps      263.2 ps, -8.0 ps       218.7 ps, -6.8 ps
clk_div4_out   375.0 ps, +9.0 ps       288.2 ps, +5.3 ps       241.1 ps, +2.8 ps
=============  ======================  ======================  ======================

clk_div4_out rises on every fourth rising edge of clk_core, the first one 3
clk_core cycles after the reset release is sampled, and is low while the core
is in reset from the third clk_core edge after rst_core_n falls (section 5).
Inside the block clk_core reaches its registers in 370.7 ps at SS, clk_div2
in 377.6 ps and clk_div4 in 386.8 ps at most (``make check-clocks`` on r13),
and hclk its registers in 140.1 ps on average (sign-off run s23's figure
clock_arrival_hclk_func_SS_ns). The views of r13 give hclk insertions of
127.0 to 157.8 ps at SS.

hclk is asynchronous to clk_core and its divided clocks. Every crossing
between them passes a two-stage synchronizer, or carries data held stable
while a synchronized signal qualifies it, and is bounded inside the block to
1.0 ns (Sighnaghi-DDC Engine Specification, section 2.1). The SoC declares
the two clock groups asynchronous and needs no other constraint between
them. The crossings between clk_core, clk_div2 and clk_div4 are ordinary
single-cycle paths inside the block, listed with their slack in
runs/crossings_ddc_engine.rst, as ``make check-crossings`` writes it on r13
(182 endpoint groups in the functional mode, worst setup +73.8 ps at SS and
worst hold +24.1 ps at FF).

4 Interfaces
============

The port budgets below hold at the SS corner with 5% on-chip variation. Input
delays and output delays are counted from the forwarded clock at the pin.

=========================  ========  ============================  ===========
Interface                  Clock     Input and output delay        Load
=========================  ========  ============================  ===========
ADC, DAC                   clk_core  290 ps                        2 fF
Event frames               clk_div4  1,300 ps                      10 fF
AHB-Lite                   hclk      2,000 ps                      10 fF
Scan (shift mode)          clk_core  2,000 ps                      10 fF
                           or hclk
=========================  ========  ============================  ===========

Every input is driven by the equivalent of BUFx2_ASAP7_75t_R. frame_ready
has no register of its own. It reaches the load enable of the 66 frame output
registers through one gate, which also loads them while they hold no word,
and has about 1.4 ns of the clk_div4 period left after its 1.3 ns budget.
frame_valid does not wait for frame_ready, so the receiver may raise
frame_ready only once it sees frame_valid. The receiver must accept a record
that pauses between words, and must discard an unfinished record when
frame_first rises (Sighnaghi-DDC Engine Interface, section 4).

``make check-integration`` times these budgets on the hand-off views in a test
top, one corner a session (Sighnaghi-DDC Hand-off Views, section 4.1). On the
views of r13, written and checked in run s23 with the scripts of commit
2171eff, every port group passed at SS, TT and FF, with the worst slacks
below (build/ddc_engine/integration/verdict.log). frame_ready, the row
frame inputs of that file, has +767.9 ps of setup slack at SS and +74.5 ps
of hold slack at FF.

==============  =====  ============  ==========  ==========
Port group      Ports  Setup, SS     Hold, SS    Hold, FF
==============  =====  ============  ==========  ==========
ADC inputs      32     +171.8 ps     +79.2 ps    +26.5 ps
DAC outputs     32     +154.1 ps     +127.9 ps   +66.7 ps
frame_ready     1      +767.9 ps     +155.6 ps   +74.5 ps
frame outputs   66     +941.2 ps     +185.8 ps   +92.6 ps
AHB inputs      51     +938.6 ps     +46.2 ps    +15.3 ps
AHB outputs     34     +1,603.9 ps   +129.2 ps   +57.7 ps
==============  =====  ============  ==========  ==========

5 Resets and Modes
==================

rst_core_n and hresetn are asserted asynchronously, active low, and released
through synchronizers inside the block. The two need no order between them. The AHB-Lite bus must release hresetn
on an hclk edge and drive HTRANS as IDLE while it is low, as AHB-Lite
requires, because the register file also takes the pin as a synchronous input
to its transfer accept, so that a transfer in the first cycle after the
release is served. rst_core_n must stay low for at least 8 clk_core cycles and
hresetn for at least 32 hclk cycles. The two resets are independent: a core
reset keeps the AHB-Lite registers, and an AHB reset keeps the core running on
its active configuration. An apply written while the core is in reset waits
for it (Sighnaghi-DDC Engine Specification, section 2.2).

The dividers stop from a clk_core register that samples the synchronized
reset, never from the pin. When rst_core_n falls, clk_div4_out can still give
one rising edge, at the first clk_core edge after the assertion. A high phase
that has begun runs to its end, and clk_div2, clk_div4 and clk_div4_out are
low from the third clk_core edge of the reset until the release. A
metastable sample of the assertion that settles high stops the dividers one
clk_core cycle later (Sighnaghi-DDC Engine Specification, section 2.2). A
receiver clocked by clk_div4_out therefore sees only whole clock pulses and
no runt. frame_valid is forced low by rst_core_n itself.

After rst_core_n is released, clk_div2, clk_div4 and clk_div4_out rise first
together, 3 clk_core cycles after the pin is sampled high, and the core's
domains leave reset at the 8th clk_div4 edge, 31 clk_core cycles after the
release is sampled (``make check-reset`` in run s24 on the clock generator
that every level shares, limit 8). The bench figure divider_align_cycles of
run s23 is 3 as well.

The test controls are listed below. In the functional mode both are held low.

==========  =====================================================================
Pin         Use
==========  =====================================================================
scan_mode   static test mode: selects clk_core into the divided clock trees and
            takes the domain resets from rst_core_n, past the synchronizers
scan_en     shift enable of the 18 chains, from scan_in[17:0] to scan_out[17:0]
==========  =====================================================================

In scan shift, scan_mode and scan_en are high, clk_core and hclk run at
100 MHz, and the tester holds rst_core_n and hresetn steady. Chains 0 to 15
shift on clk_core and chains 16 and 17 on hclk, 15,974 flip-flops in all on
r13 (``make check-scan`` in run s23), 920 to 949 a chain on clk_core and 480
on hclk, each inverting at every flop. The reset synchronizers, the first
stage of every synchronizer and the two divider flip-flops are not on the
chains (Sighnaghi-DDC Implementation Flow, section 7).

6 Power
=======

The grid's supply pins are the M7 straps, a VDD and VSS pair every 20 um, 14
of each, where the SoC's upper grid drops onto them. The static IR-drop limit
of 3% per rail is shared between the block and the SoC grid above it. With
ideal supplies at the M7 pin shapes, the block's own drop on r13 is 1.62%
(11.3 mV of 700 mV, sign-off run s23), so 1.38% remains for the SoC's grid
down to the pins. The analysis takes the workload's activity at TT, 129.7 mW
in all (s23), and assumes 1.2 mW per fakeram7_256x32 and 2.0 mW per
fakeregfile_64x64, since the memories' views state no power.

7 Constraints at the SoC
========================

The SoC's constraints must hold the lines below, besides its own clocks and
budgets.

* hclk is asynchronous to clk_core and the clocks derived from it:
  ``set_clock_groups -asynchronous`` between hclk and {clk_core, adc_clk,
  the frame clock}. The partition bounds every crossing inside itself.
* The frame clock is the SoC's divide-by-4 clock of clk_core on the
  partition's clk_div4_out pin, and the frame ports take the multicycle
  lines of the hand-off document (Sighnaghi-DDC Hand-off Views, section 5),
  four clk_core cycles for setup and three for hold, because the views relate
  these ports to clk_core.
* adc_clk is clk_core forwarded (a generated clock of divide-by 1 on the
  partition's adc_clk pin), and the PHY's budgets count from it.
* hclk reaches the partition's registers 127.0 to 157.8 ps after its pin at
  SS (82.8 to 100.7 ps at FF) in the views of r13. The SoC must balance its
  hclk tree against that insertion or hold the AHB inputs longer. Counted
  from hclk at the pin with a minimum delay of 0, the AHB inputs failed hold
  by 80.5, 71.6 and 68.1 ps at SS, TT and FF in a trial on the views of r9,
  which was not repeated on r13 (Sighnaghi-DDC Hand-off Views, section
  4.1).
* In the functional mode scan_mode and scan_en are held at 0 by case analysis;
  the shift mode's constraints are constraints/ddc_engine.shift.sdc.
* The reset pins have no hold requirement and need no timing from the SoC
  beyond their minimum lengths and, for hresetn, the release on an hclk edge
  with IDLE transfers (section 5).

8 Four-Channel Level ddc_engine_c4
==================================

8.1 Partition
-------------

``ddc_engine_c4`` covers the four tones of a feedline with 40 SRAMs
(Sighnaghi-DDC Engine Specification, section 11). Its figures in this
section come from its layout r14 (flow of commit dd08270), the own checks
and views that its sign-off run s24 ran and wrote on it (Sighnaghi-DDC
Hand-off Views, section 6), and from run s24 itself where named. The outline
is fixed at the size below, with the routed utilization of ``make
check-util``.

==============  ======================  ===================================
Item            ddc_engine, run r13     ddc_engine_c4, run r14
==============  ======================  ===================================
Die             280.80 x 140.40 um      319.68 x 159.84 um (51,097.6 um2)
Core            276.48 x 136.08 um      315.36 x 155.52 um (49,044.8 um2)
Margin          2.16 um                 2.16 um
Utilization     63.4%, routed           65.2%, routed
==============  ======================  ===================================

8.2 Pins
--------

The level has the pin names and edges of section 2, with its signal pins on
M4 and M6 along the west and east edges and on M5 along the north edge, and
no pin on the south edge. The pin counts per edge of its final DEF, equal to
those of ``ddc_engine``, are listed below.

=========  ============================================  =====
Edge       Pins                                          Count
=========  ============================================  =====
West       clk_core, rst_core_n, adc_clk, adc_*, dac_*   67
East       frame_*, clk_div4_out, hclk, hresetn, ahb_*   156
North      scan_in, scan_out, scan_en, scan_mode         38
South      none                                          0
=========  ============================================  =====

The places along the edges differ from those of section 2, because the pin
placer picked each pin's place within the range of its edge for r12's own
placement. r14 places r12's pins from the pin record
flow/pins/ddc_engine_c4.pins.def, which holds r12's outline and pins. They
are listed below as the final DEF of r12 gives them.

=========  ========  ===============================================  ==================
Edge       Layers    Pins                                             Span (um from the
                                                                      south edge)
=========  ========  ===============================================  ==================
West       M4        clk_core, rst_core_n                             3.2 to 4.2
West       M6        adc_clk                                          7.4
West       M4, M6    dac_i, dac_q                                     6.3 to 13.5
West       M4, M6    adc_i, adc_q                                     78.2 to 79.9
East       M4, M6    frame_data, frame_valid, frame_first,            45.2 to 50.6
                     frame_ready, clk_div4_out
East       M4, M6    hclk, hresetn, ahb_*                             65.5 to 114.6
North      M5        scan_in, scan_out, scan_en, scan_mode            at 5.6 to 68.1 um
                                                                      from the west edge
=========  ========  ===============================================  ==================

The ADC and DAC pins stay in the south half of the west edge (below
79.92 um). The supply pins are 16 VDD and 16 VSS straps on M7, one pair
every 20 um.

8.3 Scan
--------

The scan ports and modes are those of section 5: 18 chains from
scan_in[17:0] to scan_out[17:0], chains 0 to 15 on clk_core and chains 16
and 17 on hclk, each inverting at every flop. The routed netlist of r14
holds 20,916 flip-flops on the chains (``make check-scan`` in run s24),
1,260 to 1,261 a chain on clk_core, 1,226 to 1,227 on clk_div2, 1,198 to
1,199 on clk_div4 and 578 to 579 on hclk. The spare flip-flops are on no
chain.

8.4 Clocks
----------

The forwarded clocks are matched to their port registers as in section 3.
On the routed layout of r14 (``make check-clocks LEVEL=ddc_engine_c4`` in
run s24, functional mode) they reach their pins at the times below after the
rising edge of clk_core at its pin, with the offset from their port
registers' mean, against the 30 ps that the budgets allow.

=============  ======================  ======================  ======================
Clock          SS                      TT                      FF
=============  ======================  ======================  ======================
adc_clk        323.9 ps, -10.7 ps      249.7 ps, -8.3 ps       210.2 ps, -7.2 ps
clk_div4_out   360.1 ps, -2.0 ps       278.1 ps, -0.4 ps       233.2 ps, -0.4 ps
=============  ======================  ======================  ======================

Inside the block clk_core reaches its registers in 349.6 ps at SS, clk_div2
in 388.3 ps and clk_div4 in 371.4 ps at most, with the worst crossing pair
at 56.7 ps (clk_core to clk_div2) against the 60 ps limit. The crossing
table is runs/crossings_ddc_engine_c4.rst, as ``make check-crossings`` writes
it on r14 (230 endpoint groups in the functional mode, worst setup +64.8 ps
at SS and worst hold +22.1 ps at FF).

The SoC plans its clk_core delivery against the clock tree arcs of the r14
views, 17.2 to 407.4 ps at SS, 13.8 to 307.7 ps at TT and 11.6 to 259.6 ps
at FF from the pin, the early path being that to the dividers at the pin
(Sighnaghi-DDC Hand-off Views, section 6.2). hclk reaches the partition's
registers 148.9 to 205.8 ps after its pin at SS, 116.0 to 161.4 ps at TT
and 97.6 to 139.2 ps at FF in the views of r14, about 22 to 48 ps later at
SS than at ``ddc_engine``, and 167.5 ps on average at SS (sign-off run s24's
figure clock_arrival_hclk_func_SS_ns).

8.5 Interfaces
--------------

The budgets of section 4 apply, and frame_ready reaches its 66 frame output
registers through one gate as in section 4. ``make check-integration
LEVEL=ddc_engine_c4`` passed on the views of r14 in run s24 at SS, TT and FF
with the worst slacks below (build/ddc_engine_c4/integration/verdict.log).
frame_ready has +689.4 ps of setup slack at SS and +87.0 ps of hold slack at
FF.

==============  =====  ============  ==========  ==========
Port group      Ports  Setup, SS     Hold, SS    Hold, FF
==============  =====  ============  ==========  ==========
ADC inputs      32     +188.0 ps     +61.3 ps    +17.8 ps
DAC outputs     32     +118.8 ps     +133.9 ps   +75.4 ps
frame_ready     1      +689.4 ps     +177.0 ps   +87.0 ps
frame outputs   66     +915.2 ps     +192.3 ps   +100.3 ps
AHB inputs      51     +772.8 ps     +41.3 ps    +11.0 ps
AHB outputs     34     +1,616.6 ps   +104.6 ps   +34.5 ps
==============  =====  ============  ==========  ==========

The frame ports take the multicycle lines of section 7 at this level too.
Counted from hclk at the pin with a minimum delay of 0, instead of from hclk
at the registers, the AHB inputs failed hold by 103.0, 89.1 and 80.1 ps at
SS, TT and FF in a trial on the views of r12, 22.5 ps more at SS than on the
r9 views of ``ddc_engine`` (Sighnaghi-DDC Hand-off Views, section 6.3). The
trial was not repeated on r14, whose hclk insertion is larger still. The SoC
must therefore balance its hclk tree against the insertion above or hold the
AHB inputs longer.

8.6 Power
---------

The supply pins are the 16 VDD and 16 VSS straps on M7 of section 8.2. The
static IR-drop limit of 3% per rail is shared with the SoC grid as in
section 6. With ideal supplies at the M7 pin shapes, the block's own drop on
r14 is 1.73% (12.1 mV of 700 mV, sign-off run s24), so 1.27% remains for
the SoC's grid down to the pins, 0.11% less than at ``ddc_engine``. The
analysis takes the workload's activity at TT, 174.8 mW in all (figure
power_mw), with the memory power assumed in section 6. Run s24 gave SIGNOFF
PASS on the layout of r14 with 28 checks passed.

9 Build ddc_engine_c4_eco1
==========================

The build ``ddc_engine_c4_eco1`` was engineering change 1 (Sighnaghi-DDC
Engine Specification, section 12) as a metal-only change of r12, and its
views were those of run e2. It is no longer handed over. Its RTL carries both
defects that the repaired levels correct, a metal-only change of r12's masks
cannot carry the repair, and ``ddc_engine_c4_lp`` carries engineering change
1 in r12's slot (section 10). Its scripts run at commit f1842a5.

10 Power-Recovered Level (ddc_engine_c4_lp)
===========================================

10.1 What Changes for the SoC
-----------------------------

The level ``ddc_engine_c4_lp`` (Sighnaghi-DDC Engine Specification, section
13) takes the slot of ``ddc_engine_c4``. Its outline, pins, pin order and pin
shapes are r12's. Its abstract, which blocks every layer up to M7 over the
die, equals that of ``ddc_engine_c4``'s r14 byte for byte, and ``make
check-level-lef LEVEL=ddc_engine_c4_lp`` compares the outline and all 263
pins, shapes included. It carries engineering change 1 (Sighnaghi-DDC Engine
Specification, section 12), so its function at the pins differs from that of
``ddc_engine_c4`` as listed below.

=====================  ==========================  ==========================
Item                   ddc_engine_c4               ddc_engine_c4_lp
=====================  ==========================  ==========================
adc_i, adc_q           two's complement            offset binary (bit 15
                                                   inverted)
dac_i, dac_q           two's complement            offset binary (bit 15
                                                   inverted)
DAC pins in reset      0x0000                      0x8000
ID register            0x5DDC0104                  0x5DDC0204
=====================  ==========================  ==========================

The scan chains keep their ports, domains and lengths and have a new order of
flip-flops, so the ATPG patterns of r12 do not apply; the SoC's test program
takes the level's own scan view.

The figures of this section are those of layout l11 (flow of commit
2cd7b1d), laid out from the RTL that repairs the frame output and the
divider stop, and of its sign-off run s27, which gave SIGNOFF PASS with 29
checks passed. They are compared with r14, the layout of ``ddc_engine_c4``
from the same repair, and its sign-off run s24 (section 8). Only the last
table of section 10.3, some port figures of the views, and the hclk
arrivals after it are those of l8, the layout of release 1.3 (sign-off run
s21), whose RTL predates the repair.

10.2 Power
----------

The level has one supply pair, VDD and VSS, on the 16 and 16 M7 straps of
section 8.2. On the workload at TT sign-off run s27 gives 136.6 mW in all,
195.1 mA from the 0.7 V supply, against 174.8 mW of r14 in run s24. Its
parts are listed below. The memory figures rest on the kit's memory views
and on the stated figures of the requirements, so they are estimates.

=================================  ==========  ==========
Part                               r14 (s24)   l11 (s27)
=================================  ==========  ==========
Memories, stated figures           54.4 mW     54.4 mW
Memories, views                    49.0 mW     13.8 mW
Flip-flops                         34.4 mW     33.8 mW
Clock trees and gates              13.2 mW     12.1 mW
Other cells                        23.8 mW     22.5 mW
Total                              174.8 mW    136.6 mW
Internal                           88.6 mW     50.8 mW
Switching                          26.4 mW     26.1 mW
Leakage                            5.4 mW      5.3 mW
=================================  ==========  ==========

The 40 memory clock gates open only at their memory's accesses, so the
memory clocks no longer run at 350 MHz: a capture bank's clock pin sees
1.3% of the clk_div4 edges on the workload and a history's write clock
12.5%, and a record readout or a burst of triggers raises the capture
banks' share for its length. The SoC's power plan should take the
workload figure above with the memories' stated figures as the level's
average, and the ungated figure of r14 as its bound. With ideal supplies at
the M7 pin shapes, the block's own static drop is 1.37% on VDD and 1.31% on
VSS at the workload's power (s27), so 1.63% of the 3% limit remains for the
SoC's grid, 0.36% more than at r14.

10.3 Clocks and Timing at the Ports
-----------------------------------

The clock trees of layout l11 arrive a little later than those of r14
(``make check-clocks LEVEL=ddc_engine_c4_lp``, functional mode). At SS
clk_core reaches its registers in 360.9 ps, 11.3 ps later than at r14 and
19.1 ps under its ceiling, clk_div2 in 396.3 ps (388.3 ps at r14) and
clk_div4 in 378.3 ps (371.4 ps). The largest skew within a domain is
49.9 ps (clk_div4, 28.9 ps at r14) and the worst crossing pair 51.8 ps
(clk_core to clk_div2, 56.7 ps at r14). The crossing table is
runs/crossings_ddc_engine_c4_lp.rst, as ``make crossing-record`` writes it
on l11 (230 endpoint groups in the functional mode, worst setup +22.2 ps at
SS and worst hold +29.6 ps at FF, against +64.8 ps and +22.1 ps at r14).
The forwarded clocks of l11 reach
their pins at the times below after the rising edge of clk_core at its pin,
with the offset from their port registers' mean, against the 30 ps that the
budgets allow.

=============  ======================  ======================  ======================
Clock          SS                      TT                      FF
=============  ======================  ======================  ======================
adc_clk        339.7 ps, -9.1 ps       256.3 ps, -9.3 ps       210.6 ps, -9.9 ps
clk_div4_out   369.8 ps, +5.1 ps       284.2 ps, +3.2 ps       237.7 ps, +1.3 ps
=============  ======================  ======================  ======================

At SS adc_clk arrives 15.8 ps and clk_div4_out 9.7 ps later than at r14
(section 8.4). The threshold recovery slowed the port paths that had slack.
``make check-integration LEVEL=ddc_engine_c4_lp`` passed on the views of
l11 at SS, TT and FF in s27, with the worst slacks below, against those of
r14 (section 8.5).

=============  =====  ===========  ===========  ========  =========
Port group     Ports  Setup, SS    r14          Hold, FF  r14
=============  =====  ===========  ===========  ========  =========
ADC inputs     32     +205.5 ps    +188.0 ps    +13.6 ps  +17.8 ps
DAC outputs    32     +33.6 ps     +118.8 ps    +71.1 ps  +75.4 ps
frame_ready    1      +659.3 ps    +689.4 ps    +65.9 ps  +87.0 ps
frame outputs  66     +1,135.8 ps  +915.2 ps    +76.9 ps  +100.3 ps
AHB inputs     51     +833.9 ps    +772.8 ps    +9.3 ps   +11.0 ps
AHB outputs    34     +1,558.5 ps  +1,616.6 ps  +40.7 ps  +34.5 ps
=============  =====  ===========  ===========  ========  =========

Some port figures of the views, in ps at SS, TT and FF, are listed below
for r12 and the level's release 1.3 layout l8, as the views check printed
them; they were not tabulated again for l11, whose views check passed in
s27.

==============  ==================  ======================  ======================
Port            Figure              r12                     Level
==============  ==================  ======================  ======================
adc_i[0]        setup to clk_core   -161.5, -140.2, -126.6  -199.8, -172.5, -156.5
ahb_hwdata[0]   setup to hclk       258.8, 164.4, 113.2     492.7, 302.6, 201.3
ahb_hwdata[0]   hold to hclk        67.4, 62.2, 62.0        40.6, 46.4, 53.4
dac_i[0]        clk_core to output  574.9, 433.4, 357.1     552.4, 402.9, 319.8
adc_clk         clk_core to output  374.4, 284.7, 235.7     391.5, 299.4, 249.9
ahb_hrdata[0]   hclk to output      350.8, 245.5, 186.9     387.8, 272.1, 207.8
==============  ==================  ======================  ======================

In l8's views hclk reached the level's registers 138.6 to 183.1 ps after
its pin at SS, 105.9 to 141.3 ps at TT and 88.2 to 121.0 ps at FF, up to 8 ps
later than at r12. Counted from hclk at the registers, the AHB inputs hold
by 6.5 ps at FF against r12's 4.2 ps; counted from hclk at the pin they
need the balancing or the longer hold of section 8.5, as at r12.
