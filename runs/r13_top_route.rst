.. ============================================================================
.. r13_top_route.rst    Top routed to GDS
.. ============================================================================

R13 Top routed to GDS
=====================

The top was taken from placement to GDS on the slice of run R12, 8 threads,
in a separate build. Each cause below was read from the router's congestion
report, its violation markers or sign-off's reports, and each fix went into
the next run. The figures in the table are from the final flow reports at
commit ffda35c.

Global route. The first route after placement overflowed by only 27 tracks
on 26 gcell edges, all with free tracks. Repair on the global routes then
added 16,829 buffers for 4 slew and 1 capacitance misses, because the
router's repair also buffers nets into and over hardened blocks against
crosstalk, which no limit of this design asks for (RSZ-9972, 9,357 nets).
That was the overflow of R08 and R10. With those cures turned off
(tools/route_settings.tcl) repair added 55 buffers and the route closed.

Detailed route. Three faults of the floorplan and grid showed only here.

==========================================  ================  ==============================================
marker                                      count             fix
==========================================  ================  ==============================================
no access point to slice pins (DRT-0073)    1,965 pins        slices on a 0.432 um step, so that their M3
                                                              and M5 pins lie on the top's tracks
M4 spacing at the FIFO macros               14,159            macros upright in two columns a FIFO, pins
                                                              along their M4 tracks, M5 straps to their bars
pins touching the notch                     2,060             notch pins 0.096 um clear of the edge
M5 strap ends beside the slice pins         245               core straps stop at the slices' south halo
M8 slivers along the notch                  11                no halo on the slices' other sides
==========================================  ================  ==============================================

Shift mode. Sign-off of the first routed top passed every functional
timing check and failed shift: the core tree, balanced to the slices'
insertion, reached its registers about 500 ps after the NoC tree, and the
5 ns port budgets left nothing for the reset gates between a reset pin and
an output. Twenty buffers after the NoC root mux now make the trees equally
long in shift (2.3 ps apart at SS), scan_clk leaves its port through a root
buffer and reaches each mux through a buffer of its own, three delay cells
stand at each synchronizer's first stage (114 cells), and the tester's
shift timing is 4 ns on each side with 1 ns of hold. A hold ECO in shift
mode was tried and taken out: it put hold buffers on the update inputs,
timed at 10 ns, and left functional setup 49.3 ps short at SS.

Scan. The top's shift simulation, run for the first time on the placed
top, flushed fifteen chains at their recorded lengths and stopped in chain
8 after 27 flip-flops: the scan order had dealt one flip-flop to two
chains, because a lane's share could fall below zero. The order now deals
every flip-flop once and stops otherwise, and the shift simulation on the
final netlists passes on all sixteen chains (22,990 flip-flops). The net
that each scan_out port leaves at the stitch, still driven by a slice,
had kept the port's name, which sign-off read as a crossing into the port;
such nets are renamed.

Slew. The scan enable tree, held fixed since the stitch, and the scan
mode's inverted net, a case-analysis constant, were left out of repair and
came out of routing with 144 and 73 pins over the slew limit. The tree is
released at global route, and repair there treats scan_mode and scan_en as
plain nets with 30% of each limit in hand.

The flow's figures of the final top are listed below (SS unless stated).

================================  =====================================
figure                            value
================================  =====================================
global route, after repair        16 gcell edges over the reserve, all with free tracks
detailed route                    0 violations
setup SS / TT / FF                +33.0 / +190.5 / +267.3 ps
hold SS / TT / FF                 +34.0 / +25.4 / +13.7 ps
clock latency, core registers     640 to 681 ps at SS (mean 656)
flat timing, func SS / FF         setup +24.8 ps, hold +31.4 / +13.1 ps
flat timing, shift SS / FF        hold +31.4 / +13.1 ps
================================  =====================================

Sign-off. The whole run on the top, from the main checkout at commit
6720fb6 with the slice's own run of the same commit, ended as below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1563 s
   PASS  routing      5 of 5 items passed, 1667 s
   OPEN  ir           0 of 2 items passed, 1644 s
   SIGNOFF OPEN kiskadee_psb (not signed off): 25 passed; open: equiv, rtl, crossings, ir

The timing groups (slack, clocks, electrical, sdc,
constrained, exceptions) pass in both modes at every corner: worst setup
+37.1 ps and worst hold +14.4 ps. What fails stands in signoff/pending:

* crossings: 267 of 334 reset crossings, because the raw reset pins are
  ANDed into each synchronizer's output (design review S7);
* equiv and rtl: the 16 slice scan_in pins that the stitch rewires, which
  [[inserted]] cannot name (a fault of the command, marked 'tool:');
* ir: VDD 2.18% (15.3 mV) at u_slice1 and VSS 2.15% (15.0 mV) at
  u_slice2 against 2.0%, with each slice drawing its own run's 34.4 mW at
  its supply point. A first run made before the slice's own run was in the
  build left the slices unloaded and read VSS 2.20% at the fill FIFO's
  columns. A trial with M7 straps at 2.7 um over every FIFO macro left 42
  V6 spacing faults at the gaps between stacked macros and was not kept.
  Its VSS drop was 2.02%, with the worst cell moved to (72, 320) um, by
  the leg's north edge, where the bump row at y = 325 um leaves its pads
  off the die. The next repair needs both: straps over the FIFO columns
  without faults at the macro gaps, and a bump row that reaches the leg's
  north end.

Among the own checks, the combined drop (2.41% on each rail with the top's
figures), the placed instance count (150,984, +16.1%) and the top's
clock skew (49.5 ps at SS) and latency (680.7 ps) fail; flat timing, the
shift simulation of all 16 chains (22,990 flops) and the four-state reset
check pass on the final netlists. The maps of this run, before any repair
of the top, are below.

.. image:: r13_top_ir_before_VDD.png
   :width: 320
   :alt: VDD drop of the top before repair, worst at slice 1

.. image:: r13_top_ir_before_VSS.png
   :width: 320
   :alt: VSS drop of the top before repair, worst at slice 2
