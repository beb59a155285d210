Deferred results and the acceptance cycle
=========================================

Two faults remained after the frame-end mends (run record "Frame end against the
next frame start"), and the layout placed for those mends missed the clock-path
slew by more than the figure listed for it. The RTL of commit 4773b7f mends both
faults, the testbench run ``frame_end`` has a case for each (cases 7 and 8,
written from the specification and the fault reports, not from the RTL), and
layout 45 places the new netlist.

Faults
------

In the old solver one next-frame buffer held both the waiting result and the
build. A solve that reached its commit point while an earlier result still
waited therefore reported DEFERRED at once and held until a frame start had
applied that result, so results applied in order, one at each frame start. After
one deferred result, every later result found its predecessor still waiting and
applied two frame starts after its frame, also at a blanking that leaves the
solver 20,000 cycles and more.

The sequencer latched FRAME_ROWS from the committed set at the edge that ends a
frame's acceptance cycle, and the other settings were put in force at
``frame_start``, one edge later. A set that the core committed in the acceptance
cycle gave that frame the old FRAME_ROWS and the new TEXTURE_GATE.

=====  ==================================================  ===========================================
Case   Input (48 lanes, line period 1,800, T the line      Fault before the mend
       sync of the frame's last row)
=====  ==================================================  ===========================================
7      FRAME_ROWS 16, CALIB_ENABLE 1; frame 2 at           every report from frame 2 on said DEFERRED,
       T1 + 10,600, frames 3, 4 and 5 at T + 30,600        and frame N + 2 ran on frame N's result
8      FRAME_ROWS 17 and TEXTURE_GATE 0 in force, 16 and   at one offset the frame gave 17 rows with
       0xFFFF committed; a frame of 17 rows whose          RESIDUAL_COUNT 0 (old FRAME_ROWS, new
       ``isp_fsync`` moves one cycle a trial over five     TEXTURE_GATE)
       offsets around the commit
=====  ==================================================  ===========================================

Case 7 checks every report's status, count, line period and frame count, and the
angles in force during frames 3, 4 and 5 bit for bit against the FP32 model, each
frame's step from its own residuals and the angles it was measured with. Case 8
writes COMMIT at a fixed phase of ``HCLK`` against ``clk_core``, so that the
handshake takes the same number of core cycles in every trial, and moves only the
frame start. Every trial must take one whole set, the first the old one and the
last the new one. Since the frame start moves one cycle a trial, one trial is
accepted in the cycle in which the set is committed, and a shift of the handshake
fails the case rather than moving the race out of the sweep (seen once on a sweep
started too late). The testbench reads only ports.

The testbench of commit 13d0e56 on the RTL before the mend (commit 7cee433's)
fails both cases at both lane counts, and cases 1 to 6 pass::

    48 lanes
    ERROR [1] at cycle 861493: case 7: frame 2 report: SOLVER_STATUS 11, expected 01
    ERROR [2] at cycle 861493: case 7: frame 3 runs on frame 1's result, which frame 2's should have replaced
    ERROR [5] at cycle 861493: case 7: frame 3 report: SOLVER_STATUS 31, expected 21
    ERROR [6] at cycle 861493: case 7: frame 4 runs on frame 3's result: angles b804926b 3836cf75 395417bf (roll, pitch, yaw), expected 37caade2 b7e7fffe 3a38185f
    frame_end case 7: FAIL, 11 checks
    ERROR [12] at cycle 986127: case 8: isp_fsync sampled 110 ns after the COMMIT write: 17 rows and RESIDUAL_COUNT 0, expected 16 and 0 or 17 and 345
    frame_end case 8: FAIL, 1 checks
    16 lanes
    ERROR [1] at cycle 1492501: case 7: frame 2 report: SOLVER_STATUS 31, expected 21
    ERROR [2] at cycle 1492501: case 7: frame 3 runs on frame 1's result, which frame 2's should have replaced
    frame_end case 7: FAIL, 11 checks
    ERROR [12] at cycle 1716582: case 8: isp_fsync sampled 110 ns after the COMMIT write: 17 rows and RESIDUAL_COUNT 0, expected 16 and 0 or 17 and 361
    frame_end case 8: FAIL, 1 checks

On the mended RTL all eight cases pass at 48 lanes (``make bench``, with the eleven
other runs) and at 16 lanes (``make bench-16``). Case 8 then reads::

    case 8: the set changes between isp_fsync sampled 110 and 119 ns after the COMMIT write

The mends
---------

A job now builds its homographies into a build buffer, and its end copies the new
angles and both homographies into the next-frame buffer, where a newer result
replaces one that still waits (672 flops more: 576 for the homographies and 96 for
the angles). A frame start applies the newest finished result. A frame start that
comes during a newer solve or its build still finds the waiting result whole, so
case 3 keeps its outcome (frame 3 runs on frame 1's result). The hold, its early
report and a load's end of a held solve are gone, and a solve reports only after
its build. The sequencer exports its accept, and the configuration's set in force
is taken at that edge, the same one at which FRAME_ROWS is latched.

Synthesis gives 96,131 cells (95,388 before), 28,394 of them registers, and 1,202
clock gates.

Bench time
----------

``frame_end`` now takes about 31 s at 48 lanes and the twelve runs together about
62 s, against the 40 s that the sign-off command asks for (its gate simulation and
mutants repeat them). Cases 7 and 8 were shortened once (case 8 from eleven trials
with a reset each to five without, case 7 to the earliest starts of its inputs),
from 44 s for ``frame_end`` alone. The other eleven runs and cases 1 to 6 take
about 49 s of the total and were not changed.

Weaknesses
----------

* Case 8 exercises one phase of ``HCLK`` against ``clk_core``, and its sweep spans
  two offsets either side of the race. A handshake that shifts by three cycles or
  more fails the case and needs its offsets moved.
* Case 7 checks the H registers of its reports against a double-precision build of
  the expected angles to within 0.01 pixel, since no bit-exact model of the build
  exists.

Layout 45
---------

The new netlist was placed from the start by the flow of commit 7450aca at four
threads (``make layout``), so the placement, the tree and the routes all moved
against layout 44. The clock-path slew was judged at the route stage first, on the
slow extraction that the layout reports use, with the clock report in function mode.

=================================  ====================  ===========  ============  ============  ==========
Route stage, slow, func            Placement             Tree pins    Worst         ``clk_core``  ``HCLK``
                                                         over 0.40    slew (ns)     insertion     pins over
                                                                                    (ns)          0.40
=================================  ====================  ===========  ============  ============  ==========
flow of layout 44                  layout 44             91           0.497         1.995-3.948   0
trunk rule at single width,        layout 44             76           0.682         2.017-3.942   0
double spacing
length bound on trunk nets at      layout 44             79           0.494         2.018-4.015   0
1.1 x half perimeter + 40 um
both                               layout 44             100          0.713         2.046-3.988   0
flow of layout 44 (layout 45)      new netlist           44           0.426         2.088-3.940   0
south root point on a trunk lane   new netlist           36           0.464         2.021-3.794   26
last trunk level cut at 48 leaves  new netlist           44           0.426         2.088-3.940   0
lane, cut and bound together       new netlist           60           0.439         1.996-3.855   26
=================================  ====================  ===========  ============  ============  ==========

On layout 44's placement the slew of a trunk net follows its routed length: the
driver's own output slew is within 5 ps of the slew at its far loads, and the five
worst nets carry 0.30 to 0.32 pF over 1,016 to 1,216 um of wire, 1.2 to 1.6 times
the distance between their ends. They snake between met5 tracks with short met4
jogs (370 um of met4 on clock_south_7_net), where the south root point lies between
the met5 straps rather than on a lane, and in the mid-height channel, where many
trunk and signal wires share met5 at the east and west root points. No change
above gains on both clocks, and the new netlist's own placement gave the best
route stage, so layout 45 keeps the flow unchanged. These trials ran from copies
of ``flow/`` outside the repository and are described here only: the single width
is ``create_ndr -name clock_trunk -width *1 -spacing *2`` in ``flow/cts.tcl``, the
south root ``lassign [on_lane $root_x $rise_y] - rise_y`` after ``rise_y`` is set,
the cut a leaf count of 48 for the last trunk level's ``cluster`` call, and the
bound a length limit of the router's own on each trunk net whose loads lie within
60 um of each other.

The layout's later stages then lost that margin. The ECO stage's incremental global
route, which reroutes the nets round the overflow that its changes leave, moved the
level nets that leave the east root point:

=======================  ===========  ==========
Net                      Route (um)   ECO (um)
=======================  ===========  ==========
clock_east_8_net         997          1,326
clock_east_9_net         960          1,225
clock_east_10_net        1,107        1,177
clock_east_11_net        1,038        1,138
clock_east_4_net         948          1,012
=======================  ===========  ==========

The antenna, hold and final stages left those lengths as they were. Three ECO
trials on layout 45's routed database tried to keep the trunk wires: a length bound
of 1.05 times each routed trunk net's length plus 10 um through the incremental
route (``make trial-eco ECO_TRIAL=bound``), routing the trunk nets first, so that
they move last, in the ECO's detailed route (``ECO_TRIAL=first``), and an
incremental route that accepts overflow (``ECO_TRIAL=congestion``). All three left
the five nets at the lengths above. The router's logs of layout 45's ECO and of the
route-first and overflow trials say that the detailed route went on from parts of
five nets' wires that the incremental global route had taken off. The log does not
name them, but five is as many nets as grew, which points at the incremental global
route, rerouting round its overflow, and not at the detailed route. The probe in
"Layout 46: trunk wires held through the ECO" below settles it: the nets grow in the
detailed route, on the incremental global route's new routes for them. The
route-first trial ran through ``make trial-eco``; the other two ran the same patched
ECO stage from the same database by hand, before the target was
written, and the bound trial's log was not kept. A fourth trial, the overflow one
with no rounds of overflow repair (``ECO_TRIAL=keep``, through ``make trial-eco``),
still took off parts of five nets' wires and gave 1,160, 1,076, 1,319, 1,083 and
1,127 um for the five nets in the order of the table: shorter for three and longer
for two, so it was not taken further.

The trunk mend found 7 of 485 trunk nets with pieces below met4 after the ECO. It
kept one try (clock_west_8_2_net on its second seed) and took back the others: all
five left nets routed together again failed only two, but the worst hold fell from
0.022 to 0.012 ns on the first seed and to -0.012 ns on the second, by its own
extraction. Four of the five carry the ECO's delay-cell leaves of port registers,
and the fifth is clock_east_11_net, one of the level nets that the ECO moved.

=================================  =====================  =====================
Figure (own reports)               Layout 44              Layout 45
=================================  =====================  =====================
tree pins over 0.40 ns, ss         92 (worst 0.497)       77 (worst 0.515)
``clk_core`` insertion, ss         1.996 to 3.991 ns      2.088 to 3.971 ns
trunk nets below met4              4 of 488               5 of 485
setup at ss                        +0.091 ns              +0.125 ns
hold at ff                         +0.010 ns              +0.010 ns
hold buffers                       0.37% (863)            0.35% (842)
cells                              1.469 mm2              1.484 mm2 (121,913)
=================================  =====================  =====================

Layout 45 misses the clock-path slew that the mended RTL's layout was to keep (at
most 57 tree pins over 0.40 ns, worst at most 0.462 ns), and ``signoff/pending``
lists it with these figures. The insertion cap is met by 29 ps.

Sign-off run 13 built the same layout from a clean clone of commit 7450aca, with the
same clock, trunk and layout reports, and gave SIGNOFF PASS with setup +0.128 ns and
hold +0.0050 ns (run record "Sign-off run 13").

Layout 46: trunk wires held through the ECO
-------------------------------------------

The trials below compare every trunk net's wire with its routed length after each
step of the ECO, and so showed where the level nets grow. Right after
``global_route -end_incremental`` every trunk net still had its routed wire at its
length (first trial); the detailed route after it went on from parts of five nets'
wires that the incremental global route had taken off, and after that route the five
level nets of the table above had their layout 45 lengths (clock_east_8_net
1,325.9 um, second and third trials). The nets therefore grow in the ECO's first detailed
route, on the incremental global route's new routes for them, and the antenna, hold
and final stages leave them as they are.

The ECO stage now keeps copies of the wires and route guides of every trunk net and of
the clock roots (558 nets) from before its edits, and after a detailed route gives a
net whose pins and cells have not moved its copies back; the route then runs again
with the restored nets routed first (``flow/trunk_hold.tcl``, commits 8443619 and
f452374). The trials below ran the ECO stage on layout 45's routed database at four
threads, each from a copy of the flow outside the repository; the third row is the
committed flow.

=====================================  ====================================================
Trial                                  Result
=====================================  ====================================================
restore once, after the timing         at the ECO's end clock_east_8_net 1,188 um,
repair, plain detailed route           clock_east_7_net 1,218 um (988 routed); not taken on
restore every net whose wire length    own layout reports: 59 tree pins over 0.40 ns, worst
or guides changed by over 1% and       0.449 ns, insertion 2.088 to 3.954 ns, 6 of 485 trunk
5 um, after each of the three routes,  nets below met4; clock_west_1_net grew from 945 to
one route again                        1,028 um and clock_east_4_net to 1,159 um
restore every net grown by over 3%     own layout reports: 50 tree pins over 0.40 ns, worst
and 10 um, up to four rounds after     0.457 ns, insertion 2.056 to 3.921 ns, 5 of 485 trunk
each route (layout 46)                 nets below met4; at the ECO's end 2 of 558 nets
                                       still grown past the bound
the same, holding only the 33 level    own layout reports: 68 tree pins over 0.40 ns, worst
nets (names clock_*_N_net)             0.451 ns, insertion 2.088 to 3.974 ns, 5 of 485 trunk
                                       nets below met4; no level net grown past the bound
                                       at the ECO's end, yet more pins over on the east and
                                       west levels (cause not traced)
=====================================  ====================================================

Lengths of the level nets that changed most, in um (33 level nets in all):

=======================  ========  ==========  ===================  ==========
Net                      Route     ECO of      ECO, restore on      ECO of
                                   layout 45   any change           layout 46
=======================  ========  ==========  ===================  ==========
clock_east_4_net         948       1,012       1,159                940
clock_east_7_net         988       992         995                  951
clock_east_8_net         997       1,326       997                  1,034
clock_east_9_net         960       1,225       960                  974
clock_east_10_net        1,107     1,177       1,106                1,100
clock_east_11_net        1,038     1,138       1,030                1,104
clock_west_1_net         945       932         1,028                968
all 33 level nets        25,514    26,425      25,773               25,498
=======================  ========  ==========  ===================  ==========

The detailed route after a restore keeps most restored wires but still moves some of
them to make room: restoring on any small change restored 44 nets in its first round
and left 42 changed, and four rounds on growth alone left 2. In layout 46 the worst
tree pins are now the copies of clock_south_7_5, an M-level net to which the ECO adds
a port register's leaf and which it therefore routes again whole (0.457 ns, against
0.412 ns in layout 45), then the copies of clock_west_3 (0.437 ns) and the east pin
buffers' level (0.429 ns).

Layout 46 was built from layout 45's routed database by the ECO, antenna, hold and
final stages of that flow (its flow files differed from commit 8443619 only in
comments), and the layout reports and hand-off views of commit bc1a583 come from it.

=================================  =====================  =====================
Figure (own reports)               Layout 45              Layout 46
=================================  =====================  =====================
tree pins over 0.40 ns, ss         77 (worst 0.515)       50 (worst 0.457)
``clk_core`` insertion, ss         2.088 to 3.971 ns      2.056 to 3.921 ns
trunk nets below met4              5 of 485               5 of 485
setup at ss                        +0.125 ns              +0.159 ns
hold at ff                         +0.010 ns              +0.011 ns
hold buffers                       0.35% (842)            0.33% (782)
=================================  =====================  =====================

Layout 46 meets the slew figure asked for the mended RTL's layout (at most 57 tree pins
over 0.40 ns, worst at most 0.462 ns) with the insertion cap met, and still misses the
0.40 ns target itself; ``signoff/pending`` carries its figures.

Sign-off run 14 built the same layout from a clean clone of commit bc1a583 (its routed
and ECO DEFs byte for byte those of layout 46), with the same clock, trunk and layout
reports, and gave SIGNOFF PASS with setup +0.175 ns and hold +0.0090 ns (run record
"Sign-off run 14: layout 46, at commit bc1a583").
