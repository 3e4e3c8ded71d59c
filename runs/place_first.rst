.. ============================================================================
.. place_first.rst
.. First full-size placements of ddc_engine
.. ============================================================================

==================================
First Full-Size Placements
==================================

1 Runs
======

These runs took the full-size RTL (CHANNELS = 4) through synthesis, the
floorplan and placement as the RTL was completed, and decided how the
netlist is built and how placement repairs it. Slacks are setup slacks at
the slow corner with ideal clocks, 5% OCV and the specification's margins.
Hold is not repaired before the clock tree, and nothing was routed.

The runs are compared below. The area is that of all cells and macros after
legalization.

=====  ==========================================  ========  ==========  ========
Run    Change                                      WNS (ps)  TNS (ps)    Area
=====  ==========================================  ========  ==========  ========
p1     units and ddc_channel kept, medium effort   -62.5     -7,684.7    n/r
p2     high effort, setup repair before            -42.1     -98.4       n/r
       legalization
p3     ddc_channel left flat                       -9.4      -43.3       30,821
p8     same flow, RTL at 54c0299                   -14.1     -392.4      30,984
p9     scan ports given the whole cycle in func    -14.9     -418.9      n/r
=====  ==========================================  ========  ==========  ========

2 Diagnosis and Fixes
=====================

In p1 the stock placement repaired only slew and load, and 178 endpoints in
the mixer CORDICs and 150 in the tone CORDICs missed, by up to 62 ps. The
paths were adder chains in single CORDIC iterations. Synthesis at high
effort and a setup repair ahead of legalization (flow/place_repair.tcl) left
five endpoints in p2.

The synthesis report of p2 showed why the CORDICs stayed slow. ddc_channel
was kept as one module, so its four copies were built once, with guessed
times at its borders. A border path from ``div2_count`` into the CIC combs
was estimated 103 ps short, and synthesis then relaxed the whole channel, so
that the CORDIC iterations were built 76 ps short (tools/log_excerpts.rst).

With ddc_channel flat and only the units inside it kept, each CORDIC met
714 ps in synthesis with 2.5 ps to spare, and p3 placed within 9.4 ps.

3 Remaining Paths
=================

Runs p4, p5 and p7 to p9 repeat p3 on later RTL, and the worst slack moved between
+5.5 and -59.5 ps without a change to the units that failed. Two units sit
at the edge of one clk_core cycle, so that any change of the placement
decides whether they meet. The failing endpoints of p9, the placement of the
committed flow, are grouped by unit below.

==========================================  =========  ==========
From and to                                 Endpoints  Worst (ps)
==========================================  =========  ==========
channel[*].u_cic_integ to itself            3          -14.9
u_tone_sum to itself                        30         -14.9
==========================================  =========  ==========

The tone adder masks, sums and saturates four tones in one stage, and its
critical path from ``live_pipe[16]`` to ``sum_i`` and ``sum_q`` passes about
28 cells (p5 missed here by 59.5 ps). The tone path has three spare stages
against its latency limit, so a register after the carry-save stage would
close it. The CIC integrators' 30-bit loops (``integral_i``, ``integral_q``)
miss by up to 14 ps, and the split into registered halves that the plan
allows would close them. clk_div2, clk_div4 and hclk met in every run whose
report was kept (p2, p3, p4, p7 and p8), with at least 13, 107 and 836 ps to
spare.

In p6 the layout tool's higher effort gave -84.6 ps on the p5 netlist, and
it is not used.

4 Not Checked
=============

Hold, clock skew and insertion delay wait for the clock tree. The SRAM
timing rests on typical-only views with a 10% derate, so the slacks of
paths through the macros are estimates.
