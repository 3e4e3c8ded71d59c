.. ============================================================================
.. signoff_s12.rst
.. Release sign-off run s12 of release 1.0
.. ============================================================================

=====================
Sign-off Run s12
=====================

``signoff run --release`` ran at commit 04df510, release 1.0, on the layout
of run r9 in the build folder of run s11, in 26.7 minutes on 8 cores (``-j
8``). The release run applies the release bars, with nothing allowed open,
and compares the figures with runs/signoff.csv, which run s11 wrote. The
verdict is SIGNOFF PASS, 29 checks passed and the record check found all 19
items of the record again. Its figures are those of s11: setup +28.1 ps at
SS, hold +9.8 ps at FF, IR drop 1.62%, 131.3 mW at TT, 84,004 cells, coverage
100% of lines and 99.6% of branches, mutants 93.3% of all and 90% of
control. The run's lines are below; its notes are those of s11
(runs/signoff_s11.rst).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        45 of 45 items passed, 352 s
   PASS  corners      11 of 11 items passed, 354 s
   PASS  crossings    10 of 10 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  macros       11 of 11 items passed, 596 s
   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  clocks       28 of 28 items passed, 842 s
   PASS  constrained  19 of 19 items passed, 842 s
   PASS  sdc          23 of 23 items passed, 842 s
   PASS  power        4 of 4 items passed, 1076 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  routing      5 of 5 items passed, 1398 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
