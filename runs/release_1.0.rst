Release run of 1.0, at commit 25e3093
=====================================

The release run is ``signoff run signoff/sydney_sre.toml --release --out
build/signoff/release``, run in the clone of sign-off run 9 (commit 25e3093) right
after its whole ``make signoff``, on the same build, begun at 11:56 on 2026-12-25.
The release bars make an open item fail: the pending rows still list what fails, but
they no longer turn it into an open item.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
rebuilt, design, size, structure,       pass
bench, coverage, equiv, crossings,
antenna, placement, grid, macros,
parasitics, electrical
slack, corners, exceptions,             pass
constrained, sdc, routing
clocks                                  fail, 15 of 16: port skew of ``clk_core``
                                        at ss in the functional mode, 0.571 ns
                                        against 0.5 ns (1 of 52 port registers),
                                        the pending row's item
mutants, gatesim, rtl, power, ir,       pass
lvs, goals, record (18 figures
within 2% of ``signoff.csv``)
drc                                     pass (the run took 99 minutes in all)
=====================================  ===========================================

Lines from the report::

    FAIL  clocks       15 of 16 items passed, 1798 s
        fail port_skew/func/ss_100C_1v60/clk_core: 0.5708 ns (at most 0.5), u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]$_DFF_P_/CLK at 3.523, mean 2.952; 1 of 52 port registers over
    PASS  drc          3 of 3 items passed, 5923 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL sydney_sre (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, levels, faults

The lock check had no locked copy to compare in the clone, and no faults are listed
for release runs. The figures are those of run 9 (setup +0.157 ns, hold +0.0077 ns, 257.9 mW, 3.35 mV
worst IR drop). Release 1.0 is therefore not signed off: it misses the 0.5 ns bound on
one port register, by sign-off, and the clock-path slew, insertion and trunk targets
of the project's own layout reports (``signoff_9.rst``). The release notes say so.
