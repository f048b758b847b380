.. ============================================================================
.. r32_grade_first_build.rst    1.1 GHz grade, first build and sign-off
.. ============================================================================

R32 1.1 GHz grade, first build and sign-off
===========================================

Both levels of the 1.1 GHz grade were built from synthesis at 0.909 ns on
release 1.1's RTL, and each was signed off once, on the development
machine with 8 threads: the slice at commit 6258571 and the top at commit
4d1b2c6 (the hold stage). Both runs had no row in runs/signoff.csv yet, so
each failed its ``record`` check, and the top also failed ``levels``,
which needs the slice's run to pass. Every other check passed. Trials that
were not kept ran in build folders of their own.

1 Bench at 0.909 ns
-------------------

The locked bench with release 1.1's patches failed four of its twelve
runs at 0.909 ns, each at the first reset of a phase::

    +test=resets +seed=1 ...  FAIL  BENCH FAIL resets at 683.410 ns, phase drain
                                    credits after rst_n and noc_rst_n together:
                                    upd_ready high while rst_n is low

The bench's clock, ``forever #(period_ns / 2.0)``, rounds the 454.5 ps half
period to 455 ps at every edge under a 1 ps precision, so it runs at
0.910 ns and drifts from the edge times that the bench assumes when it
places reset edges 20 ps clear of clock edges. At 683.410 ns the drift is
751 ps and the reset fell on clock edge 1,502. The grade's clock patch puts
every edge on the picosecond nearest its ideal time. With it and the
workload patch (194 updates a tile) all twelve runs pass at 0.909 ns, and
every run at 1.0 ns prints what release 1.1's bench prints. Design review
G1, G6, W1 and C1 give the cases and both patches' reviews.

2 Slice
-------

Synthesis at 0.909 ns gave 14,647 cells (release 1.0: 14,446 at 1.0 ns)
at 9.5% SLVT, with the clock met by 7 ps in its own estimate. The slice
keeps release 1.0's outline, 59.238 um by 141.75 um, whose width now
comes from the lanes (utilization 53.2%). The flow's timing after route
read +38.7 ps of setup at SS and +12.9 ps of hold at FF.

Sign-off found no fault but the missing record row::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... power_mw=37.985 period_ns=0.909 setup_slack_ns=0.043133
             hold_slack_ns=0.012401

Its worst setup path is the ``rst_n`` input into the BIST at +43.1 ps; the
lanes' adder paths have more. The drop is 0.25% on VDD and 0.24% on VSS,
against the grade's 0.3%.

3 Top
-----

Synthesis against the slice's slow view gave 23,153 cells. The first
routed top read +11.6 ps of setup at SS and +8.7 ps of hold at FF in the
flow's timing. Release 1.1's hold stage then listed 148 functional and 139
shift ends under 14 ps at FF, 148 ends in all, and put a delay cell on
each, which took one update input end from +23 ps of setup to -0.2 ps::

    Startpoint: upd_valid (input port clocked by clk)
    Endpoint: u_spine.skid_offset[7]$_DFFE_PP_
      ... hold48323/Y (BUFx4)  eco_hold_22_0/Y (BUFx2)   -0.2  slack (VIOLATED)

The grade's hold stage now leaves out an end whose setup at SS does not
cover its cells and 10 ps more (design review G7). It left out that one
end and put 147 delay cells on the other 147, and the flow then read
+11.5 ps of setup and +13.7 ps of hold.

============================  =============  =============
figure, sign-off              release 1.1    grade
============================  =============  =============
setup slack at SS             +81.7 ps       +17.6 ps
hold slack at FF              +10.4 ps       +11.9 ps
power at the virus load       199.2 mW       216.7 mW
drop, VDD                     1.578%         1.56%
drop, VSS                     1.836%         1.89%
============================  =============  =============

The worst setup path is an update input, ``upd_data[7]`` into the spine's
skid register at +17.6 ps, behind three delay cells that hold repair put
there for the input's minimum delay of 0. The worst hold path is the fill
FIFO's write data into macro 0 at +11.9 ps.

4 Clock trees
-------------

The own clock check reads ``clk`` skew 32.0 ps and latency 551.0 ps at SS,
against 30 and 550 ps, and the drop-in check reads the views' ``clk``
insertion up to 15.0 ps after release 1.1's on the falling edge (the
rising edge is within 10 ps everywhere, and ``noc_clk`` within 1.6 ps).
The register trees of the grade's slice put its earliest register 6.5 ps
later than release 1.0's and its latest 4 ps later, with the same mean, so
the slice's view and with it the top's balance target moved by about
5.5 ps. In the top, one BIST register, ``u_top_bist.remote_fail``, was
placed in the rows above slice 0 and joined the spine's tap below slice 0,
whose tree the builder then balanced to that 150 um branch (160 ps against
88 ps in release 1.0). The balance of the taps raised the whole core tree
from 491.3 ps to 495.8 ps.

Three trials in build folders of their own, none kept:

=================================  ============================================
trial                              result
=================================  ============================================
band for ``remote_fail`` alone     two more BIST registers moved above slice 1,
                                   whose tap reached 539 ps
band for every BIST register       taps balanced at 491.7 ps, but the views'
                                   ``clk`` insertion went up to 20 ps and
                                   ``noc_clk`` 25 ps from release 1.1's
band for the core-side BIST        ``clk`` up to +19.4 ps, ``noc_clk`` -25 ps,
registers only                     and latency 552.5 ps
trunk buffer BUFx16f for BUFx12f   slices' tap 5.8 ps later; stopped at global
                                   route
=================================  ============================================

The views' insertion moves by 15 to 25 ps between builds that differ only
in placement, mostly on the NoC tree, which nothing balances to a target.
The first build is kept, since it is the nearest to release 1.1, and both
clock items stay open in signoff/pending.

5 Size
------

============================  ==========  ==========  ==========  ==========
instances (no fill)           slice       slice       top         top
                              placed      routed      placed      routed
============================  ==========  ==========  ==========  ==========
release 1.0 and 1.1           16,894      20,600      49,289      64,016
grade                         17,016      20,935      49,985      64,076
============================  ==========  ==========  ==========  ==========

The whole grade has 147,812 placed instances, 13.7% over the requirements'
130,000, within the 15% that the own check allows. SLVT is 4.4% of the
whole design's cells.
