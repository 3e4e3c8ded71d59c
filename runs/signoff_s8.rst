.. ============================================================================
.. signoff_s8.rst
.. Sign-off run s8 through make signoff
.. ============================================================================

=====================
Sign-off Run s8
=====================

``make signoff`` ran at commit 0569be0 from the build folder of run s7, in
29.4 minutes on 8 cores. The commit changes comments of the constraints
only, so the target first ran synthesis and every layout stage again, which
gave the synthesized netlist and the final DEF of run r7 byte for byte
(sha256 ed47ad28...8cb18224 and 452d587a...41d0eb3b). The sign-off command
then ran whole, without --record, and the project's own checks, proofs and
the hand-off views followed. The verdict is SIGNOFF PASS, every figure
equals that of runs s6 and s7 but the bench's simulation time (14.5 s), and
the record check found the figures of runs/signoff.csv again. The sign-off
lines and the lines of the own checks are copied below from the log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  macros       11 of 11 items passed, 201 s
   PASS  crossings    10 of 10 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        45 of 45 items passed, 254 s
   PASS  corners      11 of 11 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  bench        16 of 16 items passed, 570 s
   PASS  clocks       28 of 28 items passed, 779 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  constrained  19 of 19 items passed, 779 s
   PASS  sdc          23 of 23 items passed, 779 s
   PASS  power        4 of 4 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 944 s
   PASS  routing      5 of 5 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  gatesim      24 of 24 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1436 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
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
   PASS  check-views

The worst slacks are those of s6 and s7: setup +10.4 ps in the functional
mode at SS and hold +10.0 ps at FF. The notes that qualify the passes are
those of s6.
