.. ============================================================================
.. r31_both_releases.rst    One clean run of releases 1.0 and 1.1
.. ============================================================================

R31 One clean run of both releases
==================================

One clean clone of commit 43e10c3 was made with an empty build folder, and
the five steps below ran in it one after the other with 8 threads, from
15:33 UTC. Nothing was edited or brought forward in the clone between them.

=====  ===============================================================  ======  ========
step   command                                                          exit    time, s
=====  ===============================================================  ======  ========
1      ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"``                  0       4,912
2      ``make signoff-eco THREADS=8 SIGNOFF_FLAGS="-j 8"``              0       3,273
3      ``signoff run signoff/kiskadee_psb_eco.toml --release -j 8``     0       2,393
4      ``make handoff HANDOFF_RELEASE=1.0 HANDOFF_RUN=R31``             0       1,319
5      ``make handoff HANDOFF_RELEASE=1.1 HANDOFF_RUN=R31``             0       1,306
=====  ===============================================================  ======  ========

Since commit 2cdd9b6, ``make signoff`` runs step 2 itself after the own
checks of release 1.0, and ``make signoff-eco`` also draws the ECO's drop
maps. R31 ran at the commit before, so the maps were drawn after step 3
with ``make ir-maps-eco`` from commit 2cdd9b6 on the same build folder.
The whole run took 13,203 s and ended at 19:13 UTC.

1 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS psb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kiskadee_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: all passed
   SIGNOFF PASS kiskadee_psb_eco: 32 passed; not applicable: antenna, rebuilt
   eco own checks: all passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kiskadee_psb_eco: 32 passed; not applicable: antenna, rebuilt

The last two lines are those of step 3. Its ``record`` check compared the
figures with the row that run R29 recorded for the ECO configuration, and
the ``record`` checks of step 1 compared both levels with the rows of R24.
Every failing case of the own checks failed as it must, on release 1.0 and
on the ECO layout. The mutants that survive are those of runs R24 and R30:
the drain FIFO's ``core_link_up`` reset value and the slot manager's
``head == tail``, which the other two terms of ``buffer_empty`` imply.

2 Figures
---------

Every figure equals that of runs R24 (release 1.0) and R29 (release 1.1),
and the DEF, GDS and FF timing view of the slice, the top and the ECO top
have the same checksums as those of R29's build.

=============================  ===============  ===============
figure                         release 1.0      release 1.1
=============================  ===============  ===============
setup slack at SS              +82.1 ps         +81.7 ps
hold slack at FF               +4.0 ps          +10.4 ps
flat setup, SS                 +24.8 ps         +24.8 ps
flat hold, FF                  +4.9 ps          +13.1 ps
power under the virus          199.14 mW        199.21 mW
top drop, VDD and VSS          1.578%, 1.834%   1.578%, 1.836%
clk skew and latency at SS     23.5, 536.3 ps   24.7, 537.4 ps
timed endpoints                43,298           43,326
=============================  ===============  ===============

3 Drop maps of release 1.1
--------------------------

The maps runs/r31_top_eco_ir_VDD.png and runs/r31_top_eco_ir_VSS.png are
drawn from step 2's ir run on the scale of release 1.0's maps (2.5% at the
top, limit 2.0%). Their worst points, 1.578% at (48.14, 319.95) and 1.836%
at (71.93, 291.06), lie where release 1.0's do (run R24), with the VSS drop
0.002 points higher.

4 Hand-off
----------

Each release's hand-off folder holds 38 files, and each manifest names
commit 43e10c3 and run R31. In both, the twelve written constraint files
read alone gave the sign-off slack of their level, mode and corner
("all 12 SDCs give sign-off's slack within 1 ps"), the top's views loaded
in the minimal die and timed every budgeted port at SS and FF, and the
three failing cases failed as they must. The top's DEF and GDS in
``handoff-1.1`` have the checksums of the files that step 2's sign-off
read. The constraint check of release 1.1's top:

.. code-block:: text

   level        mode   corner check      slack_ps   signoff_ps   diff_ps  result
   kiskadee_psb func   SS     setup        81.743       81.743    +0.000  match
   kiskadee_psb func   FF     hold         10.387       10.387    +0.000  match
   kiskadee_psb shift  FF     hold         10.387       10.387    +0.000  match

5 Not checked
-------------

``make model`` was not run; its last runs are those of run R27. The top's
views were read back at SS and FF only.
