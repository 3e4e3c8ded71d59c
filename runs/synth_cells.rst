.. ============================================================================
.. synth_cells.rst
.. Synthesized cells of ddc_engine by unit
.. ============================================================================

==============================
ddc_engine Cells by Unit
==============================

1 First Synthesis, Four Channels
================================

The first full synthesis decided CHANNELS. Its netlist is the flat result
of ``make synth`` on the RTL at commit 54c0299, with CHANNELS = 4, at the
slow corner with the functional constraints. Each unit kept its border in synthesis, so every cell carries its
unit's instance path. The table below counts the cells of the netlist by
unit, with the four channels of a per-channel unit added together. Areas are
LEF outlines and include the SRAM macros. Flops are counted before the scan
swap, which replaces 20,597 of them by scan flops and adds 1,505 um2.

=========================  ========  ========  ========  ============
Unit                          Cells     Flops    Macros    Area (um2)
=========================  ========  ========  ========  ============
channel glue                    128       128         0          37.3
channel.u_capture             4,384       736        32      11,819.6
channel.u_cic_comb            7,098     1,632         0       1,039.9
channel.u_cic_integ           6,624     1,448         0         957.7
channel.u_fir                11,717     1,124         8       3,581.4
channel.u_gate_core               4         0         0           1.0
channel.u_gate_div2               4         0         0           1.0
channel.u_gate_div4               4         0         0           1.0
channel.u_hb1                11,329     2,024         0       1,563.2
channel.u_hb2                12,053     2,696         0       1,792.5
channel.u_mixer_cordic       18,072     3,564         0       2,729.9
channel.u_phase_acc           1,842       384         0         260.1
channel.u_tone_cordic        18,072     3,564         0       2,729.9
channel.u_trigger             3,881       408         0         526.5
top level glue                  539         0         0          44.4
u_cfg_xfer                    3,394     1,121         0         479.2
u_clkgen                         62        60         0          18.0
u_conv                          385       192         0          67.2
u_framer                      1,532       345         0         217.7
u_regs                        4,407     1,161         0         615.8
u_tone_sum                    1,002       100         0         124.2
Total                       106,533    20,687        40      28,607.5
=========================  ========  ========  ========  ============

The plan's estimate was about 80,000 cells. The two CORDICs held a third of
the cells, and the four decimation filters and the FIR another 45%. The count
lay near the 110,000 cells that one sign-off run of a level fits on this
machine, so CHANNELS was set to 3. The threshold mix of this netlist is given
below.

==========  ========  ========
Threshold      Cells     Share
==========  ========  ========
LVT           19,109     17.9%
RVT           77,175     72.4%
SLVT          10,209      9.6%
==========  ========  ========

2 Current Netlist, Three Channels
=================================

The netlist is the flat result of ``make synth`` on the RTL at commit
c1a9cba, with CHANNELS = 3 and the same synthesis settings. The table below
counts its cells by unit in the same way. The scan swap replaces 15,735 flops
and adds 1,150 um2.

=========================  ========  ========  ========  ============
Unit                          Cells     Flops    Macros    Area (um2)
=========================  ========  ========  ========  ============
channel glue                     96        96         0          28.0
channel.u_capture             3,351       552        24       8,867.7
channel.u_cic_comb            5,450     1,224         0         793.2
channel.u_cic_integ           5,417     1,086         0         749.0
channel.u_fir                 8,832       843         6       2,683.2
channel.u_gate_core               3         0         0           0.8
channel.u_gate_div2               3         0         0           0.8
channel.u_gate_div4               3         0         0           0.8
channel.u_hb1                 8,739     1,518         0       1,201.7
channel.u_hb2                 8,784     2,022         0       1,340.1
channel.u_mixer_cordic       13,710     2,673         0       2,061.7
channel.u_phase_acc           1,452       288         0         202.4
channel.u_tone_cordic        13,710     2,673         0       2,061.7
channel.u_trigger             2,949       306         0         397.3
top level glue                  517         0         0          41.3
u_cfg_xfer                    2,795       922         0         394.9
u_clkgen                         62        60         0          18.0
u_conv                          321       160         0          56.5
u_framer                      1,427       343         0         204.8
u_regs                        3,593       964         0         503.7
u_tone_sum                      723        83         0          88.2
Total                        81,937    15,813        30      21,695.7
=========================  ========  ========  ========  ============

The count is 2% over the plan's 80,000 cells. Each channel holds about
23,800 cells and the shared units about 10,500. The RTL at 13eb04d gave
81,911 cells and the RTL at ecf6375 gives 82,070. The threshold mix is given below. SLVT stays well under the limit of 35%.

==========  ========  ========
Threshold      Cells     Share
==========  ========  ========
LVT           14,094     17.2%
RVT           58,016     70.8%
SLVT           9,797     12.0%
==========  ========  ========
