.. ============================================================================
.. synth_reach.rst
.. Synthesis estimate relaxing clk_core
.. ============================================================================

==================================
Synthesis Relaxing clk_core
==================================

1 Run
=====

The first full-size synthesis with the functional constraints judged
clk_core out of reach, by 1,357 ps, and then built every adder on clk_core
as a ripple chain. The phase accumulator's 32-bit add took 2.1 ns, although
the same unit met 714 ps when synthesized alone. The log lines are kept in
tools/log_excerpts.rst.

2 Diagnosis
===========

The synthesis estimate listed three kinds of paths that no netlist could
meet, as given below.

==========================================  ==========================================
Path                                        Cause
==========================================  ==========================================
rst_core_n to u_tone_sum.sum_q, -760 ps     the reset port has no input delay,
                                            and the estimate timed it from an
                                            arrival of its own
hresetn to ahb_hreadyout, -404 ps           the reset bound also covered the
                                            paths by which a reset forces an
                                            output, which no budget can hold
u_conv.dac_q to dac_q, -75 ps               the output lost the depth of an
                                            estimated clock tree (169 ps), while
                                            its budget counts from the mean
                                            arrival at the port registers
==========================================  ==========================================

3 Fixes
=======

The constraints now bound the reset ports into registers only. The synthesis
script leaves the reset ports untimed and counts no clock tree depth at the
ports; layout and sign-off keep the constraints' bounds. The results are
compared below.

==========================================  ======================  ==========
Synthesis                                   clk_core by estimate    Adders
==========================================  ======================  ==========
first run                                   -1,357 ps, relaxed      ripple
resets bound into registers, tree at ports  -1,230 ps, relaxed      ripple
resets untimed in synthesis                 -355 ps                 prefix
high effort, units kept, ddc_channel flat   -180 ps                 prefix
==========================================  ======================  ==========

The remaining figure of the estimate comes from guessed times at the borders
of units that are built once for their four copies, such as the path from
``u_clkgen.div2_count`` into ``u_cic_comb``. Placement times the whole
netlist and found those paths met (place_first.rst).
