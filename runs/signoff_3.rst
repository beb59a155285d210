Sign-off run 3: the frozen RTL, whole run
=========================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
ef711f8 (RTL frozen at ae0d486, 94,569 synthesized cells, 4 layout threads), with
every check of the sign-off command and then the project's own checks. The clone's
layout is the same as the working tree's layout_19: the ECO stage printed the same
lines in both.

Results
-------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
lock, design, size, structure           pass
bench, coverage, mutants, gatesim       pass (survivors 5 and 9 noted below)
equivalence, RTL against netlist        pass (303 of 82,999 points on random cycles)
crossings                               pass, the reset bypass now a kept mux
placement, routing, antenna, grid       pass
macros, corners, parasitics, sdc        pass
constrained, exceptions                 pass
electrical                              pass at every corner and mode
power, static IR drop                   pass, 256 mW, 1.18 mV (0.07%) per rail
slack                                   fail: setup -0.215 ns at ss, 3 endpoints
clocks                                  fail: port skew 0.756 ns at ss, 7 of 52
DRC (KLayout deck), LVS                 pass, pass (DRC took 96 minutes)
=====================================  ===========================================

Lines from the reports::

    FAIL  slack  setup/func/ss_100C_1v60: -0.21507 ns (at least 0), isp_left_pixel[4] to u_sequencer.left_q[4]$_DFF_PN0_/D; 3 of 58922 endpoints miss, by 0.4654 ns in all
    FAIL  clocks  port_skew/func/ss_100C_1v60/clk_core: 0.75567 ns (at most 0.5), u_sequencer.right_q[2]$_DFF_PN0_/CLK at 5.194, mean 4.438; 7 of 52 port registers over
    PASS  electrical   19 of 19 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL sydney_sre (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The run wrote its figures to ``signoff.csv`` (``--record``; the file is the sign-off
command's output, copied from the clone).

Own checks
----------

``make signoff`` then ran the project's checks on the same layout. At the time of
this record the equivalence check of the routed netlist was still running (11 of
its 60 minutes), and the layout reports, scan shift and four-state run behind it
had not started in the clone. They were run separately on the same layout:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
scan shift, netlist of the clone        pass, 8 chains, 27,433 flops
four-state run (identity)               pass, RTL of this commit
layout reports (layout_19, same)        fail: 31 tree pins over 0.40 ns at ss,
                                        insertion 3.92 to 5.80 ns, 9 trunk nets
                                        below met4; hold buffers 1.76%, register
                                        pins at tt and outline pass
routed netlist against the RTL          not finished (see above); sign-off's own
                                        equiv and rtl checks passed
=====================================  ===========================================

Cause
-----

Both misses are at the ISP input registers. The ECO stage looked port registers up in
the timer by the database's names, whose brackets are escaped, and so measured only the
single-bit ones; the bus registers ``left_q`` and ``right_q`` stayed up to 0.81 ns from
the mean. The input paths also carry up to 4.4 ns of hold buffers at ss (for example
``isp_left_pixel[4]`` through ``clkdlybuf4s50``, ``clkdlybuf4s25`` and ``dlygate4sd3``
cells). The port budgets take their reference register when the constraints are read,
and the flow read them before any wire was estimated, so hold repair worked against a
reference register far from the mean.

Fix, not judged by this run
---------------------------

Commit 521d58e looks the registers up by the timer's names and reads the constraints
again once wires are estimated (clock tree, routing) or extracted (ECO). Its layout,
layout_20, passed ``signoff run --only slack,clocks`` (+0.119 ns setup, +0.081 ns
hold, port skew within 0.5 ns) and ``--only electrical,crossings,antenna,routing``;
``layout_clock_tree.rst`` has the figures. No whole run has judged it.

Not checked or weak
-------------------

* Mutant survivors 5 (``u_solver.u_mul.done`` never reset) and 9 (one clock gate's
  test enable inverted in function mode) pass the bars but have no better test yet.
* The SRAM timing and power rest on the typical view and the stated 6 mW, so the
  paths through the macros and the IR drop are estimates.
* 303 equivalence points rest on random cycles, as the RTL check notes.
