.. ============================================================================
.. hresetn_release.rst
.. Proof that the hresetn hold exception hides no fault
.. ============================================================================

==========================================
Release of hresetn Seen One Edge Early
==========================================

1 The Exception
===============

The Resets section of the common constraints bounds the paths from both
reset ports into registers to 1 ns, without clock latency, and takes hold
off them, because both resets assert asynchronously. From commit 90d4fe8 its
comment also gives the reason below and names this proof. In ddc_regs the pin
hresetn also reaches registers clocked by hclk without passing the reset
synchronizer, and the bus releases hresetn on an hclk edge. If one of these
paths misses hold, its register sees the pin already high at the release
edge, one edge early. The uses of the pin in rtl/ddc_regs.sv are listed
below.

======  ========================================  ==========================================  ======
Line    Use                                       Registers fed                               Proof
======  ========================================  ==========================================  ======
121     input of the reset synchronizer           u_reset_sync, asynchronous reset            kept
167     ``accept``                                write_pending, write_word, hreadyout_q,     split
                                                  hresp_q, hrdata_q
185     ``write_commit``                          staging banks and their clock gates,        split
                                                  ctrl_q, apply_mask_q, apply_coef_q,
                                                  req_q, hrdata_q
195     reset branch                              hreadyout_q, hresp_q                        split
212     ``ahb_hreadyout``                         none, output forced during reset            kept
213     ``ahb_hresp``                             none, output forced during reset            kept
492     clear                                     hrdata_q                                    split
======  ========================================  ==========================================  ======

The assertion of hresetn is asynchronous and is not proved here. The pin
forces ahb_hreadyout high and ahb_hresp low at once and blocks ``accept`` and
``write_commit`` without a clock edge. Whether a register sees the fall at the
first edge or only at the next, the registers are cleared at the hclk edges
that follow, within the 32 cycles of the shortest reset, so the state at the
end of the reset is the same.

2 Claim
=======

Given that the bus master drives no transfer while hresetn is low, the state
of ddc_regs after the release edge is the same whether the synchronous uses
of the pin see it low or already high at that edge. The hold exception
therefore hides no fault on the release.

3 Design of the Proof
=====================

The check writes a copy of rtl/ddc_regs.sv into its build folder in which the
four split uses in section 1 read a new port, ``hresetn_sync_use``, and the
other three uses keep the pin. The edit fails unless each of its anchors
occurs exactly once and no other use of the pin is left, and it prints the
lines that it splits and keeps. Two copies of the split block are built with
CHANNELS = 3, as ddc_engine instantiates it. In the pin copy the port follows
the pin. In the early copy it is high already in the last cycle of a reset,
as a register with a hold miss on the release edge sees it, and follows the
pin otherwise, so the two copies differ only in that cycle. A second task
gives each split use a port bit of its own, and a free input chooses in
every cycle which of the uses see the release early.

Every flip-flop and every clock-gate latch of each copy is made an output,
55 register cells of Yosys (words of one or more flip-flops) and 38 latches
per copy, and a miter compares them and all
outputs of the two copies at every solver step. Both copies start from the
same state, any state. The synchronizer, reset synchronizer, clock gate and
bypass mux are read from rtl/. The two kit cells behind them, the clock gate
and the AND-OR cell of the bypass mux, are functional models of the check,
since the kit's models are built from primitives that Yosys does not read.
The clock gate model is a latch that is open while the clock is low.

The proof runs on SymbiYosys 0.68 and Yosys 0.69 with ``read_slang``, in
multiclock mode, where hclk changes at every solver step and the gated clocks
come from the latch models. The team's equivalence checker only compares a
netlist with its RTL and cannot state a property between two copies of the
RTL. ddc_regs holds no adder, so no wide sum is involved, and the solver is
z3 4.13.3 in any case. The k-induction has a depth of 12 solver steps, which
is six hclk cycles.

4 Assumptions
=============

===============  ==============================================================
Item             Assumption
===============  ==============================================================
start            both copies in the same state, hresetn low
clock            hclk toggles at every solver step
inputs           change only on a rising hclk edge, otherwise free
hresetn          changes only on a rising hclk edge and is low for at least 32
                 hclk edges, the release edge included, before each release; it
                 may fall again and be released again under the same rules
bus in reset     while hresetn is low, ahb_hsel and ahb_htrans[1] are never high
                 in the same cycle, so the master drives IDLE or BUSY or does
                 not select the engine
modes            scan_mode and scan_en low
===============  ==============================================================

The bus rule is the protocol's. The reset section of the AMBA 3 AHB-Lite
Protocol Specification requires every master to drive HTRANS to IDLE while
HRESETn is low, and the assumption is weaker, since it also admits BUSY and
an unselected slave. The Sighnaghi-DDC Engine Interface states the rule in
its section 2.1, beside the statements that no transfer is accepted while
hresetn is low and that a transfer in the first cycle after the release is
served normally.

5 Results
=========

Commands, from the project folder::

    make check-hresetn-release
    make check-hresetn-release-bad
    checks/proofs/hresetn_release/run_proof.sh pdr PASS

Each task runs on one thread with a time-out of 300 s, and a task that ends
in a time-out, an error or an unknown status fails. Times are wall clock,
and the pdr task ran beside the others.

============  =====================================  ======================  ======
Task          Property                               Result                  Time
============  =====================================  ======================  ======
prove         copies equal, all uses early           PASS, k-induction       6 s
partial       copies equal, any uses early           PASS, k-induction       5 s
pdr           copies equal, all uses early           PASS, abc pdr           178 s
reach         write in the first cycle after a       PASS, reached at step   39 s
              release lands in stage_freq            67
bad           as prove, transfer allowed in the      FAIL at step 63, as     31 s
              last reset cycle                       required
============  =====================================  ======================  ======

The result lines of the tasks::

    prove:   engine_0 (smtbmc z3) returned pass for basecase
             engine_0 (smtbmc z3) returned pass for induction
             successful proof by k-induction.
    partial: successful proof by k-induction.
    pdr:     engine_0 (abc pdr) returned PASS
    reach:   reached cover statement ... at release_env.sv:166.9-166.99 step 67
             release edge at step 63, 69 steps in the trace
             copies equal in every step

The reach trace shows that the assumptions leave room for a release and a
write right after it. The release edge is at step 63, after 32 hclk edges
with the pin low, and the write to FREQ of channel 0 in the first cycle after
the release is in stage_freq at step 67. The copies are equal in every step
of it.

6 Bad Twins
===========

``make check-hresetn-release-bad`` passes only if both twins fail as expected.
The first is the proof with the bus rule lifted in the last reset cycle. Its
counterexample starts from the reset and holds a write to 0x130, CTRL of
channel 1, in that cycle. The early copy accepts it at the release edge, the
pin copy does not::

    bad: FAIL in 31 s
    last reset cycle: hresetn 0, hresetn_next 1, early_choice 15, ahb_hsel 1,
        ahb_htrans 2, ahb_hready 1, ahb_hwrite 1, ahb_haddr 0x130
    copies differ at step 63 in 4 signals: u_regs.channel_bank<1>.write_channel,
        u_regs.write_commit, u_regs.write_pending, u_regs.write_word

The target fails unless the counterexample holds a transfer in the last reset
cycle. Running this twin again gave the same counterexample. The second twin
is a copy of ddc_regs with one more factor in ``write_commit``, which the
copy split refuses::

    FAIL split_reset_uses: anchor 'write_commit' found 0 times in ..., expected once

The third twin is a copy whose busy term also takes hresetn directly, a use
that the split neither splits nor keeps, and the split refuses it::

    FAIL split_reset_uses: hresetn has a use that is neither split nor kept

A twin in which the early copy's ``accept`` ignores the pin would not fail.
Under the bus rule ``accept`` is low during the reset with or without its
hresetn term.

7 Not Proved
============

* The asynchronous assertion of hresetn. The model changes the pin on hclk
  edges only, and section 1 gives the reason that covers the assertion.
* The kit's clock gate and AND-OR cell. Their functional models stand in for
  them, and the netlist is not part of the proof. That synthesis and the
  layout keep the RTL's function is shown in the record Equivalence of the
  Routed Netlist.
* Scan shift, where the reset synchronizer is bypassed and scan_en opens
  every clock gate.
* A mix of early and late values inside the logic of one use. The partial
  task covers any mix across the four uses.
* A master that breaks the bus rule, which the first bad twin shows to be
  needed.
* The logic that ddc_regs drives. It is outside the proof, but it sees the
  same outputs from both copies.
