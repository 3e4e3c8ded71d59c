.. ============================================================================
.. signoff_s13.rst
.. Clean rebuild of release 1.0 through make signoff
.. ============================================================================

=====================
Sign-off Run s13
=====================

``make signoff`` ran from a fresh clone of commit 04df510, release 1.0, in a
checkout of its own whose build folder was a link to an empty folder, with
an empty HOME, on a machine of 15 cores with the thread counts of the
project (8 for synthesis, the layout stages and the sign-off command, 4 for
the own timing checks, the views and the equivalence links). It rebuilt
every stage from synthesis to the GDS and then ran the whole sign-off, the
own checks and proofs, the views and their check, and the integration check,
in 35.0 minutes (2,098 s), and exited with 0.

The synthesized netlist and the final DEF equal those of run r9, which runs
s11 and s12 signed off, byte for byte (sha256 6f3108d6...187fd0ba and
2e313aac...79f4345a). The GDS differs only in the date stamps of its 369
library and structure headers; with those zeroed, both files give the same
hash. The sign-off verdict is SIGNOFF PASS, and the record check found the
figures of runs/signoff.csv again. The sign-off lines and the own checks'
lines are copied below from the log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    10 of 10 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 325 s
   PASS  slack        45 of 45 items passed, 329 s
   PASS  corners      11 of 11 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 345 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  exceptions   3 of 3 items passed, 877 s
   PASS  constrained  19 of 19 items passed, 877 s
   PASS  clocks       28 of 28 items passed, 877 s
   PASS  sdc          23 of 23 items passed, 878 s
   PASS  routing      5 of 5 items passed, 918 s
   PASS  rtl          7 of 7 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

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
