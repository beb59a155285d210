===========================
Sydney-SRE release notes
===========================

Release 1.2
===========

=====================  ==========================================================
Release                1.2
Release commit         8d23792 (2026-12-25), on the main line; these notes and
                       the run records were committed after the runs
Judged by              sign-off run 11, a whole ``make signoff`` from a clean
                       clone of 8d23792 (run record ``runs/signoff_11.rst``), and
                       the release run, ``signoff run signoff/sydney_sre.toml
                       --release`` on the same checkout after it (run record
                       ``runs/release_1.2.rst``)
Verdicts               run 11: SIGNOFF PASS (29 checks passed), own layout
                       reports fail; release run: SIGNOFF PASS (30 passed)
Signed off             by the sign-off command; not at three own targets
=====================  ==========================================================

**Release 1.2 passes the sign-off command but is not signed off at every
target.** The command gave SIGNOFF PASS in run 11 and in the release run. The same
three clock-tree targets as in release 1.1 are missed, each by less, and ``make
signoff`` fails on the project's own layout reports.

Release 1.2 differs from release 1.1 in the ECO alone (commit 5b014ed, run record "ECO
leaves on the trunk lanes"): the new leaf of an early port register stands on the
trunk lane nearest it, so that the trunk net that feeds it can run across on met5,
while late registers keep their leaf beside them. The hand-off views are regenerated
from the new layout (commit 8d23792). The RTL, constraints and the layout up to
routing are those of releases 1.0 and 1.1.

======================================  ===============  ==============  ==============
Target                                   Limit            Release 1.2     Release 1.1
                                                          (run 11)        (run 10)
======================================  ===============  ==============  ==============
Clock-path slew at every tree pin, ss    0.40 ns          57 pins over,   67 pins over,
(own layout reports)                                      worst 0.462 ns  worst 0.440 ns
``clk_core`` insertion delay, ss (own)   4.0 ns           2.067 to        2.053 to
                                                          4.034 ns        4.066 ns
Trunk nets on met4 and met5 only (own)   nothing below    7 of 486        11 of 486
                                         met4 but pin
                                         access
======================================  ===============  ==============  ==============

Three clock-tree plans have missed the first two (specification, section Clock tree;
run record "Third clock-tree plan"), and the cause of the third is traced in the run
record "Trunk mend". Everything else that the sign-off command and the project's own
checks judge passed in run 11: function, coverage and mutants, equivalence of the RTL
and of the routed netlist, crossings, structure, setup (+0.122 ns at ss) and hold
(+0.0105 ns) in both modes at every corner, the port registers within 0.5 ns of the
mean clock arrival, slew, capacitance and fanout, register clock pin slew at tt, DRC
and LVS, antennas, static IR drop (3.41 mV worst, 0.21%), power (258.01 mW, SRAMs
estimated), the die-area goal, the committed hand-off views, scan shift through all
eight chains and the four-state reset run.

Its contents are laid out as those of release 1.0 below, at commit 8d23792. The
hand-off views committed under ``views/handoff`` at that commit are layout 37's. The
integration notes at that commit carry the port timing of run 10; the figures of run
11 were written into them after the run (commit 71dbbea). To rebuild the release,
check out 8d23792 and run ``make signoff``.

Release 1.1
===========

=====================  ==========================================================
Release                1.1
Release commit         41fff02 (2026-12-25), on the main line; these notes and
                       the run records were committed after the runs
Judged by              sign-off run 10, a whole ``make signoff`` from a clean
                       clone of 41fff02 (run record ``runs/signoff_10.rst``), and
                       the release run, ``signoff run signoff/sydney_sre.toml
                       --release`` on the same checkout after it (run record
                       ``runs/release_1.1.rst``)
Verdicts               run 10: SIGNOFF PASS (29 checks passed), own layout
                       reports fail; release run: SIGNOFF PASS (30 passed)
Signed off             by the sign-off command; not at three own targets
=====================  ==========================================================

**Release 1.1 passes the sign-off command but is not signed off at every
target.** The command gave SIGNOFF PASS in run 10 and in the release run. Three
clock-tree targets that the project's own layout reports measure are missed, and
``make signoff`` fails on those reports.

Release 1.1 differs from release 1.0 in the ECO alone (commit fa52d30, run record
"Gated port registers"): the ECO follows the port paths through any number of cells
and moves a late register behind a clock gate with its gate, so the last flop of scan
chain 6 comes within 0.5 ns of the mean clock arrival and the clocks check passes.
The RTL, constraints and the layout up to routing are those of release 1.0.

It misses three targets of the project's own layout reports:

======================================  ===============  ================================
Target                                   Limit            Release 1.1 (run 10)
======================================  ===============  ================================
Clock-path slew at every tree pin, ss    0.40 ns          67 pins over, worst 0.440 ns
(own layout reports)
``clk_core`` insertion delay, ss (own)   4.0 ns           2.053 to 4.066 ns
Trunk nets on met4 and met5 only (own)   nothing below    11 of 486 trunk nets with a
                                         met4 but pin     piece over 10 um below met4
                                         access
======================================  ===============  ================================

Three clock-tree plans have missed the first two (specification, section Clock tree;
run record "Third clock-tree plan"). Everything else that the sign-off command and
the project's own checks judge passed in run 10: function, coverage and mutants,
equivalence of the RTL and of the routed netlist, crossings, structure, setup
(+0.176 ns at ss) and hold (+0.0092 ns at ff) in both modes at every corner, the port
registers within 0.5 ns of the mean clock arrival, slew, capacitance and fanout,
register clock pin slew at tt, DRC and LVS, antennas, static IR drop (3.33 mV worst,
0.21%), power (257.95 mW, SRAMs estimated), the die-area goal, the committed hand-off
views, scan shift through all eight chains and the four-state reset run.

Its contents are laid out as those of release 1.0 below, at commit 41fff02. The
hand-off views committed under ``views/handoff`` at that commit are layout 34's. The
integration notes at that commit carry the port timing of run 9, whose cells stand
where those of run 10 stand; the figures of run 10 were written into them after the
run (commit 87204b2). To rebuild the release, check out 41fff02 and run
``make signoff``.

Release 1.0
===========

=====================  ==========================================================
Release                1.0
Release commit         25e3093 (2026-12-25), on the main line; these notes and
                       the run records were committed after the runs
Judged by              sign-off run 9, a whole ``make signoff`` from a clean clone
                       of 25e3093 (run record ``runs/signoff_9.rst``), and the
                       release run, ``signoff run signoff/sydney_sre.toml
                       --release`` on the same checkout after it (run record
                       ``runs/release_1.0.rst``)
Verdicts               run 9: SIGNOFF OPEN; release run: SIGNOFF FAIL (29 checks passed, clocks failed)
Signed off             no
=====================  ==========================================================

**Release 1.0 is not signed off.** It is released from the best routed database
that had been through a whole sign-off run when the release runs began, with its
misses listed:

======================================  ===============  ================================
Target                                   Limit            Release 1.0 (run 9)
======================================  ===============  ================================
Port registers from the mean clock       0.5 ns           0.571 ns: the last flop of scan
arrival, ss (sign-off clocks check)                       chain 6, behind a lane clock
                                                          gate (1 of 52 port registers)
Clock-path slew at every tree pin, ss    0.40 ns          61 pins over, worst 0.464 ns
(own layout reports)
``clk_core`` insertion delay, ss (own)   4.0 ns           2.053 to 4.090 ns
Trunk nets on met4 and met5 only (own)   nothing below    14 of 486 trunk nets with a
                                         met4 but pin     piece over 10 um below met4
                                         access
======================================  ===============  ================================

Everything else that the sign-off command and the project's own checks judge
passed in run 9: function, coverage and mutants, equivalence of the RTL and of the
routed netlist, crossings, structure, setup (+0.157 ns at ss) and hold (+0.0077 ns
at ff) in both modes at every corner, slew, capacitance and fanout, register clock
pin slew at tt, DRC and LVS, antennas, static IR drop (3.35 mV worst, 0.21%), power
(257.9 mW, SRAMs estimated), the die-area goal, the committed hand-off views, scan
shift through all eight chains and the four-state reset run.

Contents
========

* RTL under ``rtl/``, the model and testbench under ``model/`` and ``tb/``, the
  constraints under ``constraints/``, the layout flow under ``flow/`` and
  ``scripts/``, and the tools' part under ``tools/``, all as at commit 25e3093.
* Hand-off views: the abstract and the three timing models committed under
  ``views/handoff`` at commit 25e3093; ``make handoff`` on a checkout of that
  commit writes them with the GDS, the routed netlists, the parasitics per corner
  and the constraints per mode and corner into ``build/handoff``.
* Documents: the specification, the interface, the integration notes with the port
  timing of run 9 (``doc/interface_timing.rst``), and the design review.

To rebuild the release, check out 25e3093 and run ``make signoff``.

The main line after 25e3093 changes the ECO (layout 34, run record "Gated port
registers"): the late port register then reads 0.450 ns by sign-off's clocks check,
with setup +0.176 ns and hold +0.0092 ns by its slack check. Layout 34 is not part of
release 1.0, and its committed hand-off views differ from the release's; release 1.1
takes it.

Known weaknesses
================

The README lists the known weaknesses of the design and the flow, and
``signoff/pending`` the open items with their figures.
