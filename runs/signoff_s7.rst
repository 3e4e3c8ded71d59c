.. ============================================================================
.. signoff_s7.rst
.. Whole sign-off run s7 on run r7's layout
.. ============================================================================

=====================
Sign-off Run s7
=====================

``signoff run signoff/ddc_engine.toml -j 8 --record --out
build/signoff/ddc_engine`` ran at commit 90d4fe8 on the layout that the flow
of that commit built, in 24.1 minutes. The commit changes the comment that
gives the reason for the hold exception on the reset pins, so synthesis and
every layout stage ran again. They gave the synthesized netlist and the
final DEF of run r7 byte for byte (sha256 ed47ad28...8cb18224 and
452d587a...41d0eb3b). The GDS differs from r7's only in the time stamps of
its library and structure records (2,058 bytes of 125 MB, the same size).
The verdict is SIGNOFF PASS, and every figure equals that of run s6
(runs/signoff_s6.rst) but the bench's simulation time, 14.5 s against
13.6 s. --record wrote the same figures to runs/signoff.csv. The check lines
are copied below from the run's log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    10 of 10 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  slack        45 of 45 items passed, 253 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  bench        16 of 16 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 540 s
   PASS  clocks       28 of 28 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 701 s
   PASS  sdc          23 of 23 items passed, 701 s
   PASS  macros       11 of 11 items passed, 705 s
   PASS  routing      5 of 5 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 936 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks are those of s6: setup +10.4 ps in the functional mode at
SS (channel 0's tone CORDIC into the tone sum) and hold +10.0 ps at FF
(channel 2's CIC integrator). The notes that qualify the passes are the
same as in s6, and the four mutant survivors are the same changes
(1, 18, 94 and 106), which ``make check-survivors`` now treats
(Sighnaghi-DDC Engine Verification, section 5).
