Sign-off run 8: ECO reach and hold repair, at commit 3596fa0
============================================================

Run 8 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
3596fa0, begun at 04:42 on 2026-12-25. Against run 7 the flow has two changes after the
placement (``layout_eco_hold.rst``): the ECO reaches an M-level net by its nearest pin,
and hold repair pads only the paths that miss the 0.02 ns margin. The clone's layout is
the same as layout_32 (same routed and final DEF), and ``make signoff`` now also writes
the hand-off views and the port timing before the project's own checks.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 15 of 15 items)
coverage                                pass
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros
rebuilt                                 pass, 4 of 4: the committed abstract and
                                        timing models equal the rebuilt ones
slack                                   pass (48 of 48 items)
corners, exceptions, constrained, sdc   pass
clocks                                  open, 15 of 16: port skew of ``clk_core``
                                        at ss in the functional mode, 0.571 ns
                                        against 0.5 ns (1 of 52 port registers)
gatesim, rtl, mutants, goals            pass (mutants 27 of 30 and 18 of 20,
                                        survivors as in run 7)
power, static IR drop                   pass, 257.9 mW, 3.35 mV worst on VSS
                                        (0.21%) and 3.19 mV on VDD
LVS, DRC (KLayout deck)                 pass, pass (DRC took 104 minutes)
=====================================  ===========================================

Lines from the reports::

    OPEN  clocks       15 of 16 items passed, 1539 s
        fail port_skew/func/ss_100C_1v60/clk_core: 0.5708 ns (at most 0.5), u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]$_DFF_P_/CLK at 3.523, mean 2.952; 1 of 52 port registers over
    PASS  slack        48 of 48 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 6244 s
    SIGNOFF OPEN sydney_sre (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, levels, faults, record

Sign-off read setup +0.157 ns at ss and hold +0.0077 ns at ff (+0.014 ns at tt,
+0.092 ns at ss), in ``signoff.csv``.

The register on which the clocks check failed is the last flop of scan chain 6, in the
far east lane group (group 10), behind a copy of its lane's clock gate. It drives
``scan_out[6]`` through nine cells, one more than the ECO's search from the ports
follows, and the ECO moves no gated register, so it was never a candidate. In run 7 it
was within the bound. Run 7's early register, the first flop of scan chain 0, now
stands within 0.1 ns of the mean.

Own checks
----------

The own checks were run once in the clone on the final layout while the command's DRC
was still running, and ``make signoff`` ran them again after the command. Both gave the
results below (the negative proof named 1,238 and 1,241 points). The whole run ended at
07:44 after 182 minutes, with make's exit status 2, from the layout reports alone.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, registers paired
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        1,238 and 1,241 points that differ
hand-off views against flat timing      pass at the three corners, every arc within
and the floorplan                       0.030 ns; the abstract's 156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
scan shift, routed netlist              pass, 8 chains, 27,434 flops
four-state run (identity)               pass
layout reports                          fail: insertion 2.053 to 4.090 ns at ss
                                        against 4.0 ns, 61 tree pins over 0.40 ns
                                        (worst 0.464 ns), 14 of 486 trunk nets with
                                        a piece below met4; hold buffers 0.47% of
                                        cell area, register pins at tt (0 over
                                        150 ps), utilization and outline pass
=====================================  ===========================================

Lines from the reports::

    clk_core   36271 pins  25702 sinks   7 levels  worst slew 0.464 ns at clock_east_10_3/A
    clk_core  insertion 2.053 to 4.090 ns, mean 3.166 ns
    clk_core  61 pins over 0.40 ns
    486 trunk nets, 14 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    ok hold buffers 1043 (6855 um2), 0.47% of cell area (limit 2.0%)
    CHECK HANDOFF PASS (0 failures)
    SCAN SHIFT PASS: 8 chains, 27434 flops, 4181 bits shifted into each

Before and after
----------------

=======================================  ==============  ==============
Figure                                    run 7           run 8
=======================================  ==============  ==============
verdict                                   FAIL (clocks)   OPEN (clocks)
port registers from the mean, ss (ns)     0.584           0.571
setup slack, ss (ns)                      +0.053          +0.157
hold slack (ns)                           +0.056          +0.0077
hold buffers (% of cell area)             2.02            0.47
clk_core insertion, ss (ns)               2.046 to 4.082  2.053 to 4.090
tree pins over 0.40 ns (worst, ns)        79 (0.469)      61 (0.464)
trunk nets with a piece below met4        7 of 486        14 of 486
static IR drop, VDD / VSS (mV)            3.18 / 3.37     3.19 / 3.35
power (mW)                                258.4           257.9
=======================================  ==============  ==============

What stays open
---------------

* The port skew of the last flop of scan chain 6, the insertion cap, the clock-path
  slew and the trunk pieces below met4, as ``signoff/pending`` lists them. The trunk count doubled because the ECO now reaches
  more M-level nets and its incremental route takes the new branches on met1 to met3.
* Hold at sign-off is 8 ps above zero, under the 0.02 ns margin that the repair aims
  at.
* The release bars (``signoff run --release``) were not run on this layout.
