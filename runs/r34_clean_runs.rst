.. ============================================================================
.. r34_clean_runs.rst    Grade and releases from clean checkouts
.. ============================================================================

R34 Grade and releases from clean checkouts
===========================================

Two clean clones of commit bec528c, each with an empty build folder, ran
side by side from 22:31 UTC on the development machine, with 8 threads
each (about 19 on 15 cores, and at most 33 GB of memory in use):

1. ``make signoff-1100 SIGNOFF_FLAGS="-j 8"``, then ``signoff run
   --release`` on ``psb_slice_1100`` and on ``kiskadee_psb_1100``, then
   ``make handoff HANDOFF_RELEASE=2.0``.
2. ``make signoff SIGNOFF_FLAGS="-j 8"``, which builds and signs off
   releases 1.0 and 1.1 and runs their own checks.

1 The grade
-----------

::

    make signoff-1100 rc=2 after 5791 s
    signoff --release (slice) rc=0 after 698 s
    signoff --release (top) rc=0 after 2964 s
    make handoff 2.0 rc=0 after 1536 s

``make signoff-1100`` gave SIGNOFF PASS on ``psb_slice_1100`` (29 checks)
and ``kiskadee_psb_1100`` (30 checks), whose ``record`` checks compared
every main figure with the rows of run R33 and passed, and the grade's own
checks ended as in R33 but for one: the drop-in check and its cases found
no release 1.1 views in the grade's build, since ``make signoff-1100`` did
not build release 1.1, and failed on unread files. Commit 01ef93f makes
make build those views for the check. Run against the views that the
second clone built, in the same clean clone, the drop-in check gave R33's
two misses and nothing else (2,108 of 2,108 pins alike; ``clk`` min fall
+15.0 ps at SS and +12.2 ps at TT), and its cases all ended as they must.
The other misses are R33's: the top's ``clk`` skew 32.0 ps and latency
551.0 ps at SS, so make exited 2. ``signoff run --release`` then gave
SIGNOFF PASS on both grade levels (29 and 30 checks).

The grade's slice and top DEF and GDS have the checksums of the working
build's, from which runs R32 and R33 signed off. ``make handoff
HANDOFF_RELEASE=2.0`` then wrote build/handoff-2.0 with 38 files: all
twelve constraint files by mode and corner give sign-off's slack within
1 ps, the top's views read back at SS and FF at the grade's period meet
every port budget, and the hand-off's failing cases failed as they must.

2 Releases 1.0 and 1.1
----------------------

``make signoff`` gave SIGNOFF PASS on ``psb_slice`` (29 checks),
``kiskadee_psb`` (30 checks) and ``kiskadee_psb_eco`` (32 checks), each
``record`` check comparing with R24's and R29's rows, and ``own checks: all
passed`` on release 1.0 and ``eco own checks: all passed`` on release 1.1,
with exit 0 after 10,171 s. The slice, top and ECO top DEF and
GDS have the checksums of run R31's build:

::

    f09161a8971047126ac045ec79345cdb  psb_slice/final.def
    d57d5e16cbafc7f72217d467713b26bf  psb_slice/final.gds
    56d6b5d38dd6410a1fd4efef990bf840  kiskadee_psb/final.def
    167da384d4cabb42912b685fc24ada8f  kiskadee_psb/final.gds
    4de70f2848347f1935a937520b48caec  kiskadee_psb_eco/final.def
    8c707d6ddf03c4ea92d16d09167b36b1  kiskadee_psb_eco/final.gds
