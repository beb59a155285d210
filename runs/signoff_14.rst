Sign-off run 14: layout 46, at commit bc1a583
=============================================

Run 14 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
bc1a583, begun at 05:27 on 2026-12-27. The commit holds the RTL of commit 4773b7f,
unchanged since run 13, and the flow of commit 8443619, whose ECO stage gives the clock
trees' routed wires back after each of its detailed routes. Its layout is layout 46
(run record "Deferred results and the acceptance cycle"): the clone's routed DEF and
ECO DEF are byte for byte those of the work tree that built layout 46, and its clock,
trunk and layout reports give the same figures.

The sign-off command gave SIGNOFF PASS with 29 checks passed. The project's own
layout reports failed on two clock-tree targets, the 0.40 ns clock-path slew and trunk
pieces below met4, so ``make signoff`` ended with exit status 2 and the design is not
signed off. The clock-path slew is within the figure asked for the mended RTL's layout.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 16 of 16 items, the twelve
                                        runs taking 59 s together)
coverage, mutants, gatesim, rtl         pass; gatesim 24 of 24
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros,
routing
rebuilt                                 pass, 5 of 5: the committed abstract,
                                        timing models and feed points equal the
                                        rebuilt ones
slack                                   pass (48 of 48 items), setup +0.175 ns,
                                        hold +0.0090 ns
clocks                                  pass (16 of 16 items), the worst port
                                        register 0.236 ns from the mean
corners, exceptions, constrained, sdc   pass
power, static IR drop                   pass, 258.46 mW; 17.3 mV worst on VSS
                                        (1.08%) and 17.0 mV on VDD, fed at the
                                        118 and 120 met5 strap ends
LVS, DRC (KLayout deck)                 pass, pass (DRC ended 78 minutes into
                                        the command)
goals                                   pass
=====================================  ===========================================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 1010 s
    PASS  clocks       16 of 16 items passed, 1675 s
    PASS  lvs          10 of 10 items passed, 2619 s
    PASS  ir           2 of 2 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3865 s
    PASS  drc          3 of 3 items passed, 4678 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

The bench note reads "the runs took 59 s in all; over 40 s makes gatesim and mutants
slow" (60 s in run 13).

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at
08:24 on 2026-12-27 after 177 minutes (147 for run 13; the ECO's rounds of restores
and routes add about ten minutes, and the command took 78 minutes against 75).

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
layout reports                          fail: 50 tree pins over 0.40 ns (worst
                                        0.457 ns), 5 of 485 trunk nets with a
                                        piece below met4; insertion 2.056 to
                                        3.921 ns at ss, hold buffers 0.33% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the layout reports::

    clk_core   37424 pins  26662 sinks   7 levels  worst slew 0.457 ns at clock_port_leaf_23/A
    clk_core  insertion 2.056 to 3.921 ns, mean 3.157 ns
    clk_core  50 pins over 0.40 ns
    485 trunk nets, 5 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 782 (4907 um2), 0.33% of cell area (limit 2.0%)

Against run 13
--------------

=====================================  ===================  ===================
Figure                                  Run 13 (7450aca)     Run 14 (bc1a583)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, ss (ns)                          +0.128               +0.175
hold (ns)                               +0.0050              +0.0090
port register from the mean (ns)        0.217                0.236
``clk_core`` insertion, ss (ns)         2.088 to 3.971       2.056 to 3.921
tree pins over 0.40 ns                  77 (worst 0.515)     50 (worst 0.457)
trunk nets with a piece below met4      5 of 485             5 of 485
hold buffers                            0.35%                0.33%
power                                   258.55 mW            258.46 mW
static IR drop, worst rail              17.5 mV              17.3 mV
=====================================  ===================  ===================

Open and unchecked
------------------

* The clock-path slew misses 0.40 ns at 50 pins (worst 0.457 ns), within the figure
  of layout 37 (57 pins, worst 0.462 ns) that the mended RTL's layout was to keep.
* 5 of 485 trunk nets have pieces below met4, as in run 13.
* The bench runs take 59 s, over the command's 40 s guideline.
* The static drop feeds the straps' ends with ideal supplies, and the SRAMs draw the
  stated 6 mW, so power and drop are estimates, as the command notes.
