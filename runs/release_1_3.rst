.. ============================================================================
.. release_1_3.rst
.. Release run of release 1.3
.. ============================================================================

=============================
Release Run of Release 1.3
=============================

1 Clean Rebuild
===============

``make signoff LEVEL=ddc_engine_c4_lp SIGNOFF_FLAGS=--release`` ran from a
fresh clone of the release commit 4bad9e2 (tag v1.3), in a checkout of its
own beside the lock, whose build folder was a link to an empty folder, on a
machine of 15 cores with the project's thread counts (8 for synthesis and
the layout stages, 4 for the sign-off command, the own timing checks, the
views and the equivalence links). The run is listed below.

=====  ==================  =======  =====================  ==============  =========================
Run    Build               Commit   Sign-off verdict       Own checks      Time
=====  ==================  =======  =====================  ==============  =========================
s22    ddc_engine_c4_lp    4bad9e2  SIGNOFF PASS, 30       16 of 16        96.7 min, r12 and the
                                    passed, record 19 of   passed          level built from
                                    19                                     synthesis
=====  ==================  =======  =====================  ==============  =========================

The run first built r12 in its own make, since the level reads r12's final
DEF for its pins, and gave r12's final DEF (e188aba2...112fc901) byte for
byte. It then built the level from synthesis. Its synthesized netlist
(f6e79454...) and final DEF (f6379ba3...65bd9fb9b) equal those of the
layout l8 that run s21 signed off, byte for byte, and its GDS, with the date
stamps of its library and structure headers zeroed, gives a381f719...,
as l8's does. The threshold recovery moved the same 28,097 cells, and the
shift-mode hold ECO had nothing to repair.

The sign-off command passed with the release bars: 30 checks passed, the
record check 19 of 19 against the figures that s21 wrote, and antenna,
rebuilt, levels and faults not applicable. Its figures equal s21's: 137.57
mW on the workload at TT, setup +11.7 ps, hold +9.2 ps, 108,057 cells at
synthesis. The own checks and proofs of ``make signoff`` followed and
passed, 16 of 16, the equivalence with all 69 links. The whole make took
96.7 minutes and at most 15.0 GB, and the checkout stayed clean.

2 DRC Seeds
===========

The sign-off command's DRC deck checks a sample of the die's windows in
each run, so the drc check of the level ran twice more with ``--only drc
--seed N`` (seeds 1 and 2), each with an output folder of its own, on the
GDS of l8. Both runs passed with no marker of a judged rule, on 103 of the die's
512 windows each, as s21 did. Windows are counted by the lower-left corner
of their clip, to 5 um, read from each window's GDS, so windows that
overlap count once; the counts are listed below.

=================  ============  =============  ==============  ===============
Level              Die windows   Run s21        Seeds 1 and 2   Distinct, all
=================  ============  =============  ==============  ===============
ddc_engine_c4_lp   512           103            103 and 103     237 (46%)
=================  ============  =============  ==============  ===============

The markers of the rules that stock blocks also break were not judged (40,589
in s21, 42,267 and 44,063 with seeds 1 and 2), and the kit has no LVS deck
beyond the sign-off command's own extraction check.

3 Run Lines
===========

The check lines of run s22 are copied below from its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 98 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  crossings    10 of 10 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  grid         7 of 7 items passed, 915 s
   PASS  equiv        6 of 6 items passed, 920 s
   PASS  parasitics   3 of 3 items passed, 1170 s
   PASS  electrical   13 of 13 items passed, 1171 s
   PASS  slack        45 of 45 items passed, 1176 s
   PASS  corners      11 of 11 items passed, 1177 s
   PASS  coverage     3 of 3 items passed, 1444 s
   PASS  power        4 of 4 items passed, 1669 s
   PASS  ir           2 of 2 items passed, 2079 s
   PASS  rtl          7 of 7 items passed, 2091 s
   PASS  exceptions   3 of 3 items passed, 2363 s
   PASS  clocks       28 of 28 items passed, 2363 s
   PASS  constrained  19 of 19 items passed, 2363 s
   PASS  sdc          23 of 23 items passed, 2364 s
   PASS  bench        16 of 16 items passed, 2390 s
   PASS  macros       11 of 11 items passed, 2421 s
   PASS  routing      5 of 5 items passed, 2619 s
   PASS  gatesim      24 of 24 items passed, 3924 s
   PASS  drc          3 of 3 items passed, 4306 s
   PASS  mutants      2 of 2 items passed, 4457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
