.. ============================================================================
.. own_checks_r7.rst
.. Own checks on run r7 and their bad inputs
.. ============================================================================

=========================
Own Checks on Run r7
=========================

1 Results
=========

The project's own checks ran again on the routed layout of run r7 (flow of
commit 22c1b6b, final DEF sha256 452d587a...41d0eb3b) at commit 424465e, from
which the timing checks run on the layout tool's timer instead of OpenROAD's,
and judge the final stage only when CI or ``make signoff`` calls them. Every
check passed. The results are listed below.

===================  ============================================================
Check                Result
===================  ============================================================
check-slvt           12.1% SLVT of 91,494 cells (limit 35%)
check-util           61.5% at the floorplan (target 61.0 to 63.5%), 62.5% placed,
                     63.5% after the clock trees, 63.7% routed; die 280.800 x
                     140.400 um, aspect 2.0000
check-crossings      166 functional groups (2,612 endpoints), worst setup at SS
                     +101.5 ps, worst hold at FF +22.5 ps; 57 shift-mode groups,
                     worst hold at FF +23.4 ps; no exception or clock group on a
                     crossing (runs/crossings_r7.rst)
check-clocks         every mode and corner passed, see the table below
check-scan           18 chains, 15,735 flops shifted through the routed netlist
check-reset          dividers aligned 2 clk_core cycles after the release in each
                     of three resets (limit 8)
check-xprop          no control output unknown after reset; frame_first known
                     from clk_core edge 39, ahb_hrdata from edge 3
===================  ============================================================

The clock-tree figures by mode and corner are given below, in ps. Skew is
the worst within clk_core, clk_div2 and clk_div4, and pairs the worst
between the clocks at crossing flop pairs. adc_clk and clk_div4_out are
given against the mean arrival at their port registers.

=====  =======  ========  ========  ========  =====  =====  =======  ============
Mode   Corner   clk_core  clk_div2  clk_div4  Skew   Pairs  adc_clk  clk_div4_out
=====  =======  ========  ========  ========  =====  =====  =======  ============
func   slow     354.2     372.7     367.1     27.9   38.8   -4.7     -0.4
func   typical  269.3     285.9     279.3     19.8   29.7   -3.7     -0.2
func   fast     225.8     239.3     232.7     18.7   25.0   -3.4     +0.1
shift  slow     354.2     367.7     364.1     27.9   33.8   -4.7     -0.4
shift  typical  269.3     284.0     278.7     19.8   27.8   -3.7     -0.2
shift  fast     225.8     238.6     232.9     18.7   24.3   -3.4     +0.1
=====  =======  ========  ========  ========  =====  =====  =======  ============

No clock-path pin was over its slew limit at any corner.

2 Against the Earlier Timer
===========================

The figures of Routing and Sign-off Runs, section 5, came from the same layout
and SPEF with OpenROAD's timer. The insertion delays read up to 0.6 ps lower
here and the pair skew 0.5 ps lower. Of the 223 crossing groups of both modes,
166 moved by 3 ps or less and 207 by 10 ps or less (channel 0's CIC comb
samples from +322.7 to +312.8 ps of setup). The four groups that end at the
scan_out ports moved most, by 49 to 52 ps of setup and 32 to 35 ps of hold,
all downward, to +206.5 ps of setup and +47.8 ps of hold at worst; the cause
of that difference between the two timers was not traced. The worst functional
setup and hold of the table moved from +99.5 and +22.1 ps to +101.5 and
+22.5 ps. The sign-off command times the layout with its own
timer and is not affected.

3 Bad Inputs
============

Each check was run once on a bad input in a scratch folder outside the
repository, through its make target. The bad layouts were given as
FINAL_DEF with CHECK_STAGE=final, the RTL copies as SIM_RTL_LIST, the scan
netlist as SCAN_VERILOG, and the constraints folder as SDC_DIR in the
environment with CROSSING_MODES=func. Every one failed with the lines given.

===================  ======================================  ==========================================
Check                Bad input                               Result
===================  ======================================  ==========================================
check-slvt           the final DEF with every RVT cell       ``FAIL  SLVT 84.2% of 91494 cells, limit
                     renamed to its SLVT twin                35%, 1 failed``
check-util           the final DEF with a die 200 um high    ``FAIL  die aspect 1.4040 against 2.0:1
                                                             within 0.5%``
check-util           CHECK_STAGE=final with no final DEF     ``FAIL  utilization: no final layout``
check-crossings      the functional constraints with         ``FAIL  1 exceptions cover crossing
                     ``set_multicycle_path -setup 2`` from   paths`` at both corners, ``FAIL  16
                     clk_core to clk_div2                    groups with negative hold slack``
check-scan           the routed netlist with the scan input  ``FAIL scan_shift: chain 5 ends at net
                     of one flop on its own output           _0104_ after 512 flops``
check-reset          ddc_clkgen with the clk_div4 divider    ``a divided clock is not low while
                     left out of the core reset              rst_core_n is held``, ``FAIL
                                                             reset_align: simulator exit 1``
check-xprop          ddc_framer with frame_first loaded      ``frame_first is unknown after clk_core
                     from read_first without its valid bit   edge 39``, ``FAIL xprop: simulator
                                                             exit 1``
check-clocks         the final DEF with the first two        ``FAIL  clk_core insertion 483.6 ps
                     clk_core tree buffers as BUFx2 (func,   within 380 ps``, skew 76.6 ps, pair skew
                     slow)                                   up to 125.1 ps, 6 failed
===================  ======================================  ==========================================

check-clocks had also failed on run r4 with OpenROAD's timer (runs/route.rst,
section 3). The layout audits and the floorplan check were seen to fail on
their bad copies earlier (runs/place_audit.rst, runs/check_floorplan.rst,
runs/route.rst).

4 Not Checked
=============

The bad inputs were not made into make targets, so they are not repeated by
CI.
