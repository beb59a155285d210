Runs
====

Every run that decided something, in order. Layout runs of the clock-tree work
have their own columns in ``layout.csv`` and their record in
``layout_clock_tree.rst``. Slack is at the slow corner (setup) and the fast
corner (hold) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth_1
     - a7d1023
     - synthesis
     - -3.95 unbuffered, +0.13 by the layout estimate
     - -4,159 unbuffered
     - n/a
     - n/a
     - n/a
     - 95,280 cells, 4.188 mm2 with macros
     - first count at ``LANES = 48``
   * - layout_1 to layout_9
     - a7d1023, then e631d51
     - final
     - +0.08 to -0.794
     - 0 to -37.8
     - +0.138 to -0.043
     - 0 after routing
     - 0 router
     - about 4.65 mm2
     - ``layout.csv``, ``layout_clock_tree.rst``
   * - signoff_1
     - a7d1023
     - sign-off, all groups but function
     - +0.015
     - 0
     - +0.051
     - 0
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.473 mm2 cells
     - ``signoff_1.rst``
   * - synth_2
     - 81bbcba
     - synthesis
     - -3.31 unbuffered
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,313 cells, 4.182 mm2 with macros
     - after the RTL fixes
   * - signoff_2
     - 81bbcba, flow of 5b9c2df
     - sign-off, all groups but decks
     - see record
     - see record
     - see record
     - 0 router
     - not run
     - 7.595 mm2 die, 1.489 mm2 cells
     - ``signoff_2.rst``
   * - synth_3
     - ae0d486
     - synthesis
     - -3.79 unbuffered
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,569 cells, 4.184 mm2 with macros
     - RTL freeze
   * - layout_16 to layout_19
     - 1270673, then ae0d486
     - final
     - +0.038 to -0.031 (own), +0.080 to +0.134 (sign-off)
     - 0 to -0.145 (own)
     - +0.084 to +0.088
     - 0 after routing
     - 0 router
     - about 4.68 mm2
     - ``layout.csv``, ``layout_clock_tree.rst``
   * - signoff_3
     - ef711f8 (layout_19)
     - whole ``make signoff``
     - -0.215
     - -0.465
     - +0.081
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.479 mm2 cells
     - ``signoff_3.rst``
   * - layout_21, layout_22
     - 04d925e with ``flow/cts.tcl`` changed
     - layout reports; layout_22 also ``--only slack,clocks``
     - -0.015, +0.105 (sign-off, layout_22)
     - -0.015, 0
     - +0.086, +0.080
     - 0 router
     - 0 router
     - about 4.68 mm2
     - ``layout.csv``, ``layout_clock_tree.rst``
   * - signoff_4
     - 04d925e (layout_20, rebuilt)
     - whole ``make signoff``
     - +0.119
     - 0
     - +0.081
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.480 mm2 cells
     - ``signoff_4.rst``, ``signoff.csv`` (written by ``signoff run --record``)
   * - bench_b2cf8b4
     - b2cf8b4 (bench only)
     - ``--only bench,coverage,mutants`` on the RTL; ``--only bench,gatesim,goals`` on run 4's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload 178,193 cycles
     - mutants 27 of 30 and 18 of 20; bench, gatesim and goals pass
   * - layout_23, layout_24
     - dbed92e with the met5 pitch or the join levels changed
     - layout reports
     - -0.126, -0.087 (own extraction)
     - -0.698, -0.206
     - +0.018, +0.088
     - 0 router
     - 0 router
     - about 4.68 mm2
     - ``layout.csv``, ``layout_clock_tree.rst`` (not kept)
   * - signoff_5
     - dbed92e (layout_22 tree)
     - whole ``make signoff``, stopped after the antenna check failed
     - pass (slack check)
     - n/a
     - pass (slack check)
     - 0 router
     - not finished
     - n/a
     - ``signoff_5.rst``
   * - signoff_6
     - af17031 (layout_22 tree, antenna stage)
     - whole ``make signoff``
     - +0.100
     - 0
     - +0.080
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.477 mm2 cells
     - ``signoff_6.rst``, ``signoff.csv`` (written by ``signoff run --record``)
   * - layout_25 to layout_29
     - 45970d2 to 6001792 (second tree plan)
     - route, own clock report at ss on sign-off's extraction
     - +0.03 to +0.23 (router's extraction)
     - 0
     - +0.03 to +0.07
     - 0 trunk rules given up from layout 26
     - 0 to 7 router
     - about 4.67 mm2
     - ``layout.csv``, ``layout_clock_tree.rst``
   * - signoff_7
     - e509b97 (layout_30, second tree plan, RTL change)
     - whole ``make signoff``
     - +0.053; -0.015 own report on the same extraction
     - 0
     - pass; +0.056 own report
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.495 mm2 cells
     - ``signoff_7.rst``, ``signoff.csv`` (written by ``signoff run --record``),
       ``reports_7.rst`` (layout reports, written by ``make report-excerpts``)

   * - layout_31 to layout_33
     - 6a6f6ca, 3596fa0 (ECO reach, hold repair of the paths that miss)
     - final, own reports; ``signoff run --only slack,electrical`` on layout_32
     - +0.157 sign-off on layout_32; -0.084 to +0.151 own reports
     - 0
     - +0.0077 sign-off on layout_32; +0.005 to +0.056 own reports
     - 0
     - 0 router
     - 7.595 mm2 die, 1.470 to 1.497 mm2 cells
     - ``layout.csv``, ``layout_eco_hold.rst``
   * - signoff_8
     - 3596fa0 (layout_32, ECO reach, hold repair of the paths that miss)
     - whole ``make signoff``
     - +0.157; +0.151 own report on the same extraction
     - 0
     - +0.0077; +0.005 own report
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``signoff_8.rst``, ``signoff.csv`` (written by ``signoff run --record``),
       ``reports_8.rst`` (layout reports, written by ``make report-excerpts``)
   * - signoff_9
     - 25e3093 (layout_32 as in signoff_8; the release candidate of 1.0)
     - whole ``make signoff``
     - +0.157; +0.151 own report on the same extraction
     - 0
     - +0.0077; +0.005 own report
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``signoff_9.rst``, ``signoff.csv`` (written by ``signoff run --record``, unchanged),
       ``reports_9.rst`` (layout reports, written by ``make report-excerpts``)
   * - release_1.0
     - 25e3093 (the clone and build of signoff_9)
     - ``signoff run --release`` after the whole run
     - +0.157
     - 0
     - +0.0077
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``release_1.0.rst``; SIGNOFF FAIL on the clocks check alone
   * - signoff_10
     - 41fff02 (layout_34: the ECO of fa52d30 on the route of signoff_8)
     - whole ``make signoff``
     - +0.176; +0.161 own report on the same extraction
     - 0
     - +0.0092; +0.006 own report
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``signoff_10.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail
   * - layout_34
     - fa52d30 (ECO reaches every port register, moves late gated ones with their gate), on the routed database of signoff_8
     - final, own reports; ``signoff run --only clocks,slack``
     - +0.176 sign-off; +0.161 own report
     - 0
     - +0.0092 sign-off; +0.006 own report
     - 0 router
     - not run
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``layout.csv``, ``layout_eco_gates.rst``
   * - layout_35
     - fd129f7 with ``flow/third_plan.patch`` (third tree plan, no M level)
     - clock tree and global route, ``make trial-third-plan``; own clock report on the router's estimate
     - -0.10 before repair (global route estimate)
     - not measured
     - -0.09 before repair (global route estimate)
     - 31 gcell edges over the adjusted capacity (second plan 45)
     - not routed
     - 7.595 mm2 die
     - ``layout.csv``, ``layout_third_plan.rst``
   * - layout_36
     - c4931c4 with the change in ``layout_eco_lanes.rst`` (ECO leaves on the trunk lanes), on the routed database of signoff_8
     - final, own reports; ``signoff run --only clocks,slack``
     - +0.084 sign-off; -0.009 own report
     - 0
     - +0.0101 sign-off; +0.010 own report
     - 0 router
     - not run
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``layout.csv``, ``layout_eco_lanes.rst``; clocks fail (one port register 0.517 ns), 8 trunk nets below met4
   * - release_1.1
     - 41fff02 (the clone and build of signoff_10)
     - ``signoff run --release`` after the whole run
     - +0.176
     - 0
     - +0.0092
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``release_1.1.rst``; SIGNOFF PASS, 30 checks
   * - layout_37
     - 5b014ed (ECO leaves of early port registers on the trunk lanes), on the routed database of signoff_8
     - final, own reports; ``signoff run --only clocks,slack``
     - +0.122 sign-off; -0.004 own report
     - 0
     - +0.0105 sign-off; -0.024 own report at ss
     - 0 router
     - not run
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``layout.csv``, ``layout_eco_lanes.rst``; clocks and slack pass, 7 trunk nets below met4
   * - signoff_11
     - 8d23792 (layout_37: the ECO of 5b014ed on the route of signoff_8)
     - whole ``make signoff``
     - +0.122; -0.004 own report on the same extraction
     - 0
     - +0.0105; +0.011 own report at ff, +0.125 at ss (the report's order of commit 72daa83)
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``signoff_11.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail
   * - release_1.2
     - 8d23792 (the clone and build of signoff_11)
     - ``signoff run --release`` after the whole run
     - +0.122
     - 0
     - +0.0105
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``release_1.2.rst``; SIGNOFF PASS, 30 checks
   * - layout_38
     - 8d23792 with signals kept to met1 to met4, from the floorplan
     - route, ECO; trunk report
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - 7.595 mm2 die
     - ``layout.csv``, ``layout_trunk_mend.rst``; 15 of 466 trunk nets below met4 after the route, 20 after the ECO; not kept
   * - layout_39
     - 8d23792 with a diode beside each ECO leaf and the first form of the trunk mend, on the routed database of layout_37
     - final, own reports
     - -0.010 own report
     - -0.010 own report
     - +0.006 own report at ff, +0.149 at ss
     - 0 router
     - not run
     - 7.595 mm2 die, 1.471 mm2 cells
     - ``layout.csv``, ``layout_trunk_mend.rst``; 2 trunk nets below met4, insertion up to 4.197 ns; not kept
   * - layout_40
     - 0330e1f, ``make trial-trunk-mend`` on the ECO database of layout_37
     - final, own reports at ss (and at tt and ff in the work tree)
     - -0.036 own report
     - -0.036 own report
     - -0.014 own report at ff, +0.081 at ss
     - 0 router
     - not run
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``layout.csv``, ``layout_trunk_mend.rst``; 3 trunk nets below met4, insertion up to 4.109 ns; not kept
   * - layout_41
     - ec09737, ``make trial-trunk-mend TRUNK_MEND_ARGS=TRUNK_MEND_TIMED=2``; the flow from 8bd17ed builds the same
     - final, own reports; ``signoff run --only`` with clocks, slack, antenna, routing, electrical, rebuilt, then LVS, corners, parasitics, placement, grid, macros, power, IR and the constraint groups
     - +0.123 sign-off; -0.004 own report
     - 0
     - +0.0134 sign-off; +0.014 own report at ff, +0.126 at ss
     - 0 router
     - DRC not run, LVS clean
     - 7.595 mm2 die, 1.470 mm2 cells
     - ``layout.csv``, ``layout_trunk_mend.rst``; 4 trunk nets below met4, insertion up to 4.025 ns; the 17 checks run pass; in the flow
   * - layout_42
     - 94ff691, the mended RTL of the frame end placed afresh
     - final, own reports; ``signoff run --only`` with clocks and slack
     - +0.117 sign-off; +0.101 own report
     - 0
     - +0.0057 sign-off; +0.008 own report at ff
     - 0 router
     - not run
     - 7.595 mm2 die, 1.468 mm2 cells
     - ``layout.csv``, ``layout_frame_end.rst``; clocks fail on the end of scan chain 6 (0.663 ns from the mean); insertion up to 4.213 ns, 84 tree pins over 0.40 ns, 5 of 469 trunk nets below met4
   * - layout_43
     - abf9034, scan chains end outside clock gates
     - final, own reports; ``signoff run --only`` with clocks and slack
     - +0.094 sign-off; +0.092 own report
     - 0
     - -0.004 sign-off and own report at ff
     - 0 router
     - not run
     - 7.595 mm2 die
     - ``layout.csv``, ``layout_frame_end.rst``; clocks pass, hold fails on two scan inputs; insertion up to 3.981 ns; a whole run of 25931c7 was stopped in its layout stage
   * - layout_44
     - 78afbdd, the hold ECO stage
     - final, own reports; ``signoff run --only`` with slack
     - +0.093 sign-off; +0.091 own report
     - 0
     - +0.0115 sign-off; +0.010 own report at ff
     - 0 router
     - not run
     - 7.595 mm2 die, 1.469 mm2 cells
     - ``layout.csv``, ``layout_frame_end.rst``; 8 hold buffers; insertion 1.996 to 3.991 ns, 92 tree pins over 0.40 ns, 4 of 488 trunk nets below met4; judged whole by sign-off run 12
   * - signoff_12
     - 2ae59b4 (layout_44: the mended RTL, chain ends outside clock gates, the hold ECO)
     - whole ``make signoff``
     - +0.093; +0.091 own report on the same extraction
     - 0
     - +0.0115; +0.010 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.469 mm2 cells
     - ``signoff_12.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail

   * - layout_45
     - 7450aca (the netlist of 4773b7f: result buffer and whole-set acceptance)
     - final, own reports; route-stage clock trials; ECO trials from its route
     - +0.128 sign-off; +0.125 own report
     - 0
     - +0.0050 sign-off; +0.010 own report at ff
     - 0 router
     - not run
     - 7.595 mm2 die, 1.484 mm2 cells
     - ``layout.csv``, ``deferred_results.rst``; route stage 44 tree pins over 0.40 ns (worst 0.426), final 77 (worst 0.515) after the ECO moved the east level nets; insertion 2.088 to 3.971 ns; 5 of 485 trunk nets below met4; judged whole by sign-off run 13
   * - signoff_13
     - 7450aca (layout_45: the result buffer and whole-set acceptance, placed afresh)
     - whole ``make signoff``
     - +0.128; +0.125 own report on the same extraction
     - 0
     - +0.0050; +0.010 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.484 mm2 cells
     - ``signoff_13.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail
   * - layout_46
     - bc1a583 (the netlist of 4773b7f; the ECO holds the clock trees' routed wires, flow of 8443619)
     - final, own reports; four hold trials from layout 45's route
     - +0.175 sign-off; +0.159 own report
     - 0
     - +0.0090 sign-off; +0.011 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.483 mm2 cells
     - ``layout.csv``, ``deferred_results.rst``; 50 tree pins over 0.40 ns (worst 0.457), insertion 2.056 to 3.921 ns, 5 of 485 trunk nets below met4; judged whole by sign-off run 14
   * - signoff_14
     - bc1a583 (layout_46: the ECO holds the clock trees' routed wires)
     - whole ``make signoff``
     - +0.175; +0.159 own report on the same extraction
     - 0
     - +0.0090; +0.011 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.483 mm2 cells
     - ``signoff_14.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail
   * - layout_47
     - 041d839 (the netlist of 4773b7f; inverter pairs on the pin buffers and the two upper trunk levels, the ECO's slew bound on new leaves)
     - final, own reports; one trial from layout 46's placement
     - +0.104 sign-off; +0.099 own report
     - 0
     - +0.0188 sign-off; +0.021 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.480 mm2 cells
     - ``layout.csv``, ``layout_inverter_pairs.rst``; 0 tree pins over 0.40 ns (worst 0.361), insertion 2.215 to 3.719 ns, 5 of 614 trunk nets below met4; judged whole by sign-off run 15
   * - signoff_15
     - 7eca0c5 (layout_47: inverter pairs on the trunk stages)
     - whole ``make signoff``
     - +0.104; +0.099 own report on the same extraction
     - 0
     - +0.0188; +0.021 own report at ff
     - 0 router
     - 0 (KLayout), LVS clean
     - 7.595 mm2 die, 1.480 mm2 cells
     - ``signoff_15.rst``, ``signoff.csv`` (written by ``signoff run --record``); SIGNOFF PASS, own layout reports fail on the trunk target only
