.. ============================================================================
.. signoff_s9.rst
.. Sign-off runs s9 and s10 on the layouts of x17 and r8
.. ============================================================================

==========================
Sign-off Runs s9 and s10
==========================

1 Run s9
========

``make signoff`` ran at commit 949ce2e on the layout of trial x17 (final DEF
sha256 e65ad22b...c9900038), in 26 minutes on 8 cores. The sign-off command
failed two checks, and the target stopped before the project's own checks.
The clocks check refused divider4 as a port register of clk_core: the scan
stitch had put the dividers last in chain 0, so divider4, clocked from the
root tap, drove scan_out[0] 310 ps ahead of the mean of clk_core's port
registers, against 35.7 ps. The record check found the figures of the new
layout away from those of runs/signoff.csv, which held the figures of run
r7. The testbench was being changed in the working tree while the run
went on (the race fix of commit 48117bd), so its bench, coverage, mutant and
gate-level lines are not a record of any commit. Its lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    10 of 10 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   13 of 13 items passed, 310 s
   PASS  slack        45 of 45 items passed, 314 s
   PASS  corners      11 of 11 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  macros       11 of 11 items passed, 356 s
   PASS  bench        16 of 16 items passed, 602 s
   PASS  exceptions   3 of 3 items passed, 874 s
   FAIL  clocks       25 of 28 items passed, 875 s
   PASS  constrained  19 of 19 items passed, 875 s
   PASS  sdc          23 of 23 items passed, 875 s
   PASS  routing      5 of 5 items passed, 924 s
   PASS  power        4 of 4 items passed, 1152 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 18 items passed, 0 s
   SIGNOFF FAIL ddc_engine (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The dividers then left the scan chains (commit 9bde7bf, Routing and Sign-off
Runs, section 6).

2 Run s10
=========

``signoff run`` with ``--record`` ran at commit 9bde7bf on the layout of run
r8 (final DEF sha256 7cebcc83...8ad92c6, synthesized netlist
6c458680...166d8d0),
in 25 minutes on 8 cores. The verdict is SIGNOFF PASS, with setup +63.2 ps
at SS and hold +9.0 ps at FF, and its figures were written to
runs/signoff.csv. The project's equivalence check then left one half-band
link of r8's draw undecided (Equivalence of the Routed Netlist, section 8),
so r8 was not released and its record was replaced by that of run s11.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  crossings    10 of 10 items passed, 230 s
   PASS  macros       11 of 11 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 325 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  slack        45 of 45 items passed, 330 s
   PASS  corners      11 of 11 items passed, 330 s
   PASS  power        4 of 4 items passed, 715 s
   PASS  routing      5 of 5 items passed, 865 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  exceptions   3 of 3 items passed, 1019 s
   PASS  constrained  19 of 19 items passed, 1019 s
   PASS  clocks       28 of 28 items passed, 1020 s
   PASS  sdc          23 of 23 items passed, 1020 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  gatesim      24 of 24 items passed, 1389 s
   PASS  drc          3 of 3 items passed, 1405 s
   PASS  mutants      2 of 2 items passed, 1505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
