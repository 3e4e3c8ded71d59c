.. ============================================================================
.. signoff_s5.rst
.. Whole sign-off run s5 on the routed layout of run r6
.. ============================================================================

=====================
Sign-off Run s5
=====================

``signoff run signoff/ddc_engine.toml -j 8 --record`` ran at commit f1cfdcf on
the routed layout of run r6 (the RTL frozen at 72469d6), both modes at the SS,
TT and FF corners, in 25.0 minutes. The verdict is SIGNOFF PASS. The lines
below are the run's check lines, copied from its log, and its figures, which
--record also wrote to runs/signoff.csv. Run r6 differs from r5, signed off
by s4 (runs/signoff_s4.rst), by one idle clock buffer that the ECO removed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  macros       11 of 11 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  bench        16 of 16 items passed, 208 s
   PASS  crossings    10 of 10 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 497 s
   PASS  electrical   13 of 13 items passed, 497 s
   PASS  slack        45 of 45 items passed, 500 s
   PASS  corners      11 of 11 items passed, 500 s
   PASS  routing      5 of 5 items passed, 881 s
   PASS  power        4 of 4 items passed, 934 s
   PASS  exceptions   3 of 3 items passed, 1022 s
   PASS  constrained  19 of 19 items passed, 1022 s
   PASS  clocks       28 of 28 items passed, 1022 s
   PASS  sdc          23 of 23 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  rtl          7 of 7 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1489 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_divider_align_cycles=2 bench_tone_latency_cycles=19
   bench_output_interval_cycles=64 synth_cells=81375 die_area_um2=39424
   core_area_um2=37623 cell_area_um2=13940 wire_length_um=4.9209e+05
   power_mw=130.51 period_ns=0.714 setup_slack_ns=0.006435
   hold_slack_ns=0.00791 timed_endpoints=66438 exceptions=10
   excepted_endpoints=11718 max_delays_ns=1

The worst setup and hold slack of each mode and corner, from the slack
check's items:

.. code-block:: text

   setup/func/SS: 0.006435 ns (at least 0), channel[0].u_channel.u_cic_integ.integral_i[0][0]$_SDFF_PP0_/QN to channel[0].u_channel.u_cic_integ.integral_
   hold/func/SS: 0.02653 ns (at least 0), channel[1].u_channel.u_hb1.odd_line[0][4][0]$_DFFE_PP_/QN to channel[1].u_channel.u_hb1.odd_line[0][5][6]$_DFFE
   setup/func/TT: 0.1916 ns (at least 0), channel[2].u_channel.u_cic_integ.integral_q[0][0]$_SDFF_PP0_/QN to channel[2].u_channel.u_cic_integ.integral_q[
   hold/func/TT: 0.015557 ns (at least 0), channel[1].u_channel.u_hb1.odd_line[0][3][5]$_DFFE_PP_/QN to channel[1].u_channel.u_hb1.odd_line[0][1][0]$_DFF
   setup/func/FF: 0.27763 ns (at least 0), adc_i[7] to u_conv.adc_pin_i[7]$_DFF_P_/D
   hold/func/FF: 0.00948 ns (at least 0), channel[2].u_channel.u_hb1.odd_line[1][0][2]$_DFFE_PP_/QN to channel[2].u_channel.u_hb1.even_line[1][2][5]$_DFF
   setup/shift/SS: 0.30523 ns (at least 0), rst_core_n to channel[2].u_channel.u_cic_integ.integral_i[3][29]$_SDFF_PP0_/D
   hold/shift/SS: 0.02653 ns (at least 0), channel[1].u_channel.u_hb1.odd_line[0][4][0]$_DFFE_PP_/QN to channel[1].u_channel.u_hb1.odd_line[0][5][6]$_DFF
   setup/shift/TT: 0.51086 ns (at least 0), rst_core_n to channel[2].u_channel.u_cic_integ.integral_i[3][29]$_SDFF_PP0_/D
   hold/shift/TT: 0.015557 ns (at least 0), channel[1].u_channel.u_hb1.odd_line[0][3][5]$_DFFE_PP_/QN to channel[1].u_channel.u_hb1.odd_line[0][1][0]$_DF
   setup/shift/FF: 0.6215 ns (at least 0), rst_core_n to channel[2].u_channel.u_cic_integ.integral_i[3][29]$_SDFF_PP0_/D
   hold/shift/FF: 0.00791 ns (at least 0), scan_in[10] to channel[2].u_channel.u_hb1.out_q[17]$_DFFE_PP_/SI

The notes that qualify these results are given below in the run's words.

* slack: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates, the
  timing views are typical only.
* corners: one set of RC rules serves the slow and the fast corner.
* lvs: asap7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The memories are black boxes taken
  as their LEF pins.
* drc: the deck ran on 87 of the die's 435 windows; 31,702 markers lie in 15
  rules that stock blocks break too, and are not judged.
* rtl: not a full proof, 864 of 49,358 compare points rest on 20,000 random
  cycles (CIC comb registers).
* crossings: the AHB reset used as a synchronous qualifier is listed with a
  reason and not verified; the shift mode was not searched.
* power and ir: the memories' power is only what their Liberty states, so
  power and drop are estimates; the drop is static, with ideal supplies at the
  14 M7 pin pairs.
* mutants: four survivors (1, 18, 94 and 106 of this draw), the same four
  changes that the verification record argues cannot be shown at the ports.
