.. ============================================================================
.. release_1_2.rst
.. Release runs of release 1.2
.. ============================================================================

=============================
Release Runs of Release 1.2
=============================

1 Clean Rebuilds
================

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran from fresh clones of
the release, each in a checkout of its own beside the lock, whose build
folder was a link to an empty folder, with a HOME of its own, on a machine
of 15 cores with the project's thread counts (8 for synthesis and the
layout stages, 4 for the sign-off command, the own timing checks, the views
and the equivalence links). The runs are listed below.

=====  ==================  =======  =====================  ==============  =========================
Run    Build               Commit   Sign-off verdict       Own checks      Time
=====  ==================  =======  =====================  ==============  =========================
s19    ddc_engine_c4       b91e106  SIGNOFF PASS, 29       12 of 12        81 min to the end of its
                                    passed, record 19 of   passed          own checks
                                    19
s19    ddc_engine_c4_eco1  b91e106  stopped                .               stopped at its sign-off
                                                                           after 4 min
s20    ddc_engine_c4_eco1  f0fe049  SIGNOFF PASS, 30       14 of 14        83.5 min, r12 and the ECO
                                    passed, record 19 of   passed          built from synthesis
                                    19
=====  ==================  =======  =====================  ==============  =========================

Run s19 was ``make signoff LEVEL=ddc_engine_c4``, which signs off the level
and then the ECO build. For the level it rebuilt every stage from
synthesis, gave r12's synthesized netlist (e64eb7a2...b5d6d6d9) and final
DEF (e188aba2...112fc901) byte for byte and its GDS once the date stamps are
zeroed (205c66ce...), and passed the sign-off command with the release bars
and every own check and proof. It then built the ECO, whose final DEF came
out as e2's (8c66a5a0...), but the sign-off command found no synthesized
netlist of the patched RTL: ``error run: files.synth: there is no file
build/ddc_engine_c4_eco1/synth/ddc_engine_c4.synth.v``. The ECO build's
final stage did not include its synthesis, which a session's build folder
had from an earlier ``make synth``. The run was stopped, the final stage
now includes the synthesis (commit f0fe049), and tag v1.2 moved to that
commit. The fix touches mk/eco.mk alone, which the level's targets do not
read, so the level's part of s19 stands for f0fe049 too.

Run s20 was ``make signoff LEVEL=ddc_engine_c4_eco1`` from a fresh clone of
f0fe049. It built r12 from synthesis in a make of its own, gave r12's
synthesized netlist and final DEF byte for byte again, applied the patches,
synthesized the patched RTL (7b88bf43...) and ran the ECO stage. The ECO's
final DEF is e2's byte for byte (8c66a5a0...e801b2) and its GDS, with the
date stamps zeroed, gives 3df54442...f736f8, as e2's does. The sign-off
command with the release bars gave SIGNOFF PASS with 30 checks passed,
record 19 of 19 against s18's figures, frozen 7 of 7 with 0 cells added,
removed, moved and resized and 21 nets rerouted, setup +34.4 ps and hold
+9.3 ps. Every own check and proof passed, the patched bench's check and
the abstract's comparison with r12's included. The make run exited with 0.
Its lines are copied below from its log.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  crossings    10 of 10 items passed, 642 s
   PASS  equiv        6 of 6 items passed, 721 s
   PASS  macros       11 of 11 items passed, 1093 s
   PASS  bench        16 of 16 items passed, 1192 s
   PASS  parasitics   3 of 3 items passed, 1208 s
   PASS  electrical   13 of 13 items passed, 1209 s
   PASS  slack        45 of 45 items passed, 1214 s
   PASS  corners      11 of 11 items passed, 1214 s
   PASS  power        4 of 4 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  routing      5 of 5 items passed, 1982 s
   PASS  coverage     3 of 3 items passed, 2054 s
   PASS  exceptions   3 of 3 items passed, 2299 s
   PASS  constrained  19 of 19 items passed, 2300 s
   PASS  clocks       28 of 28 items passed, 2300 s
   PASS  sdc          23 of 23 items passed, 2301 s
   PASS  rtl          7 of 7 items passed, 2713 s
   PASS  gatesim      24 of 24 items passed, 3750 s
   PASS  drc          3 of 3 items passed, 3921 s
   PASS  mutants      2 of 2 items passed, 4028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine_c4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
   PASS  check-eco-bench
   PASS  check-eco-lef

2 DRC Seeds
===========

The sign-off command's DRC deck ran on 103 of the 512 windows of the die in
run s18, so the drc check of the ECO build ran twice more, with ``--only
drc --seed 1`` and ``--seed 2`` and an output folder each, on e2's GDS (the
same file as the release runs built). Both passed with no marker in a judged
rule, and the three runs checked 236 distinct windows (46%), counted by the
place of each window's active area, to 5 um. The markers of the rules that
stock blocks also break were not judged, and the kit has no LVS deck.

3 Lines of Run s19
==================

The lines of the level's part of run s19 are copied below from its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  macros       11 of 11 items passed, 451 s
   PASS  crossings    10 of 10 items passed, 514 s
   PASS  parasitics   3 of 3 items passed, 830 s
   PASS  electrical   13 of 13 items passed, 830 s
   PASS  slack        45 of 45 items passed, 835 s
   PASS  corners      11 of 11 items passed, 835 s
   PASS  bench        16 of 16 items passed, 997 s
   PASS  rtl          7 of 7 items passed, 1593 s
   PASS  exceptions   3 of 3 items passed, 1687 s
   PASS  constrained  19 of 19 items passed, 1687 s
   PASS  clocks       28 of 28 items passed, 1687 s
   PASS  sdc          23 of 23 items passed, 1688 s
   PASS  coverage     3 of 3 items passed, 1722 s
   PASS  routing      5 of 5 items passed, 2228 s
   PASS  power        4 of 4 items passed, 3004 s
   PASS  ir           2 of 2 items passed, 3258 s
   PASS  gatesim      24 of 24 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 3974 s
   PASS  mutants      2 of 2 items passed, 4099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine_c4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
