.. ============================================================================
.. integration.rst
.. Notes for the SoC integration of ddc_engine
.. ============================================================================

===================================
Sighnaghi-DDC Engine Integration
===================================

1 Partition
===========

``ddc_engine`` is delivered as one hardened partition in ASAP7 with the views
listed below. ``make final`` builds the GDS and ``make views`` the others, as
the hand-off document describes (Sighnaghi-DDC Hand-off Views, section 1).

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the routed partition, macros as the kit's abstracts
LEF         the partition's abstract, supply pins on M7
Liberty     one timing view per corner (SS, TT, FF), each written alone
Netlist     the routed Verilog netlist, with scan
SPEF        one extraction of the routed layout, shared by the three corners
SDC         the functional and scan-shift constraints
==========  ==================================================================

The SoC places 16 engines, one per feedline. Each engine abuts its converter
PHY on the west edge.

2 Clocks
========

clk_core enters at the southwest corner. The engine divides it into clk_div2
and clk_div4 on the block, so the SoC delivers only clk_core and hclk. The
converter and frame budgets count from the clock's mean arrival at the port
registers, so the SoC uses the forwarded clocks listed below and not its own
copies of clk_core or of a divided clock.

============  ========================  =====================================
Port          Carries                   Use in the SoC
============  ========================  =====================================
adc_clk       clk_core, forwarded       the PHY launches ADC data and
                                        captures DAC data on this clock
clk_div4_out  clk_div4, forwarded       the frame receiver clocks frame_data,
                                        frame_valid, frame_first and
                                        frame_ready on this clock
============  ========================  =====================================

Each forwarded clock leaves the block with its arrival matched to the mean
arrival at its port registers. The matching is measured by the project's skew
script on the routed partition.

hclk is asynchronous to clk_core and its divided clocks. Every crossing
between them passes a two-stage synchronizer, or carries data held stable
while a synchronized signal qualifies it, and is bounded inside the block to
1.0 ns (Sighnaghi-DDC Engine Specification, section 2.1). The SoC declares
the two clock groups asynchronous and needs no other constraint between
them. The crossings between clk_core, clk_div2 and clk_div4 are ordinary
single-cycle paths inside the block, listed with their slack in
runs/crossings_r7.rst.

3 Interfaces
============

The port budgets below hold at the SS corner with 5% on-chip variation. Input
delays and output delays are counted from the forwarded clock at the pin.

=========================  ========  ============================  ===========
Interface                  Clock     Input and output delay        Load
=========================  ========  ============================  ===========
ADC, DAC                   clk_core  290 ps                        2 fF
Event frames               clk_div4  1,300 ps                      10 fF
AHB-Lite                   hclk      2,000 ps                      10 fF
Scan (shift mode)          clk_core  2,000 ps                      10 fF
                           or hclk
=========================  ========  ============================  ===========

Every input is driven by the equivalent of BUFx2_ASAP7_75t_R. frame_ready
reaches the load enable of 66 output registers with no register of its own,
and has about 1.4 ns of the clk_div4 period left after its 1.3 ns budget. The
receiver must accept a record that pauses between words, and must discard an
unfinished record when frame_first rises (Sighnaghi-DDC Engine Interface,
section 4).

4 Resets and Modes
==================

rst_core_n and hresetn are asserted asynchronously, active low, and released
through synchronizers inside the block. The AHB-Lite bus must release hresetn
on an hclk edge and drive HTRANS as IDLE while it is low, as AHB-Lite
requires, because the register file also takes the pin as a synchronous input
to its transfer accept, so that a transfer in the first cycle after the
release is served. rst_core_n must stay low for at least 8 clk_core cycles and
hresetn for at least 32 hclk cycles. The two resets are independent: a core
reset keeps the AHB-Lite registers, and an AHB reset keeps the core running on
its active configuration.

In scan shift, scan_mode and scan_en are high and clk_core and hclk run at
100 MHz. Chains 0 to 15 shift on clk_core and chains 16 and 17 on hclk.

5 Power
=======

The grid's supply pins are the M7 straps, a VDD and VSS pair every 20 um, where
the SoC's upper grid drops onto them. The static IR-drop limit of 3% per rail
is shared between the block and the SoC grid above it. The block's analysis
assumes 1.2 mW per fakeram7_256x32 and 2.0 mW per fakeregfile_64x64.
