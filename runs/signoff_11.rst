Sign-off run 11: layout 37, at commit 8d23792
=============================================

Run 11 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
8d23792, begun at 19:06 on 2026-12-25. Commit 8d23792 holds the design and constraints
of release 1.1 and the ECO of commit 5b014ed, so its layout is layout 37: the route of
runs 8 to 10, with the new leaf of each early port register on the trunk lane nearest
it and the leaves of late ones beside them (run record "ECO leaves on the trunk
lanes"). Every stage of the clean build came out as in layout 37.

The sign-off command passed: SIGNOFF PASS with 29 checks passed. The project's own
layout reports failed, on the same three clock-tree targets as in run 10 but with
smaller misses, so ``make signoff`` ended with exit status 2 and the design is not
signed off.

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
power, static IR drop                   pass, 258.005 mW, 3.41 mV worst on VSS
                                        (0.21%) and 3.24 mV on VDD
LVS, DRC (KLayout deck)                 pass, pass (DRC took 94 minutes)
goals                                   pass (die-area goal among them)
=====================================  ===========================================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 906 s
    PASS  clocks       16 of 16 items passed, 1305 s
    PASS  lvs          10 of 10 items passed, 3123 s
    PASS  drc          3 of 3 items passed, 5636 s
    SIGNOFF PASS sydney_sre: 29 passed; not applicable: lock, frozen, levels, faults, record

Sign-off read setup +0.1216 ns at ss and hold +0.0105 ns (``signoff.csv``, which
``--record`` wrote with these figures, the cell area, power and wire length of
layout 37). The lock check had nothing to compare in the clone, which has no locked
copy beside it; ``signoff lock`` in the project passed the same day.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at 21:56
after 170 minutes.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, register by register
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        1,241 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners
scan shift, routed netlist              pass, 8 chains, 27,434 flops
four-state run (identity)               pass
layout reports                          fail: insertion 2.067 to 4.034 ns at ss
                                        against 4.0 ns, 57 tree pins over 0.40 ns
                                        (worst 0.462 ns), 7 of 486 trunk nets with
                                        a piece below met4; hold buffers 0.47% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the reports::

    clk_core   36281 pins  25702 sinks   7 levels  worst slew 0.462 ns at clock_east_5_3/A
    clk_core  insertion 2.067 to 4.034 ns, mean 3.169 ns
    clk_core  57 pins over 0.40 ns
    486 trunk nets, 7 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 1065 (6943 um2), 0.47% of cell area (limit 2.0%)
    SCAN SHIFT PASS: 8 chains, 27434 flops, 4181 bits shifted into each

The own timing report, on the extraction that sign-off uses, read setup -0.004 ns at
ss (``u_right_remap.u_second_steps.gen_group[0].group_q[1]`` to
``u_right_remap.du[43]``) and hold -0.024 ns at ss (``isp_left_pixel[6]`` to
``u_sequencer.left_q[6]``), where sign-off read +0.122 and +0.0105 ns
(``reports_11.rst``). Both gaps were traced after the run. Sign-off reads the same
setup path at +0.183 ns: both clock paths and 23 of the 25 data stages agree within
0.01 ns, and two of its four full-adder stages (``fa_2``, a COUT and a SUM) read
0.044 and 0.118 ns slower in the own report at the same input slews and loads. The hold miss
came from the report itself, which read the constraints before the parasitics, so
that the port budgets took a reference register about 0.6 ns early; sign-off's worst
hold at ss is +0.58 ns. With the order of sign-off (commit 72daa83) the report reads
+0.125 ns at ss on this layout, and +0.011 ns at ff as before.

Against run 10
--------------

=====================================  ===================  ===================
Figure                                  Run 10 (41fff02)     Run 11 (8d23792)
=====================================  ===================  ===================
sign-off verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, ss (ns)                          +0.176               +0.122
hold (ns)                               +0.0092              +0.0105
``clk_core`` insertion, ss (ns)         2.053 to 4.066       2.067 to 4.034
tree pins over 0.40 ns                  67 (worst 0.440)     57 (worst 0.462)
trunk nets with a piece below met4      11                   7
hold buffers                            0.48%                0.47%
power                                   257.95 mW            258.01 mW
=====================================  ===================  ===================

What stays open
---------------

The insertion cap, the clock-path slew and the trunk pieces below met4 (the
``signoff/pending`` rows), and hold 10 ps above zero. The first two have been missed
by three tree plans (run records "Clock tree of clk_core: from the tool's trees to a
planned tree" and "Third clock-tree plan"). Of the seven trunk nets, three are
M-level nets that the ECO gave port registers' delay-cell leaves, whose small inputs
break the met4 antenna ratio on a long branch, and four are pieces of 11 to 25 um from
the detailed router; the trunk mend of layouts 39 and 40 cut them to 2 or 3 but raised
the insertion delay (run record "Trunk mend").
