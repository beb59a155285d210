Sign-off run 9: the release candidate, at commit 25e3093
=========================================================

Run 9 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
25e3093, begun at 08:28 on 2026-12-25, and the first of the two runs that judge
release 1.0 (the second is the release run, ``release_1.0.rst``). Commit 25e3093 holds
the design, constraints and flow of commit 3596fa0, which run 8 judged; the commits
between them change documents, records and ``signoff/pending`` only. The clone's
layout is the same as that of run 8 (layout 32): the routed and final DEF and the
checks' figures are equal, and ``--record`` wrote ``signoff.csv`` unchanged.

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
gatesim, rtl, mutants, goals            pass
power, static IR drop                   pass, 257.9 mW, 3.35 mV worst on VSS
                                        (0.21%) and 3.19 mV on VDD
LVS, DRC (KLayout deck)                 pass, pass (DRC took 126 minutes, with a
                                        layout run beside it)
=====================================  ===========================================

Lines from the reports::

    OPEN  clocks       15 of 16 items passed, 2041 s
        fail port_skew/func/ss_100C_1v60/clk_core: 0.5708 ns (at most 0.5), u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]$_DFF_P_/CLK at 3.523, mean 2.952; 1 of 52 port registers over
    PASS  slack        48 of 48 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 7557 s
    SIGNOFF OPEN sydney_sre (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, levels, faults, record

Sign-off read setup +0.157 ns at ss and hold +0.0077 ns at ff, as in run 8
(``signoff.csv``). The lock check had nothing to compare in the clone, which has no
locked copy beside it; ``signoff lock`` in the project passed the same day.

Own checks
----------

``make signoff`` ran the own checks after the command. The whole run ended at 11:56
after 208 minutes, with make's exit status 2, from the layout reports alone.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, registers paired
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        1,238 points that differ
hand-off views against flat timing      pass at the three corners; the abstract's
and the floorplan                       156 pins match
the same check on damaged views         pass: it failed on the slowed arc and the
                                        moved pin
port timing of the final layout         written at the three corners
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
    ok hold buffers 1043 (6855 um2), 0.47% of cell area (limit 2.0%)
    CHECK HANDOFF PASS (0 failures)
    SCAN SHIFT PASS: 8 chains, 27434 flops, 4181 bits shifted into each

What stays open
---------------

The same as after run 8: the port skew of the last flop of scan chain 6, the insertion
cap, the clock-path slew and the trunk pieces below met4, and hold 8 ps above zero.
Layout 34 (commit fa52d30, run record "Gated port registers") answers the port skew
on the routed database of this layout, but began after this run and is not part of
release 1.0.
