Sign-off run 12: layout 44, at commit 2ae59b4
=============================================

Run 12 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
2ae59b4, begun at 15:25 on 2026-12-26. The commit holds the RTL of the frame-end mends
(run record "Frame end against the next frame start"), scan chains that end outside
clock gates, the hold ECO stage, the route check, the trunk mend held to the figures
from before it, and the static drop fed at the strap ends. Its layout is layout 44
(run record "Layouts 42 to 44"): the clone's antenna-stage DEF was byte for byte that
of the work tree that built layout 44.

The sign-off command gave SIGNOFF PASS with 29 checks passed. The project's own
layout reports failed on two clock-tree targets, so ``make signoff`` ended with exit
status 2 and the design is not signed off.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 16 of 16 items, the twelve
                                        runs taking 43 s together)
coverage, mutants, gatesim, rtl         pass (mutant survivors 5, 9, 22, 92 and
                                        102, as in run 11); gatesim 24 of 24
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros,
routing
rebuilt                                 pass, 5 of 5: the committed abstract,
                                        timing models and feed points equal the
                                        rebuilt ones
slack                                   pass (48 of 48 items), setup +0.093 ns,
                                        hold +0.0115 ns
clocks                                  pass (16 of 16 items), with the port
                                        registers within 0.5 ns of the mean
corners, exceptions, constrained, sdc   pass
power, static IR drop                   pass, 259.08 mW; 18.7 mV worst on VSS
                                        (1.17%) and 18.2 mV on VDD, fed at the
                                        118 and 120 met5 strap ends
LVS, DRC (KLayout deck)                 pass, pass (DRC took 62 minutes)
goals                                   pass (die-area goal among them)
=====================================  ===========================================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 692 s
    PASS  clocks       16 of 16 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1999 s
    PASS  lvs          10 of 10 items passed, 2290 s
    PASS  drc          3 of 3 items passed, 3714 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

The static drop is now judged with the supplies fed where the chip joins the block,
at both ends of each met5 strap that reaches the core's west or east edge. Fed over
every strap instead, as up to run 11, layout 37 read 3.41 mV; fed at the strap ends,
layout 41 read 18.2 mV (a ``--only power,ir`` run in the work tree, before the RTL
mends) and layout 44 18.7 mV, under the 48 mV limit.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at
17:32 after 127 minutes.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, register by register
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        425 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners; written
                                        again after the run with the parasitics
                                        read before the constraints (commit after
                                        2ae59b4), which ``doc/interface_timing.rst``
                                        gives
scan shift, routed netlist              pass, 8 chains, 27,723 flops
four-state run (identity)               pass
``frame_end`` at 16 lanes               pass, the six cases
layout reports                          fail: 92 tree pins over 0.40 ns (worst
                                        0.497 ns), 4 of 488 trunk nets with a
                                        piece below met4; insertion 1.996 to
                                        3.991 ns at ss, hold buffers 0.37% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the layout reports::

    clk_core   36745 pins  25991 sinks   7 levels  worst slew 0.497 ns at clock_east_9_3_6/A
    clk_core  insertion 1.996 to 3.991 ns, mean 3.203 ns
    clk_core  92 pins over 0.40 ns
    488 trunk nets, 4 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 863 (5464 um2), 0.37% of cell area (limit 2.0%)

The route check of CI passed on the clone's route stage, and failed as it must on
the copy with a short and a negative slack added (``make check-route-bad``, in the
work tree of layout 43)::

    FAIL router DRC: 1 violation (1 Short on met2) (no route_drc row in build/route_check_bad/pending)
    FAIL setup slack at slow: worst -0.0500 ns, total -0.0500 ns (no route_setup_slow row in build/route_check_bad/pending)
    route check: FAIL

Against run 11
--------------

=====================================  ===================  ===================
Figure                                  Run 11 (8d23792)     Run 12 (2ae59b4)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, ss (ns)                          +0.122               +0.093
hold (ns)                               +0.0105              +0.0115
``clk_core`` insertion, ss (ns)         2.067 to 4.034       1.996 to 3.991
tree pins over 0.40 ns                  57 (worst 0.462)     92 (worst 0.497)
trunk nets with a piece below met4      7 of 486             4 of 488
hold buffers                            0.47%                0.37%
power                                   258.01 mW            259.08 mW
static IR drop, worst rail              3.41 mV (over the    18.7 mV (at the
                                        straps)              strap ends)
synthesized cells                       94,558               95,388
=====================================  ===================  ===================

What stays open
---------------

The clock-path slew and the trunk pieces below met4 (the ``signoff/pending`` rows).
The insertion cap is met, by 9 ps, on this placement; layout 42, placed from the
same netlist before the chain-end rule, missed it by 0.21 ns, so the margin depends
on the placement. The four trunk nets are the M-level nets to which the ECO gave
port registers' delay-cell leaves; routed again together they pass, but the worst
hold then falls by 14 ps, more than the trunk mend may spend.
