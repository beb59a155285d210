Gated port registers
====================

Sign-off run 8 (commit 3596fa0) failed only its clocks check: the last flop of scan
chain 6, ``u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]``, reached its clock
0.571 ns after the mean arrival of ``clk_core`` at ss, against 0.5 ns. Layout 34 starts
from the routed database of run 8 (the same as layout 32) and changes only the ECO and
the stages after it.

Cause
-----

* The flop drives ``scan_out[6]`` through nine cells. The ECO's search from the ports
  (the tree stage's, which stops at eight cells) found 49 port registers where sign-off
  counts 52; the three that it missed are all behind lane clock gates.
* The flop is clocked by a copy of its lane's clock gate (``gate[1].u_pipe_gate.u_cell_copy1``,
  four registers), which hangs on a last-level buffer. The ECO moved only registers
  whose clock net a last-level buffer drives, and skipped gated ones.
* The timer read the gate's clock input at 3.115 ns and its output at 3.511 ns
  (midway, ss, on the extraction of the final layout): the gate alone costs 0.40 ns,
  and the M-level nets within 300 um of it leave their drivers at 2.69 to 2.80 ns.
  A buffer of its own on an M-level net can therefore take the gate's
  registers to about 0.45 ns after the mean, and not nearer.

Fix
---

* The ECO follows the port paths through any number of cells, each net once, and finds
  the 52 registers that sign-off counts. The tree stage keeps its own search, so the
  layout up to routing is unchanged.
* A late register behind a clock gate moves with its gate: the new leaf drives the
  gate's clock input, and the estimate adds the gate's delay and output wire to the
  leaf's. Such a gate may also join a trunk net one level above the M level. The gate's
  other registers move with it.

Five gates moved: the late one (own ``clkbuf_4`` on ``clock_east_12_3_2_net``, estimate
+0.481 ns), and four whose registers were 0.14 to 0.42 ns late, of which three joined
nets of the level above.

Results
-------

Sign-off's figures are from ``signoff run --only clocks,slack`` on the final layout of
layout 34, with its own ``--out``. The layout reports are the project's own, on
parasitics extracted as sign-off extracts them. No whole ``make signoff`` has judged
layout 34.

===========================================  ===================  ===================
Figure                                        run 8 (layout 32)    layout 34
===========================================  ===================  ===================
port registers from the mean, ss (sign-off)   0.571 ns, 1 of 52    0.450 ns, 0 of 52
                                              over 0.5 ns          over 0.5 ns
setup, ss (sign-off)                          +0.157 ns            +0.176 ns
hold (sign-off)                               +0.0077 ns           +0.0092 ns
register clock pin slew, tt (sign-off)        130.64 ps            130.65 ps
clk_core insertion, ss (own report)           2.053 to 4.090 ns    2.053 to 4.066 ns
tree pins over 0.40 ns, ss (own report)       61, worst 0.464 ns   67, worst 0.440 ns
trunk nets with a piece below met4 (own)      14 of 486            11 of 486
hold buffers (own report)                     0.47%                0.48%
router and antenna violations                 0 and 0              0 and 0
===========================================  ===================  ===================

Lines from the reports::

    PASS  slack        48 of 48 items passed, 817 s
    FAIL  clocks       16 of 17 items passed, 1223 s
        fail pending/port_skew/func/ss_100C_1v60/clk_core: nothing fails under the pending row sydney_sre:clocks:port_skew/func/ss_100C_1v60/clk_core: remove the row
    port_skew/func/ss_100C_1v60/clk_core pass 0.44985 ns (at most 0.5), u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]$_DFF_P_/CLK at 3.4, mean 2.95; 0 of 52 port registers over

The clocks check failed only because the pending row of the port skew had nothing left
under it; the row is removed with this record. The late flop stays the worst port
register, 0.05 ns inside the bound. The tree pins over 0.40 ns rose from 61 to 67,
with the worst falling from 0.464 to 0.440 ns, and the trunk nets with a piece below
met4 fell from 14 to 11; which pins and nets changed, and why, has not been compared
net by net. Both stay listed misses of the layout reports.

Own checks on layout 34
-----------------------

``make -k equiv equiv-bad scan-shift sim-reset check-handoff check-handoff-bad
interface-timing`` on the final layout of layout 34, after ``make handoff`` (17
minutes): the routed netlist is proved equivalent to the RTL with scan held off,
the proof on the netlist with ten gates changed fails as it must (1,238 points found
to differ), shift passes through all eight chains (27,434 flops), the four-state reset
run passes, the three timing models and the abstract pass their check against flat
timing and the DEF, the check fails as it must on the slowed arc and the moved pin,
and the port timing was written at the three corners. ``make layout-reports`` fails on
the insertion, slew and trunk targets of the table above, as in run 8.
