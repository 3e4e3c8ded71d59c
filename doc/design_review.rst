.. ============================================================================
.. design_review.rst
.. Findings against the engine plan and their cover
.. ============================================================================

=========================
Design Review of the Plan
=========================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below names its failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. A second
review of the plan added findings S1 to S6. Changes made while writing the
specification (section 3) are listed with their reason.

2 Findings
==========

The findings are listed in the table below. Bench runs are named as in the
testbench's run list (``test=NAME``).

====  ==================================  ================================================  ========  ==================================================  ===========================================
No.   Finding                             Failing case                                      Severity  Fix                                                 Covered by
====  ==================================  ================================================  ========  ==================================================  ===========================================
R1    A registered frame_ready loses or   Ready falls for the edge at which word 4 is on    high      frame_ready, or an empty output register, loads     bench ``test=stalls``: random and
      repeats frame words                 the pins. The framer still sees the old ready,              the frame output registers through one gate. A      single-cycle stalls, every word checked
                                          loads word 5 and loses word 4.                              two-word skid buffer covers the memory read         against the model, and a receiver that
                                                                                                      latency.                                            waits for frame_valid (``ready=onvalid``)
R2    Clock gates closed during reset     hresetn held with no write leaves the staging     high      ddc_clock_gate ORs the domain's synchronized reset  four-state reset simulation, bench run
      stop synchronous resets             banks unclocked, so they come up unknown.                   into its enable. Every enable has a reset value.    ``test=reset_random``
R3    Dividers balanced as clk_core       300 ps of clk_core insertion plus 320 ps from     high      Dividers on a root tap outside the clk_core         the project's insertion and skew script
      sinks make the divided trees late   the divider to the northeast memories exceeds               balancing, one insertion target for all three       after the clock tree, crossing table
                                          450 ps.                                                     trees, reset sequencer on balanced clk_div4 sinks
R4    Decimation and FIR regions          4,700 um2 of cells in 3,240 um2. A row of 20      high      Regions planned at 65% or less with scan-flop       first placement density and congestion
      overfull, macro rows too long       macros needs 217 um.                                        area. Core long enough for 68 um plus the row.      maps, floorplan check script
R5    A disabled channel freezes          Its frozen tone stays in the DAC sum as DC. A     high      Tones masked by the effective enable. The gate      bench ``test=enable``, case ``disable``
      instead of idling                   disable during readout stops the capture                    stays open while a record is in progress. Holdoff
                                          clock, and the framer waits for ever.                       after an enable.
R6    An hclk reset during an apply can   hresetn 3 ns after an apply clears staging        high      Four-phase handshake, load on the synchronized      bench ``test=ahb_reset_apply``: hresetn in each
      change the data being loaded        before the destination loads it.                            rising request, staging cleared only once the       cycle of an apply
                                                                                                      acknowledge is low.
R7    The kit's memory models OR a        The second lap of the history stores              medium    Own models for both macros, checked against the     bench case ``laps``     
      write into the old word             0x12340F0F OR 0x0001F000.                                   LEF pins. The framer registers the read data.
R8    The frame port gives the SoC no     A receiver one clk_core cycle early fails the     high      clk_div4_out forwards clk_div4 beside the frame     skew script on clk_div4_out against the
      clk_div4 phase                      1.3 ns budget by up to 714 ps.                              pins, matched to the frame registers.               frame registers, integration notes
R9    The tone CORDIC output had no room  Amplitude 30,000 gives 49,403, which wraps to     medium    18-bit tone outputs, saturation after the sum,      bench ``test=fullscale``, case ``fullscale``
      for its gain                        -16,133 in 16 bits.                                         amplitude scale including 1/K.
R10   A trigger soon after a readout      1,024 pre-trigger samples and a pulse 437         medium    Armed only once PRE samples have been written       bench case ``backtoback``
      sends stale pre-trigger samples     samples after unfreeze leave 587 stale samples.             since unfreeze. Timestamp at the trigger sample.
S1    AHB writes during a pending apply   APPLY, then a threshold and a frequency in        high      Writes to staging registers, COEF and APPLY are     bench ``test=ahb``: writes while BUSY,
      change the values being loaded      back-to-back writes. clk_div4 loads the later               refused with ERROR while the apply is busy.         values checked after the apply
                                          threshold with the earlier frequency.                       STATUS.BUSY. The bus is never stalled.
S2    An hclk reset can load corrupt      hresetn just after the request rises clears       high      The request clears at the first reset edge, the     bench ``test=ahb_reset_apply``, resets at
      configuration                       staging while the destination loads, or a                   staging only once the acknowledge is low. hresetn   minimum length from a random start
                                          request flop that starts at 1 is never cleared.             lasts at least 32 hclk cycles.
S3    A disable during post-trigger       The clk_core and clk_div2 gates close, so the     high      One effective enable per channel, high from the     bench ``test=enable``, case ``disable``
      capture starves the record          capture waits for ever for samples.                         trigger until the record is sent, for every gate
                                                                                                      and for the tone mask.
S4    After an enable or retune a record  Pre-trigger count 1,000, the channel disabled     medium    The arming count restarts at every apply that       bench case ``disable``, ``test=enable``
      holds old samples                   for 1 ms and enabled: 950 old samples are sent.             includes the channel, after a holdoff of 32
                                                                                                      output samples for the filter refill.
S5    Converter ports are signed off      With budgets from the register arrival, the DAC   high      adc_clk forwards clk_core beside the converter      skew script on adc_clk against the
      against a clock phase the PHY does  needs 741 ps of 714, and ADC hold fails by about            pins, matched to the port registers, and both       converter registers, run r7: 3.4 to
      not receive                         350 ps if the PHY works from the pin clock.                 290 ps budgets count from it.                       4.7 ps from their mean; run r9:
                                                                                                                                                          +1.5 to +1.7 ps
S6    A core reset in mid-record leaves   The receiver takes the next header as the rest    medium    frame_first marks each header. A receiver discards  bench ``test=core_reset``: core reset
      the frame receiver out of step      of the old record.                                          an unfinished record at frame_first.                mid-record, next record checked
====  ==================================  ================================================  ========  ==================================================  ===========================================

3 Changes Made With the Specification
=====================================

The specification settles points that the plan left open. The ones that change
the plan's structure are listed below.

* The apply request is synchronized once, into clk_core, and the clk_div4 part
  of the configuration loads at the same output boundary over an ordinary
  synchronous path. The plan synchronized the request into both domains, which
  let one apply take effect at different times in the two domains. One
  synchronizer also shortens the hclk reset's drain (S2).
* An apply loads at an output boundary (T modulo 64 = 0), so every apply
  starts on a whole output sample, and its time is readable as APPLY_TIME.
* The phase accumulators run whether a channel is enabled or not, so a channel
  that is enabled again without RELOAD keeps a phase-continuous tone.
* A channel's clk_core gate stays open for 24 cycles after the effective enable
  falls, so the last live tones leave the CORDIC pipeline.
* The first synthesis at CHANNELS = 4 gave 106,533 cells against the planned
  80,000, so the partition is built with CHANNELS = 3 (about 82,000 cells and
  30 memories at the time, 84,004 in run r9). The macro rows hold 18 and 12
  memories (Sighnaghi-DDC Engine Specification, section 9), and the core stays
  at least 68 um plus the longer row.

4 Review of the Loop Restructuring
==================================

The split CIC integrators and the pipelined tone adder (Sighnaghi-DDC Engine
Specification, section 10) changed the microarchitecture of two units after
the RTL freeze, so they were reviewed again by working concrete cases. The
review took the requirements, the changed sections of the specification, the
two units' RTL and their neighbours, and the reference model. It compared the
old and the new units cycle by cycle in a scratch bench of each module and
against the specification's formulas: about 102,000 edges in each of three
runs with 30-bit wrap-around forced, a core reset at each of the 64 phases of
core_count, 192 gate stops of 1 to 300 cycles reopening at any phase, and
70,000 edges of the tone adder at 2, 3 and 5 channels with resets and
saturation. No output at the ports was found wrong. The findings are listed
in the table below.

====  ==================================  ================================================  ========  ==================================================  ===========================================
No.   Finding                             Failing case                                      Severity  Fix                                                 Covered by
====  ==================================  ================================================  ========  ==================================================  ===========================================
C1    The first comb sample after some    A core reset whose first edge falls at T = 6      low       The specification states the difference and that    holdoff of 32 output samples; bench
      core resets differs from an         modulo 8: the integrator output after edge 4      (text)    c(m) is exact from m = 1 after a core reset         ``test=core_reset``, first record after the
      unsplit integrator's                holds 580,812,922 in the unsplit design and its             (section 4.2).                                      reset checked from k0
                                          value modulo 2^15 in the split one. The combs
                                          are not reset, so c(-4) to c(-1) are unknown in
                                          both, and c(0) lies inside the holdoff.
C2    The tone sum register's reset has   Its reset removed, every bench run still          low       The reset is left out. The DAC register's           bench ``test=core_reset``: DAC 0 from the
      no function                         passed; the DAC register's asynchronous clear               asynchronous clear and the live mask give 0          first clk_core edge after rst_core_n falls
                                          and the masked live bits already give 0.                    during reset, as before the change.
C3    The input's upper half held 13      For any input, bits 14 to 2 of the registered     low       Only the sample's bits 17 to 15 are registered,     bench runs against the model; synthesis
      copies of one bit                   upper half equal bit 17; with registers kept,               and their sign is extended after the register.      cell count
                                          synthesis builds 72 duplicate flip-flops.
C4    The specification's text on the     It called the registered input bits the sign      low       The text names bits 17 to 15 and the realigning     none needed
      split was inexact                   extension and said every register is reset; the   (text)    register without reset (section 4.2).
                                          realigning register has no reset and holds 0
                                          from the second reset edge.
C5    The bench releases rst_core_n in    The scan-mode core reset sets the pin high in     low       The release is driven a quarter period after the    bench ``test=core_reset`` in both simulators
      the time step of a clk_core edge    the time step of an edge. The four-state                    edge, as every other bench input.
                                          simulator then let the gated active bank see
                                          the release early and reload ENABLE = 1 (40
                                          errors); Verilator passed.
====  ==================================  ================================================  ========  ==================================================  ===========================================

C2 and C3 were fixed in the RTL, and C1 and C4 in the specification, before
the layout trials from x14 on (Routing and Sign-off Runs, section 6). C5
concerns the bench alone, was present before the change, and is fixed in the
bench, which now passes test=core_reset in both simulators.

5 Review of the Four-Channel Level
==================================

The plan of the four-channel level ddc_engine_c4 (Sighnaghi-DDC Engine
Specification, section 11) was reviewed before its first routed layout
against the requirements alone. The review worked the tone sum at full scale
on four channels, a trigger on channel 3, the longest clock path from the
corner pin, scan shift across the level's chains, the outline, the macro rows
and pin channels, the region densities, the spare grid and the memories'
power. The tone sum, channel 3, the scan chains, the outline arithmetic and
the pin counts held. The placement trials of the level (Unit Placement of the
Four-Channel Level, section 1) ran while the review was open. The findings
are listed in the table below.

====  ==================================  ================================================  ========  ==================================================  ===========================================
No.   Finding                             Failing case                                      Severity  Fix                                                 Covered by
====  ==================================  ================================================  ========  ==================================================  ===========================================
D1    The clk_core tree was planned at    The reach from the corner pin grows by 58.3 um    high      Sink clusters of up to 40 within 50 um, no wide     ``make check-clocks LEVEL=ddc_engine_c4``
      its 380 ps limit, not with margin   over release 1.0; at 1.0's clk_core rate of 0.83            trunk, clk_core 28 ps and clk_div4 12 ps ahead of   on the routed layout, every mode and
                                          to 0.92 ps/um that gives 393 to 399 ps. The                 the clk_div2 target (section 11.8). The first       corner; routing record of the level
                                          first routed layout (run r10) read 414.1 ps.                layout read 414.1 ps, the fixed trees 371.2 ps at
                                                                                                      SS with pairs of 34.3 ps or less.
D2    Crossing pairs stand outside the    The core reset release (clk_div4 sequencer to     medium    The three trees are balanced to one common target   ``make check-clocks`` pair skew over all
      decimation region                   every clk_core flop), the apply load (clk_core              over all their sinks, and the own clock check       3,564 crossing pairs; crossing table
                                          load window to the clk_div4 bank gates) and the             measures every crossing flop pair that it finds;    ``make check-crossings``
                                          effective enable (clk_div4 capture to the                   the crossing table lists every endpoint group.
                                          clk_core gates and tone mask) cross the whole
                                          die, so balancing only the decimation pairs
                                          leaves them unplanned.
D3    The decimation region breaks the    6,121.6 um2 of cells in the 7,767.1 um2 band      medium    No region holds the decimation units: the level is  placement trials t1 to t5, placement audit,
      65% rule                            west of the FIR memories is 78.8%; with the FIR             placed by the timing-driven placer with regions     routed layout with no overflow
                                          region 65.5%.                                               only for the register file and the reset corner,
                                                                                                      which met timing where every guided trial failed.
D4    The outline was not fixed           Section 11 marked the die as planned and named    medium    The die is fixed at 319.68 x 159.84 um in the       floorplan check, ``make check-util``,
                                          a fallback of 324 x 162 um, against a freeze at             level's flow settings, and the derivation is only   sign-off goals die_area_um2 and die_aspect
                                          the RTL freeze.                                             shown beside it.
D5    Slot 0 pin edges face no pin        The R0 memories at x = 68 um face west, into      low       No change: the west band in front of them is open   routed layout with no router violation
      channel                             the placeable band.                                         core, wider than a pin channel, so their wires and
                                                                                                      hold buffers have room there.
D6    The spare count assumed no          Of a 12 x 6 grid, 44 points are clear only with   low       Each group keeps 3 um from every macro and stays    floorplan log of the level, placement
      keep-out                            no halo; two lie in FIR pin channels and four               out of the reset corner region; 37 groups of 14     legality check
                                          2.3 um from slot 0's pins.                                  cells are placed (section 11.9).
D7    Capture banks stand beyond 150 um   Bank 0 of channels 0 and 2 at x = 68 um lies      low       No change: the banks run on clk_div4 with a write   routed setup at SS in sign-off
      from the capture control            157 um from the trigger and capture band and                every 16 cycles, and their paths meet timing in
                                          216 um from the framer.                                     the routed layout.
====  ==================================  ================================================  ========  ==================================================  ===========================================

The review's proposal for D1, moving the clk_core banks of the configuration
transfer beside the tone bank, was tried at placement as trial t5 and missed
setup by 565.7 ps, so it was not taken.

6 Review of Engineering Change 1
================================

The plan of engineering change 1 on ddc_engine_c4 (Sighnaghi-DDC Engine
Specification, section 12) was reviewed against the requirements and the
change request before the ECO stage was committed, with the first trial of
the stage (run e1) and the r12 netlist and layout at hand. The review worked
the most negative and most positive ADC samples through the inverted sign
bit into the pin and broadcast registers, a full-scale four-tone DAC sum in
both signs and the DAC pins during and after rst_core_n, scan shift and
capture through the converter registers, the tone adder's last clk_core
stage with the inverter at the nearest spare group, an ID read in the first
hclk cycle after hresetn, a read of word 0 behind a write, reads with an
ERROR response and reads of every other word, the bound on rerouted nets,
and equivalence, frozen checks and the build. The lane arithmetic, the DAC
reset value with the reset on SETN (recovery +274.2 ps at SS, removal
+150.8 ps at FF), the chains, the ID patch equations on the two nets that
the query found (traced by hand to NOT read accept and NOT word 0) and the
register matching of the equivalence held. The findings are listed in the
table below.

====  ==================================  ================================================  ========  ==================================================  ===========================================
No.   Finding                             Failing case                                      Severity  Fix                                                 Covered by
====  ==================================  ================================================  ========  ==================================================  ===========================================
E1    The DAC inverters at the nearest    Run e1 at SS: the INVxp33 ahead of the spare      high      No spare on the DAC lanes. Each DAC register takes  ``make eco-paths LEVEL=ddc_engine_c4_eco1``
      spare groups break the slew limit   inverter of dac_i drives about 100 um of wire to            the input net of the one inverter that feeds it     (slew and capacitance counts at SS and FF);
                                          the group at y = 67 um and back, 403.5 ps                   from the tone sum register, which already carries   sign-off electrical check
                                          against the kit's 320 ps. Setup still met                   the inverted bit (run e2: setup +528.2 and
                                          (+218.2 ps).                                                +460.6 ps, no slew violation).
E2    The interface document kept the     Section 1 said every sample bus is two's          medium    Interface section 1.1 gives the lane format, the    patched bench, written to the interface
      released lane format and ID         complement and section 2.2 gave version 0x01;               zero code and the DAC value in reset of each        values; it must fail on r12 and pass on the
                                          a bench written from it expects the wrong                   build, and the build table gives each ID value.     ECO netlist
                                          values on the changed build.
E3    Two statements of the plan were     The DAC pin registers stand in the south row's    low       Both statements corrected in specification          reading of the specification
      wrong                               pin channels, 200 to 240 um from their pins,                sections 12.3 and 12.4.
                                          not between the row and the die edge; the
                                          timing table is with the constraints' derates.
E4    The patches and the build's design  ``make final LEVEL=ddc_engine_c4_eco1``           low       The patches, designs/ddc_engine_c4_eco1.json and    ``make final LEVEL=ddc_engine_c4_eco1``
      file were missing at review         stopped at "no patches"; section 11.5 counted               the note on the two set flip-flops (section 12.2)   from a clean checkout, CI
                                          every DAC bit as a clear flip-flop.                         were added.
====  ==================================  ================================================  ========  ==================================================  ===========================================

The review also found that doubling the count of nets with changed pins for
the router's neighbours is an allowance, not a derivation; it held in both
runs (26 nets in e1, 21 in e2).

7 Review of the Power-Recovered Level
=====================================

The plan of the power-recovered level ``ddc_engine_c4_lp`` (Sighnaghi-DDC
Engine Specification, section 13) was reviewed against the requirements,
the released RTL of the channel, FIR, capture, framer, clock generator,
clock gate and memory wrappers, the released constraints, and the reports of
sign-off run s15 on layout r12: the hold slack at every memory input pin in
both modes, the clock tree check of r12, the workload's activity and the
power of each instance. The review worked a capture write in the first
clk_div4 cycle after an enable and after a trigger, a record read against a
due write, the history write at the end of a fold, an apply of coefficients
and of an enable while the write clocks are gated, scan shift and capture,
rst_core_n asserted during a readout and during a history write and its
release, the output hold of the memories ahead of their read data registers,
the timing of each gate and of the memory pin behind it, and the power
budget of section 13.5. Gate delays and slews were taken from the kit's
Liberty in the timing analyser with a 25 fF clock pin and a 40 ps input
slew, and the memory power rests on the kit's typical-only memory views, so
the figures below are estimates. No RTL or layout of the level was run. The
findings are listed in the table below.

====  ==================================  ================================================  ========  ==================================================  ===========================================
No.   Finding                             Failing case                                      Severity  Fix                                                 Covered by
====  ==================================  ================================================  ========  ==================================================  ===========================================
P1    The memory clock one gate delay     Section 13.4 balances each gate's input with the  high      The tree is balanced at the memory clock pins, not  sign-off slack check, hold at SS and FF in
      behind its channel's flip-flops     channel's flip-flops. The wrapper's ICGx1 drives            at the gate inputs. Each gate takes its clock one   both modes, on the level's layout; a count
      fails hold at the memory inputs     the 25 fF memory clock pin in 79 ps at FF and               gate delay ahead of the channel's flip-flops, so    of hold buffers on memory input nets after
                                          184 ps at SS. Taken off the hold slacks of run              that the pins arrive as in r12 (worst memory input  the tree and after global route
                                          s15 at the 1,912 memory input pins behind a                 hold +14.9 ps at FF). The gate is sized for the 25
                                          gated clock (capture wd_in median +42.4 ps, FIR             fF pin, because ICGx1 also gives 249 ps of slew at
                                          wdata_in median +26.5 ps at FF), 1,811 pins fail            SS against the macro's 227 ps limit.
                                          at FF (worst -67.5 ps) and 1,694 at SS (worst
                                          -112.1 ps), in both modes. About 75 ns of hold
                                          deficit would have to be buffered in the 5 um
                                          pin channels.
P2    The same delay breaks the clk_div4  The project's clock tree check counts the 40      high      As for P1. With the gate input one gate delay       the project's clock tree check (``make
      insertion and skew limits           memory clock pins among the 6,035 clk_div4 sinks            early, the reset term of the gate enable, launched  check-clocks``) after the tree and on the
                                          (r12 at SS: 350.8 to 376.7 ps, skew 25.9 ps).               by dividers_running on clk_core, travels about 196  final layout; the crossing table with the
                                          With ICGx1 behind a balanced input (193 ps with             um further than to the channel gates (+113 ps       40 gate enables as clk_core to clk_div4
                                          the 5% derate) the memory pins arrive at up to              setup at SS in s15) and meets an earlier clock. A   endpoints
                                          about 570 ps against the 450 ps limit, and the              fast gate is therefore used (ICGx8DC class, 31 ps
                                          skew grows to about 219 ps against 60 ps. ICGx3             at SS), or the memory gates leave rst out of their
                                          (90 ps) still gives about 467 ps and 116 ps.                enable, which a memory without a reset does not
                                                                                                      need.
P3    The memory targets of section 13.5  Every memory view carries 128.9 uW of leakage     medium    The table gives 4.5 and 9.3 mW and a total of       sign-off power check on the workload at TT
      lie below what the gates can reach  that no gate removes (4.13 mW for the 32 capture            137.2 mW with the logic targets. The documents      (power_mw, macro_power_mw and the instance
                                          banks, 1.03 mW for the 8 histories). At the                 state that the goal rests on the logic, which must  table)
                                          access rates of the workload in s15 (a capture              save at least 0.1 mW plus whatever the gates and
                                          bank enabled once in 82.3 cycles, a history                 their hold repair add.
                                          write once in 8.25) the capture banks come to
                                          4.49 mW against 4 mW and the histories to 9.28
                                          mW against 9 mW. The gates save 35.2 mW, not 36
                                          mW, so with the logic as in r12 the level draws
                                          140.1 mW, over the 140 mW goal.
P4    Threshold recovery cannot meet the  Of the 5.44 mW of leakage in s15, 5.16 mW are     medium    The row gives 5.2 mW at best. The 1.4 mW that it    sign-off power check (leakage_power_mw)
      leakage row                         the 40 memory views (128.9 uW each in the kit's             assumed inside the logic rows comes from dynamic
                                          Liberty) and 0.28 mW are the cells. The target              power instead, or the means is dropped from the
                                          of 4 mW is below the memories alone, and                    budget.
                                          swapping thresholds recovers at most 0.28 mW at
                                          TT.
P5    Item 4 of section 13.3 is wrong     The FIR read clock is not gated and its read      low       Item 4 speaks of the framer only. The FIR pre-add   reading of the specification
      for the FIR                         enable is tied high, so the history output                  registers stay ordinary register to register paths
                                          changes at every edge. No gate closes and the               from the ungated read clock.
                                          output does not hold, although the item says so
                                          of both read data registers.
====  ==================================  ================================================  ========  ==================================================  ===========================================

The cases below were worked through and held.

* A capture write in the first clk_div4 cycle after an enable or a trigger
  reaches its bank: the stopped channel clock leaves the gate latch
  transparent, so the first edge passes exactly when ce_in is high.
* A record read never meets a due write: writes need a channel that is not
  frozen, rec_read comes only for a frozen channel and ends before rec_done,
  and both reset at one rst_div4 edge.
* The history write strobe is registered from div4_count[2:0] = 6, so its
  gate passes one edge in 8, and the reads stay on the ungated read clock
  at addresses that never meet the write address.
* An apply of coefficients or of an enable loads ungated active registers at
  T\ :sub:`a` and needs no memory edge. The channel gate opens through the
  apply window.
* The functional and shift constraints hold scan_en at 0 and 1, the test
  enable opens every memory gate in shift, and the bench's scan-mode run
  (scan_mode 1, scan_en 0) gives the memories the same edges as r12.
* rst_core_n stops clk_div4 low, so no enable change reaches a memory clock,
  and rst_div4 opens the gates for the 8 held edges as it opens the channel
  gate. A stale ce_in at the first held edge acts as in r12.
* A capture bank holds rd_out between enabled edges and is never read on two
  consecutive edges, and the framer read data has +1,408 ps setup at SS in
  s15, which covers a launch 193 ps later.
* Every gate enable is a register or a short decode of registers, with
  about 2.8 ns against an ICG setup of about 30 ps, as long as the gate
  input stays at the balanced sinks.
* After a reset in a four-state simulation every gate enable is 0, because
  hit_valid, rec_read and write_enable are reset and mask the unreset
  sample_index and read_index.
* The ID 0x5DDC0204 is the one that the locked bench expects with the test
  patch of engineering change 1. No port is added, and the pins come from
  r12's final DEF.
* The RTL instantiates the kit's gate itself, so equivalence matches the
  gates one to one and compares the macros at their pins.
* The 40 gates draw about 0.24 uW each at TT. The stated 1.345 pJ per edge
  gives 0.94 mW per pin at 350 MHz, and s15 gives 29.2 mW of internal power
  for the capture banks and 14.6 mW for the histories.

The findings were closed as follows in the level's layout (Power Runs of
the Four-Channel Level, and the flow document, section 18.3).

* P1 and P2. The memory gates leave the channel's tree while it is built
  and take a tree of their own from the channel gate's output, padded until
  the memory clock pins stand 25 ps ahead of the channel's flip-flops. Each
  gate is an ICGx3 and drives its pin directly. In run l1, with the gates as
  plain sinks of the tree, the memory pins arrived 35 to 45 ps behind the
  flip-flops and the repair still closed hold; from run l2 on they stand
  ahead, and in the final layout no clk_div4 insertion or skew target is
  missed (``make check-clocks``). The reset term of the enable did break
  setup once the gates stood early: the path from the clk_core time base
  into the gates missed by 24.5 ps at SS in run l4. The memory gates
  therefore leave the reset out, as the finding proposed, since a memory
  has no reset and its enables are cleared registers (specification,
  section 13.3).
* P3 and P4. The budget of the specification's section 13.5 was revised
  from the run record of r12 and from the level's own sign-off: the
  memories' leakage stays, and the leakage row is no means of the level.
* P5. Item 4 of section 13.3 now speaks of the framer only.
