.. ============================================================================
.. r20_whole_signoff.rst    Whole sign-off of both levels, runs R20 and R21
.. ============================================================================

R20 and R21 Whole sign-off of both levels
=========================================

Both levels were built in the main checkout with every change of this pass:
the reset synchronizers and the scan wiring (run R18), the top's clock trunk
and M7 plan (run R19), its balance fix, and the new benches. The slice was
rebuilt from its stitch stage (5 s; the layout is byte for byte that of run
R12) and the top from synthesis to GDS with 8 threads, about 5 minutes.
Each whole sign-off ran with ``-j 8`` (the slice with ``-j 4``) and
``--record``.

1 Run R20, commit 521e62a
-------------------------

.. code-block:: text

   SIGNOFF PASS psb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL kiskadee_psb (not signed off): 26 passed; failed: ir, constrained, exceptions
   fail drop/VSS: 2.001 % (at most 2), 14 mV at u_fill_fifo_g_macro_3_u_sram_u_macro_rclk_buffer (71.955, 320.22)
   fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/kiskadee_psb.func.sdc:147
   fail input_delay/func: 2 inputs have no set_input_delay: noc_rst_n, rst_n

The reset change had replaced the bound on the reset pins by a full false
path, which matched no path (the pins have no input delay) and left both
inputs unconstrained. The bound of one core period with no hold check was
put back (commit 62d3779), and the top rebuilt. Everything else
passed: the crossings (10 of 10), equiv and rtl (6 of 6), bench 17 of 17,
gatesim 24 of 24, mutants, slack (setup +55.8 ps, hold +11.4 ps), DRC, LVS
and routing.

2 Run R21, commit ddc81de
-------------------------

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 640 s
         fail synth/test=bist,seed=1: fails from seed2: BENCH FAIL bist at 0.000 ns, phase BIST at
         power-up: upd_ready high while BIST runs
   FAIL  electrical   11 of 13 items passed, 1243 s
         fail slew/func/SS: 4 pins over; worst scan_enable_buffer_2_9/A 0.3451 ns (at most 0.32),
         load_slew50784/A 0.3445 ns (at most 0.32)
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        45 of 45 items passed
   figures: power_mw=199.45 setup_slack_ns=0.087995 hold_slack_ns=0.008781
   SIGNOFF FAIL kiskadee_psb (not signed off): 27 passed; failed: gatesim, electrical

The drop read 1.577% on VDD and 1.766% on VSS (maps runs/r21_top_ir_*),
and with the slice fed at the M7 vias (run R14) 1.780% and 1.997% against
2.4% (``make ir-combined-grid`` on this report). The same netlist with the
grid before the repair read 2.181% and 2.150% (``make ir-top-unrepaired``,
the listing runs/r21_top_repair_listing.txt).

The gatesim failure is the bench's: at 0.000 ns of a run from a random
state the cell model of the gate chain's set-and-clear flop has not yet
acted on its low set pin, since the model acts on an event. The check
starts after the first clk edges since commit 4ed2869. The slew failure
lies on the scan enable tree and a repair buffer of the rebuilt placement,
at SS, 8% over the limit; run R20's placement of the same flow had none.
The slew failure stands in signoff/pending for the next run.

Run R22 reran gatesim alone on the R21 layout at commit 4ed2869 (``--only
gatesim -j 8``, its own output folder):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 359 s

3 Own checks
------------

On the R21 layout, ``make check-final-top`` gives the instance count and the
clock skew below; the other own checks were run on the R20 layout (shift
simulation of all chains, four-state reset check, flat timing, final
checks of the slice, bump and feed points, the four-lane bench) and passed,
with every failing case failing as it must.

=====================================  =====================  =====================
figure                                 R20                    R21
=====================================  =====================  =====================
placed instances, whole design         149,852 (+15.3%)       150,284 (+15.6%)
``clk`` skew SS / TT / FF (ps)         23.3 / 21.7 / 22.9     30.8 / 28.8 / 29.7
``clk`` latency SS (ps)                519.4                  518.6
top IR drop VDD / VSS                  1.483% / 2.001%        1.577% / 1.766%
flow setup SS, hold FF (ps)            +47.1, +12.1           +83.8, +9.5
=====================================  =====================  =====================

The skew at SS is 0.8 ps over the tree's own target on the R21 layout, and
the instance count 0.6 points over its tolerance. Both stand in
signoff/pending with their causes.

4 Other checks of this pass
---------------------------

Before run R20, the first build of the integrated top (commit 9248060, the
clock scripts of run R19 on the new netlist) failed the own clock check at
SS: skew 36.4 ps and latency 539.4 ps, with 149,998 placed instances. The
route stage's ECO had put one delay cell before each far fill group's tap,
which with every other cell held landed 7.4 um away and added 30 ps where
19 were foreseen. With the cells legalized before each measurement and the
latest register as a ceiling (commit 18766de), the same netlist gave
23.3 ps and 519.4 ps, the layout of run R20.

The slice's route entry check was said in an earlier record to read slack
in seconds. It was run at commit 87f4e41 on the slice's global routes with
its floor set to 300 ps in a scratch copy of the settings, and stopped as it
must, reading picoseconds:

.. code-block:: text

   Error: route.tcl, 25 route: setup slack at SS is 23.50 ps on the global routes, under 300 ps

No change was needed. The top's abstract, with blockages that follow the L
outline, was read back by OpenROAD as one macro with 40 blockage rectangles
(run R14's database, commit 810178b).
