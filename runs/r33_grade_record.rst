.. ============================================================================
.. r33_grade_record.rst    1.1 GHz grade, recorded sign-off and own checks
.. ============================================================================

R33 1.1 GHz grade, recorded sign-off and own checks
===================================================

Both grade levels were signed off again on the layouts of run R32, with
``--record`` and 8 threads on the development machine, the slice at commit
297ed97 and the top at commit 5906293. The commits after R32's change no
input of either layout, and the bench's copy held the clock patch as
commit 297ed97 gives it. The slice fed at the grade top's M7 vias, the drop maps, the
listing against release 1.1 and every own check of the grade followed
(``make ir-feed-slice-1100 ir-maps-1100 repair-listing-1100
grade-own-checks``, 4 threads).

::

    SIGNOFF PASS psb_slice_1100: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
    SIGNOFF PASS kiskadee_psb_1100: 29 passed; not applicable: frozen,
                 antenna, rebuilt, faults, record

Each ``record`` check wrote its level's main figures to runs/signoff.csv,
17 for the slice and 19 for the top, and every figure equals run R32's.

The own checks gave the following (``make grade-own-checks``).

=============================  ===============================================
check                          result
=============================  ===============================================
shift through every chain      slice 4 chains, 3,541 flops; top 16 chains,
                               22,999 flops
four-state reset check         pass on the patched RTL and both final
                               netlists, ``mbist_start`` 0 and 1
flat timing, func              +39.0 ps setup at SS, +12.9 ps hold at FF
flat timing, shift             pass at SS and FF
slice utilization, SLVT        53.2%; 6.1% of the slice's cells
slice clock tree               skew 17.7 ps, latency 235.9 ps at SS
channels                       5.562 um (limit 12 um)
placed instances               147,812 (+13.7%, tolerance 15%)
SLVT, whole design             4.4% of 135,701 cells (top 2.2%)
top clock trees                FAIL: ``clk`` skew 32.0 ps, latency 551.0 ps
                               at SS (goals 30 and 550 ps); TT, FF and
                               ``noc_clk`` pass
bump and M7 feed points        both files match the grade's grid
slice fed at the M7 vias       0.269% VDD, 0.263% VSS (limit 0.3%)
slice and top drop together    1.833% VDD, 2.155% VSS (limit 2.4%)
bench at four lanes, 0.909 ns  12 of 12 runs, 1,000 rows a kcycle scaled
drop-in against release 1.1    FAIL: 2,108 of 2,108 pins alike and the
                               outline equal; ``clk`` min fall +15.0 ps at
                               SS and +12.2 ps at TT against 10 ps
drop-in cases                  release 1.1 against itself and the 9 ps case
                               pass, and all nine bad cases fail as they must
=============================  ===============================================

The two misses are those of run R32, whose section 4 gives their causes,
and both stand in signoff/pending. The latest ``clk`` register of the top
at SS is ``u_drain_fifo.g_macro[7].u_sram.write_test_mode``, on the leg's
tap at 237 um behind six balance cells, 20 ps after the tree's mean.
