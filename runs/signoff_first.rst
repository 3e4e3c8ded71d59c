.. ============================================================================
.. signoff_first.rst
.. First whole sign-off run before the clock trees
.. ============================================================================

===============================
Sign-off Run s1, Before Routing
===============================

1 Run
=====

The whole sign-off command ran on commit af55930 of the RTL with the
synthesized netlist and placement of commit 13eb04d (CHANNELS = 3), before any
clock tree or routing existed. Its purpose was to see which checks pass on the sources alone and
which wait for the layout. The lines of the report are excerpted below.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    FAIL  gatesim      11 of 13 items passed
            fail synth/test=core_reset,seed=10: fails from seed1, seed2, seed3,
            ones: ... read of 0x00c gave 00000000, expected 000001c0
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    ERROR equiv, rtl, structure, crossings, placement, macros, grid, routing,
          antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
          electrical, sdc, constrained, exceptions: no routed DEF yet
    figures: bench_divider_align_cycles=2 bench_tone_latency_cycles=19
             bench_output_interval_cycles=64 synth_cells=81881

2 Diagnosis
===========

The gate-level failure is the APPLY_TIME fault that the testbench found on
the RTL: the synthesized netlist was made before the fix (commit c1a9cba), so
it still clears the core's copy of APPLY_TIME in a core reset. Every other
gate-level run passed from three random starts and from all ones, on the
synthesized netlist with its divided clocks, so the zero-delay race between
clk_core and the divided clocks does not show. The layout checks wait for the
clock trees and routing, and stand in signoff/pending.

3 Figures
=========

The figures of the run are listed below.

============================  ========  ========
Figure                        Value     Limit
============================  ========  ========
synth_cells                   81,881    240,000
bench_output_interval_cycles  64        64
bench_tone_latency_cycles     19        22
bench_divider_align_cycles    2         8
============================  ========  ========

Surviving mutants were listed by the run and are answered in the
verification record.
