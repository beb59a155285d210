Release run of 1.2, at commit 8d23792
=====================================

The release run is ``signoff run signoff/sydney_sre.toml --release --out
build/signoff/release``, run in the clone of sign-off run 11 (commit 8d23792) right
after its whole ``make signoff``, on the same build, begun at 21:56 on 2026-12-25.
Under the release bars a pending row no longer turns a failing item into an open one.

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
rebuilt, design, size, structure,       pass
bench, coverage, equiv, crossings,
antenna, placement, grid, macros,
parasitics, electrical
slack, corners, exceptions,             pass
constrained, sdc, routing
clocks                                  pass, 16 of 16 (port registers within
                                        0.5 ns of the mean arrival)
mutants, gatesim, rtl, power, ir,       pass
lvs, goals, record (18 figures
within 2% of ``signoff.csv``)
drc                                     pass (the run took 88 minutes in all)
=====================================  ===========================================

Lines from the report::

    PASS  slack        48 of 48 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 5287 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sydney_sre: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had no locked copy to compare in the clone (``signoff lock`` in the
project passed the same day), and no faults are listed for release runs. The figures
are those of run 11: setup +0.122 ns, hold +0.0105 ns, 258.01 mW and 3.41 mV worst IR
drop.

The sign-off command thus passes release 1.2. The project's own layout reports of
the same layout, which the command does not measure, still miss three clock-tree
targets (``signoff_11.rst``): the clock-path slew (57 pins over 0.40 ns, worst
0.462 ns), the insertion cap (up to 4.034 ns against 4.0 ns) and the trunk layers
(7 of 486 trunk nets with a piece below met4). The release notes say so.
