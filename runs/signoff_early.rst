.. ============================================================================
.. signoff_early.rst
.. Early sign-off runs on the placed design
.. ============================================================================

==================================
Early Sign-off on the Placement
==================================

1 Runs
======

The early sign-off run (``signoff run signoff/ddc_engine.toml --early``)
reads the placed DEF and judges the lock, the taps and the constraints of
both modes with ideal clocks. It was run three times on the placements of
runs p5, p8 and p9. The verdicts are compared below.

=========  ==========  ===========  ==========  ===========  ==========
Placement  lock        placement    exceptions  constrained  sdc
=========  ==========  ===========  ==========  ===========  ==========
p5         pass        pass         fail        fail         fail
p8         pass        pass         pass        pass         fail
p9         pass        pass         pass        pass         fail
=========  ==========  ===========  ==========  ===========  ==========

2 Diagnosis and Fixes
=====================

On p5 the two functional false paths on scan_in and scan_out matched no path,
and the constrained check found those 36 ports without delays. The false
paths were replaced by port budgets against clk_core (chains 0 to 15) and
hclk (chains 16 and 17), which cleared both checks on p8. In p9 the
functional budgets were widened to the whole cycle (cts_first.rst), with the
same verdicts.

The sdc check still fails, because the configuration gives no port entry for
a number of ports that the constraints drive, load or budget. These are
listed below; the entries belong in signoff/ddc_engine.toml, and the
constraints stay as they are.

=================================================  =====================================
Ports                                              Set by the constraints, in both modes
=================================================  =====================================
clk_core, hclk, rst_core_n, hresetn, scan_mode,    driver BUFx2_ASAP7_75t_R
scan_en, scan_in
scan_out, clk_div4_out                             load 10 fF
adc_clk                                            load 2 fF
scan_in[15:0], scan_out[15:0]                      func 0 and 0 ns on clk_core, shift 0
                                                   and 2.0 ns on clk_core
scan_in[17:16], scan_out[17:16]                    func 0 and 0 ns on hclk, shift 0 and
                                                   2.0 ns on hclk
adc_*, dac_*, frame_*, ahb_* in shift              the functional budgets, drivers and
                                                   loads of the limits
=================================================  =====================================

3 Figures
=========

Each run timed 86,880 endpoints in its modes and corners under 10
exceptions, with a longest set_max_delay of 1 ns. Taps were judged on all
115,883 cells of p9. Slack, clock latency and electrical limits are not
judged by the early run.
