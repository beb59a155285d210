ECO reach and hold repair
=========================

Sign-off run 7 failed only its clocks check: the first flop of scan chain 0, in the right
window's bank 0 (``u_right_window.gen_bank[0].pin_wr_addr[0]``), reached its clock
0.584 ns before the mean arrival of ``clk_core`` at ss, against 0.5 ns. Its own layout
reports also put the hold buffers at 2.02% of the cell area, against 2.0%. Layouts 31 to
33 start from the routed database of run 7 (layout_30) and change only the stages
after it.

Cause
-----

* Port registers. The ECO looked for an M-level net whose driver stood within 300 um
  of the early register. The M-level nets near that flop all had their drivers over
  300 um away, although their leaf buffers stood beside it, so the ECO found no net and
  left the flop where it was, without a message.
* Hold buffers. The router's hold repair keeps slack in hand at paths that already meet
  the margin. After global routing it found 13 paths under the 0.02 ns margin and added
  3,355 buffers. On extracted wires it found 2 and added 2,375. Of the 6,929 hold buffers
  of run 7, 4,977 were ``clkbuf_1``, often in chains of three to six from the rounds
  after the tree, after global routing, on extracted wires and in the ECO.

Fix
---

* The ECO measures the distance to the nearest pin of each M-level net, where the new
  leaf joins it (layout 31). It also lists every port register that it leaves more than
  0.10 ns from the mean.
* Hold repair pads only the paths that miss the margin, after the tree, after global
  routing and on extracted wires (layout 32, from the clock tree on). The margin stays
  0.02 ns.
* The ECO sets the trunk layer range again on the nets that it changes, before the end
  of its incremental route (layouts 31 and 32) or before its start (layout 33). Neither
  kept them on met4 and met5. Layout 33 gave the same database as layout 31.

Results
-------

Figures are from the layout reports on parasitics extracted as sign-off extracts them.
The port register offsets come from a script that reads the same arrivals, midway
between early and late, against the mean of all registers. The sign-off figures of
layout 32 come from ``signoff run --only slack,electrical`` on its final layout.

=======================================  ==============  ==============  ==============
Figure (ss unless noted)                  layout_30       layout_31       layout_32
                                          (run 7)
=======================================  ==============  ==============  ==============
port registers, worst offset (ns)         -0.584 (sign-   -0.062 to       -0.070 to
                                          off)            +0.344          +0.328
hold buffers (% of cell area)             2.02 (6,929)    2.12 (7,291)    0.47 (1,043)
setup, own report (ns)                    -0.015          -0.084          +0.151
setup, sign-off (ns)                      +0.053          not run         +0.157
hold, own report, ff (ns)                 +0.056          +0.056          +0.005
hold, sign-off (ns)                       +0.056          not run         +0.0077
clk_core insertion (ns)                   2.05 to 4.08    2.04 to 4.10    2.05 to 4.09
tree pins over 0.40 ns (worst, ns)        79 (0.469)      77 (0.485)      61 (0.464)
trunk nets with a piece below met4        7 of 486        8 of 486        14 of 486
cells after the layout                    126,626         126,989         120,816
=======================================  ==============  ==============  ==============

Lines from the layout_32 reports::

    ok hold buffers 1043 (6855 um2), 0.47% of cell area (limit 2.0%)
    clk_core   36271 pins  25702 sinks   7 levels  worst slew 0.464 ns at clock_east_10_3/A
    clk_core  insertion 2.053 to 4.090 ns, mean 3.166 ns
    486 trunk nets, 14 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5

and from sign-off on it::

    PASS  electrical   19 of 19 items passed, 590 s
    PASS  slack        48 of 48 items passed, 593 s
    figures: period_ns=9.615 setup_slack_ns=0.15708 hold_slack_ns=0.007713

Layout 32 is the flow of the next whole sign-off run.

What stays open
---------------

* Hold at ff ends 8 ps above zero at sign-off, below the 0.02 ns that the repair aims
  at. The ECO ends at 0.02 ns by the router's extraction, and the antenna stage and
  sign-off's extraction take the rest.
* Trunk pieces below met4 rose from 7 to 14 nets. Seven are M-level nets that the ECO
  extended to a port register's own leaf, which stands beside the register up to 300 um
  from the net, with 16 to 224 um below met4 (five such nets in layout 31). The
  incremental route takes these branches on met1 to met3 whatever layer range the nets
  carry. The other seven are jogs of 11 to 25 um from the detailed router.
* The two port registers that stay furthest from the mean (+0.33 and +0.16 ns) are
  behind clock gates, which the ECO does not move.
* The insertion cap and the clock-path slew are unchanged by these stages.
