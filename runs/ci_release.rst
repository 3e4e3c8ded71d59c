.. ============================================================================
.. ci_release.rst
.. CI release runs from fresh clones
.. ============================================================================

==========================
Release Runs of CI
==========================

1 Runs
======

``.ci/run`` was run from a fresh clone of the repository, with an empty
build folder, an empty HOME and NUM_CORES = 8, before each hand-off. The
runs are listed below.

========  ======  ======  ======  ======  ===============================================
Commit    Passed  Failed  Listed  Time    Note
========  ======  ======  ======  ======  ===============================================
3eb84b5   8       0       0       25 min  the flow wrote run r7's final DEF byte for byte
6f42cbd   8       0       0       12 min  the same final DEF (sha256 452d587a...41d0eb3b);
                                          the equivalence step proved all 33 links
ca774a5   8       0       0       13 min  the same final DEF; the sign-off command on 8
                                          cores; all 33 links proved
1e53d45   8       0       0       14 min  release 1.0 with its records: the flow wrote run
                                          r9's final DEF byte for byte (sha256
                                          2e313aac...79f4345a); all 33 links proved
129d72e   16      0       0       36 min  release 1.1, both levels: the flow wrote r9's
                                          final DEF and r12's (e188aba2...) byte for
                                          byte; all 33 and all 41 links proved
b91e106   22      0       0       55 min  release 1.2, both levels and the ECO build: the
                                          flow wrote the final DEFs of r9, r12 and e2
                                          (8c66a5a0...) byte for byte; all 33, 41 and 77
                                          links proved
a79b119   31      0       0       89 min  after release 1.3, every level with
                                          ddc_engine_c4_lp: the flow wrote the final
                                          DEFs of r9, r12, e2 and l8 (f6379ba3...)
                                          byte for byte; build folder 19.2 GB at the
                                          end
========  ======  ======  ======  ======  ===============================================

The step lines of the runs at commits 6f42cbd and ca774a5 were:

.. code-block:: text

   6f42cbd                        ca774a5
   pass  ci-bench           220 s  pass  ci-bench           291 s
   pass  ci-model             1 s  pass  ci-model             0 s
   pass  ci-flow            174 s  pass  ci-flow            181 s
   pass  ci-early           139 s  pass  ci-early           158 s
   pass  ci-check             0 s  pass  ci-check             1 s
   pass  ci-clocks           21 s  pass  ci-clocks           22 s
   pass  ci-own              21 s  pass  ci-own              20 s
   pass  ci-equivalence     124 s  pass  ci-equivalence     131 s
   0 listed misses                0 listed misses
   8 passed, 0 failed             8 passed, 0 failed

The step lines of the run at commit 129d72e, release 1.1, were:

.. code-block:: text

   pass  ddc_engine/ci-bench              358 s
   pass  ddc_engine/ci-model                1 s
   pass  ddc_engine/ci-flow               179 s
   pass  ddc_engine/ci-early              191 s
   pass  ddc_engine/ci-check                1 s
   pass  ddc_engine/ci-clocks              25 s
   pass  ddc_engine/ci-own                 27 s
   pass  ddc_engine/ci-equivalence        130 s
   pass  ddc_engine_c4/ci-bench           516 s
   pass  ddc_engine_c4/ci-model             1 s
   pass  ddc_engine_c4/ci-flow            215 s
   pass  ddc_engine_c4/ci-early           273 s
   pass  ddc_engine_c4/ci-check             1 s
   pass  ddc_engine_c4/ci-clocks           32 s
   pass  ddc_engine_c4/ci-own              53 s
   pass  ddc_engine_c4/ci-equivalence     170 s
   0 listed misses
   16 passed, 0 failed

That run stood beside the lock, which its sign-off steps compared; it ran
beside the release run s17, so its times are longer than on an idle machine.

The step lines of the run at commit b91e106, release 1.2, were:

.. code-block:: text

   pass  ddc_engine/ci-bench              321 s
   pass  ddc_engine/ci-model                1 s
   pass  ddc_engine/ci-flow               187 s
   pass  ddc_engine/ci-early              175 s
   pass  ddc_engine/ci-check                1 s
   pass  ddc_engine/ci-clocks              25 s
   pass  ddc_engine/ci-own                 21 s
   pass  ddc_engine/ci-equivalence        133 s
   pass  ddc_engine_c4/ci-bench           533 s
   pass  ddc_engine_c4/ci-model             1 s
   pass  ddc_engine_c4/ci-flow            231 s
   pass  ddc_engine_c4/ci-early           291 s
   pass  ddc_engine_c4/ci-check             2 s
   pass  ddc_engine_c4/ci-clocks           40 s
   pass  ddc_engine_c4/ci-own              57 s
   pass  ddc_engine_c4/ci-equivalence     194 s
   pass  ddc_engine_c4_eco1/ci-source       1 s
   pass  ddc_engine_c4_eco1/ci-bench      538 s
   pass  ddc_engine_c4_eco1/ci-flow        95 s
   pass  ddc_engine_c4_eco1/ci-clocks      39 s
   pass  ddc_engine_c4_eco1/ci-own        113 s
   pass  ddc_engine_c4_eco1/ci-equivalence   273 s
   0 listed misses
   22 passed, 0 failed

It also stood beside the lock and ran beside the release run s19, with the
CI budget of 180 minutes.

The CI run of commit 73a9542, the records of release 1.3, failed after
2,593 s: from the ECO build's mutants on, its steps stopped with no space
left on the device, and every step of ddc_engine_c4_lp failed unrun. This
machine's disk had 11 GB free afterwards; the build cache of earlier
trials was then cut from about 100 GB to 36 GB, and CI
prints the free space and the build folder's size before each level since
commit a79b119.

The step lines of the run at commit a79b119 were:

.. code-block:: text

   disk: 85054 MB free before ddc_engine, build folder 1 MB
   pass  ddc_engine/ci-bench              355 s
   pass  ddc_engine/ci-model                1 s
   pass  ddc_engine/ci-flow               236 s
   pass  ddc_engine/ci-early              213 s
   pass  ddc_engine/ci-check                1 s
   pass  ddc_engine/ci-clocks              33 s
   pass  ddc_engine/ci-own                 29 s
   pass  ddc_engine/ci-equivalence        165 s
   disk: 80777 MB free before ddc_engine_c4, build folder 4278 MB
   pass  ddc_engine_c4/ci-bench           590 s
   pass  ddc_engine_c4/ci-model             1 s
   pass  ddc_engine_c4/ci-flow            264 s
   pass  ddc_engine_c4/ci-early           320 s
   pass  ddc_engine_c4/ci-check             1 s
   pass  ddc_engine_c4/ci-clocks           31 s
   pass  ddc_engine_c4/ci-own              51 s
   pass  ddc_engine_c4/ci-equivalence     196 s
   disk: 75187 MB free before ddc_engine_c4_eco1, build folder 9868 MB
   pass  ddc_engine_c4_eco1/ci-source       1 s
   pass  ddc_engine_c4_eco1/ci-bench      567 s
   pass  ddc_engine_c4_eco1/ci-flow       138 s
   pass  ddc_engine_c4_eco1/ci-clocks      43 s
   pass  ddc_engine_c4_eco1/ci-own        134 s
   pass  ddc_engine_c4_eco1/ci-equivalence   274 s
   disk: 72049 MB free before ddc_engine_c4_lp, build folder 13006 MB
   pass  ddc_engine_c4_lp/ci-source         1 s
   pass  ddc_engine_c4_lp/ci-bench        589 s
   pass  ddc_engine_c4_lp/ci-model          1 s
   pass  ddc_engine_c4_lp/ci-flow         405 s
   pass  ddc_engine_c4_lp/ci-early        323 s
   pass  ddc_engine_c4_lp/ci-check          3 s
   pass  ddc_engine_c4_lp/ci-clocks        38 s
   pass  ddc_engine_c4_lp/ci-own           51 s
   pass  ddc_engine_c4_lp/ci-equivalence   267 s
   disk: 65866 MB free at the end, build folder 19189 MB
   0 listed misses
   31 passed, 0 failed

The clone stood beside the lock, and its sign-off steps compared it (lock 3
of 3 at ddc_engine_c4_lp). The run took 88.7 minutes of wall clock on an
otherwise idle machine, within the CI budget of 180 minutes, and at most
3.8 GB of memory in one process. The own checks of ddc_engine_c4_lp
included the memory clock check and its tied-open mutant, both passing.

2 Not Checked
=============

In the runs up to commit 1e53d45 the clone stood in a folder of its own,
where the sign-off command found no lock to compare, so its lock check read
N/A in those runs. The lock check
passed in the whole sign-off runs s6 and s7 of the project's checkout. The
run at commit 3eb84b5 left no step lines in this record, only its counts.
