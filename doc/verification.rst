.. ============================================================================
.. verification.rst
.. Testbench, runs and results of ddc_engine
.. ============================================================================

==================================
Sighnaghi-DDC Engine Verification
==================================

1 Testbench
===========

1.1 Structure
-------------

The testbench ``ddc_engine_tb`` drives the engine at its ports only and checks
it against the Sighnaghi-DDC Engine Specification and the Sighnaghi-DDC Engine
Interface. It was written from those two documents and reads nothing inside
the design. Its files are listed below.

=======================  ====================================================
File                     Content
=======================  ====================================================
tb/ddc_engine_tb.sv      clocks, stimulus, reference, checks and the tests
tb/ddc_tb_pkg.sv         register map and reference arithmetic (rotator,
                         wrap, saturation, squared distance)
tb/ahb_lite_monitor.sv   protocol monitor of the AHB-Lite slave
tb/frame_monitor.sv      handshake and record structure monitor of the frame
                         port
=======================  ====================================================

Each clock comes from one loop in the bench. Within each cycle the bench
drives its inputs a quarter period after the rising edge and samples the
outputs a tenth of a period after it and a tenth before the next one, so no
bench process samples a signal in the time step in which the design changes
it. clk_core runs at 714 ps and hclk at 4 ns, with an hclk phase drawn from
the seed. The AHB-Lite master drives the complement of the write data at the
start of the data phase and the data itself at 7/10 of the hclk period, after
the falling edge. The interface allows this, because write data needs only
its setup time to the edge that ends the phase.

No output is judged before the first core reset. In every run rst_core_n
falls only after three clk_core edges with the pin high, so the output of its
two-flop synchronizer falls with it. Where the pin falls before the first
edge, a synchronizer that starts low sees no edge, and the simulator leaves
the registers that it clears at their start values.

1.2 Monitors
------------

The two monitors check the protocol rules of the interface document in every
cycle, as listed below.

=================  =========================================================
Monitor            Rules
=================  =========================================================
ahb_lite_monitor   ahb_hreadyout high and ahb_hresp low during hresetn. No
                   wait state and no response without a transfer. An ERROR
                   response takes two cycles, and a transfer with a bad size
                   or alignment is answered with ERROR. Read data is never
                   unknown.
frame_monitor      A word holds until it moves. Every header has marker 0xA
                   and zero reserved bits, and the data words match the
                   header's WORDS. frame_valid is low while the core is in
                   reset, and a record cut by a core reset is counted as
                   abandoned.
=================  =========================================================

1.3 Expectations
----------------

The bench mirrors the staging and active registers. At every clk_core edge T
it steps the phase accumulators, the tones, the mixer, the CIC, both
half-band filters and the FIR as sections 3 and 4 of the specification define
them, bit for bit, and marks each output sample that hits. The apply edge is
predicted from the APPLY write and compared with APPLY_TIME. The checks drawn
from this reference are listed below.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
DAC                    Every cycle after the core reset, dac(T + 20) is the
                       saturated sum of the live tones. A channel whose
                       effective enable the bench cannot know is allowed
                       either way (section 6 below). The tone latency of 20
                       cycles is one constant of the bench, and the measured
                       figure must equal it, within the limit of 22.
Tone mask              Where a tone enters or leaves the sum at an apply
                       edge and no channel is in doubt, the DAC changes at
                       exactly dac(T\ :sub:`a` + 21). The full-scale run
                       must see at least CHANNELS + 3 such changes.
Holdoff end            With THRESH 0 and the baseline far off, every armed
                       sample hits, so the first record after a restart or a
                       core reset must trigger at k\ :sub:`0` + PRE and
                       holds the samples from k\ :sub:`0` on.
Record header          The channel, PRE_PAIRS and WORDS agree with RECORD,
                       the trigger sample hits and is the first armed hit,
                       and CHANGED agrees with the applies of the channel.
Record data            Every sample of every record equals y(k) of the
                       reference.
Missed trigger         An armed hit must be followed by its record within the
                       latency bound.
Register reads         Every read returns the mirrored value, with BUSY and
                       CORE_RESET checked against the apply and reset state.
AHB-Lite answers       Each transfer is answered OKAY or ERROR as the
                       interface's table of accesses says.
Reset stop             Counting clk_core edges from the instant at which
                       rst_core_n falls, clk_div4_out may rise only at the
                       first edge, a high phase begun there must last to
                       the next edge, and clk_div4_out is low from the
                       third edge on. An edge that comes before the fall
                       is not counted, even where the bench samples it
                       after the fall.
Reset sequence         After the release the first clk_div4_out edge comes
                       within 8 cycles, the release falls on its 8th edge,
                       its phase follows T, and the DAC is 0 from the first
                       clk_core edge after rst_core_n falls until then.
adc_clk                adc_clk follows clk_core in every cycle.
=====================  ======================================================

The runs with a case load the files that the model's case generator wrote
(Test Cases). The bench drives the case's ADC stream and AHB-Lite schedule,
compares the case's tone and output files with its own reference, checks
every record against both, and requires every header that the case lists.
A case is therefore checked twice, and a disagreement between the model and
the bench fails the run.

1.4 Divider assertion
---------------------

The RTL holds one assertion, an immediate assertion in ddc_clkgen that fails
when divider2_next or divider4_next, the D inputs of the divider flip-flops,
changes while clk_core is low. It runs in every bench run on the RTL. The
simulator starts every event control once at time 0, so the assertion leaves
that instant out. The divider inputs are functions of clk_core registers
alone and change only after a rising edge. Before the repair they took the
synchronizer output, which rst_core_n clears at any moment, and a core reset
asserted in the low phase of clk_core failed the assertion (section 2).

2 Runs
======

The design description lists twelve runs, the most that the sign-off command
allows. Each run and what it covers is given in the table below, with the
findings of the Design Review of the Plan (section 2) that it answers.

=====================================================  ===================================================  ==============
Run                                                    Content                                              Findings
=====================================================  ===================================================  ==============
``test=workload``                                      case workload, every channel on every pulse, 65      figures
                                                       records
``test=stalls +seed=2``                                case workload with random, 85% and single-cycle      R1
                                                       stalls on frame_ready, 271 stalled words in s23
``test=case +case=disable +ready=random +seed=3``      a channel stopped between records and started        R1, R5, S3, S4
                                                       again, a disable during post-trigger capture
``test=case +case=backtoback +ready=onvalid +seed=4``  dips while frozen and before the count reaches       R1, R10
                                                       PRE, a receiver that raises frame_ready only on
                                                       frame_valid
``test=case +case=laps +seed=5``                       records after the history has wrapped                R7
``test=case +case=fullscale +seed=6``                  full-scale tones at both rails, saturating sum       R9
``test=reset_random +seed=7``                          random start state of every register, both resets    R2, S2
                                                       at their minimum lengths, random AHB-Lite traffic
                                                       during reset
``test=enable +seed=8``                                disable during readout and post-trigger capture,     R5, S3, S4
                                                       apply during capture (CHANGED) and while frozen,
                                                       channel 1 stopped for 3,000 cycles and restarted,
                                                       its first record checked from k\ :sub:`0`
``test=ahb_reset_apply +seed=9``                       hresetn in each of 24 cycles of an apply, every      R6, S2
                                                       channel reprogrammed before each apply
``test=core_reset +seed=10``                           core resets in the low phase of clk_core after an    S6
                                                       edge with each value of T modulo 4, a core reset
                                                       in mid-record with the DAC live and the first
                                                       record of channel 0 checked from k\ :sub:`0`,
                                                       apply pending through a reset, a reset in each
                                                       cycle of a handshake, a core reset in scan mode
``test=ahb +seed=11``                                  reset values, named bits, ERROR answers, busy        S1
                                                       refusal, back-to-back transfers, hresetn in
                                                       mid-traffic
``test=fullscale +seed=12``                            tones entering and leaving the sum one at a time     R9
                                                       and together at apply edges, sums clipped at both
                                                       rails, every FIR saturated inside records,
                                                       saturated distances, then noise of a few LSB
                                                       through FIR taps of gain 16 in records of 1,022
                                                       samples on every channel
=====================================================  ===================================================  ==============

Findings R3, R4, R8 and S5 concern the clock trees, the floorplan and the
port timing. They are checked by the layout's scripts and the sign-off
command, not by the bench. The bench checks only that adc_clk and
clk_div4_out follow their clocks.

The receiver of ``ready=onvalid`` drives frame_ready equal to the
frame_valid that it sees, so it takes a word only once the engine shows
one. The interface allows such a receiver (Sighnaghi-DDC Engine Interface,
section 4.1), and it works only because the frame output registers load
while they hold no word. The other ready modes raise frame_ready without
regard to frame_valid.

The core reset run begins with four core resets of 8 cycles. Each is
asserted 0.6 of a clk_core period after an edge T, with T modulo 4 equal to
0, 1, 2 and 3 in turn, so that the assertion meets every state of the
dividers while clk_core is low. In the scan-mode part of the run the bench
holds a word of channel 0 on the frame port, switches scan_mode at an
instant at which every clock is low, and pulses rst_core_n. From the first
clk_core edge after the pin falls, frame_valid and the DAC must stay 0,
through the reset and for 200 cycles after it, since the reset disables
every channel and abandons every record. The run then leaves scan mode with
the reset held and goes through the ordinary reset sequence.

The hresetn run programs every channel with a new frequency, phase and
amplitude before each apply that hresetn meets, with amplitudes scaled by
2/CHANNELS so that the sum stays below full scale, and reads every channel's
staging registers back after each reset. A split outcome, some channels on
the new values and others on the old, fails and names the channels. With
the APPLY mask bits of channels 1 and up gated by hresetn in the RTL, the
earlier form of the run passed at both levels, and this run failed with
``it matches the applied one on channels 0 and the previous one on channels
1 2 3``. A narrower fault, channels 1 and up losing their staging registers
at once, is caught at four channels but not at three with seed 9, because
the one-cycle sweep does not always meet it.

The ``ready=onvalid`` receiver, the divider assertion and the edge count
from the reset assertion came with the repair of the frame port and the
dividers (runs/repair_1_4.rst). The sign-off command's design and bench
checks ran the twelve runs of each level on the RTL before the repair, with
the divider D inputs named as nets and the assertion added to otherwise
unchanged logic, and on the repaired RTL. The outcome is listed below.

==================  ====================  ====================  ==================================================
Level               Before the repair     After the repair      Runs that failed before the repair
==================  ====================  ====================  ==================================================
ddc_engine          4 of 12 failed        12 of 12 passed       backtoback with ``ready=onvalid``, reset_random,
                                                                core_reset, ahb
ddc_engine_c4       3 of 12 failed        12 of 12 passed       backtoback with ``ready=onvalid``, reset_random,
                                                                core_reset
ddc_engine_c4_lp    3 of 12 failed        12 of 12 passed       the same three
==================  ====================  ====================  ==================================================

Before the repair the back-to-back run ended with ``channel 0: armed sample
134 hit and no record was sent`` at ddc_engine (sample 137 at the
four-channel levels), and the other runs with ``divider input changed while
clk_core was low``.

The same checks ran on a copy of the repaired RTL whose clk_div4 high phase
is cut short at the stop (``divider4_next = dividers_started & (divider4 ^
~divider2)``). It failed 11 of the 12 runs at ddc_engine, all but
``test=reset_random``, with ``clk_div4_out pulse cut short by a core
reset``.

Two of the project's own simulations check the core reset inside the
design, beside the bench. Both run on the RTL of a level, and their rules
are listed below.

===========  =====================  ======================================================
Check        Target                 Rule at a core reset
===========  =====================  ======================================================
reset_align  ``make check-reset``   clk_div2, clk_div4 and clk_div4_out low from the third
                                    clk_core edge of the reset, the rises of its first
                                    edge allowed, and a clk_div4 high phase begun there
                                    held to the third edge. After each of three releases
                                    both dividers must be aligned with clk_core within 8
                                    cycles.
xprop        ``make check-xprop``   every control output known from its reset on,
                                    clk_div4_out from the third clk_core edge of the core
                                    reset (from the first edge before the repair)
===========  =====================  ======================================================

Both pass at ddc_engine, ddc_engine_c4 and ddc_engine_c4_lp, and
reset_align gives a divider alignment of 3 cycles (limit 8). The own checks
after sign-off run s23 still had the earlier rules, which held the divided
clocks low and known from the first edge, and both failed there
(``a divided clock is not low while rst_core_n is held``, ``clk_div4_out is
unknown after clk_core edge 1``). reset_align fails on a copy of the RTL
whose dividers never stop, with ``a divided clock is not low while
rst_core_n is held``. The copy that cuts the clk_div4 high phase short
passes it, since none of its three resets meets a clk_div4 rise at the
first edge (section 6).

3 Figures
=========

The bench prints the three figures of the specification (section 8). The
sign-off command takes them from the workload run. In the whole sign-off run
s23 on the repaired RTL every run that prints a figure gave the same value,
as listed below, and the bench, coverage and mutant run on the repaired RTL
gave the same.

=========================  =====  =====  ==========================================
Figure                     Value  Limit  Runs that print it
=========================  =====  =====  ==========================================
output_interval_cycles     64     64     all but the case fullscale and
                                         ahb_reset_apply runs, which take no record
tone_latency_cycles        20     22     all twelve
divider_align_cycles       3      8      all twelve
=========================  =====  =====  ==========================================

Before the repair the divider alignment was 2 cycles (bench run b1, on the
working tree on top of commit 98325d2). The dividers now start on a register
that samples the synchronizer output, so the first clk_div4 edge comes one
clk_core cycle later.

4 Coverage and Mutants
======================

The coverage and mutant checks of the repaired RTL ran in the whole sign-off
run s23 (``signoff run signoff/ddc_engine.toml -j 4 --record``, layout r13)
and in the bench, coverage and mutant run on the repaired RTL (``--only
lock,design,bench,mutants,coverage``). Both drew the same 50 mutants and
gave each the same verdict. The report lines of s23 are given below, each
with the time since the start of the run.

::

    PASS  bench        16 of 16 items passed, 1677 s
    PASS  coverage     3 of 3 items passed, 2346 s
            note: 22 points in constant functions, or in code that constants switch off, are not counted
    PASS  gatesim      24 of 24 items passed, 4188 s
    PASS  mutants      2 of 2 items passed, 5092 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 2 (all): rtl/ddc_regs.sv:103: ...
            note: survivor 18 (all): rtl/ddc_channel.sv:136: ...
            note: survivor 93 (control): rtl/ddc_channel.sv:104: ...
            note: survivor 104 (control): rtl/ddc_fir.sv:131: ...
    figures: bench_divider_align_cycles=3 bench_tone_latency_cycles=20 bench_output_interval_cycles=64 ...
    SIGNOFF PASS ddc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items behind these lines are listed below, beside those of two earlier
runs: the whole sign-off run s4 on the frozen RTL (commit 72469d6,
runs/signoff_s4.rst) and bench run b1, the sign-off command's design, bench,
coverage and mutant checks on the working tree on top of commit 98325d2,
which holds the split CIC integrators and the pipelined tone adder. The
bench, coverage and mutant run on the repaired RTL gave the items of s23,
gate-level simulation aside, which it does not run.

======================  ========================  ========================  ========================  =====
Item                    Run s4                    Bench run b1              Run s23                   Bar
======================  ========================  ========================  ========================  =====
bench runs              12 of 12 passed           12 of 12 passed           12 of 12 passed           all
coverage, lines         100% (621 of 621)         100% (640 of 640)         100% (643 of 643)         90%
coverage, branches      99.6% (279 of 280)        99.6% (281 of 282)        99.6% (283 of 284)        90%
mutants, all            28 of 30 caught (93.3%)   28 of 30 caught (93.3%)   28 of 30 caught (93.3%)   85%
mutants, control        18 of 20 caught (90%)     18 of 20 caught (90%)     18 of 20 caught (90%)     70%
gate-level simulation   24 of 24 items passed     not run                   24 of 24 items passed     pass
======================  ========================  ========================  ========================  =====

The branch not reached in every run is the else arm of ``if (issue)`` in the
framer's HEADER state, at line 129 of the repaired RTL and at line 123
before it. The mutant check of the bench before commit 8a52654 had caught 26
of 30 and 18 of 20 mutants of that commit's draw.

The twelve runs took 36.3 s of simulation together in s23 and 39.1 s in the
bench, coverage and mutant run on the repaired RTL (rtl_simulation_s),
against 17.5 s in b1. The sign-off command notes that gate-level simulation
and mutants get slow once the runs take over 40 s. The bench, coverage and
mutant runs of the four levels ran at the same time, and s23 shared the
machine with other runs, so the figure varies with the load.

5 Surviving Mutants
===================

The mutant check of the bench before commit 8a52654 left six survivors. Each
is listed below with the test that now catches it, or the reason why no port
can show it.

====  ==========================  =================================  ===============================================
No.   Place                       Change                             Answer
====  ==========================  =================================  ===============================================
1     ddc_clkgen.sv line 118      the clk_div4 reset of channel 0    caught by ``test=core_reset``: after a core
                                  no longer follows rst_core_n in    reset in scan mode the channel keeps its frozen
                                  scan mode                          record, and a frame follows the reset
2     ddc_regs.sv line 103        RECORD takes the default mask of   none possible: the mask feeds only the test
                                  all ones in the read-after-write   whether a written word has any writable bit,
                                  forward                            and both masks are non-zero
9     ddc_clock_gate.sv line 20   the write clock of channel 2's     caught by ``test=ahb``: the register takes
                                  DELAY register inverted            the complement that the master drives early
                                                                     in the data phase
17    ddc_channel.sv line 136     the clk_div2 gate of channel 1     none possible: see below
                                  shut for 24 cycles after the
                                  effective enable falls, then open
                                  while the channel is stopped
94    ddc_channel.sv line 104     the reset value of channel 0's     none possible: see below
                                  clk_core idle count, 27 instead
                                  of 31
106   ddc_fir.sv line 131         the FIR output register of         none possible: see below
                                  channel 1 loads in every clk_div4
                                  cycle
====  ==========================  =================================  ===============================================

The sign-off runs s4 to s7 drew the mutants again, and four of them survived.
In that draw they are numbered 1, 18, 94 and 106, and they are the same
changes as survivors 2, 17, 94 and 106 above.

Bench run b1, on the split CIC integrators and the pipelined tone adder, drew
again, and the draw moved in the integrators. The changes are listed below.
The four survivors are the same changes as in s4, numbered 2, 18, 94 and 106
in b1.

==================  ======================================================  ==========
Mutant              Change                                                  Verdict
==================  ======================================================  ==========
0 of b1 (new)       ddc_cic_integ.sv line 77, bit 8 of the lower-half sum   caught
                    inverted in the carry register of channel 0
29 of b1 (new)      ddc_cic_integ.sv line 60, the sign bit of channel 0's   caught
                    mixer output inverted where it enters the register of
                    the input's upper half
16 of s4            ddc_cic_integ.sv line 31, hold_load inverted, no        caught in
                    longer drawn                                            s4
29 of s4            ddc_cordic.sv line 156, bit 12 of the tone rotator      caught in
                    output of channel 0 stuck at 1, no longer drawn         s4
0 to 15 of s4       the same changes, numbered 1 to 16 in b1                as in s4
104 of b1           the same change, the hold load of the integrators now   caught
                    at line 100
==================  ======================================================  ==========

The repair of the clock generator and the framer added expressions to the
draw and moved the numbers of the last two survivors. The draw of the
repaired RTL (run s23 and the bench, coverage and mutant run) numbers the
four 2, 18, 93 and 104, and the rest of this section uses these numbers.

Survivor 18 changes only the clock of a stopped channel's combs and first
half-band filter. A stopped channel neither triggers nor writes its history,
and its tone comes from the ungated clk_core path. When it starts again, the
holdoff of 32 output samples (2,048 cycles) refills the CIC, half-band and
FIR histories from new samples before any output is used, and the filters
remember no more than about 1,400 cycles. The change is one of power only.
The enable run stops channel 1, the channel of the mutant, for 3,000 cycles
and restarts it with THRESH 0 and the baseline far off, so that its first
record holds the samples from k\ :sub:`0` on and compares them with the
reference. The mutant passes that run, as the argument above expects.

Survivor 93 sets the idle count to 27 instead of 31 in a core reset. The
clk_core gate is open while the count is below 24, so both values keep it
shut. The mutant's count reaches 31 four cycles after the reset, or both
restart from 0 when the channel is enabled. No clock edge changes. The drain
length itself is visible at the DAC once it is too short for the last live
tones to leave the 17 stages of the tone rotator. A copy of the RTL with a
drain of 8 cycles failed the DAC check of the core reset run, whose 50
disables are made with the threshold at its maximum, so that no record can
leave a tone in doubt.

Survivor 104 makes the output register of y_i reload the partial sum in the
15 of 16 clk_div4 cycles in which y_valid is low. In the mutated netlist of
the sign-off command the change reaches the register of y_i alone, not that
of y_q. The trigger and the capture take the output only while y_valid is
high, which is the cycle after the load at the end of the accumulation, where
both versions hold the same value. The full-scale run now compares saturated
FIR outputs of every channel in records (87 samples), as the survivor's note
asked, but this does not reach the mutant.

Survivor 2 changes the mask of RECORD only where the register forward tests
whether a written word has any writable bit. In the mutated netlist the
changed case match feeds that test alone, and both masks are non-zero.

The sign-off command does not try survivors of a design of this size for
differences that no output uses. ``make check-survivors`` therefore proves
the claims for survivors 2, 93 and 104 from committed files, and that for
survivor 18 in part, and ``make check-survivors-bad`` runs
each proof on a bad twin, a copy with a change that the design can show. For
each survivor a script in checks/survivors/ writes its copy of the one
changed RTL file into build/survivors/, by replacing one line, and stops if
that line does not occur exactly once. A script exits with 0 for a proof and 2
for anything else, such as a failed proof, a missing tool, an error or a
time-out (300 s a proof). Run on its bad twin, it exits with 1 for a
counterexample. The first target passes only if every
proof passes, and the second only if every bad twin gives a counterexample.
With at most 4 threads the first target took 10 s and the second 21 s on the
RTL of bench run b1. The proofs are listed below.

========  =====================================  ======  =======  ============================================
Survivor  Proof                                  Time    Result   Bad twin
========  =====================================  ======  =======  ============================================
2         synthesized copy of ddc_regs, equal    2 s     proved   forward mask of RECORD 0, a difference at
          to the original and to the mutated     and              ahb_hrdata[22] in a trace of 12 cycles,
          RTL from reset, 1,029 points each      1 s              found in 13 s
18        clk_div2 gate cell enables of two      1 s     proved   gate without the effective enable, a
          copies of ddc_channel, differing               in part  counterexample 2 cycles after the reset
          only while the channel is stopped
93        clk_core idle count and gate enable    1 s     proved   reset value 19, a counterexample 1 cycle
          of two copies of ddc_channel, from a                    after the reset
          core reset
104       ddc_fir with its mutated copy, y_i     1 s     proved   y_i loaded one cycle after the sum is
          and y_q equal while y_valid is high                     complete, a counterexample after 1 cycle
104       trigger and capture of two copies of   1 s     proved   sample register loaded in every cycle, a
          ddc_channel under those FIR outputs                     counterexample after 1 cycle
========  =====================================  ======  =======  ============================================

Survivor 2 is proved with the equivalence checker. It takes only a netlist
as the candidate, so synthesis builds the mutated ddc_regs at three channels,
and the netlist is proved equal both to the original RTL and to the mutated
RTL. Each link starts from a reset of four hclk cycles, holds scan_en and
scan_mode low and compares all 1,029 points, the 915 output bits among them.
A netlist that is equal to both copies from the same reset makes them equal
to each other at every output from reset. The bad twin's netlist answers a
read right behind a RECORD write with the old value, and the checker names
forward_write as the net to mend.

Survivors 18, 93 and 104 are proved by induction with SymbiYosys and Z3 on
two copies of one module, the original and the mutant or the original twice,
with the same inputs. ddc_channel and ddc_fir are each one module for every
channel, so a proof of the module covers the instance that carries the
mutant. Each proof keeps as logic only the registers that it needs, and every
other unit below the module is a box. The proofs clock every register of both
copies in every step, and the clock gate cells pass their clock. The
relations proved hold over a single step of each register, and the copies'
gate enables are proved equal, so they also hold in cycles where a gated or
divided clock has no edge. Cover statements in each proof reach a cycle where
the two copies do differ inside, so no assumption rules out the case that the
survivor changes.

Survivor 93 is proved from a core reset. In every later cycle enable_q and
the clk_core gate enable are equal in both copies, and the idle counts are
either equal or the original's stands at 31 while the mutant's lies between
24 and 31. The capture's record_busy comes from a box in each copy and is
taken as equal. It is a register of a capture whose inputs, its clock
included, can differ only after the gate enables have differed, which the
induction rules out.

Survivor 104 takes two proofs. The first compares ddc_fir with its mutated
copy from the same start state. Its two history macros are boxes whose read
data are taken as equal in both copies. This is sound because a macro
registers its read data, so its output at an edge depends only on its
earlier inputs and its content at power-up, and the proof asserts that both
copies' macros get the same write enable, addresses and data in every cycle.
Every register but the output register is equal in every cycle, so y_valid
and y_index are always equal, and y_i and y_q are equal whenever y_valid is
high. The second proof takes two copies of ddc_channel as written, with the
trigger and the capture as logic. Their FIRs are boxes whose outputs obey
what the first proof showed, and the eight history banks are boxes like the
FIR's macros. From the same start state every register of the channel, the
trigger and the capture is equal in every cycle, and so are the bank inputs,
the record outputs and the three gate enables. In the RTL only the trigger
(ddc_trigger.sv, line 37) and the capture (ddc_capture.sv, line 73) read
y_i and y_q, each under ``if (y_valid)``.

Survivor 18 is proved only in part. From a core reset, with record_busy
taken as equal, the channel's own registers and the clk_core and clk_div4
gate enables are equal in every cycle, and the enables of the clk_div2 gate
cells differ only in cycles where the effective enable is low and no apply
window is open. A gate cell passes an edge only when its enable was high
before it, so the gated clocks differ only at edges that follow such a
cycle. The cover statements reach both kinds of difference, the mutant's gate
shut during the drain and open after it. The proof does not show that the
difference never reaches an output. That record_busy stays equal, and that
the histories of the combs, both half-band filters and the FIR are refilled
within the holdoff after the channel starts again, rest on the reasoning for
survivor 18 above and are not proved.

Each new check was seen to fail on a bad input, as listed below. The mutants
ran in a bench built from the mutated netlist of the sign-off command's
mutant check. Each broken copy replaced files of the RTL or of the bench, or
wrapped the engine, in a build of its own, outside the repository.

=====================================  ======================================  ===========================================
Check                                  Bad input                               Result
=====================================  ======================================  ===========================================
late write data                        mutant 9                                ``test=ahb`` fails, DELAY of channel 2
                                                                               reads the complement of the written value
scan-mode core reset                   mutant 1                                ``test=core_reset`` fails, frame_valid
                                                                               high 13 cycles after the reset
read right behind an all-ones write    register forward without its mask       ``test=ahb`` fails, AMPL of channel 2
                                                                               reads 0xFFFFFFFF, not 0x0000FFFF
saturated FIR outputs in records       FIR output truncated, not saturated     ``test=fullscale`` fails, samples read
                                                                               0x9436 where 0x7FFF is expected
next record after a core reset         pulses stopped after the mid-record     ``test=core_reset`` fails, no record
                                       reset, in a copy of the bench           checked after the reset
DAC with a short clk_core drain        drain of 8 cycles                       ``test=core_reset`` fails on the DAC
tone latency of 20 cycles              RTL of commit 98325d2, whose tone       ``test=workload`` and ``test=fullscale``
                                       latency is 19                           fail on the DAC and with "tone latency 19
                                                                               cycles, not 20 (limit 22)"
DAC 0 from the first edge of a core    the engine in a wrapper whose DAC pins  ``test=core_reset`` fails, "DAC ffbd 0d74
reset                                  clear only at the second edge           not 0 during core reset"
tone mask at apply edges               mutant 14 of b1, a bit of the tone      ``test=fullscale`` fails on the DAC in the
                                       adder's live mask inverted              sequence of enables and disables
tones entering and leaving the sum     a copy of the bench without the         ``test=fullscale`` fails, 2 changes seen
                                       enables one at a time                   where 6 are expected
first record from the end of a         a copy of the bench that expects        ``test=enable`` fails, "triggered at
holdoff                                k\ :sub:`0` one sample later            sample 788, not 789"
=====================================  ======================================  ===========================================

6 Checks Made Loosely or Not at All
===================================

The bench and the checks beside it leave the points below loose or
unchecked.

=======================================  =========================================================================
Point                                    Treatment
=======================================  =========================================================================
Latency from the last sample to the      Bounded by the shortest latency seen so far, starting at 1,024 cycles.
header                                   The bound sets the windows of the CHANGED and missed-trigger checks.
DAC after a record of a disabled         Either way for 64 cycles after the last word, and while a hit that the
channel                                  bench has not yet seen as a record may hold the channel enabled.
STATUS.CORE_RESET                        Checked only 24 ns or more after a change of rst_core_n.
Round robin                              Checked only among records frozen at the same sample.
STATUS.BUSY and ERROR answers after a    Either answer is taken while the bench cannot know whether the apply
reset during an apply                    has loaded.
scan_out and scan shift                  Not checked. scan_out is tied low in the RTL and driven by the chains
                                         in the netlists, and scan_en is never raised. Scan mode is entered once,
                                         in the core reset run, at the functional clock rate.
clk_div2                                 Not visible at the ports. It is checked only through the output samples.
Coefficient apply during a record        Not exercised. No run loads coefficients while a record is open, so the
                                         effect of such an apply on CHANGED and on the holdoff is not compared.
Missed triggers                          Checked every 256 cycles, with a slack of 2,048 cycles plus 4 cycles (16
                                         with stalls) for each word of one record of every channel.
Clock gate drains                        Not visible at the ports beyond the DAC's last live tones (section 5).
Divider inputs in the high phase         The assertion in ddc_clkgen checks the divider D inputs only while
                                         clk_core is low, so a change in the high phase after an edge would pass
                                         it. The repaired inputs are functions of clk_core registers alone.
Metastability at a core reset            Not visible in simulation. The repair removes it by construction, since
                                         the dividers stop and start on a register that has sampled the
                                         synchronizer output.
clk_div4 pulse at a core reset           reset_align holds a clk_div4 high phase begun at the first edge of a
                                         reset to its end, but none of its three resets meets a clk_div4 rise
                                         at that edge, so it does not exercise the pulse completion. The bench
                                         does, and a copy that cuts the pulse short fails 11 of its 12 runs
                                         (section 2).
Gate-level runs                          Untimed. The sign-off run s23 ran all twelve runs on the synthesized
                                         and on the routed netlist of layout r13, each from three random starts
                                         and from all ones, and every run passed (96 runs), as in s24 at four
                                         channels (section 7.5), in s11 and s12 on r9 and in s6 on r7. Before the
                                         RTL fix that preceded s6, four core reset runs of the synthesized
                                         netlist had failed on APPLY_TIME, the fault that the fix removed. The
                                         divider assertion is not in the netlists.
=======================================  =========================================================================

7 Four-Channel Level ddc_engine_c4
==================================

7.1 Testbench
-------------

The same testbench verifies the level ``ddc_engine_c4``. The design
description of that level gives the bench the define DDC_LEVEL_C4, which
selects ddc_engine_c4 as dut, sets the channel count of tb/ddc_tb_pkg.sv to
4 and makes the bench read its cases from tests/cases/c4. Without the define
the bench builds ddc_engine with three channels and the cases of
tests/cases. The bench overrides no parameter, so every expectation at four
channels is its own computation from the specification (Sighnaghi-DDC Engine
Specification, section 11). The checks that depend on the channel count are
listed below.

=========================  ====================================================
Check                      Rule at four channels
=========================  ====================================================
ID                         ID reads 0x5DDC0104. The bench takes its channel
                           count from the level and not from ID, so a design
                           with another count fails every ID read.
Channel registers          Channel 3 (0x160 to 0x17C) is written and read back
                           field by field, and 0x180 and 0x19C read 0 and
                           ignore writes.
APPLY                      Bits [3:0] and 8 start an apply. A write of all
                           other bits starts none, so STATUS.BUSY and APPLY
                           read 0 after it.
Tone sum                   The DAC is the sum of the four live tones, exact
                           before the saturation to 16 bits. The full-scale
                           run fails unless it has checked DAC samples of a
                           clipped sum.
Records                    A header names channel 0 to 3, round robin runs over
                           four channels, and every sample of every record of
                           channel 3 equals the reference.
Low bits of the receive    Noise of a few LSB passes FIR taps of gain 16 at 0.4
path                       of the FIR input rate, and every channel sends one
                           record of 1,022 samples, which is checked sample by
                           sample. The full-scale run fails unless each
                           channel has sent one.
=========================  ====================================================

The APPLY check and the last three rows also run at three channels.

7.2 Runs and cases
------------------

The level keeps the twelve runs of ``ddc_engine`` and their names, except
the sixth, which plays the case saturation (``test=case +case=saturation
+seed=6``) in place of fullscale. The cases in tests/cases/c4 are written by
``make cases LEVEL=ddc_engine_c4`` (Test Cases), and ``make cases`` writes
those of tests/cases, both byte for byte as committed. Saturation repeats
the steps of fullscale and adds four tones in phase at AMPL 4,974, whose sum
of 32,764 is the largest that does not clip, and at 32,767, whose sum of
215,836 does. The clipped DAC stream is looped back at unit gain, and one
pulse at half gain triggers channel 3 alone. Its record holds 19 saturated
output samples.

Bench run b2 is ``signoff run signoff/ddc_engine_c4.toml --only
lock,design,bench -j 4`` on commit 1f9e431. It ended SIGNOFF PARTIAL with
lock, design and bench passed. Its twelve runs are listed below with the
records of each channel, the stalled frame words, the clipped DAC sums
checked and the wall time of each run.

=================================================  ===============  =======  ========  ========
Run                                                Records of       Stalled  Clipped   Wall
                                                   channels 0 to 3  words    DAC sums  time (s)
=================================================  ===============  =======  ========  ========
``test=workload``                                  21 21 21 21      0        0         2.0
``test=stalls +seed=2``                            21 21 21 21      388      0         2.0
``test=case +case=disable +ready=random +seed=3``  4 3 3 3          690      0         2.1
``test=case +case=backtoback +seed=4``             3 3 3 2          0        0         1.7
``test=case +case=laps +seed=5``                   34 34 34 1       0        0         6.0
``test=case +case=saturation +seed=6``             0 0 0 1          0        10,923    0.6
``test=reset_random +seed=7``                      7 7 7 7          305      0         0.9
``test=enable +seed=8``                            12 11 12 9       105      0         2.5
``test=ahb_reset_apply +seed=9``                   0 0 0 0          0        0         0.7
``test=core_reset +seed=10``                       2 2 1 1          36       0         2.0
``test=ahb +seed=11``                              4 4 4 4          0        0         0.9
``test=fullscale +seed=12``                        10 10 10 10      0        7,711     4.1
=================================================  ===============  =======  ========  ========

In b2 the twelve runs took 25.5 s of simulation together
(rtl_simulation_s). Earlier bench runs of the level, before the edge-tap
part, took 21.3 s and 25.1 s, and the edge-tap part adds about 3 s to the
full-scale run.

On the repaired RTL the back-to-back run takes ``ready=onvalid``, and every
run sent the records of each channel that b2 lists, in the whole sign-off
run s24 and in the bench, coverage and mutant runs of ``ddc_engine_c4`` and
``ddc_engine_c4_lp``. The twelve runs passed at both levels. They took 49 s
in all in s24, and 46 s at ``ddc_engine_c4`` and 50 s at
``ddc_engine_c4_lp`` in the bench, coverage and mutant runs, as the sign-off
command printed them. That is over the 40 s of the command's note, which
says that gate-level simulation and mutants get slow beyond it. The bench
already holds twelve runs, the most that the command allows.

Bench run b4 is the same command for ``ddc_engine`` (signoff/ddc_engine.toml)
on commit 1f9e431. It also ended SIGNOFF PARTIAL with its twelve runs
passed, in 18.4 s of simulation, and gave the figures of b1 (section 3).

7.3 Figures
-----------

On the repaired RTL the whole sign-off run s24 gave the figures listed
below, and so did the bench, coverage and mutant runs of ``ddc_engine_c4``
and ``ddc_engine_c4_lp``. Every run that prints a figure printed the same
value, and the sign-off command took them from ``test=workload``. Run b2
had given the same figures with a divider alignment of 2 cycles.

=========================  =====  =====  ======================================
Figure                     Value  Limit  Runs that print it
=========================  =====  =====  ======================================
output_interval_cycles     64     64     all but ``test=ahb_reset_apply``, which
                                         takes no record
tone_latency_cycles        20     22     all twelve
divider_align_cycles       3      8      all twelve
=========================  =====  =====  ======================================

7.4 Coverage and mutants
------------------------

On the repaired RTL the coverage and mutant checks of the level ran in the
whole sign-off run s24 (``signoff run signoff/ddc_engine_c4.toml -j 4
--record``, layout r14) and in the bench, coverage and mutant run on the
repaired RTL. Both drew the same mutants and gave each the same verdict.
Their items are listed below, beside those of run b3, ``signoff run
signoff/ddc_engine_c4.toml --only coverage,mutants -j 4`` on commit 1f9e431.

======================  =========================  =========================  =====
Item                    Run b3                     Run s24                    Bar
======================  =========================  =========================  =====
coverage, lines         100% (640 of 640)          100% (643 of 643)          90%
coverage, branches      99.6% (281 of 282)         99.6% (283 of 284)         90%
mutants, all            29 of 30 caught (96.7%)    29 of 30 caught (96.7%)    85%
mutants, control        19 of 20 caught (95%)      19 of 20 caught (95%)      70%
gate-level simulation   not run                    24 of 24 items passed      pass
======================  =========================  =========================  =====

s24 ended SIGNOFF PASS with 28 checks passed. The bench, coverage and mutant
run on the repaired RTL gave the items of s24, gate-level simulation aside.
The branch not reached is the else arm of ``if (issue)`` in the framer's
HEADER state, as at three channels. The first mutant check of the level, on
commit 71ef851, drew the same mutants and caught 28 of 30 and 19 of 20. Its
survivors and their answers are listed below, with the numbers of that draw.

====  ==========================  ==================================  ==============================================
No.   Place                       Change                              Answer
====  ==========================  ==================================  ==============================================
0     ddc_cic_integ.sv line 77    bit 8 of the lower-half sum of the  caught in b3 by ``test=fullscale``, whose
                                  last integrator of channel 0's Q    edge-tap records show it in 31 samples of
                                  path inverted                       channel 0, each off by one LSB
2     ddc_regs.sv line 103        RECORD takes the default mask in    none possible, survivor 2 of section 5
                                  the read-after-write forward
93    ddc_channel.sv line 104     the reset value of channel 0's      none possible, survivor 93 of section 5
                                  clk_core idle count, 27 instead
                                  of 31
====  ==========================  ==================================  ==============================================

Survivor 0 adds 256 to the last integrator's value or takes 256 from it in
every cycle, a random walk that the four combs turn into noise near the CIC
output rate. The half-band filters remove most of it, so at the output it is
a fraction of an LSB. A Python model of the split integrators with the
change, run outside the repository on full-scale noise, changed the rounding
of one output sample in about 250 with the coefficients of the cases, and of
20 to 60 samples in 1,022 under the edge taps. No other run compares more than about 800 samples of
channel 0, and none of them met a changed sample.

The draw of the repaired RTL (run s24 and the bench, coverage and mutant
run) numbers survivor 93 of b3 as 92.
``make check-survivors LEVEL=ddc_engine_c4`` proves that survivors 2 and 92
cannot show at the ports, from the files of section 5 at commit
01bae53, and ``make check-survivors-bad LEVEL=ddc_engine_c4`` finds a
counterexample for each bad twin. Survivor 2 synthesizes ddc_regs at the
level's four channels, and each link compares 1,247 points, the 1,112 output
bits among them. Survivor 92 runs the proof of survivor 93 unchanged, because
ddc_channel has no channel count and every channel is an instance of it.
With at most 4 threads the first target took 6 s and the second 20 s. The
proofs are listed below.

========  =====================================  ======  =======  ============================================
Survivor  Proof                                  Time    Result   Bad twin
========  =====================================  ======  =======  ============================================
2         synthesized copy of ddc_regs at four   2 s     proved   forward mask of RECORD 0, a difference at
          channels, equal to the original and    and              ahb_hrdata[2] in a trace of 12 cycles,
          to the mutated RTL from reset, 1,247   1 s              found in 15 s
          points each
92        clk_core idle count and gate enable    1 s     proved   reset value 19, a counterexample 1 cycle
          of two copies of ddc_channel, from a                    after the reset
          core reset, as for survivor 93
========  =====================================  ======  =======  ============================================

As at three channels, both proofs are of a hand-made RTL edit that
reproduces the mutant, not of the sign-off command's mutated netlist, and
the proof of survivor 92 takes record_busy as equal in both copies.

Each new check was seen to fail on a bad input, as listed below. Each
broken copy was built outside the repository.

=====================================  ======================================  ===========================================
Check                                  Bad input                               Result
=====================================  ======================================  ===========================================
ID at the level                        the four-channel bench around           ``test=ahb`` fails, "read of 0x000 gave
                                       ddc_engine                              5ddc0103, expected 5ddc0104"
APPLY bits outside the mask            ddc_regs with bit 4 added to its APPLY  ``test=ahb`` fails, "STATUS.BUSY high with
                                       bits                                    no apply", and APPLY_TIME reads 0x800
clipped DAC sums checked               a copy of the bench with the full-      ``test=fullscale`` fails, "no DAC sample of
                                       scale amplitudes 2,000, 0x0800 and      a clipped tone sum checked"
                                       0x07FF
record of 1,022 samples                a copy of the bench with records of 4   ``test=fullscale`` fails, "0 of 4 channels
                                       and 3 pairs under the edge taps         sent a record of 1,022 samples under the
                                                                               edge taps"
edge-tap samples                       survivor 0 of the first draw, in the    ``test=fullscale`` fails on 31 samples of
                                       mutated netlist of the mutant check     channel 0
=====================================  ======================================  ===========================================

7.5 Misses and points left open
-------------------------------

The points below are open at four channels.

* The gate-level runs of the level on the repaired RTL are those of the
  sign-off command's whole run s24, on the synthesized and the routed
  netlists of layout r14 (24 of 24 items passed), as s15 had been on r12.
  No other gate-level run was made.
* The case saturation sends one record, and no run has a case of four
  channels in phase at full scale without the later steps of saturation.

8 Engineering Change 1 (ddc_engine_c4_eco1)
===========================================

8.1 Build
---------

The build ``ddc_engine_c4_eco1`` was engineering change 1 as a metal-only
ECO on layout r12. It is no longer built or handed over. A metal-only change
of r12's masks cannot carry the repair of the frame port and the dividers,
and ``ddc_engine_c4_lp`` carries the change in its RTL in r12's slot
(Sighnaghi-DDC Implementation Flow, section 17). The build's make targets
run at commit f1842a5, and this section keeps the outcome of its checks as
the build's record. Its test patch eco/eco1_test.patch is still applied by
``ddc_engine_c4_lp`` (section 9).

8.2 Patched testbench and checks
--------------------------------

eco/eco1_test.patch changes the testbench of ``ddc_engine_c4`` in a copy,
and the committed bench, model, cases and checks stay as they are. The
changes are listed below.

=========================  ====================================================
Check                      Rule on the changed RTL
=========================  ====================================================
Converter pins             The bench keeps the model's two's complement values
                           and inverts bit 15 once at the ADC ports and once at
                           the DAC ports, so every expectation is unchanged
                           behind the pins.
DAC in reset               The DAC pins read 0x8000, the offset-binary zero,
                           while rst_core_n is low and until the first tone
                           reaches them.
ID                         ID reads 0x5DDC0204.
Full scale                 The run fails unless the DAC has been checked at
                           both rails (0x0000 and 0xFFFF at the pins). The
                           saturation case drives the ADC pins at 0x0000 and
                           0xFFFF (-32,768 and 32,767) in 9,516 and 9,489
                           samples.
Four-state reset check     The ID is compared in full with the value that make
                           gives the check for the build (DDC_EXPECT_ID), and
                           the check fails without it. The DAC pins must read
                           0x8000 after reset.
=========================  ====================================================

No case and no part of the model changed, because the conversion sits at
the pins.

8.3 Record of the build's checks
--------------------------------

``make check-eco-bench LEVEL=ddc_engine_c4_eco1`` ran all twelve runs of the
patched bench on the RTL of release 1.1, on r12's routed netlist, on the
patched RTL and on the ECO netlist (run e2), and failed unless the first two
failed and the last two passed. The first two failed every run, on the DAC
pins at 0x0000 in reset, on the DAC values and on the ID (0x5DDC0104), and
the last two passed every run with tone latency 20, output interval 64 and
divider alignment 2. Each fault of the change, planted alone in the patched
RTL, was caught by the patched bench, and the patched four-state check
passed on the patched RTL and failed on the RTL of release 1.1 and without
DDC_EXPECT_ID. The mutant draw of the build was that of ``ddc_engine_c4``,
and survivors 2 and 92 were proved on the patched copy as at that level.

After the repair, and before the build left, the sign-off command's bench,
coverage and mutant checks ran once more on the build's copy (the bench,
coverage and mutant run on the repaired RTL). It passed all twelve runs in
49 s with a divider alignment of 3, caught 29 of 30 mutants and 19 of 20
control mutants, and gave lines 100% (643 of 643) and branches 99.6% (283 of
284).

8.4 Equivalence
---------------

``make equivalence LEVEL=ddc_engine_c4_eco1`` proved the ECO netlist equal
to the patched RTL. The patched RTL's synthesis came out differently from
r12's in units that the patches leave alone, and the second copy of one
half-band filter was not decided against its RTL, in 300 s, with the
synthesis stages as hints, with r12's netlist of that unit as a hint, or in
1,800 s. The check therefore also synthesized the released RTL, proved each
unit that no patch changes against the RTL in that netlist, and proved that
netlist's unit equal to the changed build's own (a twin link, decided in
about a second). The units of the changed files, ddc_conv_if and ddc_regs,
were proved against the patched RTL directly.

9 Power-Recovered Level (ddc_engine_c4_lp)
==========================================

9.1 Testbench
-------------

The level runs the testbench of engineering change 1 unchanged: tb/ with
eco/eco1_test.patch applied to the level's copy, the same twelve runs with
the same seeds, and the four-channel cases. The memory clock gates change
no cycle at the ports (specification, section 13.3), so every expectation of
the patched bench holds as it did for ``ddc_engine_c4_eco1``. On the
repaired RTL the sign-off command's bench, coverage and mutant checks
passed in the bench, coverage and mutant run of the level: all twelve runs
in 50 s, the figures of section 7.3, the mutant draw of ``ddc_engine_c4``
with 29 of 30 and 19 of 20 control mutants caught, lines 100% (643 of 643)
and branches 99.3% (282 of 284). Run s21 had given the same percentages.
Survivors 2 and 92 are proved on the level's copy (``make check-survivors
LEVEL=ddc_engine_c4_lp``). Two branches stay uncovered: the framer's, as at
``ddc_engine_c4``, and the else branch of the history model's write process,
which the gated write clock now reaches only at a write.

The whole sign-off run s25 of the level (layout l10) is not recorded here,
so the level's gate-level runs on the repaired RTL's netlists are not given.
A first attempt at s25 ended with ``Killed`` after its crossings check and
gave no verdict.

9.2 Memory clock check
----------------------

``make check-memory-clocks LEVEL=ddc_engine_c4_lp`` runs the bench's
workload on the level's RTL in the simulator, with a monitor beside each of
the 40 memories (checks/sim/memory_clocks_tb.sv). At each rising edge of
the memory wrapper's input clock the monitor takes the port's enable (ce_in
of a capture bank, wen_in of a history's write port) and the gate's reset
and scan enable as they stood before the edge, and at the following falling
edge it judges what reached the macro's clock pin. It fails on a memory
clock edge without an access while neither the gate's reset nor scan_en
holds the gate open, on an access without a memory clock edge, on an
unknown memory clock, and on a history read clock that misses an input
edge. It starts at the edge after the unit's first reset edge, since the
registers start unknown. The figures of the level's RTL are listed below.

==========================  ==============  ===========  ========  ===========
Clock pins                  Input edges     Pin edges    Accesses  Share passed
==========================  ==============  ===========  ========  ===========
32 capture banks            383,200         4,798        4,798     1.3%
8 history write ports       95,800          11,960       11,960    12.5%
8 history read ports        95,800          95,800       .         100%
==========================  ==============  ===========  ========  ===========

``make check-memory-clocks-mutant`` runs the same check on a copy of the
RTL in which the capture banks' gate enable is tied high, and passes only
where the check fails on it for a memory clock edge without an access. It
failed on all 32 capture banks, as it must.

9.3 Equivalence
---------------

``make equivalence LEVEL=ddc_engine_c4_lp`` proves the level's routed
netlist equal to its RTL in 69 links, of which the units that the level
leaves alone go through the released RTL's synthesis and a twin link, as
for the changed build (section 8.4). The modules whose files the level
replaces, ddc_capture, ddc_channel, ddc_conv_if, ddc_fir, ddc_regs and the
two memory wrappers, are proved against the level's RTL directly. The
memory gates of the routed netlist are ICGx3 cells where the RTL names
ICGx1, and the proof takes them by their Liberty function.
