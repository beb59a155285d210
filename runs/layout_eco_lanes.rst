ECO leaves on the trunk lanes
=============================

Layout 34 (sign-off run 10) leaves 11 of 486 trunk nets with a piece below met4. Six
of them are M-level or upper nets that the ECO touched when it hung a port register's
own leaf on them, and five are short pieces that the detailed router left in the
route of run 8, before any ECO. Layout 36 tries a fix of the first six on the routed
database of run 8 (the same as layout 34's) and is not kept; layout 37, its second
form, is kept on the main line after release 1.1.

Cause
-----

The ECO placed each new leaf beside its register. Its incremental global route then
routed the whole touched trunk net again, not only the branch. The route guides that
it wrote for ``clock_west_1_1_1_net`` hold no met5 at all: the runs across (41 to
62 um each) are on met3 and the runs up and down on met4. A trunk at double width and
double spacing fits across on met5 only in the lanes that the power grid leaves for
it (15 lanes), and a branch to a register between lanes has no met5 track, so the
router left the layer range. Keeping the trunk net's wires through the ECO (a first
try) changed nothing: the touched nets were routed again as a whole, and 13 nets
failed the trunk report.

Fix tried
---------

The new leaf stands on the lane row nearest its register, within the 70 um snap of
the tree stage and off the macros; the leaf net, on normal rules, carries the rest of
the way to the register. The change, against ``flow/eco.tcl`` of commit 41fff02:

.. code-block:: diff

   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index b89c351..13759b3 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -172,9 +172,61 @@ foreach net [$block getNets] {
        }
    }
    
   -# A port register far from the mean gets a leaf of its own beside it: a clock buffer or
   -# a clock delay cell, on a net of the level above nearby, whichever pair the timer puts nearest the
   -# mean. Moving it onto a far leaf instead lengthened that leaf's wire and broke the
   +# Trunk lanes: rows where the power grid leaves out a met5 pair. Only there can a branch
   +# at the trunk rule run across on met5; elsewhere the incremental route took the whole
   +# changed trunk net to met1 to met3 (layout 34).
   +set lane_rows {}
   +set strap_rows {}
   +foreach net_name {VDD VSS} {
   +    foreach swire [[$block findNet $net_name] getSWires] {
   +        foreach sbox [$swire getWires] {
   +            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5" && [$sbox getDX] > [$sbox getDY]} {
   +                lappend strap_rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
   +            }
   +        }
   +    }
   +}
   +set strap_rows [lsort -integer -unique $strap_rows]
   +foreach low [lrange $strap_rows 0 end-1] high [lrange $strap_rows 1 end] {
   +    if {$high - $low >= round($clock_lane_gap * $dbu)} {
   +        lappend lane_rows [expr {($low + $high) / 2}]
   +    }
   +}
   +set macro_boxes {}
   +foreach inst [$block getInsts] {
   +    if {[[$inst getMaster] isBlock]} {
   +        lappend macro_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
   +    }
   +}
   +puts "eco: [llength $lane_rows] trunk lanes"
   +
   +# The lane row nearest a register, off the macros and within the snap distance, for its leaf
   +proc leaf_place {x y} {
   +    global lane_rows macro_boxes clock_lane_snap dbu
   +    set best $y
   +    set best_distance [expr {round($clock_lane_snap * $dbu)}]
   +    foreach lane $lane_rows {
   +        set distance [expr {abs($lane - $y)}]
   +        if {$distance > $best_distance} {
   +            continue
   +        }
   +        set free 1
   +        foreach {x0 y0 x1 y1} $macro_boxes {
   +            if {$x > $x0 - 5 * $dbu && $x < $x1 + 5 * $dbu && $lane > $y0 - 5 * $dbu && $lane < $y1 + 5 * $dbu} {
   +                set free 0
   +            }
   +        }
   +        if {$free} {
   +            set best $lane
   +            set best_distance $distance
   +        }
   +    }
   +    return [list $x $best]
   +}
   +
   +# A port register far from the mean gets a leaf of its own on the trunk lane nearest it:
   +# a clock buffer or a clock delay cell, on a net of the level above nearby, whichever pair
   +# the timer puts nearest the mean. Moving it onto a far leaf instead lengthened that leaf's wire and broke the
    # 150 ps register pin slew at the typical corner.
    global_route -start_incremental
    set port_radius [expr {round($eco_port_radius * $dbu)}]
   @@ -211,6 +263,7 @@ foreach inst $port_registers {
            continue
        }
        lassign [$sink getLocation] x y
   +    lassign [leaf_place $x $y] leaf_x leaf_y
        set nearby {}
        set levels $middles
        if {$sink ne $inst} {
   @@ -234,7 +287,7 @@ foreach inst $port_registers {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $eco_port_leaf_cells 0]] "clock_port_leaf_[incr moved]"]
        set leaf_net [odb::dbNet_create $block "clock_port_leaf_${moved}_net"]
        $leaf_net setSigType CLOCK
   -    $buffer setLocation $x $y
   +    $buffer setLocation $leaf_x $leaf_y
        $buffer setPlacementStatus PLACED
        $old setDoNotTouch 0
        $clock_pin disconnect

Results
-------

Layout 36 is the flow of commit c4931c4 (whose ECO, antenna and final stages are
those of 41fff02) with this change, from the ECO on, on the routed database of
sign-off run 8. Its own layout reports and ``signoff run --only
clocks,slack`` ran on it; DRC, LVS and the other checks did not.

=======================================  ===================  ===================
Figure                                   Layout 34 (run 10)   Layout 36
=======================================  ===================  ===================
trunk nets with a piece below met4       11 of 486            8 of 486
of them touched by the ECO               6                    3
``clk_core`` insertion, ss (ns)          2.053 to 4.066       2.066 to 4.050
tree pins over 0.40 ns                   67                   62
setup, ss (sign-off, ns)                 +0.176               +0.084
hold, ff (sign-off, ns)                  +0.0092              +0.0101
port registers over 0.5 ns (sign-off)    0 of 52              1 of 52 (0.517 ns)
port registers given a leaf              51                   50
=======================================  ===================  ===================

Lines from the reports::

    486 trunk nets, 8 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    fail port_skew/func/ss_100C_1v60/clk_core: 0.51725 ns (at most 0.5), u_residual.u_lanes.group[10].u_lanes.lane[1].tap[2]$_DFF_P_/CLK at 3.481, mean 2.964; 1 of 52 port registers over

The lanes halved the ECO's trunk failures but cost the port skew. The late flop of
scan chain 6 kept its old leaf: no candidate for its gate's new leaf, now on a lane,
estimated the 0.05 ns gain that the ECO asks for, where in layout 34 the gate's leaf
estimated +0.481 ns from the mean against +0.559 ns. The three touched nets that
still fail (``clock_west_1_1_1_net``, ``clock_west_7_5_2_net`` and
``clock_east_2_1_3_net``) feed the leaves of the sequencer's and the output stage's
registers. Neither cause was traced further, nor the worst setup path, which lost
0.09 ns at sign-off.

The change as it stands is not kept.

Second form: late registers keep their place
--------------------------------------------

Layout 37 places only the leaves of early registers on the lanes; the leaf of a
register that is later than the mean stays beside it, as in layout 34, because the
longer leaf net costs the time that its move must gain. This is commit 5b014ed
(``flow/eco.tcl``), run as layout 36 was, with the own layout reports and ``signoff
run --only clocks,slack``.

=======================================  ===================  ===================
Figure                                   Layout 34 (run 10)   Layout 37
=======================================  ===================  ===================
trunk nets with a piece below met4       11 of 486            7 of 486
of them touched by the ECO               6                    3
``clk_core`` insertion, ss (ns)          2.053 to 4.066       2.067 to 4.034
tree pins over 0.40 ns                   67                   57
setup, ss (sign-off, ns)                 +0.176               +0.122
hold, ff (sign-off, ns)                  +0.0092              +0.0105
port registers over 0.5 ns (sign-off)    0 of 52              0 of 52
port registers given a leaf              51                   51
hold buffers                             0.48%                0.47%
=======================================  ===================  ===================

Lines from the reports::

    486 trunk nets, 7 with a piece below met4 over 10.0 um, no trunk rule or no met4/met5
    clk_core  insertion 2.067 to 4.034 ns, mean 3.169 ns
    clk_core  57 pins over 0.40 ns
    PASS  slack        48 of 48 items passed, 609 s
    PASS  clocks       16 of 16 items passed, 988 s

The late flop of scan chain 6 moved with its gate as in layout 34. The touched nets
that still fail are ``clock_west_1_1_1_net`` (eleven sequencer registers, 117 um below
met4), ``clock_west_1_2_2_net`` (81 um) and ``clock_east_2_1_1_net`` (15 um); the
other four are the detailed router's pieces of 11 to 25 um from before the ECO.

The project's own timing report, on the same extraction, reads setup -0.004 ns at ss
(its path was not read) and hold -0.024 ns at ss on ``isp_left_pixel[6]`` into
``u_sequencer.left_q[6]``, whose leaf now stands on a lane; sign-off's slack check
passed setup and hold at every corner. The
difference between the two readings was not traced. DRC, LVS and the other sign-off
checks have not run on layout 37; a whole run is still to judge it.
