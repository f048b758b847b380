.. ============================================================================
.. r36_top_clock_trials.rst    Grade top clock trees, six trial builds
.. ============================================================================

R36 Grade top clock trees, six trial builds
===========================================

Runs R32 and R33 left two own checks of the grade open: the top's ``clk``
skew and latency at SS (32.0 ps and 551.0 ps against the goals of 30 and
550 ps) and the views' ``clk`` insertion on the falling edge (+15.0 ps at
SS and +12.2 ps at TT against 10 ps of release 1.1's). The routed layouts
of R33 were read first, and six trial builds of the top (A to F) followed,
each from a copy of R33's grade build in a folder of its own, with the
slice of R33 unchanged and 4 threads. The figures of each trial come from
``make check-final-top-1100`` and the drop-in check against release 1.1's
views. Trial E was kept, at commit a3b4057, and run R37 signs it off from a
clean checkout.

1 What the layouts showed
-------------------------

The latest ``clk`` register of R33's top at SS belongs to a group of seven
(``write_test_mode`` of seven drain FIFO macros and the link's first
synchronizer stage) behind the leg's tap ``leg_3``. The builder hung the
tap's eight FIFO macro clock buffers directly on its first buffer, and the
seven registers behind three more BUFx12 levels, to balance them against
the time through the macros' buffers. It overshot by 13 ps (late arrivals
at SS, read in the final layout)::

    clkbuf_0_clock_tap_leg_3_net       BUFx12  loads 9   Y 499.1 ps
      clkbuf_1_0_0_clock_tap_leg_3_net BUFx12  loads 1   Y 538.1 ps
        clkbuf_2_0__f_...              BUFx12  loads 2   Y 564.5 ps
          clkbuf_leaf_0/1_...          BUFx12  loads 4/3 Y 591.1 ps   7 registers 591.3 ps
      u_drain_fifo_g_macro_*_wclk_buffer BUFx4 loads 1   Y 574.3 to 575.0 ps   wclk 576.3 to 579.5 ps

The balance on the routed top then made it the latest register. It
measured the latest register at 541.3 ps and the floor at 519.3 ps, and
lifted ``leg_3`` (501.9 to 514.9 ps) with whole delay cells of about
17 ps to 537.1 to 550.2 ps, 8.9 ps past that ceiling. The rule that takes
cells back applies only to a group whose earliest register started within
the skew goal of the ceiling, so the cells stayed. The final layout gives
the same 551.0 ps as that round.

The falling edge comes from the slice. At SS the earliest register of
release 1.0's slice takes the rising edge at 186.8 ps and the falling edge
at 192.6 ps (the ``read_addend`` registers, behind a gated branch of two
levels). In the grade's slice the earliest are the macros' read clock pins
at 192.7 and 205.5 ps, and the first registers 194.6 and 206.4 ps. The
builder balanced the grade's tree tighter at 0.909 ns (16.2 against
21.1 ps of skew, latency 232.0 to 248.1 against 225.6 to 246.7 ps), with
246 buffers against 193 and 210 leaf buffers against 157, and the
``read_addend`` branch has three levels and 19 buffers against two and 9.
Each buffer level delays the falling edge about 2 ps more than the rising
edge at SS, so every early register of the grade's slice sees 12 to 13 ps
between the edges, against 6 ps at release 1.0's earliest.

2 Trials
--------

The trials and their results are listed below. Skew and latency are the
top's own clock check at SS, and the drop-in misses those of the views'
``clk`` insertion against release 1.1's (limit 10 ps).

=====  ===========================================  ===================  ===========================================
trial  change                                       skew, latency (SS)   drop-in
=====  ===========================================  ===================  ===========================================
R33    none                                         32.0 ps, 551.0 ps    min fall +15.0 ps SS, +12.2 ps TT
A      remove the builder's buffers that drive      latest 568.3 ps      7 misses, max rise +25.3 ps SS
       only the next buffer within 1 um (3)
B      slices balanced 6 ps early                   35.0 ps, 549.7 ps    1 miss, min fall +10.3 ps SS
C      B at 8 ps, and the repeaters sized           latest 570.6 ps      12 misses, min fall +29.8 ps SS
D      the repeaters sized, no lead                 31.6 ps, 552.3 ps    4 misses, min rise +17.2 ps SS
E      D with a 6 ps lead and the routed balance    25.6 ps, 542.4 ps    2 misses, min fall +12.7 ps SS,
       one cell a round                                                  +10.4 ps TT
F      E at a 9 ps lead                             27.3 ps, 555.4 ps    5 misses, min rise +15.6 ps SS
=====  ===========================================  ===================  ===========================================

In A the removed repeater ahead of the BIST register above slice 0 left it
30 ps early in its tap ``spine_0``, and the routed balance lifted the whole
tap by 73 ps to bring that one register over the floor. In B the slices'
pins took the clock earlier, and the rising-edge insertion came within
2.5 ps of release 1.1's, but the seven registers still set the latest
register, now 35.0 ps after the earliest slice. In C and D the sized
repeater (BUFx12 to BUFx6f) took the seven registers' tap from 11.6 to
2.6 ps of spread at placement, but the routed balance again lifted one
group by whole cells past the ceiling (``spine_0``, 488.0 to 494.3 ps
lifted to 543.3 to 549.5 ps in D, against a latest register of 540.7 ps),
and every insertion followed it up.

E adds delay cells one a round on the routed top and takes the last one
back where it overshoots the ceiling more than it had left the group's
earliest register below the floor. Its routed balance measured 542.4 ps as
the latest register, and the final layout gave the same. F, the same at a
9 ps lead, routed a different latest group at 551.2 ps, and every group
followed it: the insertion of the views still moves by about 9 ps with the
routed latency of the latest group, so the lead was left at the 6 ps of
the slice's rising edge.

3 Trial E against R33
---------------------

The table compares the grade top of R33 with trial E. The flow's final
timing is the layout flow's own, not sign-off's.

=============================================  ==================  ==================
figure                                         R33                 trial E
=============================================  ==================  ==================
``clk`` skew, latency at SS                    32.0 ps, 551.0 ps   25.6 ps, 542.4 ps
``clk`` skew at TT                             27.6 ps             19.5 ps
views' ``clk`` insertion, rising, SS min/max   +6.8, +7.8 ps       +4.6, +0.7 ps
views' ``clk`` insertion, falling, SS min      +15.0 ps            +12.7 ps
views' ``clk`` insertion, falling, TT min      +12.2 ps            +10.4 ps
flow's final setup at SS, hold at FF           +11.5, +13.7 ps     +9.0, +14.0 ps
flat timing, func: setup SS, hold FF           +39.0, +12.9 ps     +39.0, +12.9 ps
placed instances                               147,812             147,785
=============================================  ==================  ==================

The flat figures are paths inside a slice, whose layout is unchanged.

4 Not done
----------

The falling-edge insertion stays open in signoff/pending. It arises in the
slice's tree, and a slice built with a shallower tree would change every
figure of the slice's sign-off and of the top's. That build was not tried.
The trials were not signed off; run R37 signs off trial E's settings from a
clean checkout.
