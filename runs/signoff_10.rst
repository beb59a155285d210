Sign-off run 10: layout 34, at commit 41fff02
==============================================

Run 10 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
41fff02, begun at 14:05 on 2026-12-25, and the first of the two runs that judge
release 1.1 (the second is the release run, ``release_1.1.rst``). Commit 41fff02 holds
the design and constraints of release 1.0 and the ECO of commit fa52d30, so its layout
is layout 34: the route of runs 8 and 9, with the late gated port register moved with
its clock gate onto a leaf of its own (run record "Gated port registers").

The sign-off command passed: SIGNOFF PASS with 29 checks passed. The project's own
layout reports failed, on the same three clock-tree targets as in runs 8 and 9, so
``make signoff`` ended with exit status 2 and the design is not signed off.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 15 of 15 items)
coverage, mutants, gatesim, rtl         pass
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros,
routing
rebuilt                                 pass, 4 of 4: the committed abstract and
                                        timing models equal the rebuilt ones
slack                                   pass (48 of 48 items)
clocks                                  pass (16 of 16 items), with the port
                                        registers within 0.5 ns of the mean
corners, exceptions, constrained, sdc   pass
power, static IR drop                   pass, 257.95 mW, 3.33 mV worst on VSS
                                        (0.21%) and 3.16 mV on VDD
LVS, DRC (KLayout deck)                 pass, pass (DRC took 91 minutes)
goals                                   pass (die-area goal among them)
=====================================  ===========================================

Lines from the reports::

    PASS  clocks       16 of 16 items passed, 1294 s
    PASS  slack        48 of 48 items passed, 833 s
    PASS  drc          3 of 3 items passed, 5445 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

Sign-off read setup +0.176 ns at ss and hold +0.0092 ns at ff (``signoff.csv``, which
``--record`` wrote with these figures, the cell area, power and wire length of
layout 34). The lock check had nothing to compare in the clone, which has no locked
copy beside it; ``signoff lock`` in the project passed the same day.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at 16:40
after 155 minutes.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, registers paired
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        1,241 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners
scan shift, routed netlist              pass, 8 chains, 27,434 flops
four-state run (identity)               pass
layout reports                          fail: insertion 2.053 to 4.066 ns at ss
                                        against 4.0 ns, 67 tree pins over 0.40 ns
                                        (worst 0.440 ns), 11 of 486 trunk nets with
                                        a piece below met4; hold buffers 0.48% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the reports::

    clk_core   36281 pins  25702 sinks   7 levels  worst slew 0.440 ns at clock_east_10_3/A
    clk_core  insertion 2.053 to 4.066 ns, mean 3.164 ns
    clk_core  67 pins over 0.40 ns
    486 trunk nets, 11 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 1078 (7007 um2), 0.48% of cell area (limit 2.0%)
    SCAN SHIFT PASS: 8 chains, 27434 flops, 4181 bits shifted into each

Against run 9
-------------

=====================================  ===================  ===================
Figure                                  Run 9 (25e3093)      Run 10 (41fff02)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF OPEN         SIGNOFF PASS
worst port register from the mean       0.571 ns             within 0.5 ns
setup, ss (ns)                          +0.157               +0.176
hold, ff (ns)                           +0.0077              +0.0092
``clk_core`` insertion, ss (ns)         2.053 to 4.090       2.053 to 4.066
tree pins over 0.40 ns                  61                   67
trunk nets with a piece below met4      14                   11
hold buffers                            0.47%                0.48%
=====================================  ===================  ===================

What stays open
---------------

The insertion cap, the clock-path slew and the trunk pieces below met4 (the
``signoff/pending`` rows), and hold 9 ps above zero. The first two have been missed
by three tree plans (run records "Clock tree of clk_core: from the tool's trees to a
planned tree" and "Third clock-tree plan"). Of
the eleven trunk nets, six are M-level nets that the ECO extended to a port register's
own leaf, and five are pieces of 11 to 25 um from the detailed router.
