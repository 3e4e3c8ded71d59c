.. ============================================================================
.. place_c4.rst
.. Unit placement trials of the four-channel level
.. ============================================================================

==========================================
Unit Placement of the Four-Channel Level
==========================================

1 Runs
======

The four-channel level (Sighnaghi-DDC Engine Specification, section 11) was
placed five times from the same synthesized netlist (108,669 cells, sha256
e64eb7a2...) and floorplan: die 319.68 x 159.84 um, 40 macros in two rows of
20, 37 spare groups, the register file region at the east pins and a 12 um
square region for the core reset synchronizer and the dividers at the clock
pin. Trial t1 leaves every other unit to the timing-driven placer, as the
three-channel level does. Trials t2 to t5 hold the tone path in the west band
beside the converter pins, where the data flow puts it, with inclusive
regions (flow/regions.tcl, settings DDC_TONE_BANK_*). Slacks are setup slacks
at the slow corner with ideal clocks after the placement stage's repair, with
scan flops, clock gates, 5% OCV and the specification's margins. Wire length
is the global placer's final half-perimeter wire length, and overflow its
final density overflow. Nothing of t2 to t5 was routed.

The trials are listed in the table below. t1 is the placement of run r11 at
commit 5571ed0 (``make place LEVEL=ddc_engine_c4``). t2 to t5 ran on the
working tree before commit b89a77f, whose region code b89a77f holds, with
its settings given on the make command line.

=====  =========================================  ==========  ===========  ===========  ========
Trial  Tone bank (west band, x = 0 to 68 um)      WNS (ps)    TNS (ps)     HPWL (um)    Overflow
=====  =========================================  ==========  ===========  ===========  ========
t1     none, units free                           +28.6       0            657,101      0.094
t2     one row per channel: accumulator, tone     -109.5      -1,726       731,085      0.097
       and mixer CORDICs, channel 0 southmost
t3     one region: accumulators, tone and mixer   -303.3      -16,457      717,523      0.096
       CORDICs
t4     one region: accumulators and tone          -980.8      -1,086       776,087      0.098
       CORDICs
t5     as t3, with the active clk_core banks of   -565.7      -13,470      723,706      0.096
       the configuration transfer and the tone
       adder
=====  =========================================  ==========  ===========  ===========  ========

2 Diagnosis
===========

Held in the west band, the tone path draws its neighbours into long
single-cycle clk_core paths, and every guided trial lost timing on them. The
failing groups by unit, from each trial's placement report, are listed
below.

=====  ============================================================  ==========
Trial  Worst groups (from, to)                                       Worst (ps)
=====  ============================================================  ==========
t2     channel registers (AMPL pipeline) to tone CORDICs             -109.5
       ADC broadcast registers to the mixers of channels 2 and 3     -88.9
t3     active banks of the configuration transfer to accumulators    -303.3
       tone adder inside itself, split across the band               -224.0
t4     clock generator to CIC integrators                            -980.8
t5     tone adder inside itself                                      -565.7
       channel registers to tone CORDICs                             -382.1
=====  ============================================================  ==========

The accumulators add the active frequency every cycle, the tone CORDICs
take the active amplitude through one register, and the mixers take the ADC
sample one cycle after its pin register, so each unit is tied by a
single-cycle path to a unit that the region leaves behind: the active banks
at the register file (t2, t3), the ADC registers at the pins of the south
half (t2), or the tone adder, which the region splits from the DAC
registers (t3, t5). Moving the active banks into the region (t5) shifts the
miss to the adder and to the channel's AMPL register. Left free (t1), the
placer keeps these pairs together: the tone CORDICs and the active banks
stand east of the decimation chain beside the register file, the mixers and
CIC integrators beside the ADC registers in the west, and the tone sum
reaches the DAC registers through the adder's two register stages, whose
paths meet timing.

The unit pictures of t1, t2 and t5, from top to bottom, are in
runs/ddc_engine_c4_place_trials.png (tone path red, mixers orange, CIC
green, half-bands cyan, FIR blue, trigger and capture purple, register file
pink). The guided trials follow the data flow from west to east, but only t1
meets timing, and it has the shortest wires and the least overflow.

3 Decision
==========

The level keeps the placement of t1: regions only for the register file and
for the core reset synchronizer with the dividers, the latter sized to its
seven cells (12 x 12 um instead of the three-channel level's 30 x 30 um,
which stood empty around them). The tone path therefore stands east of the
decimation chain, 150 to 300 um from the DAC pins. Its latency is set by its
registers (20 cycles), not by the distance. Section 11.7 of the
specification states the placement that the layout has. The regions of t2
to t5 stay in flow/regions.tcl as settings for later trials and are not used
by the level.

Congestion was compared by the placer's density overflow only; t2 to t5 were
not routed, so no global-route congestion map of them exists. The routed
layout of t1 (run r11) has no overflow and no router violation.
