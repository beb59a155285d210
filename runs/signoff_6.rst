Sign-off run 6: SIGNOFF PASS at commit af17031
==============================================

Run 6 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
af17031, begun at 16:54 and ended at 19:40 on 2026-12-24. The clone rebuilt the views,
synthesis and the layout (floorplan to GDS, both ECO stages included) before the
sign-off command ran. It is the first whole run with the split tiles of layout 22, the
antenna stage and the paired equivalence job. The antenna stage placed one diode, on
the same pin that failed run 5, and the final DEF is byte for byte that of the stage's
trial on run 5's ECO database.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass
coverage                                pass, lines 98.3%, branches 97.0%
mutants                                 pass, 27 of 30 (bar 26), control 18 of 20
gatesim, equiv, rtl, crossings          pass
placement, grid, macros, routing,       pass (antenna: 0 nets)
antenna
electrical, parasitics, corners, sdc,   pass at every corner and mode
constrained, exceptions
slack                                   pass, setup +0.100 ns at ss, hold +0.080 ns
clocks                                  pass, port registers within 0.30 ns
                                        (``clk_core``) and 0.15 ns (``HCLK``) of
                                        the mean; register pin slew 126.5 ps at tt
power, static IR drop                   pass, 253.6 mW, 1.18 mV (0.074%) per rail
LVS, DRC (KLayout deck)                 pass, pass (DRC took 111 minutes)
=====================================  ===========================================

Lines from the reports::

    PASS  antenna      1 of 1 items passed, 822 s
    PASS  slack        48 of 48 items passed, 972 s
    PASS  clocks       16 of 16 items passed, 1445 s
    PASS  lvs          10 of 10 items passed, 3368 s
    PASS  drc          3 of 3 items passed, 6674 s
    SIGNOFF PASS sydney_sre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the locked limits
beside it; the limits file in ``signoff/`` is the locked one. The run's figures are in
``signoff.csv``, written by the sign-off command. The mutant survivors are those of run
5 (5, 9 and 22 of the all-modules draw, 92 and 102 of the control draw), which the
README answers.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout. All but the
layout reports passed, so the design is not signed off.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, registers paired, proved in about
                                        two minutes
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        60 points that differ
scan shift, routed netlist              pass, 8 chains, 27,433 flops
four-state run (identity)               pass
layout reports                          fail: 17 tree pins over 0.40 ns at ss (worst
                                        0.465 ns), insertion 4.053 to 5.430 ns
                                        against 4.0 ns, 8 of 141 trunk nets below
                                        met4; register pins at tt, hold buffers
                                        (1.71%) and outline pass
=====================================  ===========================================

Lines from the reports (the equivalence checker's own lines are in ``tools/logs/equiv_runs.txt``)::

    clk_core   37169 pins  25701 sinks  12 levels  worst slew 0.465 ns at clock_branch_tile_1_2_3/A
    clk_core  insertion 4.053 to 5.430 ns, mean 4.986 ns
    clk_core  17 pins over 0.40 ns
    141 trunk nets, 8 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 5182 (25283 um2), 1.71% of cell area (limit 2.0%)

The own timing report (the router's extraction) read setup -0.110 ns at ss, where
sign-off read +0.100 ns; the own report is not a sign-off figure. It also lists 21 slew
violations at ss: 17 are the clock-tree pins above, and four are data pins (two repair
buffers and two clock-gate enables) at 0.76 to 0.77 ns against 0.75 ns. Sign-off's
electrical check, on its own extraction, passed every pin.

Against run 4
-------------

=====================================  ============  ============
Figure                                  run 4         run 6
=====================================  ============  ============
sign-off setup, ss (ns)                 +0.119        +0.100
sign-off hold (ns)                      +0.081        +0.080
power (mW)                              256.1         253.6
tree pins over 0.40 ns, ss              33            17
worst tree pin slew, ss (ns)            0.466         0.465
clk_core insertion, ss (ns)             3.87-5.68     4.05-5.43
trunk nets below met4                   9 of 101      8 of 141
hold buffers (% of cell area)           1.78          1.71
routed netlist against the RTL          undecided     proved
=====================================  ============  ============
