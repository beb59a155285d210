Sign-off run 7: the second clock-tree plan and the RTL change, at commit e509b97
==============================================================================

Run 7 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
e509b97, begun at 23:08 on 2026-12-24. The clone synthesized the RTL with the change to
frame acceptance (94,558 cells, one register more than at freeze) and built the layout
with the second clock-tree plan (seven levels from the pin, copies at the branch points,
a south region, lanes in the met5 grid), the full trunk definition, and the ECO and
layout reports on parasitics extracted as sign-off extracts them. The layout is the same
as that of a run of the same flow at eight threads (layout_30 in ``layout.csv``).

=====================================  ===========================================
Sign-off check                          Result
=====================================  ===========================================
design, size, structure, bench          pass (bench 15 of 15 items, with the run
                                        ``+test=restart``)
coverage                                pass
equiv, crossings, antenna, placement,   pass
grid, parasitics, electrical, macros
slack                                   pass (48 of 48 items)
corners, exceptions, constrained, sdc   pass
clocks                                  fail, 15 of 16: port skew of ``clk_core``
                                        at ss in the functional mode, 0.584 ns
                                        against 0.5 ns (2 of 52 port registers)
gatesim, rtl, mutants, goals            pass (mutant survivors as in run 6: 5, 9,
                                        22, 92 and 102)
power, static IR drop                   pass, 258.4 mW, 3.18 mV worst on VDD
                                        (0.20%), up from 1.18 mV with a fifth of
                                        the met5 straps left out
LVS, DRC (KLayout deck)                 pass, pass (DRC took 110 minutes)
=====================================  ===========================================

Lines from the reports::

    FAIL  clocks       15 of 16 items passed, 1878 s
        fail port_skew/func/ss_100C_1v60/clk_core: 0.58414 ns (at most 0.5), u_right_window.gen_bank[0].pin_wr_addr[0]$_DFF_P_/CLK at 2.394, mean 2.979; 2 of 52 port registers over
    PASS  slack        48 of 48 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 6601 s
    SIGNOFF FAIL sydney_sre (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-off read setup +0.053 ns and hold +0.056 ns (``signoff.csv``).

Own checks
----------

``make signoff`` runs the project's own checks after the sign-off command. They were also
run once on the same layout in the clone while the command's decks were still running;
both runs gave the results below (the negative proof named 1,238 and 1,239 points).
The whole run ended at 02:05 after 176 minutes, with make's exit status 2.

=====================================  ===========================================
Check                                   Result
=====================================  ===========================================
routed netlist against the RTL          pass, registers paired
the same proof on a broken netlist      pass: the checker failed (exit 2) and named
                                        1,238 points that differ
scan shift, routed netlist              pass, 8 chains, 27,434 flops
four-state run (identity)               pass
layout reports                          fail: insertion 2.046 to 4.082 ns at ss
                                        against 4.0 ns, 79 tree pins over 0.40 ns
                                        (worst 0.469 ns), 7 of 486 trunk nets with
                                        a piece below met4, hold buffers 2.02% of
                                        cell area (limit 2.0%); register pins at
                                        tt (0 over 150 ps), utilization and outline
                                        pass
=====================================  ===========================================

Lines from the reports::

    clk_core   36268 pins  25702 sinks   7 levels  worst slew 0.469 ns at clock_east_11_4/A
    clk_core  insertion 2.046 to 4.082 ns, mean 3.194 ns
    clk_core  79 pins over 0.40 ns
    486 trunk nets, 7 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    FAIL hold buffers 6929 (30262 um2), 2.02% of cell area (limit 2.0%)
    timing at slow, mode func, extracted
    setup worst -0.015 ns, total -0.015 ns

The own timing report now reads OpenROAD's extraction, as sign-off does: setup
-0.015 ns at ss where sign-off's slack check passed, hold +0.056 ns at ff. On run 6
the router's own extraction had read 0.21 ns below sign-off.

Against run 6
-------------

======================================  ================  ================
Figure                                   run 6 (af17031)   run 7 (e509b97)
======================================  ================  ================
levels from the pin to a register        12                7
clk_core insertion at ss (ns)            4.05 to 5.43      2.05 to 4.08
tree pins over 0.40 ns at ss             17 (worst 0.465)  79 (worst 0.469)
trunk nets judged, failing               141, 8            486, 7
trunk nets by the full definition        992, 859          486, 7
trunk nets whose rule the router gave    33                0
up
hold buffers (% of cell area)            1.71              2.02
sign-off port skew, ss                   pass (0.30)       fail (0.584)
======================================  ================  ================

Causes of what failed
---------------------

* Insertion and slew: the stages that carry the distance to the far registers drive
  850 to 1,000 um of trunk with their copies' inputs and reach 0.41 to 0.47 ns of slew.
  With shorter stages the tree needs a level more and misses 4.0 ns (layout 27). On
  this netlist the slowest register, in the north-east of the east band, is 82 ps over
  the cap, where layout 28 had 85 ps to spare on the frozen netlist.
* Hold buffers and port skew: the free registers are clocked one gate delay (about
  0.45 ns at ss) before the gated ones. Hold repair pads the paths from free to gated
  registers (2.02% against 1.71%), and most registers on port paths are free, so the
  ECO gave 45 of them a clock delay cell of their own. Two write-address registers of a
  right-camera bank in the west band stayed 0.58 ns early: the ECO found no M-level net
  within 300 um that brought them nearer the mean.
* Trunk pieces below met4: four of the seven nets are M-level nets that the ECO gave a
  port register's leaf, and the ECO's incremental route does not keep the router's layer
  range for trunk nets; the other three have jogs of 15 to 90 um on met1 to met3 left by
  the detailed router.

Not run or not judged
---------------------

The antenna stage's own check (OpenROAD's) passed with no faulty pin on this layout.
The layout picture in ``runs/layout.png`` is of this run's final DEF.
