.. ============================================================================
.. r15_bench_lanes4.rst    Top-level bench at four lanes
.. ============================================================================

R15 Top-level bench at four lanes
=================================

The requirements accept four to eight lanes, and design review finding R6
asks for a test of the 10-cycle visibility bound at four lanes. The top
instantiates the slices with their own default of eight lanes, so the
bench builds copies of ``kiskadee_psb`` and ``psb_slice`` with the default
changed to four (``make bench-lanes4``), and a probe in every module that
takes ``LANES`` stops the run if it was built at another value.

The first run of the twelve bench runs at four lanes (commit f71a146) passed
ten of them. Both hazards runs stopped on the coverage rule "no same-slot
update pair at distance 5", with no data mismatch before it: at four lanes
the issue stage takes a row every two cycles, so the stimulus never sent a
pair 5 cycles apart, and the later phases of the run never ran. The bench
then got a phase that sends one same-slot pair at every link gap from 1 to
10, and at four lanes the rule asks for distances 2 to 10, since the hold
window leaves distance 1 unreachable there (commit 52a8437). The eight-lane
logs did not change.

The run at commit 239a309 is summarized below.

===========================================  ==============================
bench                                        result
===========================================  ==============================
twelve top-level runs at four lanes          12 PASS
workload, rows per kcycle                    500, scaled to 8 lanes 1000
spacing bench, three seeds                   3 PASS
own check (lanes figures)                    PASS against 1000 at 8 lanes
===========================================  ==============================

The same runs pass in the four-state simulator (``make bench-lanes4-sim``),
which was run at commit 52a8437 and not again at 239a309. Three cases must
fail and do (``make check-lanes4-cases``). The row rate has no margin at
four lanes, as the specification states: a row takes two cycles.
