.. ============================================================================
.. signoff_s6.rst
.. Whole sign-off run s6 on the routed layout of run r7
.. ============================================================================

=====================
Sign-off Run s6
=====================

``signoff run signoff/ddc_engine.toml -j 8 --record --out
build/signoff/ddc_engine`` ran on the routed layout of run r7 (flow of commit
22c1b6b, RTL frozen at 72469d6), both modes at the SS, TT and FF corners, in
23.4 minutes, while the project's own layout checks ran beside it on 4
threads. The verdict is SIGNOFF PASS. The lines below are the run's check
lines, copied from its log, and its figures, which --record also wrote to
runs/signoff.csv. Run r7 differs from r6, signed off by s5
(runs/signoff_s5.rst), in its synthesis, which keeps the half-band filters'
sums as nets and builds the other units from the operator choices of r6's
synthesis, and in the hold ECO, which now times extracted wires.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  crossings    10 of 10 items passed, 250 s
   PASS  slack        45 of 45 items passed, 251 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 490 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  macros       11 of 11 items passed, 507 s
   PASS  power        4 of 4 items passed, 615 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  routing      5 of 5 items passed, 944 s
   PASS  bench        16 of 16 items passed, 948 s
   PASS  constrained  19 of 19 items passed, 962 s
   PASS  exceptions   3 of 3 items passed, 962 s
   PASS  clocks       28 of 28 items passed, 962 s
   PASS  sdc          23 of 23 items passed, 962 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  gatesim      24 of 24 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1396 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_divider_align_cycles=2 bench_tone_latency_cycles=19
   bench_output_interval_cycles=64 synth_cells=82792 die_area_um2=39424
   core_area_um2=37623 cell_area_um2=13933 wire_length_um=4.9701e+05
   power_mw=130.01 period_ns=0.714 setup_slack_ns=0.010384
   hold_slack_ns=0.010008 timed_endpoints=66438 exceptions=10
   excepted_endpoints=11718 max_delays_ns=1

The worst setup and hold slack of each mode and corner, from the slack
check's items in the run's report.json:

.. code-block:: text

   setup/func/SS: 0.010384 ns (at least 0), channel[0].u_channel.u_tone_cordic.x_out[0]$_DFF_P_/QN to u_tone_sum.sum_i[10]$_SDFF_PP0_/D
   hold/func/SS: 0.026448 ns (at least 0), channel[2].u_channel.u_cic_comb.rail_comb[1].sample[1]$_DFFE_PP_/QN to channel[2].u_channel.u_cic_comb.rail
   setup/func/TT: 0.19231 ns (at least 0), channel[0].u_channel.u_tone_cordic.x_out[0]$_DFF_P_/QN to u_tone_sum.sum_i[1]$_SDFF_PP0_/D
   hold/func/TT: 0.015909 ns (at least 0), channel[2].u_channel.u_cic_comb.rail_comb[1].sample[1]$_DFFE_PP_/QN to channel[2].u_channel.u_cic_comb.rail
   setup/func/FF: 0.27386 ns (at least 0), adc_q[11] to u_conv.adc_pin_q[11]$_DFF_P_/D
   hold/func/FF: 0.010008 ns (at least 0), channel[2].u_channel.u_cic_integ.integral_i[0][0]$_SDFF_PP0_/QN to channel[2].u_channel.u_cic_integ.integra
   setup/shift/SS: 0.29325 ns (at least 0), rst_core_n to channel[0].u_channel.u_phase_acc.acc[31]$_SDFF_PP0_/D
   hold/shift/SS: 0.026448 ns (at least 0), channel[2].u_channel.u_cic_comb.rail_comb[1].sample[1]$_DFFE_PP_/QN to channel[2].u_channel.u_cic_comb.rai
   setup/shift/TT: 0.50353 ns (at least 0), rst_core_n to channel[0].u_channel.u_phase_acc.acc[31]$_SDFF_PP0_/D
   hold/shift/TT: 0.015909 ns (at least 0), channel[2].u_channel.u_cic_comb.rail_comb[1].sample[1]$_DFFE_PP_/QN to channel[2].u_channel.u_cic_comb.rai
   setup/shift/FF: 0.6191 ns (at least 0), rst_core_n to channel[0].u_channel.u_phase_acc.acc[31]$_SDFF_PP0_/D
   hold/shift/FF: 0.010008 ns (at least 0), channel[2].u_channel.u_cic_integ.integral_i[0][0]$_SDFF_PP0_/QN to channel[2].u_channel.u_cic_integ.integr

The notes that qualify these results are given below in the run's words.

* slack: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates, the
  timing views are typical only.
* corners: one set of RC rules serves the slow and the fast corner.
* lvs: asap7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The memories are black boxes taken
  as their LEF pins.
* drc: the deck ran on 87 of the die's 435 windows; 31,894 markers lie in 15
  rules that stock blocks break too, and are not judged.
* rtl: not a full proof, 876 of 49,358 compare points rest on 20,000 random
  cycles (CIC comb registers).
* crossings: the AHB reset used as a synchronous qualifier is listed with a
  reason and not verified; the shift mode was not searched.
* power and ir: the memories' power is only what their Liberty states, so
  power and drop are estimates; the drop is static, with ideal supplies at the
  14 M7 pin pairs. The drop is 1.62% on VDD and 1.50% on VSS (limit 3%), both
  at the FIR history memory of channel 0.
* coverage: 100% of 621 lines and 99.6% of 280 branches (the else branch of
  rtl/ddc_framer.sv line 123 not covered).
* mutants: 28 of 30 caught (93.3%, at least 85%) and 18 of 20 control
  mutants (90%, at least 70%); the four survivors (1, 18, 94 and 106 of this
  draw) are the same four changes that the verification record argues cannot
  be shown at the ports.
