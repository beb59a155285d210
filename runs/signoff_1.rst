Sign-off run 1: first routed layout
===================================

This was the first run of the sign-off command on a routed layout of the full
design. The RTL was that of commit a7d1023 (95,269 synthesized cells at
``LANES = 48``), and the layout came from the flow scripts as they stood at
23:04 on the day of commit 9842b10, before the planned clock tree. We ran the
logic, timing, layout and deck groups (``--only logic,timing,layout,decks``,
6 threads) on a copy of the build, so that the layout work could go on. The
function group ran separately on the same RTL, where lock, design and bench
passed.

Every item that failed only because ``signoff/pending`` still listed it as
"not built yet" passed in substance: placement, macros, grid, routing,
antenna, equivalence with the synthesized netlist, the RTL check, DRC, LVS,
corners, parasitics and slack.

Results
-------

=================================  =========================================
Figure                             Value
=================================  =========================================
Setup slack, func, ss 100 C         +0.015 ns
Hold slack, func, ff -40 C          +0.051 ns (ss: +0.145 ns)
Setup slack, shift, ss 100 C        +18.42 ns
Router violations, DRC markers      0, 0
Die                                 3,485.88 x 2,178.72 um (7.595 mm2)
Cell area (no fill, tap, decap)     1.473 mm2
Utilization over the core           62.5%
Mean clk_core arrival, ss           3.95 ns
Clock slew at registers, tt         122 ps (limit 150)
Wire length                         5.84 m, 1,043,438 vias
DRC run time                        about 100 minutes of the 117
=================================  =========================================

Lines from the report::

  OPEN  structure    4 of 6 items passed
        fail constant_output: ahb_hreadyout, ahb_hresp
        fail unread_input: ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0] ...
  OPEN  crossings    6 of 7 items passed
        fail reset/rst_core_n: rst_core_n reaches u_ahb.u_config.u_snapshot.gen_group[0].u_gate.u_cell.GATE, which is no flip-flop ...
  OPEN  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 27 pins over; worst u_residual.u_store.bank[2].u_sram.u_macro/din0[31] 1.284 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_residual.u_store.bank[0].u_sram.u_macro/dout1[22] 33.13 fF (at most 27.56)
  OPEN  clocks       15 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk_core: 0.57753 ns (at most 0.5), u_right_window.gen_bank[0].pin_wr_addr[0]$_DFF_P_/CLK at 4.529, mean 3.951
  OPEN  power        error run: the workload test=workload fails on the final netlist: ... scan_out is 01

Diagnosis and what followed
---------------------------

* The constant AHB outputs and the unread burst, protection and ``HTRANS[0]``
  inputs are what a zero-wait AHB-Lite slave does. They are now listed under
  ``[[allow]]`` with that reason.
* The core reset reaches the enables of the clock gates in front of register
  groups with reset values (``sre_gated_reset_register`` opens its gates during
  reset, so that those flops reach their reset value at a clock edge in a
  simulation that starts in reset). The crossing check allows a reset to reach
  only flip-flops. This stays open in ``signoff/pending``. The fix is to drop the
  open-during-reset term and give the bench and gate simulation a reset edge
  instead; it was not made in this session.
* The bench checked ``scan_out`` for zero, which holds for the RTL but not for
  a netlist whose chains are stitched onto those ports, so power and IR could not
  run. The check was removed from the bench.
* The SRAM write data of the residual store and two read-data nets are the
  electrical misses, and twelve window write registers sat up to 0.58 ns from
  the mean clock arrival. Both are layout work on the macro pins and the tree.

Not run here: the function group's coverage, mutants and gate simulation
(run on their own, see the README), IR and power (blocked by the bench check
above), and the project's own clock-tree, trunk and insertion scripts.
