Clock tree of clk_core: from the tool's trees to a planned tree
================================================================

The first complete layouts routed clean (no router or antenna violation), but their
clock tree missed three limits once the layout was extracted: the 4.0 ns insertion cap
at the slow corner, the 0.40 ns slew limit on clock paths, and sign-off's 150 ps at the
register clock pins at the typical corner. Runs layout_1 to layout_15 decided how the
tree is built. Each row of layout.csv is one of them.

Cause
-----

Layout 1 had a trunk of clkbuf_16 from the pin to six region buffers and the tool's
trees below them.

* The clock gates drove up to 17 registers spread over up to 1.2 mm, because the placer
  pulls registers towards their data. A sdlclkp_4 with 16 registers gave 0.21 to 0.23 ns
  at the typical corner, and 8,103 register clock pins were over 150 ps.
* A clkbuf_16 stage costs 0.45 to 0.55 ns at the slow corner with the 1.113 late derate,
  not the 0.3 ns that the plan's budget assumed, and one buffer reaches 0.40 ns on about
  900 um of double-width met5 (0.3 fF/um). The 1.7 to 2.0 mm branches to the east band
  had one buffer each: 26 tree pins were between 0.40 and 0.61 ns.
* The tool's trees were five to eight levels deep, with fanouts of two to four, and it
  delayed whole trees to spare hold buffers (CTS-0957): 2.1 to 2.9 ns of the insertion.

Layouts 2 to 4 tried more regions, a 0.25 ns slew target for the tool and branch chains
of unequal length. Copying the gates fixed the register pins, but the trees grew
deeper, and unequal chains left 1.1 to 1.7 ns of skew that repair then padded: the
insertion rose to 5.4 to 6.8 ns.

Fix
---

* Each clock gate drives at most 8 registers within 80 um: placement copies a gate for
  each compact group of its registers (about 2,350 copies of 1,141 gates) and puts
  every gate among them.
* A planned tree replaces the tool's for clk_core. A clkbuf_16 40% up the channel west
  of the store column and the root in the store column's mid-height channel drive a
  root level of one buffer per tile (8 x 4 tiles). Equal chains of four buffers reach
  the tiles along paths whose met4 part keeps off the macros (layout 8; before, chains
  crossed the quads and the router went round them, two to four times the length).
  Inside a tile, middle buffers (at most 16 within 300 um) drive the last level, which
  is the clock gates together with clkbuf_8 leaves for the free registers and SRAM clock
  pins (at most 16 within 100 um), so gated and free registers have one depth; levels
  of at most four join the middle buffers until the branch buffer drives at most four.
  Every tile has the same depth.
* Routing was then repaired on extracted wires (layout 8): setup went from -0.193 ns to
  +0.017 ns at the slow corner.
* Layout 14 takes the trunk rule (double width and spacing, met4 and met5) off the levels
  inside a tile. With it those nets went round the met5 straps and the other trunks and
  broke the slew limit (1.19 ns in layout 13). The trunk report lists them apart.

Results
-------

=============================  ===========  ===========  ===========
Figure                          layout_1     layout_13    layout_15
=============================  ===========  ===========  ===========
clk_core insertion, slow (ns)   3.50-4.88    4.18-6.75    4.04-5.95
tree pins over 0.40 ns, slow    26           130          81
register pins over 150 ps, tt   8,103        0            0
setup WNS, slow (ns)            +0.08 (est)  -0.007       +0.060
hold WNS, fast (ns)             not run      +0.062       +0.088
hold buffers (% of cells)       not run      1.70         2.09
=============================  ===========  ===========  ===========

Lines from the layout_15 reports::

    clk_core   36980 pins  25700 sinks  11 levels  worst slew 0.837 ns at clock_branch_tile_4_3_4/A
    clk_core  insertion 4.038 to 5.954 ns, mean 5.251 ns
    setup worst 0.060 ns, total 0.000 ns
    FAIL hold buffers 5955 (31018 um2), 2.09% of cell area (limit 2.0%)

What stays open
---------------

* The 4.0 ns insertion cap is not met by any of these trees. With 0.45 to 0.55 ns per
  stage, the far corners of this die need about 4.5 ns at the slow corner with the
  grade derate.
* 81 tree pins stay over 0.40 ns at the slow corner, on branch chains whose routes left
  met4 and met5 for met1 to met3 (the trunk report lists 33 such nets) and on the join
  nets of the densest tiles.
* Hold buffers are 2.09% of the cell area, over the 2% target.
* The clk_core port net, from the pin to the first buffer, carries no trunk rule.
* Sign-off was not run on these layouts. The figures are the flow's own extraction with
  the kit's calibre rules, one corner per session.

Layouts 16 to 19: trunk crowding, wide nets and port registers
===============================================================

Runs layout_16 to layout_19 took the planned tree to the RTL of commits 1270673 and
ae0d486 and were judged by ``signoff run --only slack,clocks,electrical`` (with
``crossings`` for layouts 16 and 17) besides the layout's own reports.

Cause
-----

* Layout 16 (flow of commit 101dc4c with port registers moved after the tree) met
  slack (+0.080 ns setup, +0.082 ns hold) and port skew in sign-off, but 50 of 101
  trunk nets left met4 and met5 (``report_net_routing``), and 55 tree pins were over
  0.40 ns at ss. All 16 chains of each side left the root through the 120 um
  mid-height channel or the channel west of the store column, which hold only a few
  double-width trunks between the straps.
* Once the chains were shared (layout 17), the worst pins were the top join levels of
  tiles that a macro splits: a ``clkbuf_16`` drove four buffers up to 1,470 um apart,
  0.72 ns at ss. Sign-off also found port registers 0.62 ns from the mean, since the
  placement estimate that chose their leaves is 0.3 to 0.5 ns off on some tiles.
* Moving port registers onto leaves 250 um away (layout 18) lengthened those leaves'
  wires, and 25 register clock pins rose to 167 ps at the typical corner (limit
  150 ps). One port register stayed 0.60 ns from the mean in sign-off, while the
  layout's own extraction put it 0.27 ns away.

Fix
---

* The branches of each side and row of tiles share one chain from the root, on a met5
  line and a met4 column of their own, and the tiles' own chains start where it ends.
  A buffer of an own chain is at least ``clkbuf_8`` for a segment over 250 um and
  ``clkbuf_16`` over 450 um.
* A trunk or join buffer whose loads spread over 300 um gets copies on the same input,
  each driving part of the loads, so that no level is added.
* An ECO stage on the routed database measures the port registers on extracted wires,
  midway between early and late as sign-off does, and gives each one still over
  0.10 ns from the mean a leaf of its own beside it: a ``clkbuf_4`` or a clock delay
  cell on a middle net within 300 um, whichever the timer puts nearest the mean. The
  margin covers the 0.33 ns between the two extractions seen on layout 18.

Results
-------

==================================  ===========  ===========  ===========  ===========  ===========
Figure                               layout_16    layout_17    layout_18    layout_19    layout_20
==================================  ===========  ===========  ===========  ===========  ===========
sign-off setup, ss (ns)              +0.080       +0.112       +0.134       -0.215       +0.119
sign-off hold (ns)                   +0.082       +0.081       +0.081       pass         +0.081
sign-off port skew, ss (ns)          pass         0.620        0.601        0.756        pass
sign-off slew over 0.75 ns           3 pins       2 pins       0            0            0
register pins over 150 ps, tt        0            not kept     11 (own),    0            0
                                                               25 (sign-off)
tree pins over 0.40 ns, ss (own)     55           64           22           31           33
trunk nets off met4 and met5         50 of 101    11 of 102    9            9 of 101     9 of 101
clk_core insertion, ss (ns)          3.84-6.08    4.08-5.85    3.91-5.71    3.92-5.80    3.87-5.68
hold buffers (% of cell area)        not run      1.90         1.70         1.76         1.78
==================================  ===========  ===========  ===========  ===========  ===========

Layout 19 is the layout of sign-off run 3 (``signoff_3.rst``). Its misses came from the
ECO, which skipped every bus register because the database escapes brackets in names,
and from hold repair against a reference register chosen before any wire was
estimated. Layout 20 (commit 521d58e) fixes both; ``signoff run --only slack,clocks``
passed on it, and its ECO printed::

    eco: port registers before, mean 4.535 ns, worst offset +0.811 ns, 31 over 0.10 ns
    eco: 29 port registers on leaves of their own
    eco: port registers after, mean 4.535 ns, worst offset +0.243 ns, 13 over 0.10 ns
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.615 setup_slack_ns=0.11929 hold_slack_ns=0.081186

Lines from the layout_19 reports::

    eco: port registers before, mean 4.562 ns, worst offset -0.520 ns, 5 over 0.10 ns
    eco: u_sequencer.valid_q$_DFF_PN0_ -0.520 ns from the mean, own sky130_fd_sc_hd__clkdlybuf4s50_1 on clock_tile_2_1_middle_7_net, estimate +0.005 ns
    eco: port registers after, mean 4.562 ns, worst offset -0.088 ns, 0 over 0.10 ns
    clk_core   37121 pins  25701 sinks  12 levels  worst slew 0.572 ns at clock_branch_tile_0_0_1/A
    clk_core  insertion 3.924 to 5.798 ns, mean 4.944 ns
    ok hold buffers 5313 (26006 um2), 1.76% of cell area (limit 2.0%)

What stays open
---------------

* 33 tree pins are over 0.40 ns at ss on layout 20 (worst 0.466 ns; 0.572 ns on
  layout 19, where the west row-0 chain meets its tiles), on chains, join and middle
  nets that the router still took off met4 and met5 or round the macros. Layout 18,
  with the 250 um port radius, had 22.
* 9 trunk nets keep a piece over 10 um below met4.
* The 4.0 ns insertion cap is missed (3.87 to 5.68 ns on layout 20).
* The ECO takes about 40 s of timer updates for each port register it moves (29 on
  layout 20, 25 minutes in all).
* The figures of layouts 16 to 19 marked "own" are the layout's extraction with the
  kit's calibre rules, one corner per session. The layout_19 report also counted an
  antenna diode on an HCLK net as a register (0.214 ns at the typical corner); the
  report now counts diodes as tree pins only.

Layout 21: drivers placed round the macros (not kept)
=====================================================

On layout 20 the worst tree pins sat on nets whose driver and loads lie on both sides of
a macro: the tap of tile 4_2 stands in the store column's mid-height channel and its
copies drive join buffers in the gap above bank 1, 640 um away, over about 1,290 um of
wire, since met4 cannot cross the macro. Layout 21 (flow of commit 04d925e with
``flow/cts.tcl`` changed, from layout 20's placement) placed each tile's tap, each join
buffer and each copy where the routes to its loads, counted round the macros, are
shortest, which was often a channel beside the macro.

The long wire then moved to the net ahead of it: the chain buffer that feeds a tap is
chosen by the straight distance, so a ``clkbuf_4`` or ``clkbuf_8`` drove the tap and its
copies, now spread over the channel, and reached 1.68 ns at ss. Insertion grew by up to
0.9 ns and hold buffers rose over 2% of the cell area, so the change was not kept.

==================================  ===========  ===========
Figure (own reports)                 layout_20    layout_21
==================================  ===========  ===========
tree pins over 0.40 ns, ss           33           86
worst tree pin slew, ss (ns)         0.466        1.683
trunk nets off met4 and met5         9 of 101     9 of 100
clk_core insertion, ss (ns)          3.87-5.68    4.16-6.56
setup, ss, own extraction (ns)       -0.043       -0.015
hold buffers (% of cell area)        1.78         2.14
==================================  ===========  ===========

A split tile needs its sinks on each side of the macro served by their own branch, or one
more level for every tile; both change the tree's depth or its number of trunks, and
neither was tried.

Layout 22: split tiles get a branch of their own
================================================

Layout 22 (flow of commit 04d925e with ``flow/cts.tcl`` changed, from layout 20's
placement) cut each tile that a macro splits at the macro's top edge: the sinks above it
form a region of their own, with its own branch from the root and the same depth as every
other tile. That gave 49 regions in place of 32, so that no tile net has to go round a
macro.

==================================  ===========  ===========
Figure                               layout_20    layout_22
==================================  ===========  ===========
tree pins over 0.40 ns, ss (own)     33           17
worst tree pin slew, ss (ns)         0.466        0.476
clk_core insertion, ss (ns)          3.87-5.68    4.05-5.43
trunk nets off met4 and met5         9 of 101     8 of 141
hold buffers (% of cell area)        1.78         1.71
sign-off setup, ss (ns)              +0.119       +0.105
sign-off hold (ns)                   +0.081       +0.080
sign-off clocks (port skew, slew)    pass         pass
==================================  ===========  ===========

The sign-off figures of layout 22 come from ``signoff run --only slack,clocks`` on it.
The pins still over 0.40 ns are on the branch chains of the west tiles, whose nets the
global router took off their trunk rule ("Disabled NDR (to reduce congestion)", 33
nets) and then routed on met1 to met3 for up to 680 um. The change halves the slew
misses. It was first kept as a patch of the flow, and the flow took it over for sign-off
run 5, which judges it whole (its record names the commit).

A probe of the global route of layout 22 (the route stage's first global route, read from
its placed tree) found the reason the west chains leave met4 and met5: their horizontal
legs got no met5 guides at all. A met5 strap pair repeats every 27.2 um with 12 um between
the straps, so a trunk at double width and double spacing fills all of a gap, and a
gcell 6.9 um high holds less than that; where two chains or signal wires want the same
gap, the router drops the rule (33 nets) or takes the leg to met3 and met1. Giving the
trunk nets a length cap (their routing priority) ended the dropped rules but still gave
their horizontal legs no met5, and raised the overflowing gcell edges from 181 to 986;
taking the met4 and met5 adjustments to zero gave one of the seven chains probed a met5
leg and raised them to 756. Neither was kept.

Layouts 23 and 24: a sparser met5 grid and one join level fewer (not kept)
=========================================================================

Both start from the flow of commit dbed92e, which holds layout 22's tree. Layout 23 set
the met5 straps at twice the pitch (54.4 um), so that each gap between straps holds two
double-width trunks. Layout 24 kept the grid and let a tile's last branch buffer drive up
to 16 join or middle buffers, which removed one of the two join levels in every tile.

==================================  ===========  ===========  ===========
Figure (own reports)                 layout_22    layout_23    layout_24
==================================  ===========  ===========  ===========
tree pins over 0.40 ns, ss           17           17           43
worst tree pin slew, ss (ns)         0.476        0.472        0.480
clk_core insertion, ss (ns)          4.05-5.43    4.13-5.52    3.85-5.25
trunk nets off met4 and met5         8 of 141     7 of 141     9 of 140
setup, ss, own extraction (ns)       -0.100       -0.126       -0.087
hold, ff, own extraction (ns)        +0.083       +0.018       +0.088
hold buffers (% of cell area)        1.71         1.56         1.40
==================================  ===========  ===========  ===========

The sparser grid gave the global router no more met5 for the trunks: it dropped the
trunk rule on 108 nets in place of 33, and the slew misses stayed at 17. One join level
fewer saved only 0.2 to 0.3 ns of insertion, because each tap net then carries up to 16
loads over the tile, and it broke the slew limit at 43 pins. Neither was kept. Reaching
4.0 ns at ss needs about three levels fewer on the slowest tiles (a level costs 0.45 to
0.55 ns with aging), which the present plan of a root in the store column's channel and
chains round the macros does not give.

Layouts 25 to 29: the second tree plan
======================================

The first plan put every tile behind the same number of buffers, so the far tiles had
twelve levels (two to the root, five trunk buffers, two join levels, the middle buffer
and the gate) and the near ones the same count on short wires. The second plan
(specification, section Clock tree) has seven levels everywhere: pin buffers, two trunk
levels and an M level of ``clkbuf_16`` copies at each branch point, the last-level
buffer, and the gate. Every level covers distance and fans out at once, because the
copies of a level stand at their parent's point. The trunk definition now takes in every
net from the pin to the last buffer level (finding of the review of the plan, and of the
first plan's trunk report, which judged 141 nets and left the levels inside the tiles
out), and the power grid leaves lanes for the trunks.

These layouts ran the flow of commits 45970d2 (layout 25), f97644b (26), e098d79 (27)
and 6001792 (28), and for layout 29 that of 6001792 with the reach given per level, on
the synthesized netlist of the RTL freeze (ae0d486), from floorplan to route. Their
figures come from OpenROAD's extraction of the routed DEF with the kit's max rules (as
sign-off extracts) and the own clock report at ss in the functional mode; the trunk
report read the routed DEF. The ECO, antenna and final stages and the other corners
were not run on them.

Cause and fix, by layout
------------------------

* Layout 25 (one root point a half, trunk wires up to 1,000 um): 7 levels and 2.30 to
  4.19 ns, but the global router gave up the trunk rule on 36 nets (GRT-0273, as on 33
  nets in sign-off run 6), and the south logic's branches from the mid-height channel
  ran round the store macro (a D1 net of 1,761 um for 1,006 um planned, 404 fF, 0.63 ns
  slew). 95 tree pins over 0.40 ns.
* Layout 26: a south region fed at the pin buffers' own place, two pin buffers a half,
  no met5 strap across the mid-height channel, and the global router's capacity
  adjustments lowered (0.3 to 0 in place of 0.45 to 0.1). No trunk lost its rule, and
  the insertion fell to 2.18 to 3.92 ns. The pin net (659 um) and the east pin buffers'
  wires (1,201 um) were over the slew limit, 68 pins in all.
* Layout 27: shorter pin net (480 um) and reaches (720 um). The reach then fell to the
  later levels, and a branch into the store column's read channel ran round the middle
  store macro, 1,266 um for 605 um planned: 4.08 ns and 123 pins over.
* Layout 28: reach measured along a way whose met4 legs keep off the macros, 780 um a
  level, and the power pin shapes taken out of the mid-height channel with the straps
  (the router had flagged them as ports not drawn). 1.99 to 3.92 ns, 84 pins over
  0.40 ns (worst 0.466 ns), 6 of 461 trunk nets with a piece below met4.
* Layout 29: reach of 700 um for D1 and 820 um for D2, three pin buffers for the east.
  66 pins over 0.40 ns but a worst slew of 0.496 ns, and six router violations (loose
  patches on met5 at trunk nets) that layout 28 did not have. Not kept.

Lines from the layout_28 reports::

    clk_core   35971 pins  25701 sinks   7 levels  worst slew 0.466 ns at clock_east_8_6/A
    clk_core  insertion 1.988 to 3.915 ns, mean 3.179 ns
    clk_core  84 pins over 0.40 ns
    461 trunk nets, 6 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5

==================================  ==========  ==========  ==========  ==========  ==========
Figure (routed, sign-off's           layout_25   layout_26   layout_27   layout_28   layout_29
extraction, ss)
==================================  ==========  ==========  ==========  ==========  ==========
levels from the pin                  7           7           7           7           7
clk_core insertion (ns)              2.30-4.19   2.18-3.92   2.07-4.08   1.99-3.92   2.01-3.90
tree pins over 0.40 ns               95          68          123         84          66
worst tree pin slew (ns)             0.626       0.534       0.520       0.466       0.496
trunk nets, rule given up (GRT)      36          0           0           0           0
trunk nets failing the report        8 of 476    7 of 443    4 of 508    6 of 461    4 of 470
router violations after routing      0           7           7           0           6
==================================  ==========  ==========  ==========  ==========  ==========

What stays open
---------------

* The 0.40 ns slew limit. The stages that carry the distance from the pin to the far
  registers drive 850 to 1,000 um of double-width trunk with their copies' inputs (250
  to 290 fF) and reach 0.41 to 0.47 ns. Shorter stages meet the limit but need a level
  more (layout 27: 4.08 ns), and the 4.0 ns cap then fails by about the cost of that
  level. The specification's Clock tree section gives the stage table.
* Trunk pieces below met4: the detailed router leaves jogs of 11 to 113 um on met1 to
  met3 on four to eight nets a layout, and routed two nets of layout 28 wholly below met4.
* Not run on these layouts: the ECO, the antenna and final stages, the other corners
  and modes, and hold-buffer counts. The layout of sign-off run 7 is the first with
  them.

