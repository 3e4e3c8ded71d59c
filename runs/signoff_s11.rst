.. ============================================================================
.. signoff_s11.rst
.. Sign-off run s11 and the own checks on run r9
.. ============================================================================

=====================
Sign-off Run s11
=====================

1 Sign-off Command
==================

``signoff run`` with ``--record`` ran at commit 2aca7f0 on the layout of run
r9, in 26.8 minutes on 8 cores (``-j 8``). The flow of that commit built r9
in the main build folder, and it gave the synthesized netlist and the final
DEF of trial x23 byte for byte (sha256 6f3108d6...187fd0ba and
2e313aac...79f4345a). The verdict is SIGNOFF PASS, and the run wrote its 17
figures to runs/signoff.csv, which the later runs compare. The worst slacks
are setup +28.1 ps in the functional mode at SS and hold +9.8 ps at FF; the
static IR drop is 1.62% (11.3 mV), the workload's power at TT 131.3 mW, and
synthesis gave 84,004 cells. From its report, coverage reached 100% of lines
and 99.6% of branches, the mutant check caught 93.3% of all mutants and 90% of
control mutants, and hclk reached its registers in 134.0 ps on average at SS.
The run's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    10 of 10 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 288 s
   PASS  slack        45 of 45 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  bench        16 of 16 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 825 s
   PASS  routing      5 of 5 items passed, 879 s
   PASS  macros       11 of 11 items passed, 880 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  clocks       28 of 28 items passed, 908 s
   PASS  sdc          23 of 23 items passed, 908 s
   PASS  power        4 of 4 items passed, 915 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  rtl          7 of 7 items passed, 1255 s
   PASS  gatesim      24 of 24 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1593 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that qualify the passes are listed below, shortened to their first
150 characters.

.. code-block:: text

   note: unread inputs that are listed: 1
   note: compared only with scan_en = 0, scan_mode = 0
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   note: mode shift only shifts scan chains, and was not searched
   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   note: listed with a reason, and not verified: other/hresetn
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   note: neither Liberty nor the SDC limits fanout
   note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
   note: one set of RC rules serves the slow and the fast corner
   note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_64x64
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: 22 points in constant functions, or in code that constants switch off, are not counted
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   note: timed by set_max_delay alone, with no port budget: hresetn, rst_core_n
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x32, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: static, with ideal supplies: VDD over its 14 pin shapes on M7; VSS over its 14 pin shapes on M7
   note: compared only with scan_en = 0, scan_mode = 0
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   note: not a full proof: 884 of 50024 compare points rest on 20000 random cycles (channel[0].u_channel.u_cic_comb.rail_comb[0].middle[12], channel[0].u
   note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_64x64
   note: the deck ran on 87 of the die's 435 windows; --seed draws others
   note: 32602 markers lie in 16 rules that stock blocks break too, and are not judged
   note: survivors were not tried for differences that no output uses: the design is too large
   note: survivor 2 (all): rtl/ddc_regs.sv:103: the case match for 'CHANNEL_RECORD: bits = RECORD_BITS;' stuck at 0, in the logic of u_regs.forward_write
   note: survivor 18 (all): rtl/ddc_channel.sv:136: 'idle_div2 < DRAIN_DIV2' inverted, in the logic of channel[1].u_channel.gate_div2_open
   note: survivor 94 (control): rtl/ddc_channel.sv:104: bit 2 of a constant inverted in 'idle_core <= IDLE_LAST;', in the logic of channel[0].u_channel.i
   note: survivor 106 (control): rtl/ddc_fir.sv:131: channel[1].u_channel.u_fir.accumulate_start stuck at 1 as the condition of 'if (scaled[23:15] == {9{

2 Own Checks
============

Every check and proof of ``make signoff``'s own list ran on r9 at the same
commit, one after the other with 4 threads each, beside the sign-off run;
the lines below give each verdict and its time.

.. code-block:: text

   PASS  check-clocks                25 s
   PASS  check-crossings             14 s
   PASS  check-slvt                   0 s
   PASS  check-util                   2 s
   PASS  check-scan                   6 s
   PASS  check-reset                  0 s
   PASS  check-xprop                  0 s
   PASS  check-survivors             10 s
   PASS  check-hresetn-release       47 s
   PASS  equivalence                133 s
   PASS  check-views                 63 s
   PASS  check-integration            1 s

The clock tree check read clk_core at 345.1 ps, clk_div2 at 389.3 ps and
clk_div4 at 370.3 ps at SS, 27.2 ps of skew in a domain and 56.0 ps at the
crossing pairs at worst. The crossing table (runs/crossings_r9.rst) reads
+76.0 ps of setup at SS and +22.8 ps of hold at FF, with no exception on a
crossing path. The SLVT share is 11.6% of 95,861 cells, the utilization
64.5%, and the scan shift passed through 15,973 flip-flops on 18 chains. The
equivalence check proved all 33 links in 133 s, and the integration check
passed every port group at SS, TT and FF.
