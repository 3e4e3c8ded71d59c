.. ============================================================================
.. place_audit.rst
.. Placement audit on a good and a bad placement
.. ============================================================================

==================================
Placement Audit Runs
==================================

1 Runs
======

flow/place_audit.tcl was run on the placed DEF of run p10 with the
functional and the shift constraints, and on a bad copy with bad functional
constraints. The copy had capture bank 2 of channel 2 moved onto bank 1, one
cell moved off its site, and the VSS net's connection to the cells removed.
The constraints had clk_core at 600 ps and a false path from ports
``adc_x*``, which do not exist. The results are compared below.

=====================================  ==========  =====================
Input                                  Failures    Verdict
=====================================  ==========  =====================
p10, func                              0           AUDIT PASS, exit 0
p10, shift                             0           AUDIT PASS, exit 0
bad copy, no pending list              8           AUDIT FAIL, exit 1
bad copy, place_wns pending            5           AUDIT FAIL, exit 1
=====================================  ==========  =====================

The failing lines on the bad copy were:

::

    FAIL  constraint query matches nothing: get_ports adc_x*
    FAIL  1 constraint queries match nothing
    FAIL  channel\[2\].u_channel.u_capture.bank\[1\].u_bank.u_macro overlaps
          channel\[2\].u_channel.u_capture.bank\[2\].u_bank.u_macro
    FAIL  cells not legally placed: DPL-0033
    FAIL  94339 supply pins off their supply net
    FAIL  clk_core setup slack -114.0 ps
    FAIL  clk_div2 setup slack -200.7 ps
    FAIL  clk_div4 setup slack -293.4 ps
    AUDIT FAIL  8 failures

With a pending list that holds ``place_wns`` the three slack lines passed,
marked as listed, and the other five failures stood.

2 Placed Design
===============

On p10 in func the audit read the setup slacks below. They are the
placement's own figures within 0.2 ps. The hclk figure is the 1 ns bound of
the crossings into hclk, which the placement report lists under its own
group.

=========  ==========
Clock      Setup WNS
=========  ==========
clk_core   0.0 ps
clk_div2   27.3 ps
clk_div4   153.2 ps
hclk       26.6 ps
=========  ==========

The two forwarded clock ports, adc_clk and clk_div4_out, have no output
delay and are the only endpoints that the timer lists as unconstrained. They
are clock sources, so the audit leaves them out.

On p13 the timer also listed ``u_clkgen.core_in_reset`` in shift mode, whose
data there comes from the rst_core_n pin alone and is timed by the 1 ns
reset bound (666 ps of slack). The early sign-off run judged the constraints
of p13 clean, so the audit now counts an endpoint that a set_max_delay bound
reaches as timed. With that bound removed from a copy of the constraints the
audit still failed on the endpoint:

::

    FAIL  unconstrained endpoint u_clkgen.core_in_reset$_DFF_P_/D
    FAIL  1 unconstrained endpoints
    AUDIT FAIL  2 failures

3 Not Checked
=============

Hold is not judged before the clock tree. The supply rule holds pins to
their nets and the grid shapes to each other; the drop on the grid is left to
sign-off.
