.. ============================================================================
.. release_1_1.rst
.. Release runs of both levels at release 1.1
.. ============================================================================

=============================
Release Runs of Release 1.1
=============================

1 Clean Rebuilds
================

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran for each level from a
fresh clone of commit 129d72e (tag v1.1), in a checkout of its own beside
the lock, whose build folder was a link to an empty folder, with a HOME of
its own, on a machine of 15 cores with the thread counts of the project (8
for synthesis and the layout stages; the sign-off command on 8 cores for
ddc_engine and 4 for ddc_engine_c4; 4 for the own timing checks, the views
and the equivalence links). Each run rebuilt every stage from synthesis to
the GDS, ran the sign-off command with the release bars, and then every own
check and proof. The runs are listed below.

=====  =============  =====================  ===============  ===================  ===================  ====
Run    Level          Sign-off verdict       Own checks       Synthesized netlist  Final DEF            Time
=====  =============  =====================  ===============  ===================  ===================  ====
s16    ddc_engine     SIGNOFF PASS, 29       12 of 12 passed  6f3108d6...187fd0ba  2e313aac...79f4345a  32.4
                      passed, record 19 of                                                              min
                      19
s17    ddc_engine_c4  SIGNOFF PASS, 29       12 of 12 passed  e64eb7a2...b5d6d6d9  e188aba2...112fc901  72.8
                      passed, record 19 of                                                              min
                      19
=====  =============  =====================  ===============  ===================  ===================  ====

Run s16 gave the synthesized netlist and the final DEF of release 1.0's run
r9 byte for byte, so the flow of release 1.1, with its two levels and its
settings by level, leaves ddc_engine as released. Its GDS differs from r9's
only in the date stamps of its library and structure headers; with those
zeroed, both files give the same hash (b697cf91...). The record check found
the figures of runs/signoff.csv again. Both make runs exited with 0.

Run s17 gave the synthesized netlist and the final DEF of the four-channel
level's run r12 byte for byte, which run s15 signed off, and its GDS equals
r12's once the date stamps are zeroed (205c66ce...). The record check found
the figures that s15 wrote to runs/signoff.csv again.

The sign-off command's DRC deck ran on a sample of the die's windows in each
run, so the drc check of each level ran twice more with ``--only drc --seed
N`` (seeds 1 and 2), each with an output folder of its own, on the layouts
that s16 and s17 rebuilt (the same files as r9 and r12). Every run passed
with no marker. Windows are counted by the place of their clip, to 5 um, so
windows that overlap count once; the counts are listed below.

=============  ============  =====================  ======================  ===============
Level          Die windows   Sign-off run           Seeds 1 and 2           Distinct, all
=============  ============  =====================  ======================  ===============
ddc_engine     435           87 (s16)               87 and 87               187 (43%)
ddc_engine_c4  512           103 (s15)              103 and 103             234 (46%)
=============  ============  =====================  ======================  ===============

The markers of the rules that stock blocks also break were not judged in
any of these runs (32,602 at ddc_engine in s11, 41,506 and 42,303 at
ddc_engine_c4 in s15 and seed 1), and the kit has no LVS deck.


The lines of run s16 are copied below from its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    10 of 10 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 367 s
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        45 of 45 items passed, 370 s
   PASS  corners      11 of 11 items passed, 370 s
   PASS  bench        16 of 16 items passed, 383 s
   PASS  macros       11 of 11 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  routing      5 of 5 items passed, 909 s
   PASS  exceptions   3 of 3 items passed, 942 s
   PASS  clocks       28 of 28 items passed, 942 s
   PASS  constrained  19 of 19 items passed, 942 s
   PASS  sdc          23 of 23 items passed, 942 s
   PASS  power        4 of 4 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  check-clocks
   PASS  check-crossings
   PASS  check-slvt
   PASS  check-util
   PASS  check-scan
   PASS  check-reset
   PASS  check-xprop
   PASS  check-survivors
   PASS  check-hresetn-release
   PASS  equivalence
   PASS  check-views
   PASS  check-integration

The sign-off lines of run s17 are copied below from its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  crossings    10 of 10 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  parasitics   3 of 3 items passed, 890 s
   PASS  electrical   13 of 13 items passed, 890 s
   PASS  slack        45 of 45 items passed, 894 s
   PASS  corners      11 of 11 items passed, 894 s
   PASS  bench        16 of 16 items passed, 1109 s
   PASS  coverage     3 of 3 items passed, 1456 s
   PASS  routing      5 of 5 items passed, 2072 s
   PASS  power        4 of 4 items passed, 2090 s
   PASS  exceptions   3 of 3 items passed, 2224 s
   PASS  constrained  19 of 19 items passed, 2224 s
   PASS  clocks       28 of 28 items passed, 2225 s
   PASS  sdc          23 of 23 items passed, 2225 s
   PASS  macros       11 of 11 items passed, 2298 s
   PASS  ir           2 of 2 items passed, 2605 s
   PASS  rtl          7 of 7 items passed, 3042 s
   PASS  gatesim      24 of 24 items passed, 3178 s
   PASS  drc          3 of 3 items passed, 3531 s
   PASS  mutants      2 of 2 items passed, 3694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine_c4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  check-clocks

2 Not Checked
=============

The two release runs ran one after the other, and the CI run of the release
commit (Release Runs of CI) ran beside s17, so s17's time is longer than on
an idle machine. The own checks of make signoff judge the routed layout
only; the placed layouts of the runs were not checked again.
