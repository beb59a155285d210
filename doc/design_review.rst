========================
Sydney-SRE design review
========================

The plan was reviewed against the requirements alone, by working concrete cases
through it and recomputing its budgets. Items R1 to R13 come from that review,
items S1 to S4 from a second review of the paths between the units, and items
T1 to T8 from a review of the second clock-tree plan (specification, sections
Clock tree and Power grid) against the requirements, and items U1 to U8 from a
review of the third clock-tree plan (specification, section Clock tree),
given the requirements and the plan, with the sink positions of layout 34. Each
item changed the design as stated (the U items changed the third plan, which
was then tried and not kept), and each names the testbench run, RTL
assertion or layout check that covers it. Their results are recorded with the
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three residual-store macros turned to face east, with 60 um channels,
       are 2,169 um tall in a 2,140 um core and leave no room for the south
       logic. Turned macros also put their met4 ring parallel to the met5
       straps, and the die centre, where the clock root was planned, fell
       inside the column.
     - high
     - All macros keep the R0 family. The store is two facing macros and a
       third below a mid-height channel, the root buffer sits in that channel,
       and the clock pin is at the foot of the channel west of the column.
     - floorplan check in CI (orientations, channels, pin sides), trunk report
   * - R2
     - A frame with no textured strip gives JtJ = 0 and Jte = 0, the solve
       gives NaN and the angles stay NaN until reset. Texture only near the
       horizon leaves the yaw column near zero and gives a step of 1.5 degrees.
     - high
     - Damping on diag(JtJ) + epsilon I, a minimum residual count, pivot and
       finiteness tests, clamps on each step and on the total angles, and the
       old angles kept with a status bit on failure.
     - run ``guards`` (a textureless and a horizon-only frame)
   * - R3
     - A configuration write raises the request, ``HRESETn`` clears the
       payload 20 ns later, and the core still captures it at 24.2 ns and
       applies reset values. A one-cycle ``HRESETn`` could also leave a stale
       acknowledge for the next copy.
     - high
     - The payload is held while the request is high, a copy is committed only
       when the handshake completes with both domains out of reset, a copy in
       flight is dropped on ``HRESETn``, and each reset has a minimum length
       that covers the round trip.
     - run ``hreset`` (``HRESETn`` in each cycle of a copy, at the minimum
       length)
   * - R4
     - After ``rst_core_n`` alone the core ran on reset values while the
       registers showed the programmed ones, and a reset ending at input row
       200 counted that row as row 0.
     - medium
     - The core asks for a load from its reset until one is committed, the
       ``HCLK`` side then resends the last committed configuration as a load,
       and the core accepts pixels only from the next ``isp_fsync`` once it is
       ready.
     - run ``core_reset`` (mid-frame and mid-copy, with an access right after)
   * - R5
     - Rows 0, 1, 478 and 479 were compared with rows outside the image
       (unwritten SRAM after reset), the solver waited for a pass of row 479
       that needs rows 480 and 481, and the tail relied on line syncs in
       vertical blanking.
     - medium
     - Rows outside the image are not searched, residuals come from rows 2
       to H-3, the solver starts when the rows are done, a line timer paces
       the tail, a late solver defers its result by one frame, and the minimum
       vertical blanking is stated.
     - run ``blanking``, and the check of the control outputs for unknown
       values after reset in each run of the four-state simulator
   * - R6
     - A common roll of 0.48 degree moves the source row 3.1 rows at the
       image edge, beyond the three rows below the output row that the plan
       allowed for, although only the relative rotation was thought to use
       the reach. Reach clamps were also counted together with the edge clamps
       of every frame.
     - medium
     - The envelope of rectifying rotations is derived from the reach, the
       factory extrinsics of both cameras are clamped to it and flagged,
       solver results are clamped to it, and the two kinds of clamp are
       counted apart. The mean pitch of the pair is not bounded by the
       envelope, and a large one shows as reach clamps (see the
       specification, section Envelope of rectifying rotations).
     - runs ``envelope`` and ``rotated``
   * - R7
     - ``addr1`` lies on three faces of the macro, not two, and with 60 um
       channels on each face only 114 um remained between the quads for the
       ISP registers, both write packers and the row-coefficient unit.
     - medium
     - The pin map is corrected, the cross is 100 um and the edge channels
       40 um, which leaves about 188 um. The row-coefficient unit moves to the
       south logic and the window writes are pipelined.
     - floorplan check in CI, placed timing of the bank-address path
   * - R8
     - Left and right word w complete in the same cycle and both went to the
       write port of macro w mod 3, and at 48 lanes a pass offset of 12 words
       put all read streams on one macro.
     - medium
     - A fixed 12-cycle access schedule with prefetch buffers and a one-cycle
       skew between the write streams.
     - RTL assertions in the residual store and its sequencer (all runs)
   * - R9
     - A straight line per row missed the horizontal coordinate by 0.34 pixel
       at 0.1 degree of yaw and 1.7 pixels at 0.5 degree.
     - medium
     - Each row gets a start, a step and a step increment, which leaves well
       under 0.01 pixel over the envelope.
     - run ``rotated`` (bit-exact against the model at the envelope edge)
   * - R10
     - Writing during the burst and reading only afterwards needs 752 + 4 x 752
       = 3,760 cycles for four passes, against 3,302 in a line.
     - medium
     - Pass 0 trails the writes of the burst by a fixed lag, and four passes
       fit in a line of the sensor.
     - runs ``workload`` (strips measured) and ``identity`` (at the shortest line
       period)
   * - R11
     - At 54 lanes two passes search disparities 0 to 107, and the lanes for
       96 to 107 do no work, which is logic added to reach a size.
     - medium
     - The lane count takes only divisors of 96, and the planned size is
       corrected if the cell count is off.
     - first synthesis record in the runs
   * - R12
     - The SRAM's address and mask pins carry a 0.04 ns slew limit, which only
       a strong driver close to the pin meets at the slow corner.
     - medium
     - A strong driver within a few micrometres of each such pin, and any pin
       that still misses is listed with its figure as a macro-pin exception.
     - sign-off electrical check and the listed figures
   * - R13
     - The last buffer and a ``sdlclkp_4`` take about 1.17 ns at the slow
       corner against a 1.0 ns leaf budget, and a gate driving the 1,920
       delay-line flops would need buffers after it.
     - low
     - The insertion budget is 0.5, 2.4 and 0.7 ns, gates are cloned to about
       20 flops each and form the last level, and no buffer follows a gate.
     - insertion-delay, clock-slew and trunk reports on the final layout
   * - S1
     - Factory extrinsics written after reset had no path into the angles or
       the first homographies, so the block rectified with zero angles until
       the solver had moved them.
     - high
     - A commit with LOAD sets the angles from the factory extrinsics and
       builds both homographies, and each core reset is followed by a load
       of the last committed set.
     - runs ``ahb`` (load) and ``envelope``
   * - S2
     - Lanes whose disparity reaches left of the image edge compared left
       pixels with stale pixels left in the delay lines, so strips near the
       left edge gave wrong residuals.
     - medium
     - A lane whose first column is left of the image has its cost held at
       the maximum for that strip.
     - RESIDUAL_COUNT against the model in each checked frame of the runs
       ``workload``, ``identity`` and ``rotated``, on scenes
       textured up to column 0
   * - S3
     - An AHB transfer in the first cycles after ``HRESETn`` was accepted by
       the bus and lost, because a release synchronizer still held the slave
       in reset.
     - medium
     - ``HRESETn`` is released synchronously by the bus and used directly,
       with its recovery and removal timed.
     - run ``hreset`` (an access in the first cycle after the reset)
   * - S4
     - A frame start between two register writes applied a half-written
       configuration, for example a new focal length with the old principal
       point.
     - medium
     - Nothing reaches the core until CTRL.COMMIT, and the whole staged set
       then crosses and applies as one at a frame start.
     - run ``ahb`` (commit atomicity)
   * - T1
     - Recomputed from the Liberty tables for the plan's loads, the far gated
       register's insertion is 4.02 to 4.25 ns, over the 4.0 ns cap. The plan's
       placement estimate of 3.52 ns read 19% under its first routed layout
       (4.19 ns), whose south branches went round the store macro.
     - high
     - A south region fed at the pin buffers' place, reach measured along a
       way whose met4 legs keep off the macros, last level of 16 loads. The
       stage table now gives routed figures on sign-off's extraction: 3.92 ns
       on layout_28.
     - layout reports (insertion at ss), ``runs/layout_clock_tree.rst``
   * - T2
     - The east root point at x = 1,847 um is 2,614 um from a register at
       (3,430, 2,120); the plan's reaches add up to 2,340 um.
     - high
     - Reach is pulled back along the way at each level and the rest carried by
       the next, with the pin buffers' and D1 wires near 900 um routed. The far
       registers are reached, at the cost of the slew limit (T3).
     - layout reports (insertion, slew)
   * - T3
     - The pin's net, driven by the surrounding block's ``clkbuf_8``, reaches
       0.40 ns at about 150 fF, and a gate with 20 registers and 500 um of leaf
       wire reaches 0.42 ns.
     - medium
     - The pin net is 480 um (0.38 ns routed). Gates keep at most 8 registers
       within 80 um, the placement rule, and the clock-gate section now says so.
       The trunk stages stay over 0.40 ns (0.41 to 0.47 ns), listed as open.
     - layout reports (slew at every tree pin)
   * - T4
     - The west root point lies 300 um west of the channel, in the gap between
       the quads, which keeps its met5 straps: 10 to 13 trunk legs for about
       10 tracks.
     - medium
     - No fault in the layout: the band of the mid-height channel is cleared
       across the whole die, west root included. The plan now says so.
     - global route log (no trunk rule given up), trunk report
   * - T5
     - A port register's own ``clkbuf_4`` on an M-level net adds load there
       after the tree is balanced.
     - low
     - None: one input of 2 fF and a short wire; the ECO measures the result.
     - layout reports, sign-off clocks check
   * - T6
     - With only max-delay bounds between the clocks, hold between ``HCLK`` and
       ``clk_core`` would be short by about 0.4 ns.
     - low
     - None needed: the constraints already declare hold false between the two
       clocks, with the reason.
     - sign-off slack and crossings checks
   * - T7
     - The trunk report passes pieces below met4 of up to 10 um and reports
       lengths per net and layer, not per segment.
     - low
     - The report lists every segment with its layer, width and length. The
       10 um bound is kept as the length of a via stack and jog into a pin, and
       a net between copies side by side may be all pin access.
     - trunk report, its failure on the layout of sign-off run 6
   * - T8
     - 2,156.96 - 2 x 40 - 2 x 934.58 = 207.8 um between the quads, where the
       floorplan section said 183 um.
     - low
     - Figure corrected.
     - none needed
   * - U1
     - P, D1 and D2 keep reaches of 780 to 880 um, and with five to nine copies
       their nets carry 262 to 313 fF, which gives 0.41 to 0.48 ns of slew. The
       0.35 ns saved on insertion buys nothing against the slew limit.
     - high
     - The plan states the conflict. Trunk nets of at most about 0.22 pF need a
       fourth trunk level on the far branches, about 3.95 ns by the review's
       stage model, so the plan was judged on the global route before any such
       change.
     - ``make trial-third-plan``: 150 pins over 0.35 ns, 79 of them D1 inputs
   * - U2
     - One west pin buffer drives every west D1 copy: 12 to 16 parts over the
       2,631 sparse west loads, 313 to 343 fF, 0.48 to 0.53 ns of slew.
     - high
     - Not fixed, since the plan was not kept. The trial shows it: 12 D1 copies
       on the west pin buffer's net, 0.431 ns at their inputs on the global
       route.
     - ``make trial-third-plan``
   * - U3
     - The gate of 3.55 ns on the global route means about 4.00 ns at
       sign-off, and ten pins over 0.35 ns there are about 0.40 ns at sign-off.
     - high
     - Gate tightened to 3.35 ns and no pin over 0.35 ns.
     - ``make groute-check`` and ``make trial-third-plan``
   * - U4
     - About 780 groups assumes full groups of 16. Cuts of the real loads give
       880 to 950 groups, 199 D2 parts and 40 D1 parts, and D2 nets with up to
       nine copies.
     - medium
     - The plan gives the counts of the trial (920 groups, 218 D2 parts, 42 D1
       parts, 5 to 12 and 2 to 12 copies on the pin buffer and D1 nets).
     - ``make trial-third-plan`` (its clock-tree log and database)
   * - U5
     - The leaf net to the far north-east group is 801 um with 55 to 64 fF of
       gate pins, over the plan's "up to 700 um".
     - low
     - None in the plan, which was not kept; the global-route report reads
       every leaf pin (14 gate and 2 register or SRAM clock pins over 0.35 ns).
     - ``make trial-third-plan``
   * - U6
     - The ECO text hangs ``clkbuf_4`` cells on M-level nets, which the third
       plan does not have, and a buffer on a leaf net would make it a trunk net
       on normal rules.
     - medium
     - Not needed while the second plan stands. A tree without the M level
       needs the ECO rewritten for D2 end points before it is taken further.
     - none (plan not kept)
   * - U7
     - The specification said the slew script reads the tree against the
       limit, where the requirements ask that ``make signoff`` fail on any pin
       over it.
     - medium
     - Wording corrected. The layout reports already fail ``make signoff`` on
       any tree pin over 0.40 ns at the slow corner, on register clock pins
       over 0.15 ns at the typical corner and on insertion over 4.0 ns.
     - layout reports in every ``make signoff`` (they failed in sign-off runs 8 and 9)
   * - U8
     - The sink count (12,480) and the far distance (about 3,500 um) were out
       of date: 12,520 loads, 3,678 um to the north-east and 3,550 um to the
       north-west.
     - low
     - Figures corrected.
     - none needed
