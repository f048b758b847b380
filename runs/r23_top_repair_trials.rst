.. ============================================================================
.. r23_top_repair_trials.rst    Top slew, hold padding and skew trials
.. ============================================================================

R23 Top repair trials
=====================

These trials were run stage by stage in scratch folders, each from a saved
database of the R21 build (commit ddc81de), with 4 threads each and the
scripts as noted. The trials E2 to E7 are named in the order in which they
were made; E1 is the slew sizing alone on R21's global routes.

The scripts of each trial, as later committed:

=====  =====================================================================
trial  scripts
=====  =====================================================================
E1     route stage of commit c88e243
E2     commit 540ad03, hold margin 5 ps in a scratch copy of the settings
E3     commit 540ad03, the first placement keeping none of its repair
E4     commit c88e243, with the hold option on the global routes as well
E5     E4's scripts and a skew reserve of 12 ps in a scratch copy
E6     commit c88e243 (the hold option behind the tree only, commit 9197ec5)
E7     commit 2fbe28f
=====  =====================================================================

E2 to E7 started from R21's placement (``9_dplace``), E1 from its global
routes, E3 from its scan swap stage, and E5 and E6 from the tree or global
routes of E4. None of them is a sign-off run. The closing run (R24)
rebuilds everything from the committed scripts that came out of them.

1 Slew of the scan enable tree
------------------------------

Sign-off found four pins over the 0.32 ns slew limit at SS in R21, all on
one net: a repair buffer (``load_slew50783``, BUFx3) that drives four of the
scan enable tree's upper buffers over 202 um. The flow's own routed timing
did not see it, because the case analysis holds ``scan_en`` constant and
the timer then gives its net 228 ps. With the case analysis removed the
flow's extraction gives 363 ps, sign-off's 345 ps. Repair on the global
routes had kept 30% in hand on the same net.

The route stage's ECO now frees ``scan_mode`` and ``scan_en``, reads the
worst slew checks on the extracted wires, and sizes up the driver of every
load above 85% of its limit to the smallest buffer or inverter of its kind
that brings all its loads under that share. Sizing the BUFx3 was measured
first on the R21 layout.

=====================  ==================  =================
driver                 worst load, SS ps   limit 320 ps
=====================  ==================  =================
BUFx3 (R21)            362.8               over
BUFx4                  324.5               over
BUFx6f                 286.2               met
BUFx12f                255.9               met, 85% share
=====================  ==================  =================

On R21's global routes the stage sized that one driver to BUFx12f and
reported no routed load over the limit. Setup and hold at the route stage
were unchanged (+83.8 ps SS, +9.4 ps FF). On the layout of trial E6 below
it sized two drivers, and ``signoff run --only slack,electrical`` passed
both groups: no slew, capacitance or fanout item failed in either mode at
any corner, with setup +76.7 ps and hold +5.1 ps. Its only failure was the
pending row for the slew, which then had nothing under it.

2 Hold cells
------------

R21 placed 150,284 instances, 15.6% over the plan's 130,000. Of the top's
61,000 own instances, 13,837 are hold cells: 9,207 from repair behind the
tree and 4,561 from repair on the global routes. The logs show why the
count hardly follows the margin: on the global routes the repair found 2
ends under the margin and added 4,427 cells, because by default it also
keeps slack in hand at ends that already meet the margin.

=====  ===================================================  =============  ===================  ============
trial  change from R21's scripts                            top instances  routed hold, FF ps   skew SS ps
                                                            after groute
=====  ===================================================  =============  ===================  ============
R21    none                                                 67,856         +9.5                 30.8
E2     hold margin 5 ps instead of 10                       67,733         not routed           not run
E3     first placement keeps none of its repair buffers     66,869         not routed           not run
E4     hold repair pads only missing ends, tree and groute  61,062         -1.6 (41 ends)       37.3
E5     E4 and a skew reserve of 12 ps instead of 8          61,062         -5.7 (6 ends)        48.7
E6     hold repair pads only missing ends, tree only        65,255         +5.2                 34.4
=====  ===================================================  =============  ===================  ============

E6 was kept. It removes about 2,600 instances and keeps the default
padding on the global routes, which protects the routed hold. E4 removes
6,800 but leaves routed ends under 0 at FF, which would need a hold ECO on
the routed database. That was not written.

3 Skew and latency
------------------

The skew of ``clk`` at SS moved between 30.8 and 48.7 ps across trials E4
to E6, with the earliest pin on a drain FIFO macro's ``wclk`` or a BIST
result register, and the latest on ``u_slice2/clk`` or the far fill stage.
A larger reserve in the routed balance (E5) lifted the early groups and the
latest register with them, so the skew grew.

The balance read each slice's insertion from the first entry of its view's
tables, at an ideal edge, while the clock check reads it at the slew of the
slice's clock pin. In E6 the routed balance put ``u_slice2`` at 512.6 ps
and the check at 523.7 ps. Trial E7 ran the scripts of E6 with the balance
reading the views at the pins' slew, from R21's placement.

=====  =========  ===========  ================  ===================  =============
trial  skew SS    latency SS   skew TT, FF       routed hold, FF ps   top instances
                                                                      after groute
=====  =========  ===========  ================  ===================  =============
E6     34.4       523.7        27.4, 26.1        +5.2                 65,255
E7     23.5       536.3        24.4, 25.6        +4.9                 63,767
=====  =========  ===========  ================  ===================  =============

On E7's layout the slices' pins see 18 to 21 ps of slew at SS, where the
views add 217 to 218 ps of mean insertion against 212 ps at an ideal edge,
and the trunk reaches the pins at 295 to 314 ps. The latency target of
530 ps had been derived from a trunk arrival of 282 ps and the insertion at
an ideal edge. Derived again from these figures, the slices' registers
stand at 521 ps on average and the target is 550 ps. E7 was kept, and the
closing run R24 rebuilds it from the committed scripts.
