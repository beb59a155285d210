Sign-off run 15: layout 47, at commit 7eca0c5
=============================================

Run 15 is a whole ``make signoff SIGNOFF_FLAGS=--record`` in the work build of commit
7eca0c5, begun at 16:32 on 2026-12-27. The commit holds the RTL of commit 4773b7f,
unchanged since run 13, and the flow of commit 041d839, whose clock-tree stage builds
each pin buffer and each copy of the two upper trunk levels as an inverter pair. The
build's synthesis is that of the same RTL and scripts, and its layout stages were built
from the files of the commit; ``make signoff`` redid none of them, since their stamps
matched. Its layout is layout 47 (run record "Inverter pairs on the trunk stages"). On
the same machine the flow of commit bc1a583 rebuilt layout 46 from synthesis with the
figures of sign-off run 14 (50 tree pins over 0.40 ns, worst 0.457 ns; insertion 2.056
to 3.921 ns; 5 of 485 trunk nets below met4). Commit 2db335f, which adds only the
specification's and the run record's text, has the same build inputs.

The sign-off command gave SIGNOFF PASS with 29 checks passed. The project's own layout
reports failed on one clock-tree target, trunk pieces below met4, so ``make signoff``
ended with exit status 2 and the design is not signed off. The 0.40 ns clock-path slew
is met at ss in both modes: no tree pin is over, and the worst is 0.361 ns.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 16 of 16 items, the twelve
                                        runs taking 36.8 s together)
coverage, mutants, gatesim, rtl         pass; gatesim 24 of 24
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros,
routing
rebuilt                                 pass, 5 of 5: the committed abstract,
                                        timing models and feed points equal the
                                        rebuilt ones
slack                                   pass (48 of 48 items), setup +0.104 ns,
                                        hold +0.0188 ns
clocks                                  pass (16 of 16 items), the worst
                                        ``clk_core`` port register 0.183 ns from
                                        the mean at ss, register clock pins at tt
                                        at most 129.5 ps
corners, exceptions, constrained, sdc   pass
power, static IR drop                   pass, 259.00 mW; 17.5 mV worst on VSS
                                        (1.09%) and 17.0 mV on VDD, fed at the
                                        118 and 120 met5 strap ends
LVS, DRC (KLayout deck)                 pass, pass (DRC ended 49 minutes into
                                        the command)
goals                                   pass
=====================================  ===========================================

Lines from the reports::

    PASS  electrical   19 of 19 items passed, 564 s
    PASS  slack        48 of 48 items passed, 594 s
    PASS  clocks       16 of 16 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  lvs          10 of 10 items passed, 1689 s
    PASS  gatesim      24 of 24 items passed, 2230 s
    PASS  drc          3 of 3 items passed, 2924 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in this folder, which has no lock beside it to
compare; the project's copies of the locked files are those of the commits before.
The bench's figure for its twelve runs, 36.8 s, comes from this machine, on which the
command ran in 49 minutes; run 14 measured 59 s and 78 minutes on the machine before.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at 17:27 on
2026-12-27 after 55 minutes.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, register by register
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        19 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners, every budget
                                        met (``doc/interface_timing.rst``)
scan shift, routed netlist              pass, 8 chains, 28,394 flops
four-state run (identity)               pass
``frame_end`` at 16 lanes               pass, the eight cases
layout reports                          fail: 5 of 614 trunk nets with a piece
                                        below met4; the clock-path slew (0 tree
                                        pins over 0.40 ns at ss, worst 0.361 ns),
                                        insertion 2.215 to 3.719 ns at ss, hold
                                        buffers 0.22% of cell area, register pins
                                        at tt (0 over 150 ps), utilization and
                                        outline pass
=====================================  ===========================================

Lines from the layout reports::

    clk_core   37679 pins  26662 sinks  10 levels  worst slew 0.361 ns at clock_port_leaf_26/A
    clk_core  insertion 2.215 to 3.719 ns, mean 3.059 ns
    clk_core  0 pins over 0.40 ns
    HCLK        2417 pins   1754 sinks   5 levels  worst slew 0.353 ns at clkbuf_leaf_0_HCLK/A
    614 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 572 (3302 um2), 0.22% of cell area (limit 2.0%)

Against run 14
--------------

=====================================  ===================  ===================
Figure                                  Run 14 (bc1a583)     Run 15 (7eca0c5)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, ss (ns)                          +0.175               +0.104
hold (ns)                               +0.0090              +0.0188
port register from the mean (ns)        0.236                0.183
``clk_core`` insertion, ss (ns)         2.056 to 3.921       2.215 to 3.719
tree pins over 0.40 ns                  50 (worst 0.457)     0 (worst 0.361)
trunk nets with a piece below met4      5 of 485             5 of 614
hold buffers                            0.33%                0.22%
power                                   258.46 mW            259.00 mW
static IR drop, worst rail              17.3 mV              17.5 mV
=====================================  ===================  ===================

Open and unchecked
------------------

* 5 of 614 trunk nets have pieces below met4, all of them M-level nets to which the
  ECO gave port registers' delay-cell leaves.
* The run was made in the work build, not in a clean clone; the layout stages that it
  judged were built from the commit's files, and layout 46 came out of a build from
  synthesis on this machine with the same figures as in run 14. A local CI run
  (``.ci/run`` with an empty HOME) on a clean clone of commit 2db335f, which has the
  same build inputs, passed its 11 steps, and its routed DEF is byte for byte that of
  this run's build; the stages after routing were not rebuilt in a clean clone.
* The static drop feeds the straps' ends with ideal supplies, and the SRAMs draw the
  stated 6 mW, so power and drop are estimates, as the command notes.
