.. ============================================================================
.. signoff_s15.rst
.. Sign-off run s15 of the four-channel level and its own checks
.. ============================================================================

==============================
Sign-off Run s15
==============================

1 Sign-off Command
==================

``signoff run signoff/ddc_engine_c4.toml`` with ``--record`` ran at commit
1f9e431 on the layout of run r12, on 4 cores (``-j 4``), in 64.7 minutes.
The commits after it up to ded0a54 change the Makefile's cases and audit
targets and documents only.
The memory in use on the machine stayed under 21 GB in the samples taken
from its 35th minute on, beside the own checks below; it was not sampled
before. The verdict is SIGNOFF PASS, and the run wrote its 17 figures for
ddc_engine_c4 to runs/signoff.csv, which the later runs of the level
compare. The worst slacks are setup +34.4 ps in the functional mode at SS
and hold +9.3 ps at FF (the shift mode: setup +378.5 ps, hold +9.3 ps). The
static IR drop is 1.73% (12.1 mV), the workload's power at TT 175.3 mW, of
which 103.4 mW are the memories' stated figures, and synthesis gave 108,629
cells. From its report, coverage reached 100% of lines and 99.6% of
branches, the mutant check caught 96.7% of all mutants and 95% of control
mutants, the bench simulated 29.7 s, and clk_core reached its registers in
366.8 ps on average at SS. The run's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  crossings    10 of 10 items passed, 514 s
   PASS  macros       11 of 11 items passed, 1001 s
   PASS  coverage     3 of 3 items passed, 1002 s
   PASS  parasitics   3 of 3 items passed, 1187 s
   PASS  electrical   13 of 13 items passed, 1187 s
   PASS  slack        45 of 45 items passed, 1192 s
   PASS  corners      11 of 11 items passed, 1192 s
   PASS  equiv        6 of 6 items passed, 1194 s
   PASS  bench        16 of 16 items passed, 1256 s
   PASS  power        4 of 4 items passed, 1466 s
   PASS  exceptions   3 of 3 items passed, 2110 s
   PASS  constrained  19 of 19 items passed, 2111 s
   PASS  clocks       28 of 28 items passed, 2111 s
   PASS  sdc          23 of 23 items passed, 2111 s
   PASS  rtl          7 of 7 items passed, 2159 s
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  routing      5 of 5 items passed, 3078 s
   PASS  gatesim      24 of 24 items passed, 3570 s
   PASS  drc          3 of 3 items passed, 3713 s
   PASS  mutants      2 of 2 items passed, 3867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine_c4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that qualify the passes are listed below, shortened to their first
150 characters.

.. code-block:: text

   note: unread inputs that are listed: 1
   note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_64x64
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: mode shift only shifts scan chains, and was not searched
   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   note: listed with a reason, and not verified: other/hresetn
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   note: 22 points in constant functions, or in code that constants switch off, are not counted
   note: neither Liberty nor the SDC limits fanout
   note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
   note: one set of RC rules serves the slow and the fast corner
   note: compared only with scan_en = 0, scan_mode = 0
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x32, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: timed by set_max_delay alone, with no port budget: hresetn, rst_core_n
   note: not a full proof: 1148 of 65465 compare points rest on 20000 random cycles (channel[0].u_channel.u_cic_comb.rail_comb[0].middle[16], channel[0].
   note: static, with ideal supplies: VDD over its 16 pin shapes on M7; VSS over its 16 pin shapes on M7
   note: the deck ran on 103 of the die's 512 windows; --seed draws others
   note: 41506 markers lie in 15 rules that stock blocks break too, and are not judged
   note: survivors were not tried for differences that no output uses: the design is too large
   note: survivor 2 (all): rtl/ddc_regs.sv:103: the case match for 'CHANNEL_RECORD: bits = RECORD_BITS;' stuck at 0, in the logic of u_regs.forward_write
   note: survivor 93 (control): rtl/ddc_channel.sv:104: bit 2 of a constant inverted in 'idle_core <= IDLE_LAST;', in the logic of channel[0].u_channel.i

The DRC deck ran on 103 of the die's 512 windows. The markers of 15 rules
that stock blocks also break (41,506) were not judged, and the kit has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins without
device extraction. The sign-off command's own RTL check rests 1,148 of
65,465 compare points on random cycles.

2 Own Checks
============

Every check and proof of ``make signoff``'s own list ran on r12, one after
the other with 4 threads each, beside the sign-off run, at commits ded0a54
(all but the survivors) and 27072b3 (the survivors, after their list was
added). The lines below give each verdict and its time.

.. code-block:: text

   PASS  check-clocks                31s
   PASS  check-crossings             17s
   PASS  check-slvt                   1s
   PASS  check-util                   2s
   PASS  check-scan                  25s
   PASS  check-reset                  1s
   PASS  check-xprop                  0s
   PASS  check-hresetn-release      168s
   PASS  equivalence                179s
   PASS  check-views                  4s
   PASS  check-integration            0s
   PASS  check-survivors               5s

The clock tree check read clk_core at 371.2 ps, clk_div2 at 392.1 ps and
clk_div4 at 376.7 ps at SS in the functional mode, 26.1 ps of skew in a
domain and 34.3 ps at the crossing pairs at worst over both modes and the
three corners, and no clock pin over its slew limit. The crossing table
(runs/crossings_c4.rst) reads +86.3 ps of setup at SS and +29.7 ps of hold
at FF over 230 endpoint groups, with no exception on a crossing path. The
SLVT share is 15.1% of 125,327 cells, the utilization 65.1% routed, and the
scan shift passed through 20,915 flip-flops on 18 chains. The reset
simulation aligned both dividers 2 cycles after the release. The
equivalence check proved all 41 links with the 518 spare cells taken out of
the routed netlist, the survivor proofs proved survivors 2 and 93 of the
level's draw, the hresetn release proof passed at four channels, and the
integration check passed every port group at SS, TT and FF.
