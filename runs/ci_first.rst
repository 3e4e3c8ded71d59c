.. ============================================================================
.. ci_first.rst
.. First CI run, placed netlist equivalence
.. ============================================================================

==================================
First CI Run
==================================

1 Run
=====

``make ci`` was run once in a fresh clone of commit d9d3744 with an empty
build folder, an empty HOME and NUM_CORES=8, as the CI entry point calls it.
Every tool ran on 8 threads. The steps and their times are listed below.

==================  =======  ========  ==============================================
Step                Verdict  Time      Result
==================  =======  ========  ==============================================
ci-bench            pass     32 s      SIGNOFF PARTIAL, lock not applicable, design
                                       and bench passed
ci-model            pass     1 s       model self-checks passed
ci-flow             pass     69 s      synthesis, floorplan, placement, audit in
                                       both modes passed
ci-early            pass     184 s     SIGNOFF PARTIAL, placement, exceptions,
                                       constrained and sdc passed
ci-check            pass     1 s       CHECK PASS
ci-equivalence      FAIL     1,252 s   no answer, the relation search ran out
Total                        1,539 s
==================  =======  ========  ==============================================

The whole run took 25.6 minutes. It ended with the line ``5 passed, 1
failed``, and make failed after it.
The placement of the clone gave the same slacks as p12 to 0.1 ps (clk_core
12.0 ps, clk_div2 128.6 ps, clk_div4 172.0 ps, bounds 21.2 ps), so the flow
repeats on 8 threads.

2 Equivalence
=============

The placed, stitched netlist was checked against the RTL with the settings
of the Sighnaghi-DDC Flow Tools, section 5, in several attempts before this run. None
came to a proof or to a difference. The attempts are compared below; their
log lines are kept in tools/log_excerpts.rst.

=================================================  ========  ==========================
Settings                                           Budget    Result
=================================================  ========  ==========================
x of the reference as don't care, no reset         1,500 s   no relation between the
                                                             registers found
the same, both resets named for 8 ticks            1,200 s   no relation found
the same, both resets named for 40 ticks           900 s     no relation found
settled mode, x as don't care                      900 s     no relation found
x free, both resets for 40 ticks                   900 s     25 points open
x free, resets for 40 ticks, unreset registers     1,500 s   25 points open
free after reset
the same, in this CI run                           1,800 s   26 points open, search
                                                             ended at 1,250 s
synthesized netlist, x as don't care, resets 40    600 s     755 SRAM address pins
                                                             undecided
=================================================  ========  ==========================

With the x of the reference free and both resets named, the checker paired the
registers and left 25 points open, all in u_regs: ``write_word`` and
``hrdata_q``. In the CI run the 26 open points lay in other u_regs registers,
``channel_bank[2].ampl_q`` and ``coef_bank[4].coef_q`` among them, so the open
set moves with the search rather than with one cone. The logic in front of
``u_regs.write_word[9]`` was traced by hand in the synthesized and the placed
netlist. It differs only by input buffers, inverter pairs that the setup
repair inserted and a swap of two AND inputs, so no fault was found there; the
checker reported no trace that parts the designs either. The x that the
reference gives for reads past the end of the channel arrays cannot reach the
outputs, because ``is_channel`` admits only channels below CHANNELS.

The floorplan stage removes 129 cells that drive nothing, among them the low
twelve bits of ``mix_angle`` in each phase accumulator, which the mixer
CORDIC does not read. The reference keeps them, unread.

3 Not Checked
=============

The equivalence of the placed netlist was open at this run. It stood in
signoff/pending as placed_equivalence, and the CI run printed the step as a
listed miss. Crossings and glitches between the clocks are never checked by
the equivalence step, and hold is not judged before the clock tree.

4 Run From the CI Entry Point
=============================

``.ci/run`` was run with CI=true in a fresh clone of commit 804a723, with an
empty build folder and an empty HOME. The bench step now includes the mutant
check, and the equivalence step's miss stands in the pending list. The steps
are listed below.

==================  =======  ========  ==============================================
Step                Verdict  Time      Result
==================  =======  ========  ==============================================
ci-bench            pass     222 s     design, bench and mutants passed
ci-model            pass     0 s       model self-checks passed
ci-flow             pass     60 s      synthesis, floorplan, placement, audit
ci-early            pass     151 s     SIGNOFF PARTIAL
ci-check            pass     1 s       floorplan and scan check passed
ci-equivalence      miss     1,243 s   no answer (exit 2), listed as
                                       placed_equivalence
==================  =======  ========  ==============================================

The run ended with ``1 listed misses`` and ``5 passed, 0 failed``, exit 0,
after about 28 minutes. The clone had no copy of the locked files beside it,
so its lock check was not applicable; in the working copy the lock check
passes.

