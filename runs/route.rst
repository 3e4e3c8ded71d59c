.. ============================================================================
.. route.rst
.. Routing, ECO and sign-off runs of the full-size design
.. ============================================================================

==============================
Routing and Sign-off Runs
==============================

1 Runs
======

The runs below take the full-size design (CHANNELS = 3) from the clock trees
through detailed routing, the hold ECO and the GDS merge, and judge the result
with the sign-off command. The flow runs on 8 threads, and one run from
synthesis to the GDS takes 2 to 4 minutes. Trials marked x ran in a build
folder of their own from the working tree on top of the commit named (marked
+), and were not signed off. Slack figures marked "flow" come from the flow's
own final report or audit, on the platform's single extraction; those marked
"sign-off" are the sign-off command's, at its corners.

=====  ==========  =======================================  ==========================================
Run    Commit      Change                                   Result
=====  ==========  =======================================  ==========================================
r1     deca447     first detailed route                     2 router violations, off grid, on the
                                                            clk_core and rst_core_n pins, whose shapes
                                                            were centred on the die edge
r2     40c941f     pins half a pin length inside the die,   0 router violations, 70 overflowed tracks
                   on M4 tracks; final stage and GDS        after global routing (all with free
                                                            tracks); setup +12.2 ps (flow)
s2     40c941f     whole sign-off run on r2                 every check passed but four: static drop
                                                            3.79% on VDD and 3.61% on VSS (limit 3%),
                                                            2,945 crossings with no entry, ahb_htrans[0]
                                                            unread, no run record; setup +15.2 ps,
                                                            hold +4.7 ps (sign-off)
r3     72469d6     reset bypass selects as kit cells,       crossings: rst_core_n still reached the
                   framer drains on valid_q (RTL)           framer's mode and rec_done registers
                                                            (checked before the framer change)
r4     25463ff     M7 pin pairs every 20 um                 setup -1.1 ps (flow); clk_core insertion
                                                            385.0 ps against 380 (own clock check)
s3     daa1966     whole sign-off run on r4                 25 checks passed; drop 1.61% and 1.50%;
                                                            failed: setup +2.3 ps but hold -5.9 ps in
                                                            the shift mode at FF (2 endpoints from
                                                            scan_in), 7 pins of the inverted scan_mode
                                                            net at 425 ps of slew against 320
x1     daa1966+    clk_core one target step ahead           clk_core 352.2 ps, but 65.7 ps between
                                                            clk_div4 and clk_core crossing registers
                                                            against 60
x2     daa1966+    10 ps ahead, test-control repair, ECO    clk_core 383.1 ps against 380; ECO
                                                            -66.6 ps to +9.1 ps in the shift mode
x3     daa1966+    target set on routed arrivals, clk_core  clk_core 366.0, clk_div2 388.7, clk_div4
                   16 ps ahead                              394.8 ps; crossing pairs 33.7 ps at most;
                                                            ECO -61.4 to +9.3 ps, 92 nets; setup
                                                            +2.6 ps (flow)
r5     63818e0     repairs aim 10 ps beyond setup           setup +3.9 ps (flow); ECO -53.3 to +9.3 ps,
                                                            267 nets routed again; 0 router violations
                                                            in either route
s4     c33ff3a     whole sign-off run on r5                 SIGNOFF PASS, see section 2
r6     f1cfdcf     ECO removes buffers that drive nothing   one idle clk_div4 leaf buffer removed;
                                                            ECO -53.3 to +9.3 ps, 268 nets; setup
                                                            +3.9 ps (flow); 0 router violations
s5     f1cfdcf     whole sign-off run on r6                 SIGNOFF PASS, runs/signoff_s5.rst
x4     8b1cf64+    synthesis keeps the half-band sums       setup -41.0 ps (flow), the CIC integrators
                                                            of channel 2, whose adder chain synthesis
                                                            drew anew (706 ps of data, 639 in r6); a
                                                            repair of the routed database changed no
                                                            cell
x5     8b1cf64+    as x4; repairs from the clock tree on    setup -35.6 ps, hold -5.1 ps at clk_div4
                   give 17.5% of area for 1% of period      (flow)
                   (1.6% before)
x6     8b1cf64+    as x4; other units built from the        setup +7.6 ps, hold +4.6 ps (flow); 0
                   operator choices of r6's synthesis       router violations
r7     22c1b6b     as x6; the hold ECO times extracted      ECO +4.6 to +10.1 ps, 302 nets routed
                   wires through a SPEF                     again; setup +7.6 ps, hold +10.1 ps
                                                            (flow); 0 router violations
s6     22c1b6b     whole sign-off run on r7                 SIGNOFF PASS, runs/signoff_s6.rst
s7     90d4fe8     whole sign-off run on r7, rebuilt by     SIGNOFF PASS with the figures of s6,
                   the flow of the commit (comments of      runs/signoff_s7.rst
                   the constraints changed)
s8     0569be0     make signoff: r7 rebuilt again, whole    SIGNOFF PASS with the figures of s6,
                   sign-off run, own checks and proofs,     every own check passed,
                   views                                    runs/signoff_s8.rst
=====  ==========  =======================================  ==========================================

During s2 the final files were replaced by those of r3 about 16 minutes into
the run, so its routing and DRC checks, which started later, may have read
r3's layout. Its figures stand for r2 only as far as the checks that ran
before. Run r3 was not signed off whole, and its crossing figure comes from
``signoff run --only crossings``; run r4 was signed off whole by s3.

2 Sign-off of Run r5
====================

Run s4 is the whole sign-off run, both modes at the slow, typical and fast
corners, on the layout of r5, recorded with ``--record`` in runs/signoff.csv.
Its verdict is SIGNOFF PASS, with setup +6.4 ps at SS in the functional mode
(the CIC integrators' carry paths) and hold +8.3 ps at FF in the shift mode.
Its report lines are quoted in runs/signoff_s4.rst.

3 Clock Trees of Runs r5 and r6
===============================

``make check-clocks`` on the routed layouts of r5 and r6 (the same figures),
with the final SPEF, gave the insertion delays below, in ps from the clock pin
(maximum over each domain's sinks). Skew is the spread within a domain, and
the pair figure is the largest skew between the launch and capture registers
of any crossing pair between clk_core, clk_div2 and clk_div4, at that mode and
corner.

=====  =======  ========  ========  ========  =========  ==========
Mode   Corner   clk_core  clk_div2  clk_div4  Skew       Pairs
=====  =======  ========  ========  ========  =========  ==========
func   slow     353.9     363.4     356.6     21.7       22.6
func   typical  272.9     273.5     274.1     18.9       15.3
func   fast     229.9     226.8     230.9     19.0       10.2
shift  slow     353.9     376.0     387.9     21.7       41.4
shift  typical  272.9     288.0     298.3     18.9       34.8
shift  fast     229.9     240.9     250.4     19.0       32.4
=====  =======  ========  ========  ========  =========  ==========

The limits are 380 ps for clk_core, 450 ps for the divided clocks and 60 ps
for skew and pairs. adc_clk stands 5.2 to 7.5 ps from the mean of its port
registers and clk_div4_out 2.2 to 3.0 ps, against 30 ps. In the shift mode the
divided trees shift on clk_core through the bypass tap, which the tree step
pads to the divider path. The check was seen to fail on run r4, whose
clk_core reached 385.0 ps.

4 Routed Audit
==============

``make audit-final`` on r5 and on r6 passed in both modes: no unmatched
constraint query, no unconstrained endpoint, every macro fixed and apart,
legal placement, both grids whole, every signal net with wires, no router
violation in the route or the ECO, setup +3.9 ps at clk_core (slow corner,
func), hold +9.4 ps or more at the fast corner in both modes. The audit was
seen to fail on a copy of the final DEF with the wires of net _0002_ taken out
and with a router report that holds one short:

.. code-block:: text

   FAIL  net _0002_ has no wires
   FAIL  1 unrouted nets
   pass  0 router violations in 5_route_drc.rpt
   FAIL  1 router violations in violation.rpt
   AUDIT FAIL  3 failures

5 Run r7
========

Run r7 is the layout of commit 22c1b6b, from a synthesis that keeps the
half-band filters' sums as nets and builds the other units from the operator
choices of r6's synthesis (a replay that the flow no longer has), and a hold
ECO that times extracted wires. The trials x4 to x6 of section 1 led to it.
Two runs of the flow from the same commit gave the same final DEF byte for
byte (sha256 452d587a...41d0eb3b). The flow of commit 90d4fe8, whose
constraints differ from those of 22c1b6b in comments only, gave the same
synthesized netlist and the same final DEF again.

``make audit-final`` passed in both modes: no unmatched constraint query, no
unconstrained endpoint, legal placement, both grids whole, every signal net
with wires, no router violation in the route or the ECO, setup +7.6 ps at
clk_core (slow corner, func; channel 0's CIC integrators), hold +10.1 ps or
more at the fast corner in both modes. The placed audit (``make audit``)
read clk_core setup +16.7 ps and hclk setup -74.8 ps on the placement
estimate, on the 1 ns bound from hresetn into u_regs.hrdata_q; the routed
layout meets that bound with +433.2 ps (flow), and signoff/pending listed the
placement figure as place_wns until run r9.

``make check-clocks`` on r7, with the final SPEF and OpenROAD's timer, gave
the figures below, in ps as in section 3. From commit 424465e the own timing
checks run on the layout tool's timer, and runs/own_checks_r7.rst gives their
figures on the same layout, within 0.6 ps of these.

=====  =======  ========  ========  ========  =========  ==========
Mode   Corner   clk_core  clk_div2  clk_div4  Skew       Pairs
=====  =======  ========  ========  ========  =========  ==========
func   slow     354.3     373.3     367.7     27.9       39.3
func   typical  269.3     286.1     279.5     19.8       30.0
func   fast     225.8     239.5     232.8     18.7       25.2
shift  slow     354.3     368.3     364.5     27.9       34.3
shift  typical  269.3     284.2     278.8     19.8       28.0
shift  fast     225.8     238.8     233.0     18.7       24.5
=====  =======  ========  ========  ========  =========  ==========

adc_clk stands 3.4 to 4.7 ps from the mean of its port registers and
clk_div4_out 0.1 to 0.4 ps. The crossing table of r7 read a worst
functional-mode setup slack at SS of +99.5 ps and a worst hold slack at FF of
+22.1 ps with OpenROAD's timer; runs/crossings_r7.rst now holds the table of
the layout tool's timer (+101.5 and +22.5 ps). ``make check-slvt`` read 12.1%
SLVT cells of 91,494, ``make check-util`` 63.7% utilization of the core at the
final stage, and ``make check-scan`` shifted every chain of the routed
netlist, 15,735 flops on 18 chains. The whole sign-off run s6 on r7 is
recorded in runs/signoff_s6.rst.

6 Closure Trials x7 to x23
==========================

Run r7 closed only because synthesis replayed the operator choices of run
r6. The trials below first drew the operators of r7's RTL afresh, then built
the split CIC integrators and the pipelined tone adder (Sighnaghi-DDC Engine
Specification, section 10) with fresh draws, and then mended at placement
what each layout showed. Each ran from synthesis to the GDS in a build folder
of its own, on 8 threads, from the working tree on top of commit 98325d2
(x7 to x18, from x14 on with the RTL that commit 01ff5ab holds), 9ff7575
(x19) or 9bde7bf (x20 to x23). Slack figures are the flow's, on the
platform's single extraction; the placement audit is ``make audit`` on the
placement estimate with ideal clocks, and the target is the clock tree
stage's common insertion target. x8 to x13 hold the first form of the
changed RTL, and x14 to x18 the form after the design review (Design Review
of the Plan, section 4).

=====  =============================  ============================  =============================================
Run    Change                         Placement audit               Result after routing
=====  =============================  ============================  =============================================
x7     r7's RTL, fresh draw, sums     not read                      setup -41.0 ps at channel 2's CIC integrators
       kept                                                         (integral_q[1][29]), tone sum -6.6 ps
x8     split integrators, two-stage   pass, hclk +164.1 ps          setup +37.2 ps (mixer CORDIC), CIC +44.0,
       tone adder, fresh draw                                       tone sum +54.0; 83,526 cells
x9     as x8, sums not kept           not read                      setup +23.8 ps (tone CORDIC), CIC +28.0;
                                                                    80,437 cells
x10    x8 and the register file in    hclk +296.0 ps; shift mode    setup +20.0 ps; the placer moved the tone
       the east band                  clk_core -38.6 ps, clk_div4   CORDICs east of the decimation chain
                                      -31.1 ps (rst_core_n through
                                      the synchronizer, 220 um
                                      from its pin)
x11    x10 and the clock generator    pass in both modes            setup +14.3 ps: divider4 to
       at the southwest pin                                         dividers_started's scan input through 24
                                                                    hold buffers
x12    x11 and the dividers last in   pass in both modes            setup +39.4 ps, hold +9.6 ps; target 441.9
       their chain                                                  ps, clk_core insertion 422.1 ps against 380
x13    x12, sums not kept             pass, clk_core +14.2 ps       setup +16.7 ps; target 475.8 ps
x14    x12 with the reviewed RTL,     clk_core -576.1 ps (a mixer   after the clock trees: target 591.0
       the divider path isolated,     CORDIC stage on nets of 8     ps; stopped in detailed routing
       tone and mixer bank in the     to 10 fF)
       west band
x15    x14 without the west band      not read                      after the clock trees: target 418.0 ps,
                                                                    divider path 168 ps to the mux output (105
                                                                    ps in x8); stopped in routing
x16    x15, the clock generator's     clk_div4 -2.0 ps (time base   after the clock trees: target 391.9 ps;
       region 8 um from the corner    from the corner to channel    stopped in routing
                                      2's FIR)
x17    x16 with only the reset        pass, clk_core +70.7 ps,      setup +22.5 ps (mixer CORDIC), hold +9.3 ps;
       synchronizer and dividers in   shift +401.5 ps, hclk +300.1  target 364.7 ps; check-clocks passed, clk_core
       the region                     ps                            351.8 ps at SS; 0 router violations
x18    x17, sums not kept             pass, clk_core +16.4 ps       setup +24.9 ps (phase accumulator), hold +9.8
                                                                    ps; check-clocks passed, clk_core 362.4 ps;
                                                                    80,309 cells; 0 router violations
x19    x17 with the dividers off the  pass, clk_core +90.0 ps       setup +57.6 ps, hold +9.5 ps; clk_core 345.1
       scan chains                                                  ps; built again as run r8
x20    x19, provable synthesis,       not read                      setup +26.1 ps; clk_core 380.0 ps against 380;
       region 8 um square                                           one TAPS = 11 half-band link undecided
x21    x19, synthesis seed 1          not read                      setup +42.0 ps; one TAPS = 11 half-band link
                                                                    undecided
x22    x19, synthesis seed 2          pass, clk_core +32.4 ps       setup +23.6 ps, hold +9.3 ps; all 33
                                                                    equivalence links proved; shift-mode pair
                                                                    skew clk_core to clk_div2 67.4 ps against 60
x23    x22, clk_core 8 ps ahead of    pass, clk_core +32.4 ps       setup +22.2 ps, hold +9.8 ps; check-clocks
       the target, bypass tap no                                    passed, pairs 56.0 ps (func) and 51.1 ps
       later than the dividers                                      (shift); built again as run r9
=====  =============================  ============================  =============================================

The restructured loops closed in every fresh draw: x8 and x9, the two
synthesis draws with and without the kept half-band sums, routed with +37.2
and +23.8 ps, against -41.0 ps for r7's RTL in x7. The later trials mended the
placement estimates and the clock trees. The register file region (x10)
removed the estimate's miss on hresetn, whose loads had stood 100 to 140 um
from the east pin in r7, x8 and x9. The synchronizer region (x11) removed the
shift-mode miss on rst_core_n. Putting the whole clock generator into that
region crowded the rows where the clock tree stage puts the divider path, so
the divider path's wires grew to 5 to 7 fF each and its time base loaded the
inverter ahead of the clk_div4 mux with 16 fF (x12, x15). Isolating the
divider path and holding only the synchronizer and the dividers in the region,
clear of those rows, brought the common target back to r7's (x17). A region
for the tone and mixer bank, as the specification's table places it, left a
mixer CORDIC stage 576 ps short at placement (x14) and was left out; its cause
was not read further.

After x17 the worst setup paths are spread over the mixer CORDIC (+22.5 ps),
the tone CORDIC (+26.0), the tone adder (+27.9), the CIC integrators (+29.3)
and the phase accumulator (+32.4); in the second draw x18 the phase
accumulator's own loop leads with +24.9 ps, 1.3 ps ahead of the tone CORDIC.
Run s9, the whole sign-off run on the layout of x17, failed the sign-off
command's port skew check: divider4, last in scan chain 0 and clocked from
the root tap 310 ps ahead of clk_core's mean, had become a scan_out port
register. The dividers then left the chains (x19, rebuilt as run r8, signed
off by run s10). The equivalence check of r8 left one TAPS = 11 half-band
link undecided (Equivalence of the Routed Netlist, section 8), as did the
draws of x20 and x21; the draw of seed 2 proved every link (x22). Its routed
trees put the crossing pairs between clk_core and clk_div2 at 57.9 ps in func
and 67.4 ps in shift against 60, which clk_core's smaller lead on the common
target and a bypass tap never later than the divider path brought to 56.0 and
51.1 ps (x23, rebuilt as run r9).

The phase accumulator was not split: its slack lies within the spread of the
pipelined CORDIC stages, which no loop change would improve, and a split would
add a cycle to both the tone and the mixer angle. The global-route overflow,
tracks over the adjusted capacity with free tracks, read 38 (x8), 29 (x9), 19
(x10), 40 (x11), 70 (x12), 71 (x13), 21 (x17), 35 (x18), 19 (x19, r8) and 11
(x23, r9); r7's, from the log
of its byte-identical rebuild in s8, read 24. Those of r3 to r6 were not
recorded, since later runs overwrote their logs.

7 Run r9 Against Run r7
=======================

Run r9 is the layout of commit 2aca7f0, built like trial x23: the split CIC
integrators and the pipelined tone adder, synthesis with seed 2 and no
recorded choices, the register file and the reset synchronizer with the
dividers in regions, the dividers off the scan chains, and the clock tree
targets of section 6. Sign-off run s11 passed on it (runs/signoff_s11.rst).
The table sets its figures beside those of run r7 (sign-off runs s6 to s8 and
runs/own_checks_r7.rst).

=======================================  ====================================  ====================================
Figure                                   r7                                    r9
=======================================  ====================================  ====================================
Worst setup, func, SS (sign-off)         +10.4 ps, channel 0 tone CORDIC       +28.1 ps
                                         output to the tone sum
Worst setup, flow's timer                +7.6 ps, CIC integrator carry         +22.2 ps, ADC broadcast register to
                                                                               channel 0's mixer CORDIC fold stage
Worst hold, FF (sign-off)                +10.0 ps                              +9.8 ps
Worst hold, flow, func / shift           +10.1 ps                              +9.8 ps
Placement audit, hclk / clk_core         -74.8 ps (listed) / +16.7 ps          +271.7 / +32.4 ps
clk_core / clk_div2 / clk_div4           354.2 / 372.7 / 367.1 ps              345.1 / 389.3 / 370.3 ps
insertion, SS
Skew in a domain / crossing pairs        27.9 / 38.8 ps                        27.2 / 56.0 ps
Crossing table, setup SS / hold FF       +101.5 / +22.5 ps                     +76.0 / +22.8 ps
Utilization, routed                      63.7%                                 64.5%
Cells at synthesis                       82,792                                84,004
SLVT share                               12.1%                                 11.6%
Static IR drop                           1.62% / 1.50%                         1.62%
Power, workload, TT                      130.0 mW                              131.3 mW
Scan flops                               15,735                                15,973
Operator choices replayed                181 of 217 from run r6                none
=======================================  ====================================  ====================================

The worst setup paths of r9 spread over the CORDIC stages, the CIC
integrators and the phase accumulator within about 10 ps of each other
(section 6), and none of them is the tone sum or an integrator carry loop of
the full width. The crossing pairs between clk_core and clk_div2 stand at
56.0 ps of the 60 allowed, against 38.8 ps in r7, since the divided trees of
this draw reach their sinks later.
