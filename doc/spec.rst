.. ============================================================================
.. spec.rst
.. Sighnaghi-DDC engine specification
.. ============================================================================

==================================
Sighnaghi-DDC Engine Specification
==================================

1 Design
========

The engine drives one feedline of a kinetic-inductance detector readout SoC.
It synthesizes up to five resonator tones into one complex DAC stream, and
down-converts the returning ADC stream into the same number of decimated I/Q
channels. Each channel watches its own output for a pulse and sends framed
records of pre- and post-trigger samples to the SoC. The engine is one hardened
partition, implemented flat in ASAP7 as the level ``ddc_engine`` (top module
``ddc_engine``).

The parameter ``CHANNELS`` sets the number of channels, and the RTL accepts 2
to 5. Memories, MACs and CORDICs scale with it. The first synthesis at 4
channels gave 106,533 cells against the planned 80,000, and 3 channels give
about 84,000 (84,004 in run r9), so the implemented partition has CHANNELS =
3, with 30 memories.
Section 9 gives the floorplan that follows. A second level,
``ddc_engine_c4``, builds the same RTL with CHANNELS = 4 and 40 memories
(section 11).

The main figures are given in the table below.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Sample clock                   clk_core, 1.4 GHz (714 ps)
DAC and ADC                    one complex 16-bit sample each per clk_core cycle
Channel output                 one 16-bit I/Q sample per 64 clk_core cycles
                               (21.875 MS/s)
Decimation                     CIC 8, half-band 2, half-band 2, FIR 2
Tone latency                   20 clk_core cycles from accumulator to DAC pins
                               (limit 22)
Channels                       3 (CHANNELS, 2 to 5 accepted)
Memories                       2 fakeregfile_64x64 and 8 fakeram7_256x32 per
                               channel, 30 in all
Control                        32-bit AHB-Lite slave on hclk (250 MHz)
Event frames                   64-bit valid/ready stream on clk_div4 (350 MHz)
=============================  ===============================================

Data flows from the west edge, where the converter PHY abuts the block, to the
east edge, where the SoC takes frames and drives the AHB-Lite bus. The units
are listed in the table below. Per-channel units are instantiated once per
channel inside ``ddc_channel``.

====================  ==============  ==========  ===========================================
Unit                  Module          Clock       Function
====================  ==============  ==========  ===========================================
Converter interface   ddc_conv_if     clk_core    ADC and DAC registers at the pins, ADC
                                                  broadcast to the channels
Phase accumulator     ddc_phase_acc   clk_core    32-bit accumulator with reload, mixer angle
Tone CORDIC           ddc_cordic      clk_core    rotates (AMPL, 0) by the accumulator phase
Tone adder            ddc_tone_sum    clk_core    masks idle channels, sums, saturates
Mixer CORDIC          ddc_cordic      clk_core    rotates the ADC sample by the mixer angle
CIC integrators       ddc_cic_integ   clk_core    four 30-bit integrators per I and Q
CIC combs             ddc_cic_comb    clk_div2    four combs, decimation by 8
Half-band 1           ddc_halfband    clk_div2    11 taps, decimation by 2
Half-band 2           ddc_halfband    clk_div4    15 taps, decimation by 2
Final FIR             ddc_fir         clk_div4    32 symmetric programmable taps, by 2
Trigger               ddc_trigger     clk_div4    squared distance from baseline
Capture               ddc_capture     clk_div4    2,048-sample history, freeze, readout
Framer                ddc_framer      clk_div4    arbitration, 64-bit frames
Registers             ddc_regs        hclk        AHB-Lite slave, staging registers
Configuration         ddc_cfg_xfer    hclk,       apply handshake, active configuration
transfer                              clk_core,
                                      clk_div4
Clock and reset       ddc_clkgen      clk_core    dividers, clock muxes, reset sequencer,
                                                  time base
====================  ==============  ==========  ===========================================

The ports, the register map, the frame format and the outcome of every
conflict between requests are specified in the interface document
(Sighnaghi-DDC Engine Interface). This document specifies the function.

2 Clocks, Resets and the Time Base
==================================

2.1 Clocks
----------

The clocks are listed in the table below.

============  ==================================  ==========  ==========================
Clock         Source                              Period      Setup / hold uncertainty
============  ==================================  ==========  ==========================
clk_core      port clk_core, southwest corner     714 ps      21 / 8 ps
clk_div2      divider on clk_core, clock mux      1,428 ps    43 / 8 ps
clk_div4      divider on clk_core, clock mux      2,856 ps    86 / 8 ps
hclk          port hclk, east edge                4,000 ps    120 / 8 ps
clk_div4_out  clk_div4 forwarded to its port      2,856 ps    86 / 8 ps
adc_clk       clk_core forwarded to its port      714 ps      21 / 8 ps
============  ==================================  ==========  ==========================

clk_div2 and clk_div4 are synchronous to clk_core, and each of their rising
edges coincides with a rising edge of clk_core. hclk is asynchronous to the
other clocks. Between clk_core and a divided clock the setup uncertainty is the
larger of the two clocks' values. Every path between clk_core, clk_div2 and
clk_div4 is an ordinary single-cycle path. Every crossing to or from hclk uses
a two-stage synchronizer, or data held stable while a synchronized signal
qualifies it, and is bounded to 1.0 ns.

The divider flip-flops sit in ``ddc_clkgen`` beside the clock pin and are
clocked from a tap at the root of the clk_core tree, outside its balancing.
Each divider output passes through a clock mux (``ddc_clock_mux``) that selects
clk_core while scan_mode is high.

2.2 Core reset
--------------

rst_core_n resets the three synchronous domains together. It is asserted
asynchronously and must stay low for at least 8 clk_core cycles. While it is
low:

* the dividers are stopped, so clk_div2, clk_div4 and clk_div4_out stay low
  from the third clk_core rising edge after the assertion;
* dac_i and dac_q are forced to 0 through the asynchronous assertion of the
  synchronized reset, and frame_valid by rst_core_n itself;
* the active configuration is cleared, so every channel is disabled with all
  settings zero, and any record in progress is abandoned;
* the AHB-Lite slave, its staging registers and a pending apply are kept.
  STATUS.CORE_RESET reads 1, and a pending apply waits until the core is out
  of reset.

The dividers stop and start on a clk_core flip-flop that samples the
synchronizer output, never on the synchronizer output itself, which the pin
clears at any moment against clk_core. A metastable sample of the assertion
so has a whole clk_core period to settle before it reaches a divided clock.
At the first clk_core edge after the assertion the dividers still count, at
the second they stop, and a clk_div4 high phase that has begun runs to its
end, so each divided clock completes its pulse or never starts it. A sample
that settles high adds one clk_core cycle.

The release is synchronized to clk_core by two flip-flops. The dividers then
start in phase, and the first rising edge of clk_div4 (and of clk_div2) comes
at most 8 clk_core cycles after the first clk_core rising edge at which
rst_core_n is sampled high. The reset sequencer on clk_div4 keeps all three
domains in reset for 8 rising edges of clk_div4, with the clocks running, and
releases them together at the 8th edge. The release register sits on balanced
clk_div4 sinks, so each release path is an ordinary single-cycle path.

2.3 Time base
-------------

The core time T counts clk_core rising edges. T is 0 at the 8th rising edge of
clk_div4 after a core reset, which is the release edge, and increases by one at
each later clk_core rising edge. So the first clk_core edge at which the core
registers see the reset released is T = 1. Rising edges of clk_div2 fall on
even T, and those of clk_div4 on T that are multiples of 4. Every phase below
is stated in T, and a register value "after edge T" is the value that the
register holds during the cycle that follows edge T.

``ddc_clkgen`` keeps free-running counters of T on the three clocks (T modulo
64 on clk_core, T/2 modulo 32 on clk_div2 and T/4 modulo 16 on clk_div4), and a
32-bit count of output periods, floor(T/64), on clk_div4. Every decimation
phase and every timestamp derives from these counters and never from a
counter behind a channel's clock gate, so a channel that is stopped and started
again keeps the same phases.

2.4 AHB reset
-------------

hresetn resets the hclk domain. It is asserted asynchronously, released through
a two-stage synchronizer on hclk, and must stay low for at least 32 hclk cycles.
During the reset ahb_hreadyout is 1 and ahb_hresp is 0, and no transfer is
accepted. On the first hclk edge of the reset the apply request is cleared. The
staging registers and the other AHB registers are cleared only once the core
has dropped its acknowledge, so that a destination that is loading an apply
never sees its data change. The minimum length of 32 hclk cycles covers the
longest such wait (the wait for an output boundary plus both synchronizers),
so every register except STATUS reads its reset value in the first cycle
after the release.
The core keeps running on its active configuration. The AHB-Lite bus
releases hresetn on an hclk edge and drives IDLE transfers while it is low.
The transfer accept takes the pin itself as a synchronous input, not the
synchronized reset, so that a transfer in the first cycle after the release
is served.

2.5 Modes
---------

The engine has two modes. In the functional mode (``func``) scan_mode and
scan_en are low. In scan shift (``shift``) both are high, clk_core and hclk run
at 100 MHz, and the flip-flops of the divided domains shift on clk_core through
the clock muxes. While scan_mode is high the reset synchronizer outputs follow
their reset pins directly, so the tester controls the resets. Each of these
reset selects, like the clock muxes, is one kit cell behind a wrapper
(``ddc_bypass_mux``), so that case analysis on scan_mode cuts the reset pin
from every functional-mode path. Every clock gate
has its test enable on scan_en. The plan is 16 chains on clk_core-derived
flip-flops (scan_in and scan_out bits 0 to 15) and 2 chains on hclk flip-flops
(bits 16 and 17), balanced in length and stitched by placement. Chains never
mix the two groups, and reset synchronizers and the first stage of every
synchronizer are left off the chains. Until the chains are stitched, scan_out is
tied low.

3 Tone Path
===========

3.1 Phase accumulator
---------------------

Each channel has a 32-bit phase accumulator ``acc`` on the ungated clk_core. It
runs whether the channel is enabled or not:

* acc(T) = acc(T - 1) + FREQ, modulo 2\ :sup:`32`, in every cycle;
* an apply at edge T\ :sub:`a` that includes the channel takes effect from
  the accumulator value acc(T\ :sub:`a` + 1). That value is PHASE if the new
  CTRL.RELOAD bit is set, and acc(T\ :sub:`a`) plus the new FREQ otherwise.

The new AMPL, DELAY and ENABLE likewise apply to acc(T) from
T = T\ :sub:`a` + 1 on, so every setting of an apply starts with one
accumulator value. The phase is unsigned, and a full turn is 2\ :sup:`32`. A
core reset clears acc. The mixer angle of the channel is
-(acc(T) + DELAY) modulo 2\ :sup:`32`, registered one cycle after acc.

3.2 CORDIC
----------

Both CORDICs are instances of one rotator. It takes a vector (x, y) of two
signed 16-bit values and an unsigned 32-bit angle, and returns the vector
rotated counter-clockwise by that angle and scaled by the CORDIC gain
K = 1.646760258, as two signed 18-bit values. The result is defined exactly by
the steps below. Every quantity is two's complement, and ``>>>`` is an
arithmetic shift to the right (rounding towards minus infinity).

1. Angle. Only the top 20 bits of the angle are used: a = angle[31:12].
2. Quadrant. q = ((a + 2\ :sup:`17`) modulo 2\ :sup:`20`) >>> 18, so q is the
   multiple of a quarter turn nearest to a. The residual z\ :sub:`0` is
   a - q x 2\ :sup:`18`, taken modulo 2\ :sup:`20` as a signed 20-bit value, so
   -2\ :sup:`17` <= z\ :sub:`0` < 2\ :sup:`17`.
3. Pre-rotation. With X = x x 16 and Y = y x 16 as signed 22-bit values, the
   vector (X\ :sub:`0`, Y\ :sub:`0`) is (X, Y), (-Y, X), (-X, -Y) or (Y, -X)
   for q = 0, 1, 2 or 3.
4. Iterations i = 0 to 15. d = +1 if z\ :sub:`i` >= 0, else -1.

   * X\ :sub:`i+1` = X\ :sub:`i` - d x (Y\ :sub:`i` >>> i)
   * Y\ :sub:`i+1` = Y\ :sub:`i` + d x (X\ :sub:`i` >>> i)
   * z\ :sub:`i+1` = z\ :sub:`i` - d x ATAN[i]

   X and Y are 22-bit and z is 20-bit. No step overflows for 16-bit inputs.
5. Output. x_out = (X\ :sub:`16` + 8) >>> 4 and y_out = (Y\ :sub:`16` + 8) >>> 4,
   each 18 bits.

The arctangent table holds ATAN[i] = round(2\ :sup:`20` x atan(2\ :sup:`-i`) /
2π), as listed below.

==  ========  ==  ======  ==  ====  ==  ====
i   ATAN      i   ATAN    i   ATAN  i   ATAN
==  ========  ==  ======  ==  ====  ==  ====
0   131072    4   10417   8   652   12  41
1   77376     5   5213    9   326   13  20
2   40884     6   2607    10  163   14  10
3   20753     7   1304    11  81    15  5
==  ========  ==  ======  ==  ====  ==  ====

The rotator has 17 register stages and no input register: inputs present in
the cycle that ends at edge t give outputs after edge t + 16. Stage 1 holds
the pre-rotation merged with iteration 0, stages 2 to 16 hold iterations 1 to
15, and stage 17 holds the rounded output. The direction bits come from the
angle path one stage ahead of the data.

3.3 Tone and DAC
----------------

The tone CORDIC of channel c rotates (AMPL, 0) by acc(T). Its output,
tone\ :sub:`c`\ (T), is K x AMPL x (cos, sin) of the phase, so AMPL is the
tone amplitude at the DAC divided by K. A single tone reaches full scale at
AMPL = 19,897.

The tone adder sums the channels whose tone is live and saturates the sum to
16 bits:

  dac(T + 20) = sat16( sum over c of E\ :sub:`c`\ (T) x tone\ :sub:`c`\ (T) )

for I and Q separately, where sat16 clamps to -32,768 and 32,767 and
dac(T + 20) is the value on dac_i and dac_q after edge T + 20. E\ :sub:`c`\ (T)
is the channel's effective enable (section 6.1) as it applies to acc(T). The
sum is exact (21 bits) before saturation.

The latency from the accumulator to the DAC pins is 20 cycles, budgeted in the
table below. Each row is one register stage on clk_core.

=====================  ======  ==============================================
Stage                  Cycles  Content
=====================  ======  ==============================================
Accumulator            0       phase register, reference point
Fold                   1       quadrant selection merged with iteration 0
Iterations 1 to 15     15      one iteration each
Output                 1       rounding to 18 bits
Tone mask              1       enable mask, masked tones registered beside
                               the adder
Tone sum               1       sum, saturation to 16 bits
DAC register           1       drives dac_i and dac_q
Total                  20      two spare stages against the limit of 22
=====================  ======  ==============================================

While no channel is live, dac_i and dac_q are 0.

4 Receive Path
==============

4.1 Mixer
---------

The ADC sample on adc_i and adc_q at edge T, adc(T), is registered at the pins
and broadcast to every channel through one more register. The mixer CORDIC of
channel c rotates it by the mixer angle of the same accumulator value:

  r(T) = CORDIC( adc(T), -(acc(T) + DELAY) )

so r is an 18-bit complex sequence at the clk_core rate. The loop from the
accumulator through the tone path, the PHY, the cable and back to the mixer is
therefore fixed. A tone leaves the DAC pins 20 cycles after its accumulator
value, so for a loop of L cycles from the DAC pins to the ADC pin register the
tone returns with the phase acc(T) - FREQ x (20 + L). Software cancels it with
DELAY = -FREQ x (20 + L), modulo 2\ :sup:`32`, plus any phase offset of the
resonator that it wants removed.

4.2 CIC decimator
-----------------

The CIC filter has four stages, a decimation of 8 and a differential delay of
1. Its integrators run on clk_core and its combs on clk_div2, with 30-bit
modular arithmetic. Its output is exactly

  v(n) = sum over j = 0..28 of h\ :sub:`cic`\ [j] x r(n - j), modulo 2\ :sup:`30`

  c(m) = (v(8m + 7) + 32) >>> 6, as a signed 24-bit value

where h\ :sub:`cic` are the coefficients of (1 + z\ :sup:`-1` + ... + z\
:sup:`-7`)\ :sup:`4` (1, 4, 10, 20, 35, 56, 84, 120, 161, 204, 246, 284, 315,
336, 344, then the same in reverse), whose sum is 4,096.

Each 30-bit integrator is split into a lower and an upper 15-bit half, so that
no carry loop is longer than 15 bits. The lower halves add at the sample rate
and register their carries; every upper half adds one cycle later, with the
registered carry of its own lower half and the upper half of the stage before
it. The input's top three bits, 17 to 15, are registered once to match, and
their sign is extended to the upper half's 15 bits after that register. After edge n the lower halves hold W(n) modulo 2\ :sup:`15` and the
upper halves W(n - 1) divided by 2\ :sup:`15`, so the last integrator's
whole value W\ :sub:`4`\ (n - 1) is its upper half beside its lower half
delayed by one register. The decimation register takes that realigned value
one edge later than an unsplit integrator would, at edge 8m + 31 for
r(8m + 7), and the output register still takes it at edge 8m + 36, so the
combs see the same values at the same edges and the receive path's latency is
unchanged. The reset clears both halves, their carries and the registered
input bits, and sits on no carry path. The realigning register has no reset
and holds 0 from the second reset edge. Because the upper halves clear one
edge after the lower halves would in an unsplit integrator, the first comb
sample after a core reset whose first edge falls at T = 5 or 6 modulo 8
differs from an unsplit integrator's. The combs are not reset, so c(m) is
exact from m = 1 after a core reset in both, and the holdoff of section 5.3
covers those samples.

4.3 Half-band filters
---------------------

Both half-band filters decimate by 2 and have fixed coefficients in units of
2\ :sup:`-17`:

======  ======  =================================================================
Filter  Taps    Coefficients h[0] to h[N-1]
======  ======  =================================================================
HB1     11      307, 0, -5779, 0, 38240, 65536, 38240, 0, -5779, 0, 307
HB2     15      -219, 0, 2257, 0, -9055, 0, 39785, 65536, 39785, 0, -9055, 0,
                2257, 0, -219
======  ======  =================================================================

HB1 runs on clk_div2 and keeps 24 bits. HB2 runs on clk_div4 and keeps 8 more
fractional bits, so it delivers 32 bits:

  b(p) = sat24( (sum over j of h1[j] x c(2p + 1 - j) + 2\ :sup:`16`) >>> 17 )

  a(q) = sat32( (sum over j of h2[j] x b(2q + 1 - j) + 2\ :sup:`8`) >>> 9 )

where satN clamps to the signed N-bit range.

4.4 Final FIR
-------------

The final FIR has 32 symmetric taps set by 16 programmable 18-bit signed
coefficients COEF[0] to COEF[15], shared by all channels, and decimates by 2.
It pre-adds each symmetric pair to 33 bits, accumulates 16 products in 56 bits,
and rounds and saturates to the 16-bit output:

  y(k) = sat16( (sum over j = 0..15 of COEF[j] x (a(2k + 1 - j) + a(2k - 30 + j)) + 2\ :sup:`31`) >>> 32 )

for I and Q with the same coefficients. COEF[0] weighs the newest and the
oldest sample of the window. A coefficient load at edge T\ :sub:`a` takes
effect within an output. Sample y(T\ :sub:`a` / 64 - 3) takes the new
COEF[14] and COEF[15] with the old COEF[0] to COEF[13], and
y(T\ :sub:`a` / 64 - 2) and every later sample use the new set.

Output sample k therefore uses the mixer outputs up to r(64k + 63), and each
channel delivers one I/Q sample y(k) every 64 clk_core cycles. The index k is
the sample's timestamp. Each channel keeps its FIR history in two two-port
64x64 memories written with the same samples, one word a complex sample
({Q[31:0], I[31:0]}). Each clk_div4 cycle memory A reads the newer and memory
B the older sample of one symmetric pair, so the I and Q MACs each take one
pre-added pair per cycle and 16 pairs per output.

The FIR gain at DC is the sum of the 32 taps over 2\ :sup:`17`. With that sum
at 2\ :sup:`17`, the overall gain from the ADC to the output is K / 2, about
0.82.

5 Trigger, Capture and Records
==============================

5.1 Trigger
-----------

Each output sample is compared with the channel's baseline (BASE_I, BASE_Q):

  dist(k) = min( (y\ :sub:`I`\ (k) - BASE_I)\ :sup:`2` + (y\ :sub:`Q`\ (k) - BASE_Q)\ :sup:`2`, 2\ :sup:`32` - 1 )

with 17-bit differences. The sample hits when dist(k) > THRESH, unsigned.

5.2 History
-----------

Each channel writes its output samples into a circular history of 2,048
samples, held in eight 256x32 memories. Sample k goes to bank k modulo 8 at
address (k / 8) modulo 256, as {I[15:0], Q[15:0]}. The history is written
every 16 clk_div4 cycles while the channel runs and is not frozen, and read
only while it is frozen, so a bank never sees a read and a write in one cycle.

5.3 Record sequence
-------------------

A record holds PRE = 2 x RECORD.PRE_PAIRS samples before the trigger sample,
and POST = 2 x (RECORD.POST_PAIRS + 1) samples from the trigger sample on. A
record keeps the lengths in force at its trigger sample, and its header gives
them. The channel steps through the states below.

1. Holdoff. After a core reset, an apply that includes the channel, or an
   apply that loads the coefficients, the channel skips 32 output samples.
   The first sample counted is k\ :sub:`0` = T\ :sub:`a` / 64 + 32, where
   T\ :sub:`a` is the apply edge. Where the holdoff waits for a record, the
   first sample counted is the later of k\ :sub:`0` and the first sample
   written after the record is sent. The 32 samples cover the refill of the
   CIC, half-band and FIR histories.
2. Arming. From k\ :sub:`0`, or from the first sample written after a record
   was sent, the channel counts written samples. It is armed once the count
   reaches PRE, so every pre-trigger sample belongs to the current setting and
   follows the last record.
3. Trigger. The first armed sample that hits is the trigger sample t. Its
   index is latched as the record's timestamp.
4. Post-trigger. The channel writes samples up to t + POST - 1 and then
   freezes. Writes stop, and the channel requests readout.
5. Readout. The framer sends the header and then the samples t - PRE to
   t + POST - 1, two per word, oldest first. When the last word has been
   accepted on the frame port the channel unfreezes and returns to arming
   with a count of 0.

A channel that is not enabled neither arms nor triggers. An apply that
includes the channel or loads the coefficients while its record is in progress
(from the trigger sample until the last word is accepted) does not end the
record. The record is sent complete, its header's CHANGED bit is set if the
apply came before the last post-trigger sample was written, and the channel
enters the holdoff once the record has been sent.

5.4 Framer
----------

The framer serves frozen channels in round-robin order, starting with the
channel after the one it served last, and sends each record whole. It reads two
banks per clk_div4 cycle, registers the read data and holds it in a two-word
skid buffer, so that a stall on frame_ready never depends on the memory
outputs. The frame output registers load at every clk_div4 edge at which
frame_ready is high or they hold no word, so frame_valid rises as soon as a
word is ready, whatever frame_ready is, and a word moves at every clk_div4
edge at which frame_valid and frame_ready are both high. The frame format is
given in the interface document.

6 Enables, Configuration and Clock Gating
=========================================

6.1 Effective enable
--------------------

Each channel has one effective enable. It is high while the active
CTRL.ENABLE bit is set, and also from the channel's trigger sample until the
last word of that record has been accepted, so a disable during a record takes
effect only once the record has been sent. The effective enable is used, in
every domain, for the channel's clock gates, for the mask E\ :sub:`c` at the
tone adder and for the trigger. A disabled channel adds nothing to the DAC.
Once the record of a disabled channel has been sent, its tone is masked from
acc(T) with T = W + 4, where W is the clk_div4 edge at which its last word
moves.

6.2 Apply
---------

Software writes the staging registers on the AHB-Lite bus and then writes the
APPLY register with a mask of channels and a coefficient bit. The apply
request is synchronized once, into clk_core. The core loads the staged values
of the selected channels, and the coefficients if selected, into the active
registers at the next output boundary, an edge T\ :sub:`a` with T\ :sub:`a`
modulo 64 = 0, that follows the synchronized rising request. On clk_core the
apply takes effect from the accumulator value acc(T\ :sub:`a` + 1), as section
3.1 states. The clk_div4 part
of the active configuration (baseline, threshold, record lengths and
coefficients) loads at the same edge, timed from clk_core by an ordinary
synchronous path, so each apply takes effect in both domains at one edge. The
core latches T\ :sub:`a` as APPLY_TIME, then acknowledges.

The request and acknowledge form a four-phase handshake. From the APPLY write
until the acknowledge has fallen again, the apply is busy. While it is busy the
staging registers and APPLY refuse writes with an ERROR response, so each apply
loads exactly the values present when it was requested. The bus is never
stalled, because the core may be in reset.

An apply written within the first 16 clk_core cycles after an output boundary
(T modulo 64 below 16) is loaded at the next boundary, 64 cycles later at
most. The worst-case wait from the APPLY write to the load is 64 clk_core
cycles plus the synchronizer.

6.3 Clock gating
----------------

Every clock gate is an instance of ``ddc_clock_gate``, an integrated clock gate
with its test enable on scan_en. The wrapper ORs its domain's synchronized
reset into the enable, so every gated register sees clock edges, and therefore
its synchronous reset, while the reset is held. The gates stop each channel's
logic in each domain while its effective enable is low, and the staging
register banks between their writes. A channel's clk_core gate stays open for
24 cycles after the effective enable falls, so that the CORDIC and integrator
pipelines drain, and opens one cycle before an apply edge that includes the
channel. The phase accumulators, the tone adder, the time base and the
active configuration registers are never gated.

When a stopped channel starts again, its filter histories hold old samples.
The holdoff of section 5.3 covers their refill, and every output sample from
k\ :sub:`0` on equals the one that the channel would have given had it run
without a stop.

7 Memories
==========

Every memory is reached only through a wrapper, ``ddc_sram_2p64x64`` for the
FIR history and ``ddc_sram_256x32`` for the capture history. Both macros use
the project's own behavioural models (rtl/models), checked against the pins of
the kit's LEF, because the kit's fakeregfile model has other ports and both kit
models OR a write into the old word and drive unknown values while the macro is
not enabled.

The models behave as listed below. Both clocks of the two-port memory, and the
clock of the single-port memory, are the channel's gated clk_div4.

==================  ===========================================================
Macro               Behaviour
==================  ===========================================================
fakeram7_256x32     At a rising clk edge with ce_in high: we_in high writes
                    wd_in to addr_in, we_in low reads addr_in to rd_out.
                    rd_out holds its value otherwise, and during a write.
fakeregfile_64x64   At a rising wclk edge with wen_in high, each bit of
                    wdata_in whose wmask_in bit is 1 is written to waddr_in.
                    At a rising rclk edge with ren_in high, raddr_in is read to
                    rdata_out. rdata_out holds its value otherwise. A read of
                    the word being written returns the old word.
==================  ===========================================================

8 Verification Figures
======================

The testbench prints three figures that the limits hold. Each is given in the
table below.

=========================  ========  ==============================================
Figure                     Limit     Measured as
=========================  ========  ==============================================
output_interval_cycles     64        the longest interval in clk_core cycles between
                                     successive output samples of one channel in
                                     the sustained workload, that is 64 times the
                                     largest step of the sample index between
                                     neighbouring samples of a record, each record
                                     checked sample by sample against the model
tone_latency_cycles        22        clk_core cycles from the accumulator reload
                                     (edge APPLY_TIME + 1) to the first DAC sample
                                     that carries the new tone
divider_align_cycles       8         clk_core cycles from the first clk_core edge
                                     that samples rst_core_n high to the first
                                     rising edge of clk_div4_out
=========================  ========  ==============================================

9 Floorplan and Clocking
========================

9.1 Outline and regions
-----------------------

The outline is a 2:1 rectangle, long east-west, sized from the synthesized
area at a starting utilization of 63% (cells with scan-flop area, taps and
macros over the core). The core must also be long enough for the longer macro
row. With n macros in a row, standing in back-to-back pairs with a 5 um pin
channel per pair, a row is n x 8.36 + n/2 x 5 um long. At CHANNELS = 3 the
longer row holds 18 macros and is 195.5 um long, so the core is at least
68 + 195.5 = 263.5 um long. The outline is fixed at RTL freeze and recorded in
the layout flow's document.

Data flows from the west edge to the east edge. The regions are listed in the
table below, with x measured from the west core edge.

=========================  ====================  ==============================================
Region                     Place                 Content
=========================  ====================  ==============================================
Tone and mixer bank        0 to 68 um, full      one row per channel of accumulator, tone CORDIC
                           height                and mixer CORDIC, channel 0 southmost,
                                                 ddc_clkgen at the clock pin, converter registers
                                                 beside their pins, tone adder in the southwest
Decimation                 band, 68 to 176 um    CIC integrators at the west end, combs and HB1,
                                                 then HB2
FIR                        band, 176 to 220 um   pre-adders, MACs and coefficient selection,
                                                 beside the FIR memories
Trigger and capture        band, 220 to 250 um   trigger and capture control
Framer and registers       band, east of 250 um  framer, AHB-Lite slave, staging registers,
                                                 configuration transfer
=========================  ====================  ==============================================

The layout holds two of these places as regions: the AHB-Lite slave and its
staging registers in the east band, and the core reset synchronizer and the
clock dividers at the clock pin. The other units are placed by the
timing-driven placer, which draws them away from this table (the tone path
east of the decimation chain, for example), so the table gives the plan and
not the layout.

9.2 Macro rows
--------------

The memories stand in two rows flush with the north and south core edges,
from x = 68 um eastward, in back-to-back pairs (R0 and MY), so that every pin
edge faces a pin channel of at least 5 um shared with the next pair. The rows
hold the memories listed below. The FIR memories of each row stand at x = 176
to 220 um beside the FIR region, and the capture memories fill the rest of the
row, each channel's eight banks in one row.

=========  ==========================================================  =======
Row        Memories                                                    Count
=========  ==========================================================  =======
South      capture banks of channels 0 and 1, FIR pair of channel 0    18
North      capture banks of channel 2, FIR pairs of channels 1 and 2   12
=========  ==========================================================  =======

The capture memories run at 350 MHz with a write every 16 cycles, so a bank
may stand up to about 150 um from its control. No macro stands on the south
half of the west edge or in front of the east pins.

9.3 Pins
--------

clk_core and rst_core_n enter at the southwest corner. The converter ports
and adc_clk lie on the south half of the west edge. The frame ports,
clk_div4_out, the AHB-Lite ports, hclk and hresetn lie on the east edge. The
scan ports lie on the north edge, west of the north row.

9.4 Clock trees
---------------

The dividers sit at the clock pin and are clocked from a tap at the root of
the clk_core tree, so the divided trees start about 150 ps after the pin and
not after a full clk_core insertion. All three synchronous trees are built to
one insertion target of about 350 to 380 ps at their sinks, so that skew stays within
60 ps in each domain and at every crossing pair while clk_core stays within
380 ps and the divided clocks within 450 ps. clk_core, whose ceiling is the
lower, stands about 8 ps ahead of the divided trees. The clk_div4 tree is the
longest (to the northeast memories) and gets a trunk on upper metal with a
non-default rule. Crossing pairs between clk_core and clk_div2 lie at the
integrator to comb boundary, and between clk_div2 and clk_div4 at HB1 to HB2,
both in the decimation region. clk_div4_out and adc_clk leave the block with
their arrival matched to the mean arrival at their port registers.

9.5 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps over the core and the macros
(the macros' M4 supply pins are reached from M5), and M7 straps as the block's
supply pins, a pair every 20 um. Signals route on M2 to M7, within the M1
to M7 that the partition may use. Static IR
drop is analysed with 1.2 mW per fakeram7_256x32 and 2.0 mW per
fakeregfile_64x64, fed at the block's M7 pins, against 3% per rail.

10 RTL Freeze
=============

The RTL is frozen at commit 72469d6. The last changes before the freeze came
from the sign-off crossing search on the first routed layout: the scan bypass
selects of the resets became kit cells, and the framer's drain condition reads
its valid register instead of the pin-gated output. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test.

The changes after the freeze are listed below.

=========================  ===================================================
Unit                       Change and reason
=========================  ===================================================
CIC integrators            carries split into registered 15-bit halves, the
                           upper halves one cycle late and realigned at the
                           decimation register (section 4.2); receive path
                           latency and decimated outputs from c(1) after a
                           core reset unchanged. Reason: trials x4
                           and x5 (Routing and Sign-off Runs,
                           section 1), in which a synthesis that drew its
                           operators afresh missed setup by 41 ps after
                           routing on the integrators' 30-bit carry loops,
                           so that the closure of run r7 rested on replaying
                           the operator choices of run r6.
Tone adder                 pipelined: the masked tones are registered beside
                           the adder before the sum and saturation, so the
                           wires from the three channels' regions end in a
                           register of their own; tone latency 19 to 20
                           cycles (section 3.3). Reason: the worst setup
                           path of sign-off runs s6 to s8 at SS, +10.4 ps,
                           ran from a tone CORDIC's output through the mask,
                           the three-input sum and the saturation.
Framer                     the skid buffer, the frame output registers and
                           the valid register load at every clk_div4 edge at
                           which frame_ready is high or the output registers
                           hold no word, and the read-issue limit follows the
                           same load (section 5.4). Reason: a receiver that
                           waits for frame_valid before it raises frame_ready
                           deadlocked the frame port, since an empty output
                           register loaded only on frame_ready.
Clock generator            the dividers stop and start on a clk_core register
                           that samples the synchronized reset, and a
                           clk_div4 high phase that has begun runs to its end;
                           the first clk_div4 edge after a release comes one
                           clk_core cycle later (section 2.2). Reason: the
                           asynchronously asserted reset reached the divider
                           flip-flops' D inputs, so a divider could go
                           metastable and send a runt on the divided clocks.
=========================  ===================================================

The outline that the starting utilization of 63% gives at the freeze is fixed
as follows.

==================  ==============================
Quantity            Value
==================  ==============================
Die                 280.80 x 140.40 um
Die area            39,424 um2
Core                276.48 x 136.08 um, 2.16 um in
Core area           37,623 um2
Macros              30, 9,831 um2
==================  ==============================

11 Four-Channel Level ddc_engine_c4
===================================

11.1 Level
----------

The level ``ddc_engine_c4`` is the engine with all four tones of a
feedline. Its top module ``ddc_engine_c4`` sets CHANNELS = 4 and shares the
port list and the body of ``ddc_engine``, so both levels have the same ports,
port prefixes and hierarchical names. Sections 2 to 8 apply to it unchanged,
with four channels wherever they say CHANNELS. Its clocks, modes, port budgets,
timing targets, SLVT share and IR-drop limit are those of ``ddc_engine``.
``ddc_engine`` stays as released, three channels with 30 memories, and its
netlist and layout are not changed by the second level.

The figures that differ between the levels are listed in the table below.

==========================  ======================  ==========================
Item                        ddc_engine              ddc_engine_c4
==========================  ======================  ==========================
CHANNELS                    3                       4
Memories                    30                      40
Cells at synthesis          84,004 (run r9)         108,629 (run s15)
ID register                 0x5DDC0103              0x5DDC0104
APPLY channel mask          [2:0]                   [3:0]
Header CHANNEL values       0 to 2                  0 to 3
Die                         280.80 x 140.40 um      319.68 x 159.84 um
Die area limit              39,425 um2              53,000 um2
==========================  ======================  ==========================

11.2 Channels and memories
--------------------------

Each of the four channels has its own accumulator, two CORDICs, decimation
chain, FIR, trigger and capture, and two FIR history memories and eight
capture banks. The 40 macros are listed below, with c from 0 to 3 and b from
0 to 7.

==================  =====  ==================================================
Macro               Count  Instance
==================  =====  ==================================================
fakeram7_256x32     32     ``channel[c].u_channel.u_capture.bank[b].u_bank.u_macro``
fakeregfile_64x64   8      ``channel[c].u_channel.u_fir.u_history_a.u_macro``,
                           ``channel[c].u_channel.u_fir.u_history_b.u_macro``
==================  =====  ==================================================

The macros cover 13,108.5 um2: 32 x 8.36 x 42.00 um plus 8 x 8.36 x 28.00 um.

11.3 Tone sum
-------------

The tone adder of section 3.3 takes four 18-bit tones and forms their exact
sum in 21 bits before the saturation to 16 bits. The largest tone is
53,961 in magnitude (AMPL = -32,768), so four tones reach 215,844, well
inside the 21-bit range of -1,048,576 to 1,048,575. The worst case at full
scale is listed below for four tones in phase at acc = 0.

==============  ================  ==================  =========================
AMPL, each      Tone (I, Q)       Sum (I, Q)          DAC (dac_i, dac_q)
==============  ================  ==================  =========================
32,767          (53,959, -1)      (215,836, -4)       (32,767, -4), I saturated
-32,768         (-53,961, 1)      (-215,844, 4)       (-32,768, 4), I saturated
4,974           (8,191, 0)        (32,764, 0)         (32,764, 0), largest
                                                      unsaturated
==============  ================  ==================  =========================

Four tones in phase therefore stay below saturation up to AMPL = 4,974 each. The tone
latency is 20 clk_core cycles as in section 3.3, because the tone adder keeps
its two register stages at any CHANNELS.

11.4 Registers and frames
-------------------------

The register map of the interface document (Sighnaghi-DDC Engine Interface,
section 2.2) applies with CHANNELS = 4.
Channel 3 occupies 0x160 to 0x17F (FREQ at 0x160 to RECORD at 0x17C), and
0x180 to 0x1FF are unmapped. ID reads 0x5DDC0104, its bits [7:0] holding the
channel count. APPLY takes a four-bit channel mask in bits [3:0] beside COEF
in bit 8.

The header's CHANNEL field [58:56] holds the channel number, so channel 3 is
coded 3'b011 and its header starts with the byte 0xA3, or 0xAB with CHANGED
set. The framer serves the frozen channels among the four in round-robin
order from the channel after the one served last, and channel 0 comes first
after a core reset.

11.5 Scan chains
----------------

The level has the 18 chains of ``ddc_engine``: chains 0 to 15 on
clk_core-derived flip-flops and chains 16 and 17 on hclk flip-flops, balanced
within each domain and stitched by placement. Each core-derived chain holds
one clock domain. clk_core, clk_div2 and clk_div4 start with one chain each,
and each further chain goes to the domain whose chains are longest.

The synthesis of the level has 21,008 registers. The chains hold 20,916 of
them,
as follows:

* 21,008 less the 37 flip-flops with an asynchronous clear (32 DAC register
  bits, the frame valid register and the 4 reset synchronizer stages), which
  have no scan twin;
* less the 3 first stages of the apply request, acknowledge and core reset
  status synchronizers, and the 2 dividers;
* less 50 registers that drive nothing and that the floorplan step removes:
  bits [11:0] of each channel's mixer angle register, which the CORDIC never
  reads, and bits [4:3] of the clk_div2 time-base counter.

The expected chains are listed below.

========  ========  ======  ======================
Chains    Domain    Flops   Flops per chain
========  ========  ======  ======================
0 to 7    clk_core  10,086  1,260 (0, 4), 1,261
8 to 10   clk_div2  3,679   1,226 (8, 9), 1,227
11 to 15  clk_div4  5,994   1,198 (11), 1,199
16, 17    hclk      1,157   578, 579
========  ========  ======  ======================

The longest chain is 1,261 flip-flops. The spare flip-flops of section 11.9
stay off the chains.

11.6 Outline
------------

The outline is sized as in section 9.1 from the first synthesis. The areas
are listed below.

========================  ===============  =====================================
Quantity                  Value            Source
========================  ===============  =====================================
Cells                     15,716.4 um2     108,669 cells, macros not counted
Scan growth               1,528.3 um2      20,965 flops x 0.0729 um2, the 50
                                           unloaded flops included
Taps                      251.9 um2        576 rows x 15 taps
Macros                    13,108.5 um2     40 macros
Spare groups              108.1 um2        72 grid points x 1.5017 um2
Core needed at 63%        48,751.3 um2     sum over 0.63
Core                      315.36 x         height from the area, rounded up to
                          155.52 um        2.16 um, width 2 x height + 4.32 um
Core area                 49,044.8 um2     62.6% utilization
Die                       319.68 x         2.16 um around the core, 2:1
                          159.84 um
Die area                  51,097.6 um2     limit 53,000 um2
========================  ===============  =====================================

A scan flop (SDFHx1) is 0.27 um wider than the DFFHQNx1 that it replaces,
hence the 0.0729 um2 per flop. The spare groups count at every point of their
grid, also those that the macros displace (section 11.9). The core is longer
than the macro rows need (68 + 217.2 = 285.2 um), so the area sets the size,
and 30.16 um stay free east of the rows before the east pins. The outline is
fixed at 319.68 x 159.84 um in the level's flow settings, and the flow shows
the derivation beside it.

11.7 Macro rows and regions
---------------------------

The macros stand in two rows of 20, flush with the south and north core
edges, in back-to-back pairs (R0 and MY) with a 5 um pin channel after each
pair. The pair pitch is 2 x 8.36 + 5 = 21.72 um, so each row is 10 x 21.72 =
217.2 um long from x = 68 um. The pair slots are listed below, with x
measured from the west core edge. In each pair the lower bank or memory a
stands in R0 at the slot's x and the other in MY 8.36 um east of it.

=====  ===========  =========================  =========================
Slot   x (um)       South row                  North row
=====  ===========  =========================  =========================
0      68.00        channel 0, banks 0 and 1   channel 2, banks 0 and 1
1      89.72        channel 0, banks 2 and 3   channel 2, banks 2 and 3
2      111.44       channel 0, banks 4 and 5   channel 2, banks 4 and 5
3      133.16       channel 0, banks 6 and 7   channel 2, banks 6 and 7
4      154.88       channel 1, banks 0 and 1   channel 3, banks 0 and 1
5      176.60       channel 0 FIR, a and b     channel 2 FIR, a and b
6      198.32       channel 1 FIR, a and b     channel 3 FIR, a and b
7      220.04       channel 1, banks 2 and 3   channel 3, banks 2 and 3
8      241.76       channel 1, banks 4 and 5   channel 3, banks 4 and 5
9      263.48       channel 1, banks 6 and 7   channel 3, banks 6 and 7
=====  ===========  =========================  =========================

The FIR pairs thus stand at x = 176.6 to 220.0 um. The south row holds the
memories of channels 0 and 1 and the north row those of channels 2 and 3.
The capture banks are 42 um tall, so the band between the rows runs from
y = 42.00 to 113.52 um (71.52 um). Beside the 28 um FIR memories it runs from
y = 28.00 to 127.49 um, since the north FIR memories stand on the M4 pin
pitch 0.03 um below the edge.

The pins are placed as in section 9.3. Two units are held in regions, and
every other unit is left to the timing-driven placer, as listed below.

====================  ==========================================  ======================================
Region                Place (um, core coordinates plus 2.16)      Units
====================  ==========================================  ======================================
Register file         x 272.16 to 313.52, y 46.16 to 113.68,      AHB-Lite slave and staging registers
                      the band at the east pins
Clock corner          x 10.16 to 22.16, y 10.16 to 22.16,         core reset synchronizer, dividers and
                      beside the clock pin                        their start flags (7 cells)
====================  ==========================================  ======================================

The plan placed the tone path and the mixers in the west band beside the
converter pins, one row per channel, and the decimation chain, FIR, trigger
and capture, framer and registers from west to east. Four placements that
held the tone path in the west band by regions (one row per channel, one
region for the bank with and without the mixers, and one that also held the
active clk_core banks and the tone adder) missed setup by 109 to 981 ps,
where the free placement met it by 28.6 ps with the shortest wires (Unit
Placement of the Four-Channel Level, section 1). The tone path is tied to
the active configuration banks, the mixers to the ADC registers and the tone
adder to the DAC registers by single-cycle clk_core paths, and a region that
holds one side leaves the other behind. In the free placement the tone
CORDICs and the active banks stand east of the decimation chain beside the
register file, and the mixers and CIC integrators in the west beside the ADC
registers, so the tone path runs 150 to 300 um from the DAC pins. Its latency
is set by its registers (20 cycles) and not by that distance. The FIR stands
beside the FIR memories, trigger and capture control between them and the
east capture banks. The cells come to 17,244.7 um2 with scan growth in
35,936.3 um2 of core outside the macros, 48.0% on average, so no band needs
the 78.8% that a decimation region west of the FIR memories would have held.

11.8 Clock trees
----------------

The trees follow section 9.4. clk_core enters at the southwest corner, and
the dividers sit in the clock corner on a tap at the root, outside the
clk_core balancing. The divided trees start about 130 ps after the pin, and
at four channels they set the insertion: the farthest sinks lie about 440 um
Manhattan from the pin, in the northeast capture banks, and the core's
northeast corner is 475 um away. The level's trees differ from those of
``ddc_engine`` in four settings, listed below with their reasons.

==========================  =========================  ==================================================
Setting                     Value                      Reason
==========================  =========================  ==================================================
Sink clusters               up to 40 sinks within      one buffer level less in the gated trees, 8 to
                            50 um                      23 ps earlier on every domain
Wide trunk rule             none                       the clk_div4 trunk with the rule arrived 31 ps
                                                       later routed
Lead before the target      clk_core 28 ps,            clk_div2 sets the common target, and clk_core
                            clk_div4 12 ps             must stay under its 380 ps ceiling
Lag from estimate to route  clk_core 32 ps, clk_div2   measured on a routed trial of the level
                            30 ps, clk_div4 45 ps
==========================  =========================  ==================================================

Every crossing between clk_core, clk_div2 and clk_div4 is an ordinary
single-cycle path, and none is multicycle or false. Crossing pairs stand
wherever the data crosses, at the integrator to comb and HB1 to HB2
boundaries and also on the core reset release, the apply load and the
effective enable, so the three trees are balanced to one target over all
their sinks. The routed figures of the level at SS in the functional mode
are listed below (Routing Runs of the Four-Channel Level, section 3).

=============================  ===========  ========
Figure                         Value        Limit
=============================  ===========  ========
clk_core insertion             371.2 ps     380 ps
clk_div2 insertion             392.1 ps     450 ps
clk_div4 insertion             376.7 ps     450 ps
Skew within a domain           26.1 ps or   60 ps
                               less
Worst crossing pair skew       34.3 ps      60 ps
=============================  ===========  ========

11.9 Spare cells
----------------

The layout carries spare cells for metal-only changes, in groups on a regular
grid over the core, clear of the macro rows. Every instance is named
``spare_*``. The inputs of a group's cells, the flip-flop's clock and data
included, are tied low by the group's own TIELOx1, and their outputs are left
open. The kit has no multiplexer cell, so an AO22x1 with one of the spare
inverters serves as a 2:1 multiplexer. One group holds the cells listed
below.

=============  =====  ===========
Cell           Count  Area (um2)
=============  =====  ===========
INVx2          2      0.1166
BUFx2          2      0.1458
NAND2x1        2      0.1750
NOR2x1         2      0.1750
AOI22x1        1      0.1458
OAI22x1        1      0.1458
AO22x1         2      0.2624
DFFHQNx1       1      0.2916
TIELOx1        1      0.0437
Group          14     1.5017
=============  =====  ===========

The grid points stand every 26 um in x and y, half a pitch from the core's
west and south edges, 12 columns by 6 rows. A group is placed on the row of
its point, centred on it, stepping past the well taps, and only where it
keeps 3 um from every macro and stays out of the clock corner region, so no
group stands in a pin channel. The gates are kept through every later stage
(dont_touch); the flip-flop is left free, because the clock tree builder
stops on a flip-flop that may not be touched. The layout figures are listed
below.

==============================  ==============================
Quantity                        Value
==============================  ==============================
Grid points over the core       72
Groups placed                   37
Spare cells                     518
Area placed                     55.6 um2
Area counted in the outline     108.1 um2 (all 72 points)
Names                           ``spare_X_Y_KIND_N``, tie cell
                                ``spare_X_Y_tie``, tie net
                                ``spare_X_Y_low`` (X column,
                                Y row)
==============================  ==============================

11.10 Build and sign-off
------------------------

Every make target builds this level when given ``LEVEL=ddc_engine_c4``
(``make synth LEVEL=ddc_engine_c4`` to ``make signoff LEVEL=ddc_engine_c4``),
and ``ddc_engine`` remains the default. The flow takes the level's sizes
from its own settings file beside the common ones. The sign-off
configuration signoff/ddc_engine_c4.toml names designs/ddc_engine_c4.json
and includes the locked signoff/ddc_engine_c4.limits.toml, which holds the
limits of ``ddc_engine`` with the level's own outline: a die of at most
53,000 um2 and an aspect of 1.99 to 2.01. The testbench figures of section 8
and the project's own checks apply to the level as they do to
``ddc_engine``.

The layout figures of this section come from run r12.

12 Engineering Change 1 on ddc_engine_c4
========================================

12.1 Change
-----------

The converter PHY's data lanes carry offset binary. On each of adc_i,
adc_q, dac_i and dac_q the sign bit (bit 15) is inverted at the pins, while
the engine's arithmetic stays two's complement. The changed build reads
version 0x02 in the ID register, so that software can tell it from release
1.1. Ports, pins, clocks, modes, budgets, scan chains, frames and the
register map are those of release 1.1.

The change was made first on ``ddc_engine_c4``, as a metal-only ECO on the
routed database of its layout r12, handed over in releases 1.2 and 1.3 and
no longer handed over since release 1.4 (section 12.6); this section
describes that build. No cell is added, removed, moved or resized, and the
base layers stay as r12 has them, so only spare cells and cells already in
the logic can be connected anew. ``ddc_engine`` has no spares, and the
change was not made on it. The changed build is called
``ddc_engine_c4_eco1``, and its top module is the same ``ddc_engine_c4``.
The three builds of release 1.2 are listed below.

===================  ========  ==============  ==========================
Build                Channels  ID              Converter lanes at the pins
===================  ========  ==============  ==========================
ddc_engine           3         0x5DDC0103      two's complement
ddc_engine_c4        4         0x5DDC0104      two's complement
ddc_engine_c4_eco1   4         0x5DDC0204      offset binary
===================  ========  ==============  ==========================

12.2 Logic
----------

The ADC inversion stands between the pin and the first register, so the
pin registers and the broadcast registers behind them hold two's
complement. The DAC inversion stands ahead of the D input of the DAC pin
register, so the register holds the pin value and the output path to the
pin keeps its released cells and budget. The DAC pin registers are cleared
asynchronously by the synchronized core reset, and a cleared sign bit would
show 0x0000 at the pins, the most negative code. The sign-bit register
therefore moves its reset from the clear pin (RESETN) to the set pin (SETN)
of its DFFASRHQNx1, and the tie-high net from SETN to RESETN, so that the
pins show 0x8000, offset-binary zero, from the moment rst_core_n falls.
These two of the 32 DAC pin registers are the only set flip-flops among the
converter registers.

The version field moves from 0x01 to 0x02, so bit 8 of an ID read goes
from 1 to 0 and bit 9 from 0 to 1. Synthesis folded the ID constant into
the read data logic, so the two bits are patched at the D pins of the read
data register (hrdata_q), which loads on a read accepted in the address
phase. Let A be the read accept and W the decode of word 0 (address bits
11 to 2 all zero). The patch is listed below.

================  ======================================  ==================================
Register          New D input                             Cells
================  ======================================  ==================================
adc_pin_i[15]     NOT pin                                 spare INVx2
adc_pin_q[15]     NOT pin                                 spare INVx2
dac_i[15]         NOT dac_sum_i[15], set in reset         input of the inverter ahead of D,
                                                          reset moved to SETN
dac_q[15]         NOT dac_sum_q[15], set in reset         input of the inverter ahead of D,
                                                          reset moved to SETN
hrdata_q[8]       D AND (NOT A OR NOT W)                  spare AO22x1
hrdata_q[9]       D OR (A AND W)                          spare NOR2x1 and AO22x1
================  ======================================  ==================================

In r12 each tone sum register (SDFHx1, output QN only) reaches its DAC pin
register through one inverter, so the net ahead of that inverter already
carries the inverted sum bit. The DAC register's D input moves to that
net, and the inverter is left in place without a load.

A and W exist in the r12 netlist under names that synthesis chose. The
ECO stage finds them by function: every net in the fan-in of the two D pins
is simulated on 4,096 random address-phase inputs, weighted so that an
accepted read of word 0 is common, and compared with A and W in either
polarity. Of the nets that match, the one with the fewest pins is taken.
The bit 8 patch is one AO22x1, (D AND NOT A) OR (D AND NOT W), on the
inverted nets. The bit 9 patch is a NOR2x1 of the two inverted nets, which
gives A AND W, into an AO22x1 with both halves of each AND joined.

12.3 Spare Cells and Metal
--------------------------

The ECO stage takes, for each new cell, the free spare of the needed kind
nearest to the centre of the cells it connects. A used spare leaves its
group's tie net, and its dont_touch is set again afterwards. Every net
whose pins change loses its wires and is routed again by the incremental
global route and the detailed router. The spares of run e2 are listed
below.

==================  ========  ================  =============================
Spare               Cell      Distance (um)     Serves
==================  ========  ================  =============================
spare_1_3_inv_1     INVx2     15.6              adc_pin_i[15] D
spare_1_3_inv_0     INVx2     15.1              adc_pin_q[15] D
spare_11_2_ao22_1   AO22x1    8.9               hrdata_q[8] D
spare_11_2_nor2_1   NOR2x1    8.6               word 0 read
spare_11_2_ao22_0   AO22x1    6.9               hrdata_q[9] D
==================  ========  ================  =============================

The DAC pin registers of r12 stand in the pin channels of the south macro
row, 200 to 240 um east of their pins, where no spare group fits. In the
first trial (run e1) their inverters came from the nearest groups, 54 and
64 um away in the next row. The weak inverter ahead of each spare then
drove about 100 um of wire, with a slew of 403.5 ps against the kit's
limit of 320 ps, so run e2 uses no spare on the DAC lanes.

The bound on rerouted nets follows from the patch. Each ADC lane splits one
net in two (4 nets), each DAC register moves its D input from one net to
another (4) and swaps two nets on its set and clear pins (4), the ID patch
changes two D nets, loads two nets and adds three (7), and each spare group
used loses pins of its tie net (at most 5 groups for 5 spares). That is 24
nets at most with changed pins. The bound allows the detailed router to
move one neighbour's wire for each of them, so it is 48 nets. Run e2
changed the pins of 21 nets and moved no other wire.

12.4 Timing
-----------

The inverters of the ADC lanes sit on the pin-to-register path with the
290 ps input budget. The DAC change sits in the tone adder's last clk_core
stage, from the tone sum register to the DAC pin register, and takes an
inverter out of it. The ID patch sits in the hclk read path. The slacks of
run e2 against r12 are listed below, in functional mode with the
constraints' 5% derates, setup at the slow corner and hold at the fast one,
on the extracted wires (``make eco-paths LEVEL=ddc_engine_c4_eco1``).
Neither layout has a slew or capacitance violation.

======================  ==============  ==============  ============  ============
Path                    Setup r12 (ps)  Setup e2 (ps)   Hold r12      Hold e2
======================  ==============  ==============  ============  ============
ADC i input stage       180.0           150.0           24.2          39.7
ADC q input stage       180.6           154.3           24.8          37.9
DAC i output stage      481.8           528.2           50.9          31.3
DAC q output stage      468.7           460.6           49.8          48.1
DAC i pin               175.7           175.6           69.9          69.9
DAC q pin               160.7           160.7           69.5          69.5
read data bit 8         546.2           452.4           27.3          48.0
read data bit 9         458.7           359.8           29.3          46.6
======================  ==============  ==============  ============  ============

12.5 Scan, Equivalence and Verification
---------------------------------------

The ADC pin registers and the read data registers are scan flip-flops
whose functional D input alone changes, so the chains and their order stay
as in section 11.5. The DAC pin registers are on no chain. The inverter
that the DAC q lane leaves keeps its other load, a scan link to the next
flip-flop of its chain. The ECO netlist is proved equal to the synthesized
changed RTL, with the unused spares left out.

The testbench of the changed build drives the ADC pins and reads the DAC
pins in offset binary, converting at the pins, and expects ID 0x5DDC0204
and 0x8000 on the DAC pins in reset. It must fail on the RTL of release 1.1
and on the netlist of r12, and pass on the changed RTL and the ECO netlist
with the figures of section 8.

12.6 Build
----------

The build ``ddc_engine_c4_eco1`` is no longer handed over, and make no
longer takes it as a level: its RTL carries the two defects that release 1.4
repairs (section 10), and a metal-only change of r12's masks cannot carry
the repair. ``ddc_engine_c4_lp`` carries engineering change 1 in its RTL in
the same SoC slot (section 13). The build runs at commit f1842a5, whose
sources and flow are those of commit a79b119; CI from a fresh clone of
a79b119 rebuilt r9, r12 and the build's layout e2 byte for byte (Release
Runs of CI, section 1). No commit since release 1.4 rebuilds them: the
shared RTL has changed, and the levels are laid out as r13 and r14. The
changes to the RTL and to the testbench, model and checks are patches
(eco/eco1_rtl.patch and eco/eco1_test.patch) that make applies to a copy in
the build's folder; the test patch is still applied to the sources of
``ddc_engine_c4_lp``. At commit f1842a5, ``make final
LEVEL=ddc_engine_c4_eco1`` builds r12 if needed, runs the ECO stage on its
routed database and writes the build's own database, DEF, GDS, netlist and
SPEF, and its sign-off configuration signoff/ddc_engine_c4_eco1.toml
includes the level's locked limits, names the changed RTL as its design and
its synthesis as the netlist to compare, and freezes the ports, pins, pin
order, outline, placement, base layers and clock tree against r12. Its own
targets are no cell added, removed, moved or resized, and at most 48
rerouted nets.

13 Power-Recovered Level ddc_engine_c4_lp
=========================================

13.1 Level
----------

The level ``ddc_engine_c4_lp`` is the four-channel engine laid out anew for
lower power. It carries the function of engineering change 1 (section 12.1)
in its RTL: offset-binary converter lanes, DAC pins at 0x8000 in reset and
ID 0x5DDC0204. It keeps the ports, pins, pin order and outline of
``ddc_engine_c4`` layout r12, so it takes the same place in the SoC with the
same abstract. Its top module is ``ddc_engine_c4``, as in the other
four-channel builds. Clocks, modes, port budgets, timing targets, the SLVT
share and the IR-drop limit are those of ``ddc_engine_c4``, and the level
has one more target: at most 140 mW on the workload at TT.

===================  ========  ==============  ===========================  ======================
Build                Channels  ID              Converter lanes at the pins  Memory clocks
===================  ========  ==============  ===========================  ======================
ddc_engine           3         0x5DDC0103      two's complement             channel gate
ddc_engine_c4        4         0x5DDC0104      two's complement             channel gate
ddc_engine_c4_eco1   4         0x5DDC0204      offset binary                channel gate
ddc_engine_c4_lp     4         0x5DDC0204      offset binary                gated to each access
===================  ========  ==============  ===========================  ======================

``ddc_engine_c4_eco1`` was handed over in releases 1.2 and 1.3 and is no
longer handed over (section 12.6).

The level's RTL is the released RTL with the units that it changes
replaced by its own versions, kept in rtl/c4_lp. These are the converter
interface and the register file (engineering change 1), the two memory
wrappers (clock gates), and the FIR, capture and channel units that connect
the gates. Every other unit is shared with the released levels.

13.2 Power of r12
-----------------

Run s15 measured r12 at 175.3 mW on the workload at TT. The memories take
103.4 mW. Of these, 54.4 mW are the figures that the requirements state for
IR analysis (1.2 mW per 256x32 and 2.0 mW per 64x64), which do not depend
on the design. The kit's memory views charge 1.345 pJ on each edge of a
memory clock pin, whether the memory is enabled or not, so a clock pin at
350 MHz costs about 0.94 mW. Before this level every memory clock pin ran
on the channel's gated clk_div4, which runs whenever the channel is
enabled, while a capture bank is written once in 128 clk_div4 cycles and
read only while its channel's record goes out, and a FIR history's write
port takes one write in 8 cycles. The read ports of the histories are read
in every cycle.

13.3 Memory clock gates
-----------------------

Each memory clock pin that is idle most of the time has its own clock gate,
an instance of ``ddc_clock_gate`` inside the memory wrapper. The gated
clocks are listed below for channel c and bank b.

===================================================  ===================  ==========================================
Gate                                                 Clock pin            Enable
===================================================  ===================  ==========================================
``channel[c].u_channel.u_capture.bank[b].u_bank.``   fakeram7_256x32 clk  the bank's ce_in: a write of its sample,
``u_gate``                                                                or a record read that selects the bank
``channel[c].u_channel.u_fir.u_history_a.``          fakeregfile_64x64    the history write strobe (wen_in)
``u_write_gate``                                     wclk
``channel[c].u_channel.u_fir.u_history_b.``          fakeregfile_64x64    the history write strobe (wen_in)
``u_write_gate``                                     wclk
===================================================  ===================  ==========================================

The input of each gate is the channel's gated clk_div4, so a memory clock
passes two gates in series. The read clocks (rclk) of the histories stay
on the channel's gated clk_div4.

The enable of each gate is the memory port's own enable, computed in the
cycle before the edge that performs the access. The gate's latch holds it
while the clock is high, so the gate passes exactly the rising edges at
which the port's enable is high, and no edge at which the memory would do
nothing. Because the memories act only at enabled edges and hold their read
data otherwise (section 7), the memory contents and the read data are those
of the ungated level at every clock edge, and every cycle-level figure of
sections 5 and 8 is unchanged. In particular:

1. A capture write in the first cycle after a channel enable or after a
   trigger reaches its bank, because the gate's enable is the write itself,
   whatever the state of the gate in the cycle before.
2. A record read is never due in a cycle with a write, since writes stop
   while the channel is frozen and the framer reads only frozen channels
   (section 5.2). Each read edge opens the two banks that it selects.
3. The history write at the end of a fold (write strobe at div4_count 7)
   opens the write clock for that single edge, and the reads in the same and
   the next cycles use the read clock, which is not gated.
4. The framer's read data registers take a capture bank's output one edge
   after the read. A bank is never read on two consecutive edges, so at
   that edge its gate is closed and the output holds, as it does in the
   models between enabled edges. The FIR histories are read at every edge
   on their ungated read clock, so their read data registers see the
   released timing.

The memory gates use ``ddc_clock_gate`` with its reset input tied low. A
memory has no reset, and every enable above is a register that the
channel's reset clears, or a decode of such registers, so from the first
edge of rst_div4 on no memory gate opens. With the reset in the enable, the
reset's path from the clk_core time base reached the 40 gates along the
macro rows 24.5 ps too late at SS (run l4), because the memory clocks stand
ahead of the channel's flip-flops (section 13.4). While scan_en is high
every gate is open, as every ``ddc_clock_gate`` is, so in scan shift every
memory clock pin sees the shift clock as before, and the memory ports see
the values that the chains shift through their input registers. The
memories are on no chain, and the ATPG view of the level treats them as in
release 1.1. In the capture cycles of a scan test (scan_mode high, scan_en
low) the gates follow their enables. An apply over hclk changes the active
registers of the channel (section 6.2) and never a memory, so it needs no
memory edge.

13.4 Layout and clock trees
---------------------------

The outline, the macro rows, the unit regions and the spare grid are those
of r12. The pins are placed by reading each pin's layer, place and size from
r12's final DEF, so they cannot drift from r12. Each memory clock gate is
placed beside its memory's clock pin and drives only that pin.

The tree is balanced at the memory clock pins, not at the gate inputs. A
gate input balanced with the channel's flip-flops puts the memory clock pin
one gate delay behind them, and every memory input pin, which needs 50 ps
of hold, would then need that much more delay ahead of it. The channel's
gated tree is built with the memory gates left out. Each channel's ten
gates then take their clock from one root buffer at their centre, fed from
the channel gate's output, with delay buffers after it until the mean of
their memory clock pins stands 25 ps ahead of the mean of the channel's
flip-flops (flow setting DDC_MEMORY_CLOCK_LEAD). Each gate drives its
memory clock pin directly and is the kit's ICGx3 for that pin's 25 fF. The
memory pins then sit inside the clk_div4 skew limit of 60 ps.

Two further layout steps serve power and hold. The scan chains of r12 ran
in vertical slices across the channels, so most links joined flip-flops
whose clocks part at the root of their tree, and the 5% derate on that
separate clock path cost about 4,300 hold buffers. In this level each
chain is cut from one clock branch, and after the trees are built each
chain is reordered so that the flip-flops of one leaf buffer follow each
other. The final layout l11 holds 2,361 hold buffers. The chains keep
their number and lengths and stand in section 13.6. On the routed layout, every cell outside the clock network and the
scan enable tree whose setup slack at SS exceeds a floor (150, 80, then 40
ps) moves one threshold up (SLVT to LVT, LVT to RVT) while the worst setup
slack stays at 15 ps or more. The cells keep their footprints and pins, so
no wire changes.

13.5 Power budget
-----------------

The budget by part is listed below: the figures of r12 (run s15), the
targets as revised from the split of r12 (Power and Hold Buffers of Layout
r12, section 7) and sign-off run s27 of the level's layout l11, split by
part with checks/power/power_split.py. The memory figures
rest on the kit's memory views and on the stated figures, so the saving in
the memories is an estimate. The memories' 5.16 mW of leakage in their
views, and the 54.4 mW of stated figures, are not changed by any means of
the level, and the cells' own leakage is 0.3 mW, so leakage is no means of
the level.

=================================  ==========  ==========  ==========  ==============================================
Part                               r12 (mW)    Target      s27 (mW)    Means
=================================  ==========  ==========  ==========  ==============================================
Memories, stated figures           54.40       54.40       54.40       none, fixed by the requirements
Memories, views                    49.02       13.8        13.79       gates open only at an access
Flip-flops                         34.83       34.8        33.83       higher threshold where slack allows
Clock-tree buffers and gates       13.11       13.2        12.08       memory gates' own trees
Hold buffers                       1.01        0.4         0.15        scan order, memory clocks ahead
Other repair buffers               2.83        2.8         3.01        none
Combinational logic                20.15       20.2        19.34       higher threshold where slack allows
Total                              175.34      139.6       136.60
=================================  ==========  ==========  ==========  ==============================================

13.6 Scan chains
----------------

The level has the 18 chains of section 11.5, with the same domains and
lengths. Each chain is cut from the flip-flops of one domain grouped by the
net at their clock pin, so that a chain stays within one clock gate's or
root's branch where the branch is long enough, and after the clock trees
are built each chain is ordered so that the flip-flops of one leaf buffer
follow each other. In the final layout l11, 868 links join flip-flops on
different leaf buffers, against 8,773 in the order of placement. The chains
are listed below.

============  =========  ==================
Chains        Domain     Flip-flops each
============  =========  ==================
0 to 7        clk_core   1,260 to 1,261
8 to 10       clk_div2   1,226 to 1,227
11 to 15      clk_div4   1,198 to 1,199
16 and 17     hclk       578 and 579
============  =========  ==================

13.7 Build and sign-off
-----------------------

``make final LEVEL=ddc_engine_c4_lp`` copies the sources into the level's
build folder with the units of rtl/c4_lp in place of the released ones and
the test patch of engineering change 1 applied, brings the final layout of
``ddc_engine_c4`` up to date first, since sign-off freezes the level's
ports, pins and outline against its final DEF, and then builds the level
from its own synthesis to GDS with its own settings file. The level places
its pins from the pin record of ``ddc_engine_c4``, which holds r12's pins and
outline, so both layouts have r12's. The committed RTL of the other levels
stays as it is: the level's own units live only in the copy. The testbench
is the one of engineering change 1: tb/ with eco/eco1_test.patch applied to
the copy, the same twelve runs with the same seeds, and the four-channel
cases. The sign-off configuration signoff/ddc_engine_c4_lp.toml includes
the locked signoff/ddc_engine_c4_lp.limits.toml, names the level's copy of
the RTL as its design and its synthesis as the netlist to compare, and
freezes ports, pins, pin order and outline against the final DEF of
``ddc_engine_c4``. The level's own checks are those of ``ddc_engine_c4``,
with the memory clock check of section 13.3 and the comparison of its
abstract with that of ``ddc_engine_c4``.
