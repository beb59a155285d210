Trunk mend
==========

Layout 37 (commit 5b014ed, the design of the main line) leaves 7 of 486 trunk nets
with a piece below met4 over 10 um. Three are nets that the ECO gave port registers'
leaves (``clock_west_1_1_1_net``, ``clock_west_1_2_2_net``,
``clock_east_2_1_1_net``, with 117, 81 and 15 um there), and four are pieces of 11 to
25 um that the detailed router left in the route before the ECO
(``clock_east_11_3_2_net``, ``clock_east_12_4_net``, ``clock_west_3_2_net``,
``clock_west_4_1_2_net``). Layouts 38 to 41 try four fixes. The first three are not kept:
the best leaves 2 or 3 nets and raises the insertion delay. The fourth, a mend that
keeps a try only at no cost in timing, leaves 4 at a slightly lower insertion delay
and is in the flow from commit 8bd17ed. All were run in a work tree with four
threads, from the databases of layout 37, whose stages came out byte for byte the same
when rerun.

Causes
------

**Delay cell leaves and the antenna rule.** The ECO gives a port register a
``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1`` of its own on an
M-level net (46 of its 51 leaves in layout 37). Their input has 0.213 um2 of gate,
against 0.852 um2 for the ``clkbuf_16`` leaves of the tree. Met4 is 0.8 um thick and
its side-area ratio without diffusion is 400, so a met4 branch of about 53 um to such
an input alone breaks it. The ECO's global route reported 27 antenna violations and
cured them with 29 jumpers, and the trunk nets with these leaves came out on met1 to
met3. Probes on the ECO's database of layout 37 routed the failing nets again, first
and on their guides' layers, round after round on the nets that failed after the last
(no round taken back):

=======================================================  ==========================
Port leaves                                               Trunk nets failing after
                                                          each round
=======================================================  ==========================
as placed (delay cells, 0.213 um2)                        5, 3, 3, 3 (two of the
                                                          three new)
the same delay cells at drive 2 (same 0.213 um2 input)    5, 6, 5
all 51 swapped to ``clkbuf_16`` (0.852 um2)               1, 1, 0
a ``diode_2`` beside each of the 51 inputs, their nets    6 before the rounds, then
routed again first                                        3, 2, 3
=======================================================  ==========================

The swap to ``clkbuf_16`` changes the leaves' delay and is no fix, but it names the
cause. A diode's diffusion (0.435 um2) lifts the met4 limit from 400 to about 2,770,
which covers a branch of about 370 um.

**Crowded met5 rows in the mid-height channel.** The nets that still fail with
diodes have all their pins in the central rows of the mid-height channel (y = 1,104
to 1,120 um), where the root points' trunks already fill the met5 tracks. Their route
guides hold met1 and met3 for every run across; ``clock_east_2_1_3_net`` (a driver and
five leaves at x = 1,956 to 2,059 um, two port leaves at 1,708 and 1,735 um) came out
with 339 um on met1 and nothing on met4 or met5. Of the router pieces of layout 37,
``clock_east_11_3_2_net`` runs 280 um up on met2 between met4 straps 12 um apart, where
a global route of that net alone gives met4 for the run up.

**The router moves sound clock wires.** A route of a few nets moves their neighbours
too, among them the upper trunk nets. Listing every trunk net as one to route first
(so that signal wires give way) gave the same route to the last bit.

Layout 38: signals at most on met4
----------------------------------

Signal nets kept off met5 (``set_routing_layers -signal met1-met4``, in every stage),
to leave met5 between the straps to the trunks. Layout 37's route has 290 signal nets
with 57.7 mm on met5 against 82.3 mm of clock. The layout was built again from the
floorplan: after the route 15 of 466 trunk nets failed, against 5 of 486 in layout 37's
route, because the signals crowded met4, where the trunks run up and down, instead.
After the ECO 20 of 466 failed. Not kept.

Layout 39: a diode beside every ECO leaf, then the mend
-------------------------------------------------------

The ECO placed a ``diode_2`` beside the input of each of its 51 new leaves before its
incremental route (this change to ``flow/eco.tcl`` of commit 8d23792, after the line
that counts the leaves):

.. code-block:: tcl

   set diode_master [[ord::get_db] findMaster $antenna_diode]
   set leaf_diodes 0
   foreach leaf [$block getInsts] {
       if {![regexp {^clock_port_leaf_[0-9]+$} [$leaf getName]]} {
           continue
       }
       set input [$leaf findITerm A]
       set net [$input getNet]
       set diode [odb::dbInst_create $block $diode_master "clock_port_diode_[incr leaf_diodes]"]
       $net setDoNotTouch 0
       [$diode findITerm DIODE] connect $net
       $net setDoNotTouch 1
       $diode setLocation [[$input getBBox] xMin] [[$input getBBox] yMin]
       $diode setPlacementStatus PLACED
   }

The antenna stage then ran the mend of ``flow/trunks.tcl`` in its first form, without
diodes of its own, for six rounds. After the ECO 6 of 486 nets failed: one of the ECO's three
(``clock_west_1_1_1_net``), the four router pieces and a new one. After the mend 2 were
left: ``clock_east_8_4_4_net``, 22 um on met3 near the north edge, and
``clock_west_1_1_1_net``, 123 um below met4 on its way along a macro's top edge to a
last-level buffer in the west edge channel.

The ECO's router, however, moved upper trunk nets that it did not touch:
``clock_pin_east_1_net`` grew from 695 to 830 um on met4 and ``clock_east_12_net``
from 201 to 252 um. The latest register (in lane group 17 of the east band) came
0.163 ns later, and the levels on its way saw up to 0.05 ns more input slew.

Layout 40: the mend after the last route
----------------------------------------

The ECO as in layout 37, and in the antenna stage the mend of ``flow/trunks.tcl``:
each round gives a failing net a diode beside each delay cell input that has none,
routes the failing nets again first on a new seed, and is kept only if fewer nets fail
and the route is clean. ``make trial-trunk-mend`` runs it and gave these figures.

=====  ========================================================  ===============
Round  Trunk nets failing                                          Kept
=====  ========================================================  ===============
0      7 (layout 37)                                              n/a
1      4 (15 diodes)                                              yes
2      3: ``clock_east_1_2_1_net``, ``clock_east_2_1_3_net``,      yes
       ``clock_east_8_3_net`` (6 diodes)
3-5    3                                                          no
6      5                                                          no
=====  ========================================================  ===============

The three left lie in the mid-height channel's central rows (the first two) and at a
met3 piece of 33 um at the north end of an east trunk. The mend routed
``clock_east_12_4_net`` again, on the way to the latest register, which came 0.06 ns
later at that net's load and 0.075 ns later in all, with the levels above it later
too: the insertion rose from 4.034 to 4.109 ns.

Layout 41: the timed mend
-------------------------

The mend of layout 40 moved trunk nets on the way to the latest registers. Its timed
form (``flow/trunks.tcl``) routes one failing net at a time, on two seeds, then the
nets left together, and keeps a try only if fewer nets fail on a clean route and the
insertion at ss, the worst hold and the worst setup stay within 3, 2 and 5 ps of
where they were, all extracted again with sign-off's rules after each try. ``make
trial-trunk-mend TRUNK_MEND_ARGS=TRUNK_MEND_TIMED=2
TRUNK_TRIAL_DIR=build/trial_trunk_timed`` gave these tries (figures of the stage's own
extraction, which reads the insertion 0.29 ns longer than the layout reports):

========================================================  =====  ========  ==========
Try                                                        Seed   Failing   Insertion
========================================================  =====  ========  ==========
before the mend                                            n/a    7         4.319
``clock_east_11_3_2_net``                                  1      6         4.318 kept
``clock_east_12_4_net``                                    1, 2   6, 5      4.346, 4.352
``clock_east_2_1_1_net`` (2 diodes)                        1, 2   7, 8      4.310, 4.341
``clock_west_1_1_1_net`` (11 diodes)                       1, 2   6, 6      4.318
``clock_west_1_2_2_net`` (2 diodes)                        1, 2   6, 6      4.318
``clock_west_3_2_net``                                     1      5         4.318 kept
``clock_west_4_1_2_net``                                   1      4         4.318 kept
the four left together (15 diodes)                         1, 2   7, 5      4.386, 4.401
========================================================  =====  ========  ==========

Hold and setup stayed at +0.015 and +0.013 ns in every kept try. ``clock_east_12_4_net``
lies on the way to the latest register, so each route of it that passes costs 0.03 ns;
the ECO's three nets do not pass alone, and with it they left more nets failing. Four
nets are left, and the insertion is 2.056 to 4.025 ns on the layout reports' extraction.

The flow runs the timed mend from commit 8bd17ed, with the hand-off views regenerated
from layout 41 (commit f0cccee). ``signoff run --only
clocks,slack,antenna,routing,electrical,rebuilt`` on layout 41 passed all six checks in
18 minutes, with setup +0.123 ns and hold +0.0134 ns (layout 37: +0.122 and
+0.0105 ns). A second run, ``--only
lvs,corners,parasitics,placement,grid,macros,power,ir,constrained,exceptions,sdc``,
passed all eleven in 32 minutes (LVS clean, 258.02 mW, IR drop 3.41 mV on VSS and
3.24 mV on VDD). DRC, the function and proof groups and the record have not been run
on it; no whole run has judged it.

Against layout 37
-----------------

Own reports in function mode, on the extraction that sign-off uses. Layouts 39 to 41
had no whole sign-off run.

=====================================  ===========  ===========  ===========  ===========
Figure                                  Layout 37    Layout 39    Layout 40    Layout 41
=====================================  ===========  ===========  ===========  ===========
trunk nets with a piece below met4      7 of 486     2 of 486     3 of 486     4 of 486
``clk_core`` insertion, ss (ns)         2.067-4.034  2.069-4.197  2.066-4.109  2.056-4.025
tree pins over 0.40 ns, ss              57           75           68           57
worst tree pin slew, ss (ns)            0.462        0.460        0.465        0.462
setup, ss (own report, ns)              -0.004       -0.010       -0.036       -0.004
hold, ss (own report, ns)               +0.125       +0.149       +0.081       +0.126
hold, ff (own report, ns)               +0.011       +0.006       -0.014       +0.014
hold buffers (% of cell area)           0.47         0.49         0.47         0.47
=====================================  ===========  ===========  ===========  ===========

The hold figures are those of the own report in its present order, with the
parasitics read before the constraints (commit 72daa83); in the former order, with
the port budgets' reference register taken before the parasitics, it read -0.024,
+0.036 and -0.081 ns at ss. Sign-off read setup +0.122 ns and hold +0.0105 ns on
layout 37; on the own report's worst setup path of layout 37 (-0.004 ns) two
full-adder stages read 0.16 ns slower than in sign-off. Layout 40's hold miss at ff is inside lane group
20 of the east band, whose clock the mend's routes moved. Layouts 39 and 40 moved trunk
nets that the insertion and the slew limit depend on; layout 41 keeps only the tries
that do not.

What would close it
-------------------

Of the four nets left in layout 41, ``clock_east_12_4_net`` lies on the way to the
latest register, and each route of it that passes cost 0.03 ns of insertion. The
ECO's three passed in layout 40, where all seven were routed together, and not alone;
routed together with ``clock_east_12_4_net`` in layout 41 they left 5 or 7 nets
failing, at up to 0.08 ns more insertion. What is left: leaves of the ECO with diodes from the start, routed with the upper trunks held;
a stage of slack on the latest path, so that ``clock_east_12_4_net`` may take a longer
way; and met5 room in the mid-height channel's central rows, where the root points'
trunks and the M-level nets of the channel meet.
