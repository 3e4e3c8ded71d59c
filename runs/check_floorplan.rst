.. ============================================================================
.. check_floorplan.rst
.. Floorplan check on a good and a bad placement
.. ============================================================================

==================================
Floorplan Check Runs
==================================

1 Runs
======

flow/check_floorplan.tcl was run on the placed DEF of run p8 and on a copy
of it with two faults: the macro of capture bank 0 of channel 0 turned to
R180, and bank 2 moved 3 um west into the pin channel before it. The
results are compared below.

=====================  ==========  ==========  =====================
Input                  Rules run   Failures    Verdict
=====================  ==========  ==========  =====================
placed DEF of p8       all         0           CHECK PASS, exit 0
copy with two faults   all         6           CHECK FAIL, exit 1
=====================  ==========  ==========  =====================

The failing lines on the bad copy were:

    FAIL  channel[0].u_channel.u_capture.bank[0].u_bank.u_macro orientation R180
    FAIL  channel[0].u_channel.u_capture.bank[0].u_bank.u_macro opens its south pair as R0
    FAIL  channel[0].u_channel.u_capture.bank[1].u_bank.u_macro pin channel 2.00 um
    FAIL  channel[0].u_channel.u_capture.bank[2].u_bank.u_macro pin channel 2.00 um
    FAIL  channel[0].u_channel.u_capture.bank[3].u_bank.u_macro backs onto its pair as MY
    FAIL  241 cells inside macro halos
    CHECK FAIL  6 failures

2 Placed Design
===============

The check on the p8 and p9 placements gave 63.2% utilization, 18 chains from
scan_in to scan_out with 578 to 1,227 flops each, and no chain mixing the
core-derived and hclk flops. The bad copy was not kept.

3 Three Channels
================

The check was changed for the rows of the Sighnaghi-DDC Implementation Flow,
section 4: it expects 10 macros per channel and puts each macro in its row by
channel, so that it holds at any CHANNELS. The check of four channels failed
on the p10 placement with eight lines, as it should, since the FIR pair of
channel 1 now stands in the north row.

The new check was run on the placed DEF of p10 and on a copy of it with two
faults: the FIR history A macro of channel 1 turned to FS, and capture bank 2
of channel 2 moved 3 um west into the pin channel before it. The results are
compared below.

=====================  ==========  ==========  =====================
Input                  Rules run   Failures    Verdict
=====================  ==========  ==========  =====================
placed DEF of p10      all         0           CHECK PASS, exit 0
copy with two faults   all         6           CHECK FAIL, exit 1
=====================  ==========  ==========  =====================

The failing lines on the bad copy were:

::

    FAIL  channel[1].u_channel.u_fir.u_history_a.u_macro orientation MX
    FAIL  channel[2].u_channel.u_capture.bank[1].u_bank.u_macro pin channel 2.00 um
    FAIL  channel[2].u_channel.u_capture.bank[2].u_bank.u_macro pin channel 2.00 um
    FAIL  channel[2].u_channel.u_capture.bank[3].u_bank.u_macro backs onto its pair as MY
    FAIL  channel[1].u_channel.u_fir.u_history_a.u_macro opens its north pair as R0
    FAIL  565 cells inside macro halos
    CHECK FAIL  6 failures

On p10 the check gave 62.0% utilization, 30 macros for 3 channels, and 18
chains from scan_in to scan_out with 480 to 933 flops each.
