Inverter pairs on the trunk stages
==================================

Layout 46 (commit bc1a583, sign-off run 14) passed the sign-off command but missed the
0.40 ns clock-path slew at ss at 50 tree pins, worst 0.457 ns, in both modes. Layout 47
replaces each ``clkbuf_16`` of the pin buffers and of the two upper trunk levels (P, D1
and D2 in the specification's level table) by an inverter pair and meets the limit:
0 tree pins over 0.40 ns, worst 0.361 ns, with the insertion delay down from 3.921 to
3.719 ns. The runs below were made in work trees with four threads from the placed
database of layout 46's netlist (commit 4773b7f), rebuilt on this machine: its route,
ECO and final stages came out as in sign-off run 14 (50 pins, worst 0.457 ns, insertion
2.056 to 3.921 ns, 5 of 485 trunk nets below met4).

Cause
-----

At the route stage layout 46 already had 44 pins over 0.40 ns (worst 0.426 ns), all of
them on seven nets, each a single trunk wire of 880 to 1,107 um from one ``clkbuf_16``
to the copies of the next level:

============================  =====  =========  ==========  ===========
Net                           Level  Wire (um)  Load (fF)   Slew (ns)
============================  =====  =========  ==========  ===========
``clock_south_7_5_net``       D2     968        276         0.426
``clock_pin_east_1_net``      P      983        269         0.421
``clock_east_10_net``         D1     1,107      269         0.418
``clock_pin_east_2_net``      P      1,005      264         0.416
``clock_south_7_net``         D1     880        269         0.415
``clock_pin_west_1_net``      P      980        262         0.411
``clock_west_3_net``          D1     919        258         0.402
============================  =====  =========  ==========  ===========

(OpenROAD's extraction of the routed layout with the kit's maximum rules, the slow
corner; load is the net's capacitance with its pins.) Over all trunk nets the slew at
the loads follows the load at about 1.41 ns/pF, so a ``clkbuf_16`` reaches 0.40 ns at
about 0.25 pF, some 850 um of trunk with four copies. The M-level nets, at most 198 fF,
read at most 0.316 ns. On the final layout the ECO had given a gated port register a
leaf on ``clock_south_7_5_net``, which took its copies' inputs and the new leaf to
0.457 ns.

The Liberty view at ss_100C_1v60 tells why a stronger stage is there to be had. The
rising output transition of a ``clkbuf_16`` grows from 0.294 ns at 181 fF to 1.174 ns at
792 fF, 1.44 ns/pF, while its falling one stays near 0.30 ns at 280 fF. A ``clkinv_16``'s
rising transition grows from 0.233 ns at 229 fF to 1.003 ns at 1,057 fF, 0.93 ns/pF: the
buffer's output stage is the weaker. A pair of a small inverter and a ``clkinv_16``
keeps the polarity, and by the tables at 280 fF and an input slew of 0.25 to 0.40 ns:

==============================  ==============  ============  ============
Stage                            Delay (ns)      Rise (ns)     Fall (ns)
==============================  ==============  ============  ============
``clkbuf_16``                    0.55 to 0.65    0.436         0.300
``clkinv_4`` + ``clkinv_16``     0.54 to 0.61    0.279         0.301
``clkinv_2`` + ``clkinv_16``     0.78 to 0.80    0.302         0.316
==============================  ==============  ============  ============

The pair's input (10.3 fF for a ``clkinv_4``) loads the wire of the level above a little
more than a ``clkbuf_16``'s (7.5 fF). The pin buffers use a ``clkinv_2`` (5.2 fF) in
front, since their inputs load the pin's net, which the surrounding block's
``clkbuf_8`` drives: five ``clkinv_4`` inputs there would take it from 0.384 ns to about
0.42 ns. The M level and the last-level buffers keep their ``clkbuf_16``.

Trials
------

Both trials build the tree from layout 46's placed database; only the clock-tree stage
and the stages after it differ.

**Pairs legalised from their point.** Both inverters of every pair were put at the
level's point, like the buffers before them, and the legaliser spread them. At the
route stage no tree pin was over 0.40 ns (worst 0.371 ns), with the insertion at 2.219
to 3.824 ns, but the two inverters of a pair stood up to 60 um apart in the crowd of up
to 22 cells at a point: the worst pin was the ``clkinv_16`` input of a pin buffer, 60 um
from its ``clkinv_2``, and 10 of 614 trunk nets had a piece below met4 over 10 um (2 of
485 for layout 46's route), most of them at the crowded points. After its ECO the
trunk report counted 19. Not taken on.

**Pairs abutting, locked in place (layout 47).** Each pair's ``clkinv_16`` abuts its
input inverter in one row, on the free span nearest the point (clear of the taps, the
macros with their halos and the pairs placed before it), and the pairs are locked
before legalisation, which then moves the logic out of their way. At the route stage:
0 pins over 0.40 ns, worst 0.339 ns (the pin's net), insertion 2.199 to 3.680 ns, 1 of
614 trunk nets below met4. Taken on.

Besides the tree, the ECO now keeps a net that takes port registers' leaves within an
estimated 0.37 ns: its worst load pin on the routed wires plus 1.5 ns/pF for each
leaf's branch at 0.25 fF/um and its input. Its estimates on layout 47 end at 0.370 ns
at most, and no net takes more than five leaves (seven in layout 46). The antenna stage
lifts the dont_touch of a clock-tree net while it joins a diode to it: on layout 47
OpenROAD's antenna check listed one pin on a tree net (``clock_leaf_1447/A`` on
``clock_east_11_3_4_net``), which the stage could not join before.

Results
-------

Own layout reports of the final layout of each (OpenROAD's extraction as sign-off's):

=======================================  ==================  ==================
Figure                                    Layout 46           Layout 47
=======================================  ==================  ==================
tree pins over 0.40 ns at ss (worst)      50 (0.457 ns)       0 (0.361 ns)
``clk_core`` insertion at ss              2.056 to 3.921 ns   2.215 to 3.719 ns
levels from the pin, register included    7                   10
register clock pins over 150 ps at tt     0                   0
``HCLK`` worst slew at ss                 0.292 ns            0.353 ns
trunk nets below met4                     5 of 485            5 of 614
setup at ss, own report                   +0.159 ns           +0.099 ns
hold at ff, own report                    +0.011 ns           +0.021 ns
hold buffers                              782 (0.33%)         572 (0.22%)
=======================================  ==================  ==================

Layout 47's worst clock-path slew is at the input of a port register's leaf on an
M-level net, ``clock_port_leaf_26/A``. Its five trunk nets below met4 are all M-level
nets to which the ECO gave port registers' leaves (``clock_east_10_4_3_net``,
``clock_east_2_1_1_net``, ``clock_west_1_1_2_net``, ``clock_west_6_4_1_net``,
``clock_west_8_2_1_net``); the trunk mend left them, as it left layout 46's. The pair's
short inner nets are trunk nets too, and none of them fails. The routed netlist of
layout 47 was proved equal to the RTL (the project's proof, exit 0) before the rest of
the flow ran.
