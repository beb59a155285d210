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
