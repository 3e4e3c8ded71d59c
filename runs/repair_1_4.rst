.. ============================================================================
.. repair_1_4.rst
.. Frame port and divider repair, its tests and new layouts
.. ============================================================================

==========================================
Frame Port and Divider Repair, Release 1.4
==========================================

1 Defects and Repairs
=====================

Two defects lay in the RTL that every level shared.

The framer loaded its skid buffer, its frame output registers and the valid
register only at clk_div4 edges with frame_ready high. An output register
that held no word therefore stayed empty while frame_ready was low, so a
receiver that raises frame_ready only once it sees frame_valid, as the
valid/ready rule allows, waited for ever: the first record never left, its
channel stayed frozen and, with more records, every channel ended frozen.
Those registers now load on output_load, frame_ready or an empty output
register (``frame_ready || !valid_q``), and the read-issue limit follows the
same load (commit 54c05eb).

The divider flip-flops took core_reset_n_async into D. rst_core_n clears that
net at any moment against clk_core, so a divider could go metastable and send
a runt on clk_div2, clk_div4 and clk_div4_out. The dividers now stop and
start on dividers_started, a clk_core flip-flop that has already sampled the
synchronizer output, clk_div4 completes a high phase that has begun, and
dividers_running moves one stage later (dividers_enabled), so that it still
changes one clk_core edge after the first clk_div4 edge. The first clk_div4
edge comes one clk_core cycle later, and the bench's divider alignment reads
3 of the 8 cycles that the limits allow.

2 Tests Before and After
========================

Two tests were added to the testbench (commit 54c05eb). The run
``test=case case=backtoback`` of every level takes ``ready=onvalid``, a
receiver that drives frame_ready equal to the frame_valid it sees, and an
assertion in ddc_clkgen fails if a divider D input changes while clk_core is
low. The core reset test drops rst_core_n in the low phase after each value
of T modulo 4, so that every divider state meets the assertion, and the
bench counts the edges after a reset from the assertion itself and requires
clk_div4_out to stop by the third edge with its last high phase whole.

The bench ran on the RTL before the repair, with the divider D inputs named
as nets and the assertion added to otherwise unchanged logic, and on the
repaired RTL, each time with the sign-off command's design and bench checks
(``--only design,bench``).

==================  =====================  =====================================================
Level               Before (runs failed)   After
==================  =====================  =====================================================
ddc_engine          4 of 12                12 of 12
ddc_engine_c4       3 of 12                12 of 12
ddc_engine_c4_lp    3 of 12                12 of 12
==================  =====================  =====================================================

The failures before the repair, as the sign-off command printed them at
ddc_engine, were these.

.. code-block:: text

   fail run/test=case,case=backtoback,ready=onvalid,seed=4: BENCH FAIL 14 errors,
        after: BENCH ERROR 13712911 T=18944: channel 0: armed sample 134 hit and
        no record was sent
   fail run/test=reset_random,seed=7,...: %Error: ddc_clkgen.sv:85: Assertion
        failed in ddc_engine_tb.dut.u_clkgen: divider input changed while clk_core
        was low
   fail run/test=core_reset,seed=10: the same assertion
   fail run/test=ahb,seed=11: the same assertion

At ddc_engine_c4 the onvalid run failed the same way (armed sample 137 hit
and no record was sent), with the assertion in reset_random and core_reset.
The assertion checks the divider inputs against the low phase of clk_core
only, so a change in the high phase after an edge would pass it; the repaired
inputs are functions of clk_core registers alone. Simulation cannot show
metastability itself, which the repair removes by construction.

The bench, coverage and mutant runs of every level on the repaired RTL
passed (``--only lock,design,bench,mutants,coverage``): lines 100% and
branches 99.6% (99.3% at ddc_engine_c4_lp), mutants 93.3% and 90% of control
at ddc_engine and 96.7% and 95% at the four-channel levels, with the same
surviving mutants as before under new numbers (ddc_engine 2, 18, 93, 104;
four-channel levels 2 and 92), each proved by ``make check-survivors``.

3 Layouts
=========

Every level that is handed over was laid out again from its repaired RTL.
Each keeps its released pins and outline: flow/pins holds the PINS section
and outline of r9's and r12's final DEFs, both rebuilt from release 1.3 byte
for byte, and every level places its pins from its record (commit dd08270).

========  ==================  ========  ===========  ===========  ===================  ==============
Run       Level               Flow      Setup, SS    Hold, FF     clk_core insertion   Placement
========  ==================  ========  ===========  ===========  ===================  ==============
r13       ddc_engine          dd08270   +28.0 ps     +9.0 ps      370.7 ps             +41.7 ps
r14       ddc_engine_c4       dd08270   +19.0 ps     +9.1 ps      349.6 ps             -24.9 ps
l9        ddc_engine_c4_lp    dd08270   +15.0 ps     +6.1 ps      420.6 ps (fails)     -497.9 ps
l10       ddc_engine_c4_lp    51b3510   +15.0 ps     +8.2 ps      363.4 ps             -497.9 ps
l11       ddc_engine_c4_lp    2cd7b1d   +15.1 ps     +5.1 ps      360.9 ps             +23.6 ps
========  ==================  ========  ===========  ===========  ===================  ==============

Setup and hold are those of the routed audit (``make audit-final``) in the
functional mode, insertion that of ``make check-clocks`` at SS, and the last
column the placement audit's worst setup at SS with ideal clocks. Global
routing left 34, 17, 52, 39 and 34 tracks of overflow at r13, r14, l9, l10
and l11, and detailed routing ended with no violation at every layout.

l9 met timing but put clk_core 40.6 ps over its ceiling. The four channels'
clk_div4 gates stood at x = 247 um, up to 120 um east of most of their
flip-flops, where the placer had set them among their flip-flops and the
memory clock gates that then hung on their outputs. Once the memory gates
moved to their pins, the gated trees ran out to the channel gates and back,
clk_div4 left the tree builder at 380.8 ps (estimate), 56 ps later than at
r14, and clk_core was padded to follow it. Layout l10 moves every clock gate
other than the memory gates to the centre of its loads before the trees, on
l9's placement: clk_div4 then leaves the tree builder at 330.9 ps, and at SS
clk_core reaches 363.4 ps, clk_div2 390.1 ps and clk_div4 384.0 ps.

l10's sign-off (run s25) failed setup at SS by 8.8 ps on one path, from
u_clkgen.dividers_running to the scan input of dividers_started, which the
layout's own timer read at +17.1 ps without the sign-off's 5% derate. The
net ran from dividers_running through about 590 ps of buffers, out to
x = 164 um, back to the clock generator's corner and out to x = 233 um,
because a buffer that the resizer had added on it joined the corner region
with its driver and was placed in the region. The same net set l10's
placement audit at -497.9 ps. Layout l11 takes every buffer that the
resizer adds out of its unit region and moves it to the centre of the other
pins on its nets before the setup repair at placement and again after it
(78 buffers, flow/place_repair_regions.tcl, the level's own hook). It was
placed anew from the same synthesis: legalization's largest move fell from
192.3 to 20.8 um, and the placement audit reads +23.6 ps. The sign-off
command's timing alone (``--only slack,electrical``) then passed on l11,
with +3.9 ps of setup at SS.

r14's placement audit misses by 24.9 ps on channel 3's phase accumulator
(mix_angle[31] and [30]) with ideal clocks and estimated wires, after the
placement repair's own estimate had closed at +18.1 ps. A second repair
after legalization reached -1.5 ps and the placement improvement step
turned off gave -36.4 ps, so neither was kept. The tree stage's repair
closes the path, r14 meets setup and hold in both modes at every corner,
and the miss stands in signoff/pending as place_wns_c4.

The metal-only ECO build ddc_engine_c4_eco1 is not laid out again. Its net
query found no net of the read-accept path in r14's netlist
(``eco1_query: no net carries read_accept``), because synthesis draws that
logic anew, and a metal-only change of r12's masks cannot carry the repair.
ddc_engine_c4_lp carries engineering change 1 in its RTL in r12's slot.

4 Sign-off
==========

Each level was signed off by the sign-off command's whole run with
``--record`` on its final layout, followed by the own checks and proofs of
``make signoff``. The verdicts are listed below.

=====  ==================  ======  ===================================  ===========  ===========  =========
Run    Level               Layout  Verdict                              Setup, SS    Hold, FF     Power, TT
=====  ==================  ======  ===================================  ===========  ===========  =========
s23    ddc_engine          r13     SIGNOFF PASS, 28 passed              +32.0 ps     +8.7 ps      129.7 mW
s24    ddc_engine_c4       r14     SIGNOFF PASS, 28 passed              +21.8 ps     +9.0 ps      174.8 mW
s25    ddc_engine_c4_lp    l10     slack failed at SS, run stopped      -8.8 ps      .            .
s27    ddc_engine_c4_lp    l11     SIGNOFF PASS, 29 passed              +3.9 ps      +8.0 ps      136.6 mW
=====  ==================  ======  ===================================  ===========  ===========  =========

The first attempt of s25 was killed for memory while three sign-off runs
shared the machine, and was started again. s23 ran at 4 jobs in 85 minutes
and s24 at 4 jobs in 109 minutes, beside each other. In s23 three own checks
failed: the reset alignment and four-state checks still held the divider
stop of the unrepaired RTL, and the pin check compared the pins' placement
status, which the layout tool sets to FIXED. Commits 2171eff and e4ef3a8
mended the checks, which then passed on r13, r14 and l11 (the four-state
and reset checks on every level's RTL). In s24 the hresetn release proof
ran past its 300 s limit on its cover task, which took 231 s in a run of
release 1.3's sources beside it; with 900 s (commit 7673ea5) it passed in
316 s. Every other own check and proof passed at the first attempt. The
routed netlists were proved equal to the RTL in every link: 33 at r13, 41
at r14 and 69 at l11. In s27 the memory clock check failed once, as the
bench flagged clk_div4_out as unknown at the first two edges of the
power-on reset in its four-state run; with the bench mended (commit
04217f8) it passed on the level's RTL. s27 ran at 4 jobs in 99 minutes.

The release run s26, ``make signoff`` with the release bars
(``SIGNOFF_FLAGS=--release``) from a fresh clone of e8d4378 into an empty
build folder beside the lock, rebuilt r13's synthesized netlist
(ba39e615...) and final DEF (9a743c1f...) byte for byte and passed: SIGNOFF
PASS with 29 checks passed, the lock compared and the record 19 of 19, then
all 14 own checks and proofs, in 94.7 minutes on 4 sign-off jobs with at
most 9.9 GB resident. The commits after e8d4378 change neither ddc_engine's
sources nor its flow. No release run was made of ddc_engine_c4 and
ddc_engine_c4_lp: their whole runs s24 and s27 judged the same final files
with ``--record``, not with the release bars.

The lines of s23 and s24 are copied below from their logs.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  crossings    10 of 10 items passed, 506 s
   PASS  bench        16 of 16 items passed, 1677 s
   PASS  equiv        6 of 6 items passed, 1718 s
   PASS  power        4 of 4 items passed, 2070 s
   PASS  electrical   13 of 13 items passed, 2145 s
   PASS  parasitics   3 of 3 items passed, 2150 s
   PASS  slack        45 of 45 items passed, 2155 s
   PASS  corners      11 of 11 items passed, 2158 s
   PASS  routing      5 of 5 items passed, 2293 s
   PASS  macros       11 of 11 items passed, 2342 s
   PASS  coverage     3 of 3 items passed, 2346 s
   PASS  ir           2 of 2 items passed, 3257 s
   PASS  exceptions   3 of 3 items passed, 3616 s
   PASS  constrained  19 of 19 items passed, 3616 s
   PASS  clocks       28 of 28 items passed, 3616 s
   PASS  sdc          23 of 23 items passed, 3617 s
   PASS  rtl          7 of 7 items passed, 3653 s
   PASS  gatesim      24 of 24 items passed, 4188 s
   PASS  drc          3 of 3 items passed, 4913 s
   PASS  mutants      2 of 2 items passed, 5092 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 120 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  size         2 of 2 items passed, 127 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  grid         7 of 7 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  crossings    10 of 10 items passed, 967 s
   PASS  macros       11 of 11 items passed, 1264 s
   PASS  electrical   13 of 13 items passed, 1919 s
   PASS  parasitics   3 of 3 items passed, 1923 s
   PASS  slack        45 of 45 items passed, 1930 s
   PASS  corners      11 of 11 items passed, 1933 s
   PASS  equiv        6 of 6 items passed, 2464 s
   PASS  coverage     3 of 3 items passed, 2488 s
   PASS  power        4 of 4 items passed, 2864 s
   PASS  bench        16 of 16 items passed, 2998 s
   PASS  rtl          7 of 7 items passed, 3379 s
   PASS  ir           2 of 2 items passed, 3828 s
   PASS  exceptions   3 of 3 items passed, 4082 s
   PASS  constrained  19 of 19 items passed, 4083 s
   PASS  clocks       28 of 28 items passed, 4083 s
   PASS  sdc          23 of 23 items passed, 4084 s
   PASS  routing      5 of 5 items passed, 4666 s
   PASS  gatesim      24 of 24 items passed, 5602 s
   PASS  drc          3 of 3 items passed, 6387 s
   PASS  mutants      2 of 2 items passed, 6519 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

5 frame_ready
=============

The gate ahead of the frame output registers' load enable leaves frame_ready
with the setup slacks below at SS, from the integration timing of each
level's views (``make check-integration``), against those of the layouts
before the repair.

================  ======  ===========  ===========  ======  ===========
Level             Layout  Setup, SS    Hold, FF     Before  Setup, SS
================  ======  ===========  ===========  ======  ===========
ddc_engine        r13     +767.9 ps    +74.5 ps     r9      +812.0 ps
ddc_engine_c4     r14     +689.4 ps    +87.0 ps     r12     +778.1 ps
ddc_engine_c4_lp  l11     +659.3 ps    +65.9 ps     l8      +744.4 ps
================  ======  ===========  ===========  ======  ===========
