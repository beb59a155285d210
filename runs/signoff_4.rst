Sign-off run 4: SIGNOFF PASS at commit 04d925e
==============================================

Run 4 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
04d925e, begun at 09:30 and ended at 13:13 on 2026-12-24. The clone rebuilt the views,
synthesis and the layout (floorplan to GDS, ECO included) before the sign-off command
ran. Its ``final.def`` is byte for byte that of layout_20, built earlier from commit
521d58e with the same flow, so the layout repeats exactly at four threads.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass
coverage                                pass, lines 98.3%, branches 97.0%
mutants                                 pass, 26 of 30 (bar 26), control 18 of 20
gatesim, equiv, rtl, crossings          pass
placement, grid, macros, routing,       pass
antenna
electrical, parasitics, corners, sdc,   pass at every corner and mode
constrained, exceptions
slack                                   pass, setup +0.119 ns at ss, hold +0.081 ns
clocks                                  pass, port registers within 0.5 ns of the mean
power, static IR drop                   pass, 256.1 mW, 1.18 mV (0.074%) per rail
LVS, DRC (KLayout deck)                 pass, pass (DRC took 121 minutes)
=====================================  ===========================================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 970 s
    PASS  clocks       16 of 16 items passed, 1463 s
    PASS  lvs          10 of 10 items passed, 3874 s
    PASS  drc          3 of 3 items passed, 7279 s
    SIGNOFF PASS sydney_sre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the locked limits
beside it; the limits file in ``signoff/`` is the locked one. The run's figures are in
``signoff.csv``, written by the sign-off command.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout and failed on two
of them, so the design is not signed off.

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
scan shift, routed netlist              pass, 8 chains, 27,433 flops
four-state run (identity)               pass
layout reports                          fail: 33 tree pins over 0.40 ns at ss (worst
                                        0.466 ns), insertion 3.87 to 5.68 ns against
                                        4.0 ns, 9 of 101 trunk nets below met4;
                                        register pins at tt, hold buffers (1.78%)
                                        and outline pass
routed netlist against the RTL          fail: inconclusive after its 3,600 s
                                        budget, 50 compare points undecided and
                                        2,396 registers without a partner
=====================================  ===========================================

The equivalence checker named 2,396 registers without a partner and ended undecided on
50 compare points when its budget ran out. Its own lines are kept with the tools
(``tools/logs/equiv_runs.txt``).

Sign-off's own equivalence and RTL checks passed on the same netlist, but the project's
proof of the routed netlist did not end, and an undecided proof counts as a failure.
The log names the unpartnered registers as clock gates, for example
``u_ahb.u_config.u_payload.gen_group[0].u_gate.u_cell_copy1``: they are the copies of
clock gates that placement makes for each compact group of a gate's registers, which
the RTL does not have. The proof's configuration does not yet map a gate's copies onto
their original, and was not changed in this session.

Not checked or weak
-------------------

* Mutants 5, 9, 13, 22, 92 and 102 survive, as in run 3. The all-modules draw is exactly
  at its bar of 26.
* The SRAM timing and power rest on the typical view and the stated 6 mW, so the paths
  through the macros and the IR drop are estimates.
* 303 equivalence points in sign-off's RTL check rest on random cycles.
