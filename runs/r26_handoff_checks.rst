.. ============================================================================
.. r26_handoff_checks.rst    Hand-off constraints and view read-back
.. ============================================================================

R26 Hand-off constraints and view read-back
===========================================

``make handoff`` was run with the new constraint writing, its check and the
read-back of the top's views, on a copy of run R24's build (commit c6159cb's
layouts) with 3 threads. It rebuilt no layout stage and wrote 38 files. The
figures are given in full in the Kiskadee-PSB Integration Notes, sections
1.1 and 1.2. This record gives the cause of each change and the lines that
decided it.

1 Constraints by mode and corner
--------------------------------

Both levels' committed SDCs source the sign-off command's SDC procedures by
their install path, so they cannot be read on another machine. Each level's
constraints for each mode and corner are now written from the signed-off
DEF, with every port reference resolved to a number. Read alone in a fresh
session with the hand-off netlist and parasitics, every file gave sign-off's
worst setup and hold slack within 0.002 ps, against a bar of 1 ps.

Two first attempts missed the bar. The flow's own extraction read the
slice's func setup at SS as 27.054 ps against sign-off's 34.969 ps, so the
hand-off now carries sign-off's extraction of each level. The router's timer
missed sign-off's slack by 2.7 ps on the slice's layout and resolved the
port references 1.6 to 1.8 ps apart, so the hand-off's timing sessions run
in OpenROAD. The kit's clock gates pass no edge while SE is held 1 unless
their clock arcs lose the enable condition, which left the slice's shift
hold at 40.1 ps against 31.4 ps; the sessions read copies of the sequential
views without it.

==========================  ===============  ===============
figure                      written file     sign-off
==========================  ===============  ===============
slice func SS setup, ps     34.969           34.969
slice func FF hold, ps      10.793           10.793
top func SS setup, ps       82.126           82.126
top func FF hold, ps        4.014            4.014
top shift SS setup, ps      4371.718         4371.719
==========================  ===============  ===============

The check failed, as it must, on a slice file with the max input delay of
``mbist_start`` raised by 60 ps (23.837 ps of setup).

2 Top views read back
---------------------

The top's abstract and its SS and FF timing views were read as a black box
in a minimal die and timed against the requirements' port budgets. Every
port met its budget. The views give more slack than the top's own timing at
every port group, most at the update inputs (+59 to +74 ps of setup at SS),
close to the gap between the views' clock insertion (485.7 ps early,
553.4 ps late, ``clk`` at SS) and the reference register's arrivals in the
top (480.9 and 559.6 ps). The smaller differences at the outputs were not
analysed. The check failed, as it must, on a view cut short ahead of
``upd_valid`` and on one whose ``upd_valid`` had lost its setup arc.

3 Not checked
-------------

The TT view was not read back, nor the reset pins, which have no budget.
The LEF was checked only for loading and linking. Both levels' timing views
are still written from the flow's extraction.
