.. ============================================================================
.. r39_closing_runs.rst    Release 2.1 closing run and release rebuilds
.. ============================================================================

R39 Release 2.1 closing run and release rebuilds
================================================

Two clean checkouts were made. The first, of commit b5b7a94, rebuilt the
layouts of releases 1.0, 1.1 and 2.0 at 4 threads. The second, of commit
e039d6e, ran ``make signoff-1100-spare`` at 8 threads. Its top stopped
three times before it was routed, and each stop gave a commit, which the
same clone then took with ``git pull``, so that make rebuilt the top from
its first stage (its settings had changed) and kept the slice, whose
inputs had not. The clone's final commit is 4337f70; the later commits of
the session change documents, the run records and the sign-off records
only. Release 2.1 is not signed off: the top misses the grade's drop goal,
and four of release 2.1's own checks miss.

1 Releases 1.0, 1.1 and 2.0
---------------------------

``make views final-slice gds-slice views-slice``, ``make final-top
gds-top``, ``make eco-top gds-eco``, ``make grade-sources final-slice-1100
gds-slice-1100 views-slice-1100`` and ``make final-top-1100 gds-top-1100``
rebuilt every layout in 1,244 s, each with the checksums of runs R31
(releases 1.0 and 1.1) and R37 (release 2.0)::

    f09161a8971047126ac045ec79345cdb  psb_slice/final.def
    d57d5e16cbafc7f72217d467713b26bf  psb_slice/final.gds
    56d6b5d38dd6410a1fd4efef990bf840  kiskadee_psb/final.def
    167da384d4cabb42912b685fc24ada8f  kiskadee_psb/final.gds
    4de70f2848347f1935a937520b48caec  kiskadee_psb_eco/final.def
    8c707d6ddf03c4ea92d16d09167b36b1  kiskadee_psb_eco/final.gds
    f028cf635d8e1133d28424760abb46fa  grade_1100/psb_slice/final.def
    ab48fe7d4bb0c8e98847921fde2fa4cb  grade_1100/psb_slice/final.gds
    3d98176cf3dad63ffff44cc68d5e02b7  grade_1100/kiskadee_psb/final.def
    3e48c2e1e20000ddbafc9a5e4458bba6  grade_1100/kiskadee_psb/final.gds

The commits after b5b7a94 change release 2.0's make rules only where
release 2.1 names them, and no file that a release stage reads.

2 Release 2.1
-------------

The first ``make signoff-1100-spare`` built the slice and stopped when
its sign-off failed the ``record`` check, which had no row for the new
name (all 28 other checks passed). The slice was then signed off with
``--record`` and the top built, recorded, checked and signed off with the
release bars as listed below. Two builds of the top stopped before it was
routed:

* The scan stitch stopped on a hop of 174 um from the last flop of chain 1
  to its pin, with three ``clk`` spare flops among the flops nearest the
  scan pins. Clusters within 70 um of the FIFOs' macros now take
  ``noc_clk`` (commit 6c91876).
* Route stopped at -24.9 ps on ``u_slice3/rst_n``: the free area of the
  lower west leg, blocked down to the south edge, had pushed the ``clk``
  port's buffer and root mux away from the pin, and the whole tree came
  30 ps later at the tree stage (design review K5). The area now starts
  10.8 um above the edge (commit 075f8bb).
* The scan stitch stopped again on a hop of 173 um: the four flops that
  close chain 1 were all first stages of the drain FIFO's read
  synchronizers (design review K6). Five flops now close each chain
  (commit 4337f70).

The steps that followed, each in the clone:

=====================================================================  =====================================================================
step                                                                   result
=====================================================================  =====================================================================
``signoff run signoff/psb_slice_1100_spare.toml --record``             SIGNOFF PASS, 28 checks, in about 1,260 s
``make final-top-1100-spare gds-top-1100-spare views-top-1100-spare``  built in 598 s, 68 clusters, longest scan hop 141.0 um
``signoff run signoff/kiskadee_psb_1100_spare.toml --record``          SIGNOFF FAIL on goals (``ir_drop_pct``), 28 passed, 2,505 s
``make ir-feed-slice-1100-spare ir-maps-1100-spare``                   the slice fed at the top's M7 vias, and the drop maps
``make -k grade-own-checks-spare``                                     four checks missed, listed in section 4
``signoff run signoff/psb_slice_1100_spare.toml --release``            SIGNOFF PASS, 29 checks
``signoff run signoff/kiskadee_psb_1100_spare.toml --release``         SIGNOFF FAIL on goals (``ir_drop_pct``), 29 passed, 2,796 s
``make handoff HANDOFF_RELEASE=2.1``                                   stopped: the top's report is not a PASS, as it must
=====================================================================  =====================================================================

The top's sign-off gives::

    FAIL  goals        3 of 4 items passed, 0 s
            fail ir_drop_pct: 2.0024 (at most 1.9)
    figures: ... power_mw=216.74 period_ns=0.909 setup_slack_ns=0.026281 hold_slack_ns=0.012619 ...
    SIGNOFF FAIL kiskadee_psb_1100_spare (not signed off): 28 passed; failed: goals

and the drop-in check::

    clk       SS     min  rise      5.0     474.5     483.8    -9.3  pass
    clk       SS     min  fall     80.0     490.0     499.3    -9.3  pass
    clk       SS     max  fall     10.0     575.9     591.7   -15.8  FAIL
    noc_clk   SS     min  rise      0.0     231.2     214.4   +16.8  FAIL
    dropin: FAIL, 5 misses


The checksums of release 2.1's layouts in this run::

    092d9377b7c213fc8ababdd49bd27371  grade_1100_spare/psb_slice/final.def
    14071557d008a5d282179daf9830c063  grade_1100_spare/psb_slice/final.gds
    9d02c906abe561906b6a788877053098  grade_1100_spare/kiskadee_psb/final.def
    564ca50fe8efaaa23983d3c9c1bdaa23  grade_1100_spare/kiskadee_psb/final.gds

3 Figures
---------

The table compares release 2.1 with release 2.0 (run R37).

=======================================  =================  ====================  ====================
figure                                   limit or goal      2.0, run R37          2.1, run R39
=======================================  =================  ====================  ====================
spare clusters, slice and top            none               none                  8 (104 cells), 68
                                                                                  (884 cells)
placed instances, whole design           149,500 (+15%)     147,785 (+13.7%)      150,248 (+15.6%)
setup at SS, slice and top               >= 0               +43.1, +13.0 ps       +30.2, +26.3 ps
hold at FF, slice and top                +10 ps             +12.4, +12.4 ps       +12.0, +12.6 ps
flat timing, setup SS and hold FF        >= 0, +10 ps       +39.0, +12.9 ps       +24.6, +12.4 ps
drop, slice, VDD and VSS                 0.3%               0.25%, 0.24%          0.21%, 0.22%
drop, top, VDD and VSS                   2.1%, goal 1.9%    1.56%, 1.89%          1.55%, 2.00%
drop together, VDD and VSS               2.4%               1.83%, 2.16%          1.77%, 2.24%
SLVT share, whole design                 25%                4.8%                  3.2%
top ``clk`` skew, latency at SS          30, 550 ps         25.6, 542.4 ps        21.3, 523.3 ps
slice's earliest register, SS rise and   3 ps of 1.0's      +6.9, +14.4 ps (R38)  -1.6, -1.6 ps
fall, after its tree stage
same at TT                               3 ps of 1.0's      +7.7, +10.2 ps (R38)  +1.3, +0.8 ps
views' ``clk`` insertion against 1.1     10 ps              rise within 10, min   min -9.3 and -9.3,
                                                            fall +12.7 (SS)       max fall -15.8 (SS)
views' ``noc_clk`` insertion             10 ps              within 10             +11.7 to +16.8 (SS)
slack reach, worst group                 10 um              none                  11.2 um
power at the virus load, top             none               216.6 mW              216.7 mW
=======================================  =================  ====================  ====================

The top's ends under 100 ps of setup at SS number 2,057 of 21,724 (3 of
them on slice pins). Their nearest complete cluster lies within 10 um for
446 and between 10 and 30 um for the other 1,611, as
``scripts/handoff_spares.py`` read from the top's sign-off of this run.

The layout pictures with the clusters marked are runs/r39_top_1100_spare.png
(red: clusters of the area rule, yellow: of the slack rule) and
runs/r39_slice_1100_spare.png, drawn by ``scripts/spare_overlay.py`` (``make
spare-pictures-1100-spare``) on
the layout pictures of the final DEFs.


4 What failed or went unchecked
-------------------------------

Every other own check of release 2.1 passed: the shift simulation through
every chain of both levels, the four-state reset check of both, flat
timing, the slice's final checks, the bump and feed-point lists, the
drop of both levels together, the bench at four lanes, the drop-in's
cases, the spare check on the slice and its three failing cases, and the
slice's tree check and its two failing cases. These missed, and stand in
signoff/pending with their causes:

* the top's sign-off, on the grade's drop goal: 2.002% on VSS against
  1.9%, at the fill FIFO's macro 2 clock buffers;
* the instance count, 150,248 against 149,500, of which 1,300 are spares
  and 1,816 more hold cells in the four slices than in release 2.0;
* the top's spare check, on the slack reach of three groups (11.2, 10.4
  and 10.4 um against 10 um);
* the drop-in, on ``clk``'s latest falling edge at SS (-15.8 ps) and on
  ``noc_clk`` at SS (+11.7 to +16.8 ps);
* the top's views before routing, which read ``clk`` 20 to 51 ps early,
  since the routed balance's delay cells come later, and ``noc_clk`` 11 to
  17 ps late at SS.

No IR repair, lead or ``noc_clk`` area was tried against these in the
session's time. The hand-off of release 2.1 stops on the top's sign-off,
which is not a PASS, as it must; its two spare files were written by
their script from the same inputs for the figures above. ``make model``
was not run.

