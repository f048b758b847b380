.. ============================================================================
.. r25_release.rst    Release 1.0: release bars on both levels
.. ============================================================================

R25 Release 1.0
===============

Release 1.0 is commit f1db49a. It differs from commit c6159cb, which the
closing run R24 built and signed off from a clean checkout, only in
documents, run records, the recorded sign-off figures (runs/signoff.csv,
written by R24's ``--record``) and signoff/pending, which now lists
nothing. The checkout of run R24 was brought forward to f1db49a, and each
level was run once more in whole with ``signoff run --release -j 8`` and an
output folder of its own, on the layouts and views that R24 had built. The
release bars leave out the slice's extra bench, and the ``record`` check
compares the run's figures with those that R24 recorded. The slice ran
from 08:26 to 08:34.

1 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS psb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 465 s
         93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
         95 % (at least 70), 19 of 20 caught (5 others proved equivalent)

The top's release run (08:34 to 09:05):

.. code-block:: text

   SIGNOFF PASS kiskadee_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 980 s
   figures: ... power_mw=199.14 period_ns=1 setup_slack_ns=0.082126 hold_slack_ns=0.004014 ...

The top's ``levels`` check passed on the slice's whole run of R24.

At the release the slice's own bench leaves two mutants of its BIST
controller alive (7 and 23), which the slice bench in the top's testbench
catches when it counts as an extra bench (run R24: 30 of 30 and 20 of 20).
The top's two survivors are those of run R24.

2 Own checks
------------

The own checks were not run again for the release, since they read only
the layouts, netlists and scripts of run R24, which the release commit did
not change. Their results are those of run R24: all passed.
