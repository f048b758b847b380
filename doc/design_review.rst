.. ============================================================================
.. design_review.rst    Review findings on the plan and their cover
.. ============================================================================

===============================
Kiskadee-PSB Partial-Sum Buffer
===============================

-------------
Design Review
-------------


1 Findings
==========

The plan was reviewed twice, each time by working concrete cases through it
step by step. Findings R1 to R14 come from the plan's review, S1 to S6 from
a second review of the plan, S7 from sign-off of the routed top, and S7.1 to
S7.8 from the review of the reset change that fixes S7. The table gives for
each finding the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Sections named are those of the Kiskadee-PSB Specification unless
the Kiskadee-PSB Interface is named.

The testbench runs are ``test=workload``, ``test=hazards``, ``test=config``,
``test=credits``, ``test=resets`` and ``test=bist``, and sign-off's bench
check runs all twelve on the RTL and its gatesim check on both levels' final
netlists. ``make model`` runs the Murphi models ``model/psb_messages.m``
(messages) and ``model/psb_pipeline.m`` (pipeline). The last column gives
each finding's covering run, its result and the run record that holds it.
A finding is closed when its covering run passes. The closing run R24 ran
every testbench run, sign-off check and own check named in the table again
on the final netlists and layouts of both levels, and every one passed.
``make model`` is not part of that run, and its last pass is run R27's, on
the release 1.0 files.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - With the drain FIFO at write pointer 60 and read pointer 50, a core
       reset alone drops the write pointer to 0 in one edge. Several Gray
       bits change at once, the NoC side can decode 63 or 78 entries, and
       stale flits leave while the core is in reset.
     - serious
     - Each reset is synchronized into both domains. A core reset alone
       flushes both FIFOs with both pointers held at 0 until a release
       handshake completes, and a NoC reset resets the whole block (section
       3.3).
     - ``test=resets``: core reset in mid drain tile and in mid fill packet,
       at each cycle of a pointer crossing. Passes in the whole sign-off of
       run R20.
   * - R2
     - After a header and 60 of 128 flits, a core reset of 20 cycles makes
       the parser take flit 61 as a header, reading FP32 bits as kind and
       length. A drain packet cut by the reset merges with the next.
     - serious
     - The NoC side tracks packet framing from the headers. After a core
       reset alone it discards to the end of the packet in flight and
       completes a cut drain packet with zero flits (Kiskadee-PSB
       Interface, section 5).
     - ``test=resets``: core reset in mid fill and mid drain packet, then a
       configuration write and a fill in the first cycles after release.
       ``make model`` (messages). Passes in run R20. ``make model`` passes,
       and its ``no_early_discard`` variant fails as it must (run R16).
   * - R3
     - With 128-row tiles, ``filled`` = ``head`` + 50 and write-backs
       starving the fill, a shrink moves ``head`` on, ``filled`` - ``head``
       wraps to 434, an update to the next tile passes the filled check, and
       the drain reads rows never filled. A shrink of an empty buffer drains
       stale rows and corrupts the free count.
     - serious
     - A shrink waits until a whole tile is filled, and a shrink with no
       tile allocated waits for a fill (section 5).
     - ``test=hazards``: ragged tile with the fill link paused, shrink right
       after a fill header, shrink of an empty buffer, two shrinks back to
       back. ``make model`` (messages). Passes in run R20. ``make model``
       passes, and ``shrink_unfilled`` fails as it must (run R16).
   * - R4
     - With k = 7 and a tile accumulating, a configuration write to k = 6
       maps slot 64 to bank 1 row 0, which holds slot 128. An update adds
       into another tile and the next shrink drains half a tile.
     - serious
     - A write that changes ``TILE_SHIFT`` is held until the buffer is empty
       and idle, then all pointers return to 0 (section 10).
     - ``test=config``: change of ``tile_rows`` while one tile accumulates
       and another drains. ``make model`` (messages). Passes in run R20.
       ``make model`` passes, and ``config_not_empty`` fails as it must (run
       R16).
   * - R5
     - A BIST started in mid-traffic meets a fill flit, sent against an
       earlier credit, at the fill FIFO's write port, and a slice's march
       leaves resident rows at zero.
     - serious
     - BIST runs only from reset. ``mbist_start`` is sampled once after the
       core domain's release, no credit is granted and the links stay idle
       while BIST runs, and a later rise is ignored (section 11).
     - ``test=bist``: every macro, an injected macro fault, and
       ``mbist_start`` raised in mid-traffic. Passes in run R20.
   * - R6
     - At four lanes the second column of each macro word is added in cycles
       7 to 10 and reaches the macro at the end of cycle 11, past the
       10-cycle visibility bound.
     - serious
     - At four lanes the spine has one command register fewer, so both
       columns are written at E10 (section 6.4).
     - ``test=hazards`` built with four lanes: an update followed at once by
       a shrink and by an update to its slot. Passes at four lanes (run R15).
   * - R7
     - With a write-back register in front of the macro, the write lands at
       the end of cycle 11. An update 7 cycles behind reads the old row at
       that edge, and no forward register still holds the first result.
     - serious
     - The write port is driven from the stage-9 register, a copy register
       covers distance 6, and the handling at each distance is fixed
       (sections 6.2 and 6.3).
     - ``test=hazards``: same-slot updates at every distance from 1 to 10
       cycles. ``make model`` (pipeline). Passes in run R20. ``make model``
       passes, and ``no_stage9_forward`` and ``no_copy_forward`` fail as they
       must (run R16).
   * - R8
     - A 40 um spine strip gives about 1,014 usable M4 and M6 tracks to about
       1,100 east-west wires, before straps and the strip's registers.
     - serious
     - The strip is 60 um tall, with the strap positions counted in its
       track budget (section 17.2).
     - Global-route congestion map of the top's first placement run. Run R08
       overflowed at 91 edges; with the 60 um strip the top routed with no
       router violation (runs R13 and R20).
   * - R9
     - The kit's views count each macro at about 5.4 mW, against 2.5 mW and
       1.2 mW for the IR analysis. Sign-off can add macro power but not
       subtract it, so every drop would be 1.3 to 4 times too high on the
       main load.
     - serious
     - The build derives a power view of each macro with its timing
       unchanged and its energy scaled to the specification's figure.
       Figures on these views are estimates (section 13.1).
     - The power check's per-instance report, showing 2.5 mW and 1.2 mW per
       macro under the virus load. The report gives 2.53 mW for each
       ``fakeregfile_128x64`` and 1.24 mW for each ``fakeregfile_64x64`` under
       the virus (run R14).
   * - R10
     - A split of 0.8% to the slice and 1.6% to the top gives the slice
       more than it needs and the top less. A checkerboard bump grid at about
       3 W/mm2 fed at one point per bump is estimated at 1.7%.
     - serious
     - The 2.4% is shared as 0.4% for the slice and 2.0% for the top. Bumps
       feed across their pads, M8 and M9 carry separate straps under each
       bump column, and M7 over the slices runs at 20 um or less (section
       15).
     - First IR maps of both levels, before repair. The first maps failed, the
       slice at 0.93% (run R11) and the top at 2.18% VDD and 2.15% VSS (run
       R13). Both pass after repair (runs R11, R14 and R20).
   * - R11
     - The sign-off cell ceilings are twice the estimates, so the size check
       passes a design three times its planned size.
     - serious
     - No change. The ceiling is wide because synthesis settings alone move
       a count by half. The planned sizes are held by the project's own
       count against 28,000 and 18,000, by the choice of ``LANES`` and by a
       die-area goal added at RTL freeze (section 2).
     - Cell-count record in runs/ at the first synthesis, and the instance
       count. 14,392 slice cells at the first synthesis (run R01). The
       instance count of the whole design is 146,206 (+12.5%, run R24).
   * - R12
     - A handshake can complete in the cycle in which a reset is asserted,
       because ``upd_ready``, ``fill_credit`` and ``drain_valid`` come from
       registers with a synchronous reset.
     - minor
     - The three outputs are gated at the pin by the asynchronously asserted
       reset of their own domain (section 3.3).
     - ``test=resets``: reset asserted with ``upd_valid`` high and with a
       credit or a drain flit in flight. Passes in run R20, with checks 1 ps
       after each fall.
   * - R13
     - A throughput goal of 990 passes a design that stalls once in 100
       cycles.
     - minor
     - The goal is 1,000 rows per 1,000 cycles over a window opened after
       warm-up.
     - ``test=workload``, ``FIGURE rows_per_kcycle``. 1,000 rows per 1,000
       cycles (runs R14 and R20).
   * - R14
     - Choosing ``LANES`` by the count nearer 28,000 can pick four lanes when
       eight fit, halving the row rate.
     - minor
     - No change. Four to eight lanes are accepted once trial synthesis
       gives the area, and the throughput goal is scaled by the lane count
       (section 2.3).
     - Cell-count record in runs/ at both lane counts. 14,392 cells at eight
       lanes and 10,370 at four (run R01).
   * - S1
     - A core reset alone starts while the router holds 64 credits and has 3
       flits left of a packet. Those 3 are discarded, but the router spends
       its other 61 credits on the header and 60 flits of a 257-flit packet,
       which the held FIFO loses. After release the other 196 flits are
       parsed as headers, giving a false configuration write, a false fill
       or a hang. An idle link at the reset fails the same way.
     - serious
     - The NoC side also discards every packet whose header arrives before
       the release handshake completes, through its last flit, and returns
       all its credits (Kiskadee-PSB Interface, section 5.2).
     - ``test=resets``: core reset with the fill link busy and with it idle,
       the router spending every credit during the reset.
       ``make model`` (messages). Passes in run R20. ``make model`` passes
       (run R16).
   * - S2
     - A core reset alone falls during a ``fill_credit`` pulse. The pin gate
       removes the pulse, but the NoC side has counted it, so the router
       loses a credit until the next NoC reset and repeated resets stop the
       link. A gated ``drain_valid`` loses a flit in the same way. A NoC
       reset alone drops ``upd_ready`` in the middle of a ``clk`` cycle.
     - serious
     - ``fill_credit`` and ``drain_valid`` are gated by ``noc_rst_n`` only.
       ``noc_rst_n`` reaches the core domain through a synchronizer, so
       ``upd_ready`` falls just after a ``clk`` edge. Each reset's assertion
       reaches the other domain through a synchronizer, and the FIFO
       pointers are released by the handshake (section 3.3).
     - ``test=resets``: resets asserted between clock edges and in each
       cycle of a credit pulse and a drain flit. ``test=credits``: credit
       count after repeated core resets. Passes in run R20.
   * - S3
     - After the last tile has drained, a configuration write that changes
       ``tile_rows`` is followed on the fill link by the next tile's fill,
       while that tile's first update already waits at the issue stage. The
       update waits for the fill, the fill waits behind the configuration
       write, and the write waits for an empty pipeline. The block hangs.
     - serious
     - Idle is defined as no issued update, no pending write-back and no
       drain job. Transfers waiting at or before the issue stage do not
       count and take their slots from the new ``head`` of 0 (section 10).
     - ``test=config``: the next tile's first update sent before the
       configuration write. ``make model`` (messages). Passes in run R20.
       ``make model`` passes, and ``idle_counts_waiting`` fails as it must
       (run R16).
   * - S4
     - A shrink takes a transfer of its own on the update link. With
       128-row tiles and drain at full rate about 3 shrinks fall in 1,000
       cycles, so at most 997 rows are accepted, and with 8-row tiles at
       most 953. The goal is 1,000.
     - serious
     - ``upd_op`` is two bits wide, and ``upd_op`` = 2 (update then shrink)
       releases a tile with the transfer of its last row. The separate
       shrink is kept (section 5).
     - ``test=workload``: tiles released by update then shrink, with
       shrinks inside the measured window, ``FIGURE rows_per_kcycle``. 1,000
       rows per 1,000 cycles with shrinks inside the window (run R20).
   * - S5
     - The router's end leaves NoC reset at edge 10 and sends drain credits
       at once, while the block's counter leaves reset at edge 12. The first
       pulses are missed and never granted again, so the drain link runs
       short of credits, or hangs, until the next reset. The reverse order
       loses fill credits.
     - serious
     - Each receiver sends its first credit 16 ``noc_clk`` cycles or more
       after its own release, and the block counts drain credits from 4
       cycles after its release, so the two ends may release up to 12
       cycles apart (Kiskadee-PSB Interface, section 4.4).
     - ``test=credits``: the two ends released up to 12 cycles apart in
       either order. ``test=resets``. Passes in run R20.
   * - S6
     - The 2.4% limit at virus power is fully shared as 0.4% and 2.0%, but
       the drop along a slice's M6 straps between M7 vias is counted in
       neither. If it is 0.2%, both levels pass at their limits while the
       block drops 2.6%, or 3.25% at 1.25 times the virus power.
     - serious
     - The slice is also analysed fed only where the top's M7 straps cross
       its M6 pins, which counts the drop along M6 between the vias, and
       that figure is added to the top's. Both level limits are kept.
     - ``make ir-combined-grid``: with the top's first grid the sum was
       2.407% VDD and 2.409% VSS, over the limit (run R13). After the
       repair it passes (runs R14, R19 and R20, figures in the README).
   * - S7
     - Each reset is asserted by the raw pin ANDed into its synchronizer's
       output, so the pin reaches the data inputs of about 330 registers of
       both domains without a synchronizer, which no crossing scheme of the
       sign-off covers. With ``rst_n`` alone asserted between edges, the
       core's drain write pointer can go to zero in one edge while the NoC
       side still sees the link up for a cycle (found by reading the RTL,
       not simulated).
     - serious
     - Fixed. Each domain's reset synchronizer gives a gate term for the pin
       gates and a register reset through a plain two-flop synchronizer, so
       the pins reach only synchronizer chains (section 3.3, S7.1 to S7.8).
       The drain write pointer case does not arise in the RTL, whose core
       pointers return to zero only on the release handshake (S7.4).
     - Sign-off's crossings check on the routed top: 267 of 334 reset
       crossings failed before the change (run R14). With it every item
       passes (runs R18 and R20).
   * - S7.1
     - A change that asserts each reset through the set arc of a
       synchronizer flop still sends the pin's asynchronous fall to about
       330 register data inputs, the clock gate's enable and the slices'
       ``rst_n``. With ``rst_n`` falling 0.25 ns before a ``clk`` edge, a
       register near the controller is reset at that edge and one at the
       far end of the spine an edge later, so the core domain is partly in
       reset for a cycle, and the clock gate's latch can go metastable.
     - serious
     - Two outputs per domain (section 3.3): the gate term of two kit
       set/reset flops drives only the pin gates and the core reset
       indication, and a plain synchronizer of scan flops drives every
       register, clock gate enable and slice. ``mbist_done`` and
       ``mbist_fail`` now fall just after the fourth ``clk`` edge at the
       latest (Kiskadee-PSB Interface, section 5.1).
     - ``make cdc-unit``: ``reset_ctrl`` and ``meta_reset_ctrl`` require
       every register reset change on an edge of its own clock and a gate
       change between edges only at its pin's fall, and fail on the RTL
       before the change. ``make bench`` and ``make bench-sim`` pass 12 of 12
       with the testbench's bound for ``mbist_done`` at the fourth edge
       (commit e0128e1), and sign-off's bench in run R20.
   * - S7.2
     - The scan bypass mux (``scan_mode`` ? pin : stage 2) keeps a raw-pin
       path to every reset user that only the case value ``scan_mode`` = 0
       blocks, so a check that does not apply it, or runs in shift, reports
       the same sinks again.
     - minor
     - The mux is dropped. In capture the tester controls every
       synchronous reset through the register synchronizer's scan flops
       (section 3.2).
     - Synthesized top (``make synth-top``): ``rst_n`` and ``noc_rst_n``
       reach only the gate chains' set and clear pins and the first stages
       of the register synchronizers
   * - S7.3
     - The gate chain's flops are outside the scan chains, which
       contradicts "every register is scanned", and with the bypass a
       stuck-at 1 on stage 2's QN is neither controlled nor observed, so
       the functional reset might never assert on a part that passes scan.
     - minor
     - Sections 3.3 and 12 list the four flops as unscanned, with the
       reason, and how their faults are observed in capture at the pin
       gates with a reset pin low.
     - No test pattern generation is run in this project, so the faults
       are not graded. The top's shift simulation flushes all sixteen chains
       without the four flops (22,992 flip-flops, runs R18 and R20).
   * - S7.4
     - With ``rst_n`` alone falling just before a ``clk`` edge, a core read
       pointer of Gray 5 reset to 0 at that edge can reach the NoC side a
       ``noc_clk`` edge before ``core_in_reset_noc``. The NoC side counts
       123 flits as gone, returns up to 123 credits and breaks rule C4 for
       good. In the drain FIFO an empty FIFO looks full for an edge.
     - serious
     - Section 3.3 states the rule and its argument. The core's pointers
       return to zero only once the NoC side has closed the link, as the
       RTL already did, and the NoC side's only when it closes the link or
       is reset. The core reset indication now comes from the gate term,
       2 or 3 ``clk`` edges ahead of the link request.
     - ``make cdc-unit``: every run checks each pointer reset jump against
       the receiving side. ``meta_pointer_on_reset_fill`` and ``_drain``
       force the core's pointers to zero with the core reset and pass, and
       fail with the controller before the change. ``bad_pointer_jump``
       fails as it must. The RTL before the change broke the rule in no run,
       with 0 edges to spare on the NoC pointers at ``noc_rst_n``, and 3
       with the change.
   * - S7.5
     - A ``noc_rst_n`` pulse low at N1 and high before N2 resets the NoC
       side at N1 and N3 but not at N2, which the as-built length of
       section 3.4 did not count.
     - minor
     - The as-built lengths are derived again for the new structure, which
       has no gap term, giving about 7.25 ns for either pin (section 3.4).
     - ``make cdc-unit``: the metastable runs at 6.5 ns of each reset pass,
       and a sweep of the same runs failed at up to 6 ns
   * - S7.6
     - Section 16 justified the reset false paths by the fall being held
       for the minimum length, which does not cover the fall reaching
       register data inputs between edges.
     - minor
     - Section 16 argues from the pins reaching only synchronizer chains,
       and the constraints name the same reason. The constraints bound
       every path from either pin to one core period, data path only, and
       remove only their hold check. A full false path matched no path and
       left both pins unconstrained (run R20).
     - Sign-off's crossings check on the placed top. The constrained and
       exceptions checks pass with the bound (runs R21 and R24).
   * - S7.7
     - After ``noc_rst_n`` rises the core domain can leave reset up to
       1.8 ns before the NoC side, which section 3.4 did not state, and it
       gave 6 ``clk`` cycles where the structure gives 3.
     - minor
     - Section 3.4 states the order, the figure of 3 and why the order is
       harmless (the link request is a level held until ``link_up``).
     - ``make cdc-unit``: ``noc_reset``, ``meta_noc_reset`` and
       ``reset_ctrl``, with the router's ends released apart from the block
   * - S7.8
     - A ``fill_credit`` pulse or ``drain_valid`` flit that is high when
       ``noc_rst_n`` falls is cut short by the gate, against rule C2's one
       cycle, and the Interface did not say that the router's ends ignore
       both from the fall.
     - minor
     - One sentence in the Kiskadee-PSB Interface, section 5.1
     - None needed. The router's ends are reset by the same pin.

The same review found no fault in its cases S7.9 to S7.20: the gate chain's
logic, each pin alone and both in either order at the minimum length, the
Gray pointer crossings, fill and drain packets, a handshake in flight, the
first transfer after each reset, the pin gates, scan shift and capture, the
minimum lengths, and the release within a domain, whose timing at SS is left
to the routed top.


2 Release 1.1 change
====================

The change that adds ``SOURCE_ID`` (release 1.1) was reviewed before its RTL
patch was written, by working concrete cases through the requirements, the
specification and the change alone. The table gives each finding with its
failing case, its severity, the fix now in the Kiskadee-PSB Interface or
the ECO, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - The change bounded the carried value by fill credits: a write was
       taken to be in effect once 64 + n credits had come back, n being its
       place in the fill stream. A core reset while the write waits in the
       fill FIFO flushes it, and its credit still returns (rule C6), so the
       count reaches 64 + n while the write never took effect and the next
       drain packet carries 0.
     - serious
     - The credit bound is dropped. The window is stated by causes seen at
       the ports (Interface, section 4.3), and a write flushed or discarded
       around a core reset has no effect (section 7).
     - ``test=source``: ``rst_n`` while the write waits in the fill FIFO,
       then a fill and a shrink after the restart, which must carry 0;
       writes discarded during and just after ``rst_n`` and one taken just
       before each reset. Eight of the twelve runs fail on the release 1.0
       RTL, and sign-off's faults check plants that RTL (run R29).
   * - E2
     - The same bound fails without a reset. Rule C4 bounds credits against
       flits received, not taken. With a fill, a held ``TILE_SHIFT`` change
       and a ``SOURCE_ID`` write in a row, the write's credit can return
       while the held change keeps it in the FIFO, and a shrink accepted
       then gets a header with the old value.
     - serious
     - As E1. A write behind a held ``TILE_SHIFT`` change takes effect
       after it, and packets formed meanwhile carry the old value
       (Interface, section 7).
     - ``test=source``: a fill, a held ``TILE_SHIFT`` change and a
       ``SOURCE_ID`` write, then the shrink of the resident tile, whose
       header must carry the old value. Every run checks each header
       against the window (run R29).
   * - E3
     - The ECO sketch listed no reset term and no inversion of the scan
       flop's inverted output, so ``SOURCE_ID`` would survive both resets.
     - serious as sketched
     - The ECO copies each register's whole fan-in cone from the patched
       RTL's synthesis, the synchronous reset and the feedback inversion
       with it, and takes the release's own reset gate where it has one
       (run R28).
     - Sign-off's ``equiv`` and ``rtl`` on the ECO layout, and its gatesim
       runs of the patched bench, which write the register and reset both
       pins (run R29)
   * - E4
     - Seven flops on one chain change its length by an odd number, so the
       chain's ``scan_out`` polarity turns, which release 1.0 users would
       not expect.
     - minor
     - Stated in the integration notes with the new length (1,518), and the
       chain record of release 1.1 lists the seven flops in shift order.
     - ``make eco-own-checks``: the shift simulation through all sixteen
       chains of release 1.1 (run R29)
   * - E5
     - "Under 10 ps at FF" did not say whether uncertainty counts, and the
       requirements also ask for hold at SS.
     - minor
     - The goal is sign-off's hold slack, uncertainty included, of at least
       10 ps at FF in both modes. SS and TT are judged by sign-off as well.
     - ECO sign-off, goal ``hold_slack_ns`` and the slack check at every
       corner (run R29)
   * - E6
     - The change listed no updates to the documents that it makes false
       (Interface sections 4.3, 6.1, 6.2 and 7, Specification sections 8,
       10 and 12) and none of the sign-off and hand-off work.
     - minor
     - Those sections, the integration notes and this table are updated.
       The ECO has its own sign-off configuration, patches in eco/ and a
       hand-off folder of its own.
     - ECO sign-off and ``signoff run --release`` on it (run R30)

The review also named points that two engineers could read apart: which
link start the credit count runs from, whether discarded flits count, which
values a window admits when several writes overlap it, how an event at the
same edge counts, the lane count behind the 11-cycle figure, and which chain
takes the flops. The first two left with the credit bound. The Interface
now admits any value written within the window, in write order, counts the
bounds as "at or after", and gives the figure for both lane counts, and the
specification names chain 0.


3 The 1.1 GHz grade
===================

The plan's section on the 1.1 GHz grade (release 2.0) was reviewed once by
reading the requirements, the whole plan, the grade's locked limits and
release 1.0's run records, which gave findings G1 to G5. Findings G6 to G8
come from the grade's first bench runs and layouts, and W1 and C1 from the
review of each bench patch by an engineer who did not write it. The table
gives each finding with its failing case, its severity, the fix or the
reason for none, and the run that covers it (section 18 of the
specification gives the grade).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - The workload's 176 updates a tile take 160 ns at 0.909 ns, faster
       than the fill link's 170 ns a tile, so the fill link bounds the rate
       at about 941 rows a kcycle and the 2,500-cycle window prints 1,000
       only from the lead built in warm-up.
     - serious
     - A grade patch of the bench sends ceil(176 / period_ns) updates a
       tile, at least 176: 194 at 0.909 ns, 176 at 1.0 ns.
     - Grade workload run: 2,500 rows in 2,500 cycles, fill link 1,785
       flits and drain link 1,661 flits in 1,818 NoC cycles, 1,000 rows a
       kcycle (run R32)
   * - G2
     - An RTL change that adds an adder stage keeps the function, spacing
       and throughput but moves write-back past the 10-cycle bound.
     - serious
     - Any RTL change keeps both fixed latencies and asserts the bound. No
       RTL change was needed: synthesis at 0.909 ns met the clock.
     - Sign-off slack of both grade levels on release 1.1's RTL: slice
       +43.1 ps, top +13.0 ps at SS (runs R32 and R37)
   * - G3
     - Scaled by 10%, the top's VSS drop of release 1.0 is 2.02% against
       2.1%, where one grid has moved by 0.2 points between builds.
     - serious
     - A third M7 set over the west leg from the first build, and a goal
       of 1.9% in the grade's configuration. The macro views keep their
       energy per access.
     - Grade top sign-off: 1.56% VDD and 1.89% VSS, against 2.1% and the
       1.9% goal (runs R32 and R37)
   * - G4
     - Hold to +10 ps and more SLVT use up the 3,294 instances left under
       130,000 plus 15% in release 1.0.
     - serious
     - Delay cells after route only on the ends still under 10 ps at FF
       (147 ends). The tree's own repair kept the release's 10 ps margin,
       not the plan's 0 ps, since the count stays inside its tolerance.
     - Own instance count, 147,785 (+13.7%), and SLVT 4.8% of the whole
       design (run R37)
   * - G5
     - Rebuilding both trees moves the clock insertion that the die
       balances its registers to.
     - serious
     - The drop-in check holds the views' insertion of ``clk`` and
       ``noc_clk`` at SS, TT and FF to release 1.1's within 10 ps, and
       every pin to its place. The top balances the slices 6 ps early,
       since the grade slice takes the rising edge 6 ps later than release
       1.0's (run R36). Open for the falling edge of ``clk``, which the
       grade slice takes 13 ps later.
     - ``make check-dropin-1100``: every pin and every rising-edge figure
       within 10 ps; ``clk`` min fall +12.7 ps at SS and +10.4 ps at TT
       (run R37)
   * - G6
     - At 0.909 ns four locked runs failed with ``upd_ready`` high while
       ``rst_n`` is low. The bench's clock rounded its 454.5 ps half period
       at every edge, ran at 0.910 ns and drifted 0.75 ns from the edge
       times at which the bench places its reset edges, so a reset fell on
       a clock edge.
     - serious
     - A grade patch of the bench puts each clock edge on the picosecond
       nearest its ideal time. Every run at 1.0 ns is unchanged.
     - All twelve runs at 0.909 ns, and at 1.0 ns identical to release 1.1
       (run R32)
   * - G7
     - The hold stage put a delay cell on ``u_spine.skid_offset[7]``, an
       update input end with 23 ps of setup, and took it to -0.2 ps.
     - serious
     - The hold ends are filtered: an end keeps its cells only where its
       setup at SS covers them and 10 ps more.
     - Grade top: hold +12.4 ps at FF and setup +13.0 ps at SS in
       sign-off (run R37); one end left out in run R32
   * - G8
     - One BIST register placed above slice 0 joined the spine's clock tap
       there. The tap's tree reached it through 150 um, was balanced at
       160 ps instead of 88 ps, and the taps' balance raised the core tree
       by 4.5 ps.
     - minor
     - Placement bands for the BIST's registers were tried twice. Both
       mended that tap but moved the views' insertion 15 to 25 ps from
       release 1.1's, so neither was kept. The latest registers were then
       found elsewhere (run R36): seven west-leg registers behind a
       repeater that overshot their tap's macros by 13 ps, and groups that
       the routed balance lifted past the latest register by whole delay
       cells. The repeater is sized for the least spread of its tap, and
       the routed balance adds one cell a round and takes back one that
       overshoots.
     - Own clock check: ``clk`` skew 25.6 ps and latency 542.4 ps at SS
       against 30 and 550 ps (run R37; 32.0 and 551.0 ps in run R32)
   * - W1
     - The workload patch gave 141 updates a tile at 1.25 ns, which ran
       out inside the window (958 rows a kcycle).
     - minor
     - The count stays at 176 for any period over 1.0 ns.
     - Workload runs at 0.8, 0.833, 0.909, 1.0 and 1.25 ns, all 1,000 rows a
       kcycle (run R32)
   * - C1
     - The clock patch rounded edge ties by floating-point error, giving
       908 and 910 ps cycles, and its edge count lacked an explicit
       lifetime, a new warning in both simulators.
     - minor
     - Ties round up every time, and the count is declared static.
     - All twelve runs at 0.909 ns, rise to rise exactly 909 ps (run R32)


4 ECO spare cells (release 2.1)
===============================

The plan's section on the spare fabric of release 2.1 was reviewed once by
reading the requirements, the whole plan, the README and pending list at
release 2.0, the specification's floorplan and size sections, the flow's
scan and don't-use settings and the sign-off command's help, which gave
findings H1 to H6. Findings K1 to K4 come from release 2.1's first builds
(run R38), and K5 and K6 from the first steps of its closing run (R39).
Section 19 of the specification gives the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - H1
     - Spare flops with clock, scan enable and scan input tied stop the
       scan stitch (flops with no clock), or, filtered out, leave scan
       flops on no chain and an ECO register outside every chain.
     - serious
     - The spare flop is an ordinary scanned sink: clock on an ungated
       root of its area's clock, scan enable on ``scan_en``, stitched into
       a chain of its clock. Only its data input is tied.
     - Shift simulation: 16 top chains, 23,099 flops, and 4 slice chains
       pass; the placed slice passes the floorplan and scan check (run R39)
   * - H2
     - An added register could not be closed in metal only: the nearest
       leaf is gated, a new hop leaves hold short with no delay cell, and
       a west-leg spare can sit nearest a NoC chain.
     - serious
     - With H1 the clock, chain and hop exist from release 2.1 on, and
       each cluster holds a hold cell. A cluster in the FIFOs' area takes
       its flop on ``noc_clk``.
     - Own spare check: every cluster of both levels complete, its flop
       ungated and on a chain; hold at FF +12.0 ps (slice) and +12.6 ps
       (top) in sign-off (run R39)
   * - H3
     - Four clusters a slice and 30 at the top cannot give the 30 um reach.
     - serious
     - The clusters are placed by a cover of the level's sites, which gives
       eight a slice and about 47 at the top for the area rule, with the
       instance budget counted again.
     - Own spare check: 100% of sites within 30 um on both levels, failing
       on a slice with one cluster removed. Open: 150,248 instances against
       149,500 (run R39)
   * - H4
     - A spare 30 um away adds 70 to 120 ps, against +13.0 ps on the top's
       worst path.
     - serious
     - Clusters within 10 um of the control registers of the spine's
       input, skid and issue stages and the slot manager's issue logic,
       placed from a trial of the flow's own placement. The hand-off lists
       every end under 100 ps with its distance to the nearest cluster.
     - Open: slack reach 9.1 to 11.2 um over the four groups against 10 um;
       the listing gives 446 of 2,057 ends within 10 um (run R39)
   * - H5
     - Seven planned spares were fractional-drive cells, which the
       don't-use list bars for pin access.
     - minor
     - x1 cells for every logic spare.
     - Routing, DRC and LVS pass in sign-off of both levels (run R39)
   * - H6
     - The drop-in on both clock edges had no means: release 2.0's slice
       took the falling edge 13 ps late and the rising edge 6 ps late, and
       the top's lead corrects one edge only.
     - minor
     - The slice's tree of SLVT buffers with its root sized for release
       1.0's earliest-register insertion, within 3 ps on both edges at SS
       and TT after the tree stage, and the top's views compared with
       release 1.1's before routing.
     - Tree check: -1.6, -1.6 ps at SS and +1.3, +0.8 ps at TT. Drop-in:
       least ``clk`` insertion -9.3 ps on both edges; open on ``clk``'s
       latest fall (-15.8 ps) and ``noc_clk`` (+11.7 to +16.8 ps) at SS
       (run R39)
   * - K1
     - The spares' tie net and tie cell took the same name,
       ``spare_NN_tie``, and the netlist reader of sign-off's logic group
       stopped on it.
     - serious
     - The tie cell's role is ``tielo``, and its net keeps
       ``spare_NN_tie``.
     - Sign-off's logic group on the slice (run R38)
   * - K2
     - An allowance for the spares' constant outputs matched nothing and
       failed, because their outputs are open.
     - minor
     - No allowance; the configurations say why.
     - Sign-off's structure check on the slice (run R38)
   * - K3
     - The top's scan stitch stopped on hops of 161 to 197 um to spare
       flops in the empty lower west leg, in the rows above the slices and
       at the leg's north end.
     - serious
     - The lower west leg and the rows above the slices, empty in release
       2.0, are kept free of logic, and clusters in the FIFOs' area take
       ``noc_clk``.
     - Scan stitch of the top: longest hop 141.0 um (run R39)
   * - K4
     - Soft blockages over the free areas let the repair's buffers in
       (seven cells), and hard ones over whole rows put the tap cells under
       a blockage, which fails the placement check.
     - minor
     - The areas are blocked row by row between their tap cells and made
       soft after routing so that fill covers their rows.
     - Own spare check: no cell but taps and fill in the free areas (run
       R39)
   * - K5
     - The lower west leg's free area, blocked down to the south edge,
       pushed the ``clk`` port's buffer and the root mux away from the pin,
       made the whole ``clk`` tree 30 ps later at the tree stage, and left
       -24.9 ps at ``u_slice3/rst_n`` on the global routes.
     - serious
     - The free area starts 10.8 um above the south edge.
     - Tree stage: slices' target 483.4 ps, against 527.5 ps before; top
       setup +26.3 ps in sign-off (run R39)
   * - K6
     - In release 2.1's placement the four flops that close ``clk`` chain 1
       were all drain FIFO read synchronizers' first stages, so the chain
       ended 173 um from its pin and the stitch stopped. ``clk`` spare
       flops near the scan pins had done the same to the chain before.
     - serious
     - Five flops close each chain, and clusters within 70 um of the FIFOs'
       macros take ``noc_clk``.
     - Stitch: longest hop 141.0 um; shift simulation of all 16 chains
       (run R39)

5 Fill allocation (release 2.0.1)
=================================

The change of the fill parser's allocation (release 2.0.1, specification
section 20) was reviewed once, after its RTL patch and before its layout,
by reading the specification's pointer, state and packet sections, the
interface's fill packet and request sections, and the patched parser and
slot manager in full. Cases were worked by hand and in a bench of the spine,
the slot manager and slice models of the review's own, with every drain
flit compared and every assertion on: half-tile packets followed by
packets of 256 rows at every ``TILE_SHIFT`` from 0 to 7, random streams of
packets of 1 to 256 rows starting inside tiles, zero fills, updates sent
ahead to offset 255, configuration and ``SOURCE_ID`` writes, drain and fill
back-pressure, and a core reset with rows allocated and not written, at
both lane counts. That bench is not kept in the project. The review found no fault in the function and four minor
findings, F1 to F4. It found the old hang gone, the least time from a drain
read's issue to the next fill write of its slot unchanged at two cycles in
every run, including the header's own cycle and zero fills at a full
buffer, and the fill rates unchanged: 128 zero rows in 128 cycles and 128
data rows in 256.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - F1
     - The assertion that an allocation has room restated the term that
       makes it, so it could never fail, and nothing tied the parser's
       counts to ``tail``.
     - minor
     - The assertion is replaced by one that the rows allocated and not
       written are the slots from the write slot to ``tail``, and that no
       more rows are allocated than written.
     - The case check's mutant of one row too few fails on it at both lane
       counts (run R40)
   * - F2
     - The core unit bench read the parser's old ``fits`` term and no
       longer compiled on the patched RTL.
     - minor
     - The bench patch counts a fill row that waits for its slot instead.
     - The unit bench compiles and runs on release 2.0.1's copy at both
       lane counts (run R40)
   * - F3
     - The variant's sources listed the bench patch before it existed, so
       a clean build stopped at the patch step.
     - minor
     - The patch is part of the release.
     - The landing checks build release 2.0.1's sources from a clean
       checkout (run R40)
   * - F4
     - The specification derived the fill's write order from the allocation
       alone, where it rests on the two pipeline delays.
     - minor
     - Section 7.1 gives the reason: a slot freed at a drain read's issue is
       written at the fifth edge after it at the earliest, and the read
       samples the macro at the third (second at four lanes).
     - The review's own bench, which the project does not keep: two
       cycles from read issue to fill write issue at least, in every run
