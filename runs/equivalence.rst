.. ============================================================================
.. equivalence.rst
.. Equivalence of the routed netlist against the RTL
.. ============================================================================

=======================================
Equivalence of the Routed Netlist
=======================================

1 Design of the Check
=====================

``make equivalence`` proves the routed netlist equal to the RTL in links.
Synthesis is run again in the check's folder, with the same script and
inputs, so that it also writes its netlist with the kept units apart. Each
unit of that netlist is proved against the RTL of its module, and its top
level against the RTL with the units as boxes. The hierarchical netlist is
then proved equal to the flat one of the same run, and the flat one, without
scan outputs, to the routed netlist. Every link runs on 4 threads from any
power-up of the candidate, with scan_en and scan_mode held low and no reset
assumed. The routed netlist is written from build/ddc_engine/final/ without
taps, fillers and decaps, and the scan outputs are taken off a copy of it.
From run r7 on, synthesis keeps the pre-added pairs and the full sum of each
half-band filter as nets (section 7).
The check only reads that DEF, fails at once when it is missing, and passes
only if every link passes.

=====================  =======================================  =========================================
Link                   Reference                                Netlist
=====================  =======================================  =========================================
unit (30)              RTL of the module with its parameters    the unit in the hierarchical netlist
top                    RTL with the 35 units as boxes           top level of the hierarchical netlist
hierarchy              hierarchical netlist                     flat netlist of the same synthesis run
routed                 flat netlist without scan outputs        routed netlist without scan outputs
=====================  =======================================  =========================================

The framer is proved with the unknown values of its RTL taken as free
choices. While idle it loads the record fields of the channel that its grant
points at into the header registers, also past CHANNELS - 1, where the RTL
leaves the value open, and it loads them again before a header leaves. With
those values held to agree, no relation between the registers was found
after 26 s; taken as free choices, the framer passes in 1 s.

2 Why the Whole-Design Proof Stayed Open
========================================

The proof of the placed netlist ended with 25 open points in u_regs. The
same job on the synthesized netlist, before any layout step, also ended
without an answer, after 1,490 s on 4 threads, so the layout is not the
cause. The synthesized netlist proves against the routed one register by
register in 5 s, although the timing repair rebuilt 5,210 cones at
placement, 1,062 at the clock tree and 10 at global routing.

The 40 reset ticks of the job had no effect. With two clocks the checker
counted no tick of either clock during the reset and applied the resets at
once only, as its report states, so none of the synchronously reset
registers was cleared. Counting a tick of both clocks in each of the 40
rounds did not help. The routed netlist then ended after 1,108 s with 28
open points, all in u_regs again: ``hrdata_q``, ``hreadyout_q`` and data
bits of the staging banks. Each of them depends on ``write_word``, which has
no reset.

No difference was found. u_regs alone proves against its RTL in 1 s, from
any power-up and with all its inputs free, and so does u_regs together with
the configuration transfer on three clocks. At full size the search for a
relation between the 15,940 reference registers and the netlist's did not
converge. A register-by-register proof of the RTL was refused, since 12
reference registers have no partner. These are bit 0 of the residual angle
after CORDIC stages 13 and 14, which only later low bits read; synthesis
removed them as unread.

3 Runs
======

Times are wall clock on 4 threads, except for the first run, which had 8.

=====================================  ============  ========  ==============================
Run                                    Result        Time      Compare points
=====================================  ============  ========  ==============================
placed netlist, whole design           no answer     1,070 s   none decided
synthesized netlist, whole design      no answer     1,490 s   none decided
routed netlist, whole design, a tick   no answer     1,108 s   28 open in u_regs
of both clocks in each reset round
synthesized against routed, register   equivalent    5 s       33,892
by register
=====================================  ============  ========  ==============================

The check was run on two routed designs. The snapshot is
build/ddc_engine/eq_snapshot/ddc_engine.final.def, copied from
build/ddc_engine/final/ at commit 58914e6 and checked against the RTL of
that commit. Its runs were made while the check was built: the half-band
rows come from jobs with the committed settings on each unit alone, the
other rows from the check itself. The final design is
build/ddc_engine/final/ddc_engine.final.def as it stood at commit a4903e2,
routed from the RTL of commit 72469d6 (DEF sha256 4a7d0208...ba6a398bb24d),
and was checked by ``make equivalence`` as committed. The links are listed
below.

=====================================  ==============  ====================  ====================
Link                                   Compare points  Snapshot, 58914e6     Final, a4903e2
=====================================  ==============  ====================  ====================
24 units other than the half-band      up to 1,029     pass, 0 to 3 s each   pass, 0 to 3 s each
filters
half-band, TAPS = 11, ``u_hb1`` of     48 each         pass, 4 to 6 s each   pass in 3 and 4 s
channels 0 to 2                                                              for channels 2 and 1,
                                                                             open after 291 s for
                                                                             channel 0
half-band, TAPS = 15, ``u_hb2`` of     64 each         open after 300 s      open after 293 s
channels 0 to 2                                        each                  each
top                                    4,894           pass, 1 s             pass, 1 s
hierarchy                              33,910          pass, 2 s             pass, 1 s
routed                                 33,892          pass, 26 s            pass, 23 s
=====================================  ==============  ====================  ====================

On the final design the check took 1,246 s and ended with exit 2, so make
failed. Of its 33 links 29 passed and the 4 half-band links above gave no
answer. The largest link took 3.2 GB. The snapshot was not run through the
committed check as a whole.

4 Check on a Bad Input
======================

A copy of the final DEF had the inputs A1 and B1 of ``u_regs._5313_``
swapped, the AO32 cell in front of ``u_regs.write_word[9]``. The check was
run on it with

::

    make equivalence \
        EQUIVALENCE_DEF=build/ddc_engine/eq_bad/ddc_engine.final.bad.def \
        EQUIVALENCE_DIR=build/ddc_engine/eq_bad/check

The routed link found a difference after 38 s, with a trace of 9 frames
that parts the designs at ``ahb_hrdata[10]``, among its 33,892 compare
points, and the check ended with exit 1 after 1,261 s; make failed. The
other links gave what they give on the unchanged design: 28 passed and the
4 half-band links gave no answer. On the unchanged DEF the routed link
passes in 23 s.

The check was repeated on the routed layout of run r7 at commit 1e9dbc2,
with a copy of its final DEF whose inputs A1 and B1 of ``u_regs._3676_``
(an AO32 cell of the register file) were swapped::

    make equivalence \
        EQUIVALENCE_DEF=build/eq_bad_r7/ddc_engine.final.bad.def \
        EQUIVALENCE_DIR=build/eq_bad_r7/check

The 32 links before the routed one passed, the routed link ended
NOT-EQUIVALENT (exit 1) after 46 s, with 15,751 compare points apart, and
make failed after 152 s. On the unchanged DEF the same check proved all 33
links in 131 s, the routed link in 28 s.

5 Open on the Earlier Designs
=============================

On the snapshot and on the design of commit a4903e2 the half-band filters
are not proved within the budget of 300 s a unit, and which copies stay open
moves with the netlist. Section 7 closes these links on the design of run
r7. On both designs the three
TAPS = 15 copies (``channel[0..2].u_channel.u_hb2``) stayed open with 33 of
their 64 points undecided. On the final design the channel 0 copy of
TAPS = 11 stayed open as well, with 25 of its 48 points undecided. The open
points are the filter sums, cones of 4,000 to 7,800 gates over about 300
inputs and registers. The inner stages of a synthesis of ddc_halfband alone,
given to the checker as guides, decided the channel 2 copy of TAPS = 15 in
17 s on the snapshot, but neither the channel 1 copy nor the TAPS = 11
copies within 300 s, so the check gives no guides.

6 Further Runs on the Half-Band Links
=====================================

The runs below were made on the final design of section 3 (DEF of commit
a4903e2, RTL of commit 72469d6), in the folder of its committed check, and
read its inputs: the RTL references, the hierarchical and flat netlists of
the check's own synthesis and its inner stages. None of them is part of
``make equivalence``. Times are wall clock; each job had its own threads.

==========================================  ===========  ========  ==========================================
Run                                         Threads      Budget    Result
==========================================  ===========  ========  ==========================================
the four open links with twelve times       3 each       3,600 s   no answer; 25, 33, 32 and 32 points open
the budget
the four open links, guided by the inner    3 each       600 s     u_hb2 of channel 2 equivalent in 16 s;
stages of a synthesis of ddc_halfband                              the other three no answer
alone at its clock (clk_div2 for
TAPS = 11, clk_div4 for TAPS = 15)
the three left, guided by nine such         4 each       300 s     no answer
syntheses (periods of 714, 1,428 and
2,857 ps, three draws each)
whole design: the flat netlist against      3            3,000 s   no answer, 444 points open; led by the
the whole RTL, guided by the inner stages                          stages alone, 9 points stayed open: bits
of the same synthesis run                                          30 to 32 of the sums of the three
                                                                   TAPS = 15 filters
the same with more threads and budget       6            7,200 s   no answer, 362 points open; the stages
                                                                   alone left 12 open: the same 9 and the
                                                                   top three bits of one TAPS = 11 sum
top level with the six half-band copies     6            900 s     no answer, 174 points open, with the
as logic and the other units as boxes,                             stages or without; the checker reads no
with and without the stages                                        stage where a unit is a box
whole design against the word-level         6            1,200 s   no answer at once: a difference at
reference that synthesis writes with the                           u_framer.header_changed rests on a value
netlist's flip-flops, registers paired                             that the RTL leaves open (a read past the
                                                                   end), and this reference admits no
                                                                   don't-care values
the same on a second synthesis that fixes   8            1,200 s   stopped by hand after about 10 minutes,
the values which the RTL leaves open (a                            no result
netlist other than the routed one)
the same kind of reference, on a            4            300 s     no answer, 33 points open
synthesis of ddc_halfband alone
(TAPS = 15)
a synthesis of ddc_halfband alone in the    4            300 s     no answer, 33 points open
mode that leaves out the rewrites hardest
to prove (TAPS = 15), without guides
syntheses of ddc_halfband alone against     3 or 4       150 to    TAPS = 11 at 1,428 ps equivalent in 8 s;
the RTL, each guided by its own stages                   300 s     TAPS = 15 equivalent in 18 s in one of
                                                                   five draws, no answer in four
u_hb2 of channel 1, guided by the stages    4 each       300 s     no answer, 33 points open
of a synthesis that read the copy's own
netlist back and built it anew, alone and
beside those of ddc_halfband alone
open tools: Yosys reads the RTL, the kit's  1            600 s     undecided by ABC's &cec; ABC's
Liberty gives the cells, the 506                                   arithmetic checker &acec stopped on an
registers of the TAPS = 11 copy of                                 internal assertion
channel 0 are cut by name, and ABC
compares the two logic networks
==========================================  ===========  ========  ==========================================

The cut for ABC paired each flip-flop of the netlist with the register bit
of its name, element 0 of an unpacked array in the top bits; with a first
guess of the reverse order ABC found the two unequal at once, with a
counterexample. The script was a trial in the build folder and is not kept.

Each open point is one bit of a filter sum, a cone of 4,000 to 8,000 gates
over about 300 registers: the pre-added pairs of the delay line, shifted by
the canonical signed digits of the weights and summed in one tree of full
adders. Synthesis builds that tree anew in each copy, and the checker proved
a copy only where guides led to a tree close to it. Led by the stages of its
own synthesis run, the whole-design job left 9 or 12 points of its
stage-by-stage search open, all of them top bits of filter sums; that is no
proof of the other points, and twice the threads and budget did not shrink
the set. No run decided the links of u_hb1 in channel 0 and of u_hb2 in
channels 0 and 1, so the routed netlist stays unproved there, and the check
keeps its budget of 300 s a unit.

7 Kept Half-Band Sums
=====================

Each open point of sections 5 and 6 was a bit of a filter sum, and
synthesis built the pre-added pairs and the shift-add tree of a copy as one
tree. tools/synth.tcl now keeps the words ``pair_sum`` and ``total`` of each
half-band filter as nets, 777 nets in the six copies, so that a copy is
built as pre-adders, a tree over the kept pairs and the kept sum. The RTL is
unchanged (commit 72469d6). The trials below were run in a scratch folder,
each link without guides, and led to that setting.

Syntheses of ddc_halfband alone, at 1,428 ps for TAPS = 11 and 2,857 ps for
TAPS = 15, each proved against the RTL of its module with 3 or 4 threads and
a budget of 150 to 300 s:

=============================  =======================  =========================
Nets kept                      TAPS = 15                TAPS = 11
=============================  =======================  =========================
none                           no answer, 2 draws of 2  no answer, 3 draws of 3
``pair_sum``                   equivalent in 3 to 4 s,  no answer, 7 draws of 7
                               3 draws of 3             (1,428, 2,000 and
                                                        2,857 ps, three seeds,
                                                        with and without the
                                                        provable mode)
``total``                      not run                  no answer, 2 draws of 2
``pair_sum`` and ``total``     equivalent in 4 s,       equivalent in 8 and
                               1 draw of 1              11 s, 2 draws of 2
=============================  =======================  =========================

Guided by its own inner stages, the first TAPS = 15 draw with ``pair_sum``
kept took 195 s instead of 3 s, so the check keeps its links unguided.

Whole-design syntheses with both words kept, the six half-band links on 2
threads each, with a budget of 300 to 400 s:

==================================  ==========================================
Synthesis                           Half-band links
==================================  ==========================================
seed 0, without operator choices    5 of 6 equivalent in 3 to 14 s; u_hb1 of
                                    channel 0 no answer in 300 s, and none in a
                                    run of 1,500 s stopped by hand after
                                    1,200 s
seeds 1 and 2, without choices      6 of 6 equivalent in 4 to 34 s, each
seed 0 with the choices of run r6   6 of 6 equivalent in 8 to 12 s
(tools/synth_choices.txt)
==================================  ==========================================

The seed stays at 0. Without the operator choices of run r6 the kept sums
drew the cells of the other units anew, and after routing the CIC
integrators of channel 2 missed setup by 41.0 ps at the slow corner (their
adder chain took 706 ps where run r6's took 639 ps), which neither a repair
of the routed database nor a higher price of period in the repairs mended.
With the choices, 181 of 217 operators are built as in run r6, and the routed
layout of run r7 meets setup by 7.6 ps at the layout audit
(runs/route.rst).

``make equivalence`` on the final design of run r7 (DEF sha256
452d587a...41d0eb3b, flow of commit 22c1b6b) ended with exit 0 after 139 s:
all 33 links equivalent, each on 4 threads.

=====================================  ==============  ==================
Link                                   Compare points  Result
=====================================  ==============  ==================
24 units other than the half-band      up to 1,029     equivalent, 0 to
filters                                                1 s each
half-band, TAPS = 11, ``u_hb1`` of     48 each         equivalent, 9, 9
channels 2, 1 and 0                                    and 13 s
half-band, TAPS = 15, ``u_hb2`` of     64 each         equivalent, 13, 13
channels 2, 1 and 0                                    and 10 s
top                                    4,894           equivalent, 1 s
hierarchy                              33,910          equivalent, 2 s
routed                                 33,892          equivalent, 27 s
=====================================  ==============  ==================

Every link's verdict names what it assumes: registers free with every
power-up of the candidate acting as some power-up of the RTL, scan_en and
scan_mode held at 0, and ``control_rule: off``. Crossings between the clocks
and glitches on clocks and resets are therefore not checked by any link, and
the framer's reads past CHANNELS - 1 count as don't cares (section 1). The
check on a bad input of section 4 was run on the design of commit a4903e2
and repeated on run r7.

8 Half-Band Links of the Restructured Loops
===========================================

The split CIC integrators and the pipelined tone adder (Sighnaghi-DDC Engine
Specification, section 10) changed the RTL, and synthesis no longer replays
the operator choices of run r6, so every draw builds the half-band trees
anew. ``make equivalence`` was run on four draws of the same RTL (commit
01ff5ab with the reviewed units), each synthesized with the half-band sums
kept and routed by the flow of its trial (Routing and Sign-off Runs, section
6). Every unit other than the half-band filters, the top, the hierarchy and
the routed link proved in every draw; the half-band links gave the results
below, each with 4 threads and the budget of 300 s a unit.

======================================  ===================================================
Draw                                    Half-band links
======================================  ===================================================
seed 0 (run r8, trial x19)              5 of 6 equivalent in 3 to 20 s; the third TAPS = 11
                                        copy (ddc_halfband__820de9c9_v2) no answer, 25 of
                                        its 48 points open, and none in a run of 2,400 s
seed 0, provable mode (trial x20)       5 of 6; the second TAPS = 11 copy no answer
seed 1 (trial x21)                      5 of 6; the third TAPS = 11 copy no answer
seed 2 (trial x22)                      6 of 6 equivalent in 3 to 16 s
======================================  ===================================================

Each open point is a bit of a TAPS = 11 filter sum, a cone of 7,000 to 8,300
gates over about 290 registers, as in section 6: the kept pairs and sums fix
the ends of the shift-add tree, but the tree between them is drawn anew and
the checker decides some trees and not others. Synthesis takes seed 2
(Sighnaghi-DDC Flow Tools, section 3), so the proof of the released netlist
rests on a draw that the checker decides, and an RTL change may need another
seed.
