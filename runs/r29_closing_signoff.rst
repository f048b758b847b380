.. ============================================================================
.. r29_closing_signoff.rst    Closing run of releases 1.0 and 1.1
.. ============================================================================

R29 Closing run of releases 1.0 and 1.1
=======================================

One clean clone of commit 5ff7bc7 was made with an empty build folder, and
both releases were built and signed off in it with 8 threads:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` at 5ff7bc7, from
   10:44 to 11:52 UTC, exit 0 after 4,105 s.
2. The clone fast-forwarded to commit e74ddfc, which changes none of
   release 1.0's inputs, so that no stage of release 1.0 was redone. Then
   ``make signoff-eco THREADS=8 SIGNOFF_FLAGS="-j 8"`` from 12:33 to 13:21
   UTC, exit 2 after 2,905 s (section 2).
3. At commit b8b0e0d, ``signoff run signoff/kiskadee_psb_eco.toml -j 8
   --record`` (section 3).

1 Release 1.0 rebuilt
---------------------

The slice gave SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 30,
and every own check and failing case ended as it must ("own checks: all
passed"). Every figure equals that of the closing run R24.

::

    SIGNOFF PASS psb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=199.14 period_ns=1 setup_slack_ns=0.082126 hold_slack_ns=0.004014 ...
    SIGNOFF PASS kiskadee_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Release 1.1
-------------

The ECO stages redid nothing of release 1.0. They added 48 cells of logic
(seven registers, 25 cone gates and 16 header gates) and 158 delay cells,
and their own timing gave the same figures as the trials of run R28. The
ECO's sign-off passed every check but one:

::

    PASS  frozen       7 of 7 items passed, 383 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 205 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kiskadee_psb_eco: run once with --record, and commit it
    SIGNOFF FAIL kiskadee_psb_eco (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

The faults check planted release 1.0's RTL under the patched bench, which
failed as it must. The own checks on the ECO layout then passed the shift
simulation through all sixteen chains (22,999 flip-flops), the four-state
reset check on the patched RTL and the ECO netlist, flat timing and the
final checks, and failed two of their own:

* The combined drop check refused the report, whose name is
  ``kiskadee_psb_eco``, because it expected ``kiskadee_psb``. It now takes
  the name (commit 7a7668c) and passed on the same report: 1.781% VDD and
  2.067% VSS against 2.4%.
* The clock tree report, which passed, had read release 1.0's database,
  because its level folder was fixed. It now reads the folder that it is
  given (commit 52d513a). On the ECO layout the skew of ``clk`` at SS is
  24.7 ps and its latency 537.4 ps, the new registers being the latest
  sinks.

One mutant in release 1.0's adder survived the ECO's draw (``add_zero_sign``
stuck at 0 in a lane of ``u_slice2``), beside the two that survive release
1.0's. A signed-zero sweep in every column now follows the cancellation
sweep in the ECO's bench (commit b135c96), and fails both hazards runs with
that mutant made by hand.

The ECO's figures against release 1.0's, both from this run:

================================  ==================  ==================
figure                            release 1.0         release 1.1
================================  ==================  ==================
setup slack, SS                   +82.126 ps          +81.743 ps
hold slack, FF (both modes)       +4.014 ps           +10.387 ps
hold slack, SS                    +22.554 ps          +31.769 ps
flat timing, setup and hold       +24.8, +4.9 ps      +24.8, +13.1 ps
static drop, VDD and VSS          1.578%, 1.834%      1.578%, 1.836%
power at the virus load           199.14 mW           199.21 mW
placed cells, top                 56,975              57,181
cells added, moved, removed       n/a                 206, 0, 0
nets rerouted                     n/a                 768
mutants caught                    29 of 30, 19 of 20  28 of 30, 19 of 20
================================  ==================  ==================

3 Record of release 1.1
-----------------------

The ECO configuration was run whole once more, with ``--record``, at
commit b8b0e0d in the same checkout, from 13:22 to 14:00 UTC (2,320 s). It
wrote the configuration's 19 main figures into runs/signoff.csv, which was
committed as 1817116, and gave SIGNOFF PASS with 31 checks, the record check
not applicable in a recording run. Its figures equal those of section 2.

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 193 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kiskadee_psb_eco: 31 passed; not applicable: antenna, rebuilt, record

The own checks of release 1.1 were then run again in the same checkout at
commit 1817116, with the two fixes of section 2, as ``make eco-own-checks``
and ``make check-final-top FINAL_TOP_DIR=build/kiskadee_psb_eco`` after the
stale clock report was removed. Every one passed: the shift simulation
through all sixteen chains, the four-state reset check, flat timing
(+24.8 ps setup at SS, +13.1 ps hold at FF), the combined drop (1.781% VDD,
2.067% VSS), the patched bench's twelve runs at four lanes (500 rows per
kcycle, 1,000 scaled), channels (5.56 um), 146,412 placed instances
(+12.6%), SLVT 4.0%, and the clock trees (``clk`` skew 24.7 ps and latency
537.4 ps at SS).

4 Worst paths
-------------

The listings below are the output of ``scripts/worst_paths.py`` on the two
sign-off folders of this run, the slice's (the same for both releases) and
release 1.1's top.

Mode ``func`` of ``psb_slice``, the worst of the 5 paths of the SS setup
report and of the 5 paths of the FF hold report:

==============  =================================================================================================
                setup, SS
==============  =================================================================================================
start           ``u_datapath.operand_addend[224]$_DFF_P_``, flip-flop on ``clk``
end             ``u_datapath.g_lane[7].u_lane.g_single.u_adder.align_smaller[0]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +35.0 ps
launch clock    241.3 ps at ``u_datapath.operand_addend[224]$_DFF_P_/CLK``
capture clock   206.6 ps at ``u_datapath.g_lane[7].u_lane.g_single.u_adder.align_smaller[0]$_DFF_P_/CLK``
stage 1         74.7 ps, ``u_datapath.operand_addend[224]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         67.4 ps, ``_23634_/Y`` (AO332x1_ASAP7_75t_R)
stage 3         46.2 ps, ``_17221_/Y`` (OA211x2_ASAP7_75t_L)
==============  =================================================================================================

==============  ===================================================
                hold, FF
==============  ===================================================
start           ``fill_data[23]``, input port on ``clk``
end             ``fill_data_q[23]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +10.8 ps
launch clock    input port, external delay 0.0 ps
capture clock   147.7 ps at ``fill_data_q[23]$_DFF_P_/CLK``
stage 1         16.4 ps, ``hold2078/Y`` (BUFx4_ASAP7_75t_R)
stage 2         11.8 ps, ``hold2076/Y`` (BUFx2_ASAP7_75t_R)
stage 3         11.7 ps, ``hold2077/Y`` (BUFx2_ASAP7_75t_R)
==============  ===================================================

Mode ``shift`` of ``psb_slice``, the worst of the 5 paths of the SS setup
report and of the 5 paths of the FF hold report:

==============  ===========================================================
                setup, SS
==============  ===========================================================
start           ``mbist_start``, input port on ``scan_clk``
end             ``u_bist.row[2]$_SDFFE_PP0P_/D``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +4633.8 ps
launch clock    input port, external delay 5000.0 ps
capture clock   211.8 ps at ``u_bist.row[2]$_SDFFE_PP0P_/CLK``
stage 1         58.2 ps, ``_17085_/Y`` (OA331x1_ASAP7_75t_SL)
stage 2         53.7 ps, ``_17088_/Y`` (AND4x2_ASAP7_75t_SL)
stage 3         48.8 ps, ``_17101_/Y`` (AO332x1_ASAP7_75t_L)
==============  ===========================================================

==============  ========================================================
                hold, FF
==============  ========================================================
start           ``fill_data[23]``, input port on ``scan_clk``
end             ``fill_data_q[23]$_DFF_P_/D``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +10.8 ps
launch clock    input port, external delay 0.0 ps
capture clock   147.7 ps at ``fill_data_q[23]$_DFF_P_/CLK``
stage 1         16.4 ps, ``hold2078/Y`` (BUFx4_ASAP7_75t_R)
stage 2         11.8 ps, ``hold2076/Y`` (BUFx2_ASAP7_75t_R)
stage 3         11.7 ps, ``hold2077/Y`` (BUFx2_ASAP7_75t_R)
==============  ========================================================

Mode ``func`` of ``kiskadee_psb_eco``, the worst of the 15 paths of the SS
setup report and of the 10 paths of the FF hold report:

==============  ===========================================================================
                setup, SS
==============  ===========================================================================
start           ``u_fill_fifo.core_flit_data[20]$_DFF_P_``, flip-flop on ``clk``
end             ``u_slot_manager.tail[8]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +81.7 ps
launch clock    573.5 ps at ``u_fill_fifo.core_flit_data[20]$_DFF_P_/CLK``
capture clock   490.1 ps at ``u_slot_manager.tail[8]$_DFF_P_/CLK``
stage 1         73.0 ps, ``u_fill_fifo.core_flit_data[20]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         54.1 ps, ``_33363_/Y`` (OR4x2_ASAP7_75t_SL)
stage 3         48.0 ps, ``_35010_/CON`` (FAx1_ASAP7_75t_R)
==============  ===========================================================================

==============  =======================================================================
                hold, FF
==============  =======================================================================
start           ``u_spine.fill_near_data[63]$_DFF_P_``, flip-flop on ``clk``
end             ``u_fill_fifo.core_flit_data[105]$_DFF_P_/SI``, flip-flop on ``clk``
path group      ``clk``
slack           +10.4 ps
launch clock    279.9 ps at ``u_spine.fill_near_data[63]$_DFF_P_/CLK``
capture clock   330.5 ps at ``u_fill_fifo.core_flit_data[105]$_DFF_P_/CLK``
stage 1         27.5 ps, ``u_spine.fill_near_data[63]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         18.9 ps, ``load_slew32755/Y`` (BUFx5_ASAP7_75t_R)
stage 3         13.8 ps, ``rebuffer6377/Y`` (BUFx2_ASAP7_75t_R)
==============  =======================================================================

Mode ``shift`` of ``kiskadee_psb_eco``, the worst of the 9 paths of the SS
setup report and of the 9 paths of the FF hold report:

==============  ==================================================
                setup, SS
==============  ==================================================
start           ``scan_in[13]``, input port on ``scan_clk``
end             ``u_slice3/scan_in[1]``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +4371.2 ps
launch clock    input port, external delay 4000.0 ps
capture clock   373.8 ps at ``u_slice3/clk``
stage 1         78.0 ps, ``rebuffer37433/Y`` (BUFx2_ASAP7_75t_R)
stage 2         73.1 ps, ``rebuffer37427/Y`` (BUFx2_ASAP7_75t_R)
stage 3         70.9 ps, ``rebuffer37428/Y`` (BUFx2_ASAP7_75t_R)
==============  ==================================================

==============  =========================================================================
                hold, FF
==============  =========================================================================
start           ``u_spine.fill_near_data[63]$_DFF_P_``, flip-flop on ``scan_clk``
end             ``u_fill_fifo.core_flit_data[105]$_DFF_P_/SI``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +10.4 ps
launch clock    341.1 ps at ``u_spine.fill_near_data[63]$_DFF_P_/CLK``
capture clock   399.9 ps at ``u_fill_fifo.core_flit_data[105]$_DFF_P_/CLK``
stage 1         27.5 ps, ``u_spine.fill_near_data[63]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         18.9 ps, ``load_slew32755/Y`` (BUFx5_ASAP7_75t_R)
stage 3         13.8 ps, ``rebuffer6377/Y`` (BUFx2_ASAP7_75t_R)
==============  =========================================================================

5 Not checked here
------------------

The IR maps and repair listing were not made for release 1.1, whose grid
is that of release 1.0. The hand-off of release 1.1 and its release run
followed (run R30). ``make model`` is not part of either target.
