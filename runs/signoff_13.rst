Sign-off run 13: layout 45, at commit 7450aca
=============================================

Run 13 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
7450aca, begun at 22:09 on 2026-12-26. The commit holds the RTL of commit 4773b7f (a
build buffer ahead of the next-frame buffer, and the committed set taken whole at a
frame's acceptance), frame_end cases 7 and 8, and the flow of layout 44 unchanged. Its
layout is layout 45 (run record "Deferred results and the acceptance cycle"): the
clone's clock report, trunk report and layout report gave the same figures as the work
tree that built layout 45.

The sign-off command gave SIGNOFF PASS with 29 checks passed. The project's own
layout reports failed on two clock-tree targets, so ``make signoff`` ended with exit
status 2 and the design is not signed off.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 16 of 16 items, the twelve
                                        runs taking 60 s together)
coverage, mutants, gatesim, rtl         pass (mutant survivors 5, 9, 22, 92 and
                                        102, as in runs 11 and 12); gatesim 24 of
                                        24
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros,
routing
rebuilt                                 pass, 5 of 5: the committed abstract,
                                        timing models and feed points equal the
                                        rebuilt ones
slack                                   pass (48 of 48 items), setup +0.128 ns,
                                        hold +0.0050 ns
clocks                                  pass (16 of 16 items), the worst port
                                        register 0.217 ns from the mean
corners, exceptions, constrained, sdc   pass
power, static IR drop                   pass, 258.55 mW; 17.5 mV worst on VSS
                                        (1.09%) and 17.1 mV on VDD, fed at the
                                        118 and 120 met5 strap ends
LVS, DRC (KLayout deck)                 pass, pass (DRC took 75 minutes)
goals                                   pass
=====================================  ===========================================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 947 s
    PASS  clocks       16 of 16 items passed, 1520 s
    PASS  ir           2 of 2 items passed, 2610 s
    PASS  lvs          10 of 10 items passed, 2636 s
    PASS  gatesim      24 of 24 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 4518 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

The bench note reads "the runs took 60 s in all; over 40 s makes gatesim and mutants
slow" (44 s in run 12), and the gate simulation check took 3,839 s against 2,261 s
in run 12.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at
00:36 on 2026-12-27 after 147 minutes.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, register by register
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        18 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners, every budget
                                        met (``doc/interface_timing.rst``)
scan shift, routed netlist              pass, 8 chains, 28,394 flops
four-state run (identity)               pass
``frame_end`` at 16 lanes               pass, the eight cases
layout reports                          fail: 77 tree pins over 0.40 ns (worst
                                        0.515 ns), 5 of 485 trunk nets with a
                                        piece below met4; insertion 2.088 to
                                        3.971 ns at ss, hold buffers 0.35% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the layout reports::

    clk_core   37425 pins  26662 sinks   7 levels  worst slew 0.515 ns at clock_east_8_1/A
    clk_core  insertion 2.088 to 3.971 ns, mean 3.194 ns
    clk_core  77 pins over 0.40 ns
    485 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 842 (5190 um2), 0.35% of cell area (limit 2.0%)

Against run 12
--------------

=====================================  ===================  ===================
Figure                                  Run 12 (2ae59b4)     Run 13 (7450aca)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, ss (ns)                          +0.093               +0.128
hold (ns)                               +0.0115              +0.0050
port register from the mean (ns)        0.172                0.217
``clk_core`` insertion, ss (ns)         1.996 to 3.991       2.088 to 3.971
tree pins over 0.40 ns                  92 (worst 0.497)     77 (worst 0.515)
trunk nets with a piece below met4      4 of 488             5 of 485
hold buffers                            0.37%                0.35%
power                                   259.08 mW            258.55 mW
static IR drop, worst rail              18.7 mV              17.5 mV
synthesized cells                       95,388               96,131
scan flops                              27,723               28,394
=====================================  ===================  ===================

Open and unchecked
------------------

* The clock-path slew misses 0.40 ns at 77 pins and misses the figure of layout 37
  (57 pins, worst 0.462 ns) that this layout was to keep. Its route stage read 44
  pins, worst 0.426 ns, before the ECO stage lengthened the east level nets.
* Hold at sign-off is 5.0 ps above zero, against 11.5 ps in run 12.
* The bench runs take 60 s, over the command's 40 s guideline.
* The static drop feeds the straps' ends with ideal supplies, and the SRAMs draw the
  stated 6 mW, so power and drop are estimates, as the command notes.
