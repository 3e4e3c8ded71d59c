.. ============================================================================
.. eco1.rst
.. Runs of engineering change 1 on ddc_engine_c4
.. ============================================================================

====================================
Engineering Change 1 on Layout r12
====================================

1 Stage
=======

Engineering change 1 (Sighnaghi-DDC Engine Specification, section 12) turns
the converter lanes of ``ddc_engine_c4`` to offset binary and its ID version
to 0x02, as a metal-only ECO on the routed database of layout r12 (final
DEF e188aba2...112fc901). The stage (eco/eco1.tcl, ``make final
LEVEL=ddc_engine_c4_eco1``) ran twice. Both runs used 8 threads and left
every cell as r12 has it, and the stage took 37 s to the GDS.

=====  =====================================  =======  ======  =========  =====================
Run    Change                                 Spares   Nets    Router     Slew and capacitance
                                                       routed  markers    at SS and FF
=====  =====================================  =======  ======  =========  =====================
e1     spare inverters on all four lanes      7        26      0          2 slew violations
e2     DAC lanes on the inverted sum bit      5        21      0          none
       ahead of the existing inverter
=====  =====================================  =======  ======  =========  =====================

In e1 the DAC pin registers, which stand in the south macro row's pin
channels 200 to 240 um from their pins, took inverters from the groups at
y = 67 um, 54 and 64 um away. The weak inverter ahead of each spare then
drove about 100 um of wire, and ``make eco-paths`` counted two slew
violations at SS (403.5 ps against the kit's 320 ps on dac_i), with setup
still met by 218.2 ps. The review of the change showed the same (finding E1
of the design review, section 6). Each tone sum register reaches its DAC
register through exactly one inverter, so in e2 the DAC register's D takes
that inverter's input, which is the inverted sum bit already, and no spare
is used there. The inverter of dac_i is left without a load; that of dac_q
keeps its scan link.

A trial of e2 with the ECO's routing held to M2 to M5, to leave M6 and M7
untouched, ended the detailed router with 11,957 markers and was not
taken.

2 Spares and Nets of e2
=======================

The spares that e2 used are listed below, with their place and their
distance from the centre of the cells they connect.

==================  ========  =================  ==========  ================================
Spare               Cell      Place (um)         Distance    Serves
==================  ========  =================  ==========  ================================
spare_1_3_inv_1     INVx2     (38.07, 93.15)     15.6 um     adc_pin_i[15] D
spare_1_3_inv_0     INVx2     (37.80, 93.15)     15.1 um     adc_pin_q[15] D
spare_11_2_ao22_1   AO22x1    (302.24, 66.96)    8.9 um      hrdata_q[8] D
spare_11_2_nor2_1   NOR2x1    (300.13, 66.96)    8.6 um      accepted read of word 0
spare_11_2_ao22_0   AO22x1    (301.70, 66.96)    6.9 um      hrdata_q[9] D
==================  ========  =================  ==========  ================================

The query (eco/eco1_query.py) found the read accept on seven nets and the
word 0 decode on one, and the stage took the inverted ones with the fewest
pins, u_regs._1389_ (2 pins) and u_regs._1355_ (4 pins). The 21 nets whose
pins changed, and which alone were routed again, are listed below by the
part of the change that touched them. No other net's wires moved, as a
comparison of the NETS sections of both DEFs showed.

==========  =====================================================================
Part        Nets
==========  =====================================================================
ADC lanes   net21895, net21922 (pin to inverter), eco1_adc_pin_i_15,
            eco1_adc_pin_q_15 (new), spare_1_3_low (tie)
DAC lanes   _0656_, _1078_ (old D nets), u_tone_sum._0016_, u_tone_sum._0172_
            (new D nets), net9554, net2608 (reset to SETN), u_conv._225_,
            net9519 (tie-high to RESETN)
ID bits     u_regs._3248_, u_regs._3287_ (old D nets), u_regs._1389_,
            u_regs._1355_ (read accept and word 0, new loads), eco1_hrdata_8,
            eco1_hrdata_9, eco1_id_read (new), spare_11_2_low (tie)
==========  =====================================================================

The picture runs/ddc_engine_c4_eco1_change.png (``make eco-picture
LEVEL=ddc_engine_c4_eco1``, run e2) shows these nets on the layout, ADC
lanes blue, DAC lanes red and ID bits green, with the used spares boxed.
_0656_ is left with its driver alone and has no wire.

3 Timing of the Changed Paths
=============================

``make eco-paths LEVEL=ddc_engine_c4_eco1`` timed each changed path on r12
and on e2 in the functional mode, setup at SS and hold at FF, each in a
session of its own, with the extracted wires and the constraints' derates.
The slacks are listed below, in ps.

======================  ========  ========  ========  ========
Path                    Setup     Setup     Hold      Hold
                        r12       e2        r12       e2
======================  ========  ========  ========  ========
ADC i input stage       180.0     150.0     24.2      39.7
ADC q input stage       180.6     154.3     24.8      37.9
DAC i output stage      481.8     528.2     50.9      31.3
DAC q output stage      468.7     460.6     49.8      48.1
DAC i pin               175.7     175.6     69.9      69.9
DAC q pin               160.7     160.7     69.5      69.5
read data bit 8         546.2     452.4     27.3      48.0
read data bit 9         458.7     359.8     29.3      46.6
read data pin 8         1632.1    1632.3    51.9      51.9
read data pin 9         1664.2    1664.1    44.0      44.0
======================  ========  ========  ========  ========

The shift mode gave the same hold slacks, and setup above 359 ps. Neither
layout has a slew or capacitance violation at SS or FF. The routed audits
of e2 (``make audit-final``) passed in both modes and corners with 0 router
markers: setup +29.4 ps on clk_core at SS, as r12, and hold +9.8 ps at FF,
while hclk's worst setup fell from +457.7 to +358.1 ps, on read data bit 9.

4 Masks
=======

``make eco-layers LEVEL=ddc_engine_c4_eco1`` compared the GDS of e2 with
r12's, layer by layer, as the area and polygon count of their XOR. The 12
layers listed below differ, and the other 29 of the 41 layers in the files
(the device layers, M1 and every pin, label and blockage layer) do not.

=========  ======  ==========  ========
GDS layer  Layer   XOR (um2)   Polygons
=========  ======  ==========  ========
21/0       V1      0.0207      64
20/0       M2      2.1561      259
25/0       V2      0.0460      142
30/0       M3      1.9855      357
35/0       V3      0.0410      95
40/0       M4      2.8140      214
45/0       V4      0.0259      45
50/0       M5      1.8197      155
55/0       V5      0.0292      38
60/0       M6      3.9563      104
65/0       V6      0.0328      32
70/0       M7      3.2454      49
=========  ======  ==========  ========

A re-spin from r12 makes these 12 masks anew. Every touched net is routed
again in full, so its wires on M6 and M7 change too, although its new pins
lie on M1.

5 Sign-off Run s18
==================

``signoff run signoff/ddc_engine_c4_eco1.toml`` with ``--record`` ran at
commit d6ba53f on the ECO layout of run e2, on 4 cores, in 58.6 minutes.
Its verdict is SIGNOFF PASS with 29 checks passed, and it wrote the build's
17 figures to runs/signoff.csv. The frozen check compared the final DEF with
r12's and kept ports, pins, pin order, outline, placement, base layers and
the clock tree, and the goals read 0 cells added, removed, moved and
resized, and 21 nets rerouted against the bound of 48. The worst slacks are
setup +34.4 ps at SS and hold +9.3 ps at FF, as in r12's run s15; IR drop
1.73%, power 175.3 mW at TT, and 107,758 cells in the patched RTL's
synthesis. The bench gave tone latency 20, output interval 64 and divider
alignment 2, coverage 100% of lines and 99.6% of branches, and the mutants
96.7% and 95% (control), with survivors 2 and 93 as at the base level. The
run's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  frozen       7 of 7 items passed, 286 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  crossings    10 of 10 items passed, 417 s
   PASS  lvs          7 of 7 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 699 s
   PASS  electrical   13 of 13 items passed, 700 s
   PASS  slack        45 of 45 items passed, 707 s
   PASS  corners      11 of 11 items passed, 709 s
   PASS  coverage     3 of 3 items passed, 776 s
   PASS  macros       11 of 11 items passed, 1023 s
   PASS  power        4 of 4 items passed, 1445 s
   PASS  exceptions   3 of 3 items passed, 1748 s
   PASS  constrained  19 of 19 items passed, 1748 s
   PASS  sdc          23 of 23 items passed, 1749 s
   PASS  clocks       28 of 28 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  bench        16 of 16 items passed, 1863 s
   PASS  rtl          7 of 7 items passed, 2243 s
   PASS  routing      5 of 5 items passed, 2406 s
   PASS  gatesim      24 of 24 items passed, 3082 s
   PASS  drc          3 of 3 items passed, 3343 s
   PASS  mutants      2 of 2 items passed, 3498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   elapsed 3513 s

The drc check samples 103 of the die's 512 windows, so it ran twice more
with ``--only drc --seed 1`` and ``--seed 2``, each with an output folder
of its own (14.2 and 15.3 minutes); both passed with no marker in a judged
rule. Counted by the place of each window's active area, to 5 um, the three
runs checked 236 distinct windows (46%). The markers of the 15 rules that
stock blocks also break (41,503 in s18) were not judged, and the kit has no
LVS deck.

6 Own Checks
============

The own checks of ``make signoff`` were run one by one on e2 with
``LEVEL=ddc_engine_c4_eco1``, and all passed. check-util failed in its
first run, because it looked for a floorplan of the ECO build itself; it
now reads the base level's stages, and passed at floorplan, placement, tree
and final (62.5%, 63.2%, 64.7% and 65.1%). The results are listed below.

=========================  ===================================================
Check                      Result on e2
=========================  ===================================================
check-clocks               clk_core 371.2 ps, clk_div2 392.1 ps, clk_div4
                           376.7 ps at SS, skew 26.1 ps in a domain and 34.3
                           ps at the pairs, as r12
check-crossings            230 groups, +86.3 ps setup at SS, +29.7 ps hold at
                           FF, as r12
check-slvt, check-util     15.1% SLVT of 125,327 cells; 65.1% routed
check-scan                 18 chains, 20,915 flip-flops shifted
check-reset, check-xprop   pass on the patched RTL, ID 0x5DDC0204, DAC pins
                           0x8000 after reset
check-survivors            survivors 2 and 93 proved on the patched copy
check-hresetn-release      proved at four channels on the patched copy
equivalence                77 of 77 links proved: 36 unchanged units through
                           the released synthesis and a twin link each, the
                           two changed units, the top, the hierarchy and the
                           routed netlist, with 513 unused spares left out
check-views                every check of the views passed
check-integration          every port group at SS, TT and FF, with r12's
                           worst slacks
check-eco-bench            fails on r12's RTL and netlist, passes on the
                           patched RTL and the ECO netlist (12 runs each)
check-eco-lef              the abstract equals r12's byte for byte
=========================  ===================================================

The patched bench's lines on the four designs of check-eco-bench are below,
the first run of each and the first error of each kind.

.. code-block:: text

   base_rtl      FAIL run +test=workload, 1 s: BENCH FAIL 267 errors
                 BENCH ERROR 4216 T=0: DAC pins 0000 0000, not the offset-binary zero 8000, during core reset
                 BENCH ERROR 167951 T=0: DAC -32768 -32768, expected 0 0 with 0 channels in doubt
                 BENCH ERROR 192051 T=33: read of 0x000 gave 5ddc0104, expected 5ddc0204
   base_netlist  FAIL run +test=workload, 1 s: BENCH FAIL 267 errors (the same three errors)
   rtl           PASS run +test=workload, 1 s (12 of 12 runs; FIGURE tone_latency_cycles 20,
                 output_interval_cycles 64, divider_align_cycles 2)
   netlist       PASS run +test=workload, 8 s (12 of 12 runs; the same figures)

The twin link was seen to fail once on a bad input: with one NAND2x1 of the
second half-band copy turned into a NOR2x1 in the build's netlist, it gave
NOT-EQUIVALENT.

7 Rebuild and What Was Not Checked
==================================

The comment on the sink clusters in flow/ddc_engine_c4.mk changed after
s18, which changes the level's stage keys, so ``make final
LEVEL=ddc_engine_c4_eco1`` rebuilt r12 from the floorplan and then the ECO
in 3.7 minutes. The synthesized netlists and final DEFs of r12 (e64eb7a2...,
e188aba2...) and of e2 (7b88bf43..., 8c66a5a0...) came out byte for byte.
The release run of release 1.2 repeats this from a fresh clone
(runs/release_1_2.rst).

The ECO keeps the dangling output of the DAC i lane's old inverter; no
check judges it. The patched bench runs on a netlist from an unknown state
in four states, not from the random starts of the sign-off command's gate
simulation, which ran on both netlists as well.
