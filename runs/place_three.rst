.. ============================================================================
.. place_three.rst
.. Floorplan and placement at three channels
.. ============================================================================

==================================
Placement at Three Channels
==================================

1 Runs
======

With CHANNELS = 3 the netlist holds 81,911 cells and 30 SRAMs
(synth_cells.rst), so the macro rows and the outline were planned again. Run
p10 took the RTL at 13eb04d through synthesis, the new floorplan and placement
with the flow of p9 otherwise unchanged. Runs p11 and p12 repeat it on the RTL
at c1a9cba, whose framer gates frame_valid with the core reset, and p13 on the
RTL at ecf6375, which gates it with the reset pin. Slacks are setup slacks at
the slow corner with ideal clocks, scan flops, clock gates, 5% OCV and the
specification's margins. Nothing was routed.

2 Floorplan
===========

The outline hook read 11,848 um2 of cells, 1,150 um2 of scan growth, 206 um2
of taps and 9,831 um2 of macros, which need 36,536 um2 of core at 63%. The
longest row holds 18 macros and is 195.48 um long, so the length rule asks
for 263.48 um, and the area rule set the core to 276.48 x 136.08 um (die
280.80 x 140.40 um).

::

    Macro row south   195.48 um from x = 68.0 um
    Macro row north   152.04 um from x = 68.0 um

The south row holds the capture banks of channels 0 and 1 and the FIR pair of
channel 0, the north row the capture banks of channel 2 and the FIR pairs of
channels 1 and 2 (Sighnaghi-DDC Implementation Flow, section 4). The north row
leaves the pair slot at 154.88 to 176.60 um free for the decimation band, and
ends at 220.04 um, so the framer and register region reaches the north edge.

3 Results
=========

The results are compared with p9, the last placement at four channels,
below.

==============================  ================  ================  ================  ================
Figure                          p9, 4 channels    p10               p12               p13
==============================  ================  ================  ================  ================
Cells after synthesis           106,533           81,911            81,937            82,070
Macros                          40                30                30                30
Core                            315.36 x 155.52   276.48 x 136.08   276.48 x 136.08   276.48 x 136.08
clk_core WNS                    -14.9 ps          +0.15 ps          +12.1 ps          +14.0 ps
clk_core TNS                    -418.9 ps         0                 0                 0
clk_div2 WNS                    +13 ps or more    +27.5 ps          +128.9 ps         +55.5 ps
clk_div4 WNS                    +107 ps or more   +153.3 ps         +172.0 ps         +77.2 ps
hclk WNS                        +836 ps or more   +888.4 ps         +988.3 ps         +955.4 ps
Reset and hclk bounds, slack    n/r               +26.6 ps          +21.2 ps          +25.8 ps
Global placement overflow       0.0993            0.0987            0.0999            0.0996
Utilization after legalization  63.2%             62.2%             63.0%             62.0%
==============================  ================  ================  ================  ================

The placement's report of p10 gives the worst endpoints below.

::

    channel[2].u_channel.u_cic_integ.integral_i[1][29]$_SDFF_PP0_/D   668.58  668.43   0.15 (MET)
    channel[2].u_channel.u_cic_integ.integral_q[2][29]$_SDFF_PP0_/D   653.82  649.41   4.40 (MET)
    channel[0].u_channel.u_cic_integ.integral_i[1][29]$_SDFF_PP0_/D   653.08  646.17   6.91 (MET)
    channel[1].u_channel.u_mixer_cordic.fold_x[16]$_DFF_P_/D          655.66  646.85   8.81 (MET)

4 Diagnosis and Fixes
=====================

In p10 no endpoint failed. Of the 40 worst clk_core endpoints, 37 are the
top bits of the CIC integrators' 30-bit loops, with 0.15 to 18 ps to spare,
then two of the mixer CORDIC's fold stage (8.8 ps) and one of the phase
accumulator (21.9 ps). The tone adder, which missed by up to 59.5 ps at four
channels, now sums three tones and is no longer among them.

In p11 the new reset gate of frame_valid made a path from the core reset
synchronizer (clk_core) to the frame_valid pin, timed as a clk_core to
clk_div4 crossing of 714 ps against the 1.3 ns output budget. It missed by
816.4 ps, synthesis relaxed clk_div4 for it, and one integrator endpoint
then missed by 2.4 ps. The reset is released only while the valid register
is clear, so the release never reaches the pin, and the assertion forces the
pin low asynchronously. The constraints excluded that one path for p12, in
which every clock met with 12.1 ps or more. The RTL at ecf6375 gates the
output with the reset pin instead, the exception was removed, and p13 met
every clock with 14.0 ps or more.

The integrators remain the thinnest margin. The split of each integrator's
adder into two registered halves with the carry pipelined, as the plan
allows, would take half the carry chain out of the loop and give these
endpoints a margin that placement does not decide. It is an RTL change and
was not made here.

The bound of 1 ns on the reset ports leaves 21.2 ps in p12 and 25.8 ps in p13.
Its worst path runs from hresetn through ten buffers of about 380 ps and the
write decode of u_regs into ``u_regs.write_word``, since the AHB slave uses
the raw hresetn in its transfer qualifier. Using the synchronized hclk reset
there would leave the port only the synchronizer to reach.

The picture of the p13 placement is runs/ddc_engine_place.png. The logic
fills the band and the free north slot evenly, and no region stands empty
beside a dense one.

5 Not Checked
=============

Hold, clock skew and insertion delay wait for the clock tree. The SRAM
timing rests on typical-only views with a 10% derate, so the slacks of paths
through the macros are estimates.
