.. ============================================================================
.. r30_release_1_1.rst    Release 1.1: release bars and hand-off
.. ============================================================================

R30 Release 1.1
===============

Release 1.1 is commit 1817116. The checkout of run R29 was brought forward
to it, which changed none of the layouts, and the ECO configuration was run
once more in whole with ``signoff run --release -j 8`` and an output folder
of its own, from 14:05 to 14:41 UTC (2,133 s). The bench was that of commit
b135c96, with the signed-zero sweep. ``make handoff HANDOFF_RELEASE=1.1
HANDOFF_RUN=R30`` ran beside it with 4 threads.

1 Verdict
---------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1338 s
         note: survivor 21 (all): ...psb_drain_fifo.sv:118: the value after 'core_link_up <= 1'b0;' stuck at 1
         note: survivor 95 (control): ...psb_slot_manager.sv:264: 'head == tail' stuck at 1
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 188 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=199.21 period_ns=1 setup_slack_ns=0.081743 hold_slack_ns=0.010387 ...
   SIGNOFF PASS kiskadee_psb_eco: 32 passed; not applicable: antenna, rebuilt

The adder's signed-zero mutant that survived the draw of run R29 is caught
now, and the two survivors are those of release 1.0 (29 of 30 and 19 of
20). Every figure equals run R29's, and the record check compared them with
the row that R29 recorded. The top's ``levels`` check passed on the slice's
whole run of R29.

2 Hand-off
----------

The hand-off of release 1.1 wrote 38 files into ``build/handoff-1.1``, with
the slice of release 1.0 and the ECO's top. The manifest names commit
1817116 and run R30. The DEF and GDS of the top have the same checksums as
those that the sign-off runs read. Each of the top's written constraint
files gave the sign-off report's slack exactly, in both modes at every
corner, and the three failing cases failed as they must.

==========  ======  ===============  ===============
mode        corner  setup, ps        hold, ps
==========  ======  ===============  ===============
func        SS      81.743           31.769
func        FF      269.156          10.387
shift       SS      4371.233         31.769
shift       FF      5208.117         10.387
==========  ======  ===============  ===============

The top's views, read back in the minimal die, met every port budget. As
for release 1.0 (run R26), they give more slack than the top's own timing:
at SS, +60 to +75 ps of setup at the update inputs and +10 to +21 ps at the
drain outputs.

3 Not checked
-------------

The release run read the layouts of run R29 and rebuilt nothing. The IR
maps of release 1.1 were not drawn.
