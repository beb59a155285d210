Layouts 42 to 44: the mended RTL, scan chain ends and the hold ECO
==================================================================

The RTL mends of the frame end (run record "Frame end against the next frame start")
add 289 flops to the solver and the normal equations, and synthesis gives 95,388
cells, against 94,558. The flow placed the new netlist from the start, so the
placement, the tree and the routes all moved. Each layout below was built by ``make
layout`` in a work tree at four threads and judged by the layout reports and by
``signoff run --only`` on its final database.

========================  =====================  =====================  =====================
Figure                    Layout 42 (94ff691)    Layout 43 (abf9034)    Layout 44 (78afbdd)
========================  =====================  =====================  =====================
sign-off slack            pass, setup +0.117,    fail, hold -0.004 ns   pass, setup +0.093,
                          hold +0.0057 ns        (2 scan inputs)        hold +0.0115 ns
sign-off clocks           fail, a port register  pass                   pass (not changed by
                          0.663 ns from the                             the hold ECO)
                          mean
``clk_core`` insertion    2.060 to 4.213 ns      1.987 to 3.981 ns      1.996 to 3.991 ns
tree pins over 0.40 ns    84 (worst 0.500)       92 (worst 0.497)       92 (worst 0.497)
trunk nets below met4     5 of 469               4                      4 of 488
own setup at ss           +0.101 ns              +0.092 ns              +0.091 ns
own hold at ff            +0.008 ns              -0.004 ns              +0.010 ns
hold buffers              0.34%                  not reported           0.37% (863)
========================  =====================  =====================  =====================

Layout 42
---------

Sign-off's clocks check failed on one port register::

    fail port_skew/func/ss_100C_1v60/clk_core: 0.66278 ns (at most 0.5),
    u_residual.u_lanes.group[9].u_lanes.lane[4].tap[1]$_DFF_P_/CLK at 3.666, mean 3.004;
    1 of 52 port registers over

That register ended scan chain 6, so it drives ``scan_out[6]``. The chain snakes
through the far east strip and ended there on a lane register behind its lane's
clock gate, on the latest branch of the tree. The ECO gave it a leaf of its own but
found no net early enough (its estimate left it +0.509 ns from the mean).

Layout 43
---------

A chain now ends on the nearest register before its snake's end that is neither a
synchronizer's first stage nor behind a clock gate (``flow/scan.tcl``). Six of the
eight chains changed their last register, the furthest 133 places back in its
snake. The ECO's port registers then read at most +0.360 ns from the mean by its own
extraction (+0.867 ns in layout 42), and sign-off's clocks check passed. The new
placement also brought the insertion under the cap, by 19 ps, though with 8 more
tree pins over the slew limit.

Sign-off's slack check then failed on hold at ff, in both modes::

    fail hold/func/ff_n40C_1v95: -0.003993 ns (at least 0),
    u_normeq.term_tag[0]$_DFF_P_/Q to u_normeq.jy[23]$_DFFE_PP_/SCD; 2 of 58400 endpoints miss

Both are scan inputs fed straight from the previous register's output, with the
capture clock 0.25 ns after the launch. The route stage repairs hold to 0.02 ns on
the router's own extraction, and the ECO, antenna and trunk stages move the tree's
wires afterwards. The trunk mend's own check read +0.022 ns of hold on this layout,
but on the extraction that sign-off uses the own report read -0.004 ns, as sign-off
did. A whole run of commit 25931c7 (layout 43) was started and stopped in its
layout stage for this.

Layout 44
---------

A hold ECO stage now runs after the antenna stage (``flow/hold.tcl``). It reads the
antenna layout's parasitics extracted as sign-off extracts them, and puts a
``buf_1`` before each data pin with less than 0.01 ns of hold at ff whose setup slack
at ss keeps 0.3 ns, then legalises the new cells alone and routes the touched nets
again::

    hold: u_normeq.jy[23]$_DFFE_PP_/SCD at -0.0043 ns, setup slack 7.896 ns
    hold: u_normeq.jy[21]$_DFFE_PP_/SCD at -0.0014 ns, setup slack 7.899 ns
    ...
    hold: 8 data pins under 0.01 ns get a buffer

The incremental route left no violation, and sign-off's slack check passed with hold
+0.0115 ns and setup +0.093 ns. Sign-off run 12 judges this layout whole.

The trunk mend of layouts 43 and 44 routed its four failing nets clean together on
its second seed (0 failing, insertion 4.190 ns by its own extraction), but the worst
hold fell from 0.022 to 0.008 ns, beyond the 2 ps that a try may cost, so the try was
taken back. The four are M-level nets to which the ECO gave port registers'
delay-cell leaves, as in layout 41.
