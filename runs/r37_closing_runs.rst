.. ============================================================================
.. r37_closing_runs.rst    Grade and releases from clean checkouts
.. ============================================================================

R37 Grade and releases from clean checkouts
===========================================

Two clean clones of commit a3b4057, the grade top's new clock tree steps of
run R36, each with an empty build folder, ran side by side from 03:49 UTC
on the development machine with 8 threads each:

1. ``make signoff-1100 SIGNOFF_FLAGS="-j 8"``, then ``signoff run
   --release`` on ``psb_slice_1100`` and on ``kiskadee_psb_1100``, then
   ``make handoff HANDOFF_RELEASE=2.0``.
2. ``make signoff SIGNOFF_FLAGS="-j 8"``, which builds and signs off
   releases 1.0 and 1.1 and runs their own checks.

A first start of both at commit 9f5cf45 was stopped after 77 minutes, when
the trials of run R36 gave the tree steps, and is not counted here. The
first clone's drop-in check failed on its reference, which commit f1b8d76
mends, and a third clean clone, of that commit, ran ``make signoff-1100``
again from 05:26. Three sign-off runs then shared the machine, and the
kernel stopped the release 1.1 sign-off of the second clone for want of
memory. ``make signoff-eco`` was run again in that clone once the grade's
``--release`` runs had ended.

1 The grade
-----------

::

    make signoff-1100 rc=2 after 6235 s
    signoff --release (slice) rc=0 after 1142 s
    signoff --release (top) rc=0 after 3256 s
    make handoff 2.0 rc=0 after 1665 s

``make signoff-1100`` gave SIGNOFF PASS on ``psb_slice_1100`` (29 checks)
and ``kiskadee_psb_1100`` (30 checks), whose ``record`` checks compared
every main figure with run R33's rows and passed, and ``signoff run
--release`` gave SIGNOFF PASS on both again. The grade slice's DEF and GDS
are byte for byte those of runs R32 to R34, and the grade top's DEF is that
of trial E in run R36::

    f028cf635d8e1133d28424760abb46fa  grade_1100/psb_slice/final.def
    ab48fe7d4bb0c8e98847921fde2fa4cb  grade_1100/psb_slice/final.gds
    3d98176cf3dad63ffff44cc68d5e02b7  grade_1100/kiskadee_psb/final.def
    3e48c2e1e20000ddbafc9a5e4458bba6  grade_1100/kiskadee_psb/final.gds

The top's sign-off figures that moved from run R33 are listed below. The
worst setup path is an update input, ``upd_data[819]`` to
``u_spine.g_row[3].main_data[51]``, and the worst hold at FF is on the
NoC side, from the fill FIFO's flit register to a macro's write data.

============================  ==============  ==============
figure, ``kiskadee_psb_1100``  run R33         run R37
============================  ==============  ==============
setup slack at SS             +17.6 ps        +13.0 ps
hold slack at FF              +11.9 ps        +12.4 ps
power at the virus load       216.7 mW        216.6 mW
static drop, VDD and VSS      1.564%, 1.893%  1.563%, 1.892%
wire length                   933,459 um      933,307 um
============================  ==============  ==============

Every own check of the grade passed but the drop-in check:

=============================  ===============================================
check                          result
=============================  ===============================================
shift through every chain      slice 4 chains, 3,541 flops; top 16 chains,
                               22,999 flops
four-state reset check         pass on the patched RTL and both final
                               netlists
flat timing, func              +39.0 ps setup at SS, +12.9 ps hold at FF,
                               both inside a slice
flat timing, shift             pass at SS and FF
slice clock tree               skew 17.7 ps, latency 235.9 ps at SS
top clock trees                ``clk`` skew 25.6 ps and latency 542.4 ps at
                               SS, 19.5 ps at TT, 22.7 ps at FF; ``noc_clk``
                               15.1 ps
channels                       5.562 um (limit 12 um)
placed instances               147,785 (+13.7%, tolerance 15%)
SLVT                           4.8% of 135,674 cells (top 2.9%, slice 6.1%)
slice fed at the M7 vias       0.269% VDD, 0.263% VSS (limit 0.3%)
slice and top drop together    1.833% VDD, 2.155% VSS (limit 2.4%)
bench at four lanes, 0.909 ns  12 of 12 runs
drop-in against release 1.1    FAIL: no reference (below)
drop-in cases                  release 1.1 against itself and the 9 ps case
                               pass, and all nine bad cases fail as they must
=============================  ===============================================

The drop-in check's reference, release 1.1's abstract and views, is built
by the check itself. In one make from an empty folder, the release top was
synthesized before the release slice had its timing view, around a black
box, and release 1.1's ECO stopped on its scan chain (``the SI pin of
u_spine.fill_near_data[186]$_DFF_P_ is not fed from
u_slot_manager.u_fill_parser.state[0]$_DFFE_PP_``). The cases' own make,
which came later, found the slice's view and built the release 1.1 top
with R31's checksums, so the cases ran on the right reference. Run in the
same clone on that reference, the drop-in check gave::

    pins alike in layers, shapes, direction and use   2108 of 2108   pass
    clk   SS  min  rise    0.0   486.9   482.3   +4.6  pass
    clk   SS  min  fall  160.0   522.7   510.0  +12.7  FAIL
    clk   SS  max  rise    0.0   550.7   550.0   +0.7  pass
    clk   TT  min  fall  160.0   391.0   380.6  +10.4  FAIL
    dropin: FAIL, 2 misses

Every other ``clk`` and ``noc_clk`` figure lies within 10 ps. Commit
f1b8d76 builds the release slice's views in a make of their own before the
reference, as ``make signoff`` does. The third clone's ``make
signoff-1100`` at that commit exited 2 after 7,076 s with SIGNOFF PASS on
both grade levels, every ``record`` check passing, and every own check and
failing case passing but the drop-in check, which built its reference in
order and gave the same two misses (+12.7 ps at SS and +10.4 ps at TT on
the falling edge). Its grade slice and top, and its release 1.0 top and
release 1.1 top built for the reference, have the checksums above and
R31's.

``make handoff HANDOFF_RELEASE=2.0`` then wrote build/handoff-2.0 with 38
files from the first clone's build. All twelve constraint files by mode and
corner give sign-off's slack within 1 ps, the top's views read back at SS
and FF at the grade's period meet every port budget, and the hand-off's
failing cases failed as they must.

2 Releases 1.0 and 1.1
----------------------

``make signoff`` gave SIGNOFF PASS on ``psb_slice`` (29 checks) and
``kiskadee_psb`` (30 checks), each ``record`` check comparing with R24's
rows, and ``own checks: all passed`` on release 1.0. Its release 1.1 step
stopped when the kernel ended the ``kiskadee_psb_eco`` sign-off for want of
memory (11.6 GB resident, with the two grade clones' sign-off runs beside
it), so make exited 2 after 9,403 s. The slice, top and ECO top DEF and
GDS have the checksums of run R31's build::

    f09161a8971047126ac045ec79345cdb  psb_slice/final.def
    d57d5e16cbafc7f72217d467713b26bf  psb_slice/final.gds
    56d6b5d38dd6410a1fd4efef990bf840  kiskadee_psb/final.def
    167da384d4cabb42912b685fc24ada8f  kiskadee_psb/final.gds
    4de70f2848347f1935a937520b48caec  kiskadee_psb_eco/final.def
    8c707d6ddf03c4ea92d16d09167b36b1  kiskadee_psb_eco/final.gds

``make signoff-eco`` was then run again in the same clone, alone but for
the grade's hand-off and the third clone's own checks, and exited 0 after
3,271 s: SIGNOFF PASS on ``kiskadee_psb_eco`` (32 checks, its ``record``
check comparing with R29's rows), release 1.1's drop maps, and ``eco own
checks: all passed``. Its layout stages found their inputs unchanged and
rebuilt nothing. Releases 1.0 and 1.1 are therefore signed off again at
commit a3b4057, in two steps of one clone rather than in one ``make
signoff``.

3 Synchronizers on the new layout
---------------------------------

The grade's stage-to-stage slack of each synchronizer was read again from
the first clone's sign-off timing at SS, with ``make mtbf-layout-1100
MTBF_SLACK_1100=.../signoff/kiskadee_psb_1100/timing/func/SS/sta.tsv`` in
the development checkout at commit f1b8d76, on run R35's fits. The least
slack into ``clk`` moved from 0.546 to 0.542 ns (``noc_rst_n`` into the
core domain) and its mean time between failures from 1.41e7 to 1.06e7
years. The least of the others is the drain FIFO's read pointer, 2.23e10
years (2.75e10 in run R35).

4 Not done
----------

The grade's falling-edge insertion stays open in signoff/pending. The
``record`` rows of runs/signoff.csv are still run R33's for the grade top,
since every figure of R37 lies within their 2%. ``make model`` was not run.
