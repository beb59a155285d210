# Clock tree: a planned tree for clk_core (trunk from the pin to a root level in the
# store column's mid-height channel, branches to the tiles of the core, clustered levels
# of buffers in each tile), the tool's tree for HCLK, then repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/placed.odb
set ::test_ports_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Landmarks from the placed macros: the west band, the store column and its mid-height
# channel, the widest gap between the store macros
set store_boxes {}
set west_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[regexp {^u_residual[./]} [$inst getName]]} {
        lappend store_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    } else {
        set west_right [expr {max($west_right, [$box xMax])}]
    }
}
set store_boxes [lsort -integer -index 0 $store_boxes]
set store_left [lindex $store_boxes 0 2]
set store_right [lindex $store_boxes 0 3]
set mid_y [expr {([lindex $store_boxes 0 1] + [lindex $store_boxes 1 0]) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Sinks of clk_core by tile of the core
set clock_net [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / $clock_tiles_x}]
set tile_height [expr {([$core yMax] - [$core yMin]) / $clock_tiles_y}]
set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($clock_tiles_x - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row [expr {min($clock_tiles_y - 1, int(($y - [$core yMin]) / $tile_height))}]
    set region tile_${column}_$row
    if {![info exists members($region)]} {
        set members($region) {}
        lappend regions $region
    }
    lappend members($region) $iterm
}
set regions [lsort $regions]

# Trunk: clkbuf_16 from the pin to the root level, and from there to each tile's branch
# buffer, along a path whose vertical part keeps off the macros. Every branch has the same
# number of buffers, so that the tiles' trees start together. A branch's first buffer
# stands at the root, so that the trunk from the pin sees short wires there, the last
# at the middle of the tile's sinks, and the others evenly between: a clkbuf_16 reaches
# 0.40 ns at the slow corner on about 900 um of double-width met5.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc crosses_macro {x0 y0 x1 y1} {
    global macro_boxes
    set lx [expr {min($x0, $x1)}]
    set ux [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set uy [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $ux > $bx0 && $ly < $by1 && $uy > $by0} {
            return 1
        }
    }
    return 0
}

proc outside_macros {x y margin} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set moves [list [list [expr {$bx0 - $margin}] $y [expr {$x - $bx0}]] \
                [list [expr {$bx1 + $margin}] $y [expr {$bx1 - $x}]] \
                [list $x [expr {$by0 - $margin}] [expr {$y - $by0}]] \
                [list $x [expr {$by1 + $margin}] [expr {$by1 - $y}]]]
            lassign [lindex [lsort -integer -index 2 $moves] 0] x y
        }
    }
    return [list $x $y]
}

proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 1
        }
    }
    return 0
}

# Path from (x0, y0) to (x1, y1): across on met5 at y0 to the first column free of
# macros on the way (met5 may pass over macros, met4 may not), up or down there on met4,
# and across again at y1. Branches to one row of tiles share their last leg's height,
# and only their first legs run together.
proc trunk_path {x0 y0 x1 y1} {
    global dbu
    set margin [expr {round(10 * $dbu)}]
    set step [expr {round(5 * $dbu) * ($x1 >= $x0 ? 1 : -1)}]
    set best $x1
    for {set cx $x0} {($step > 0 && $cx <= $x1) || ($step < 0 && $cx >= $x1)} {incr cx $step} {
        if {![crosses_macro [expr {$cx - $margin}] $y0 [expr {$cx + $margin}] $y1]} {
            set best $cx
            break
        }
    }
    return [list $x0 $y0 $best $y0 $best $y1 $x1 $y1]
}

proc path_length {path} {
    set length 0
    foreach {x y} [lrange $path 2 end] {px py} [lrange $path 0 end-2] {
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    return $length
}

proc path_point {path fraction} {
    set walk [expr {$fraction * [path_length $path]}]
    foreach {x y} [lrange $path 2 end] {px py} [lrange $path 0 end-2] {
        set piece [expr {abs($x - $px) + abs($y - $py)}]
        if {$walk <= $piece && $piece > 0} {
            set t [expr {$walk / double($piece)}]
            return [list [expr {round($px + $t * ($x - $px))}] [expr {round($py + $t * ($y - $py))}]]
        }
        set walk [expr {$walk - $piece}]
    }
    return [lrange $path end-1 end]
}

# The point at a fraction of the path, slid along the path off any macro
proc buffer_point {path fraction} {
    for {set k 0} {$k <= 100} {incr k} {
        foreach f [list [expr {$fraction - $k * 0.005}] [expr {$fraction + $k * 0.005}]] {
            if {$f < 0 || $f > 1} {
                continue
            }
            set point [path_point $path $f]
            if {![inside_macro {*}$point]} {
                return $point
            }
        }
    }
    return [outside_macros {*}[path_point $path $fraction] 5000]
}

# Buffers at the given fractions of a path; returns the net that the last one drives
proc trunk_chain {name input_net path fractions {master ""}} {
    global block trunk_master trunk_cells trunk_nets
    if {$master eq ""} {
        set master $trunk_master
    }
    set net $input_net
    set k 0
    foreach fraction $fractions {
        incr k
        lassign [buffer_point $path $fraction] x y
        set cell [expr {$k == [llength $fractions] ? $trunk_master : $master}]
        set buffer [odb::dbInst_create $block $cell "${name}_$k"]
        set out [odb::dbNet_create $block "${name}_${k}_net"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend trunk_cells [$buffer getName]
        lappend trunk_nets [$out getName]
        set net $out
    }
    return $net
}

# Fractions for a chain of stages: the first right at the start, the last at the end
proc chain_fractions {stages} {
    set fractions {0.0}
    for {set k 1} {$k < $stages} {incr k} {
        lappend fractions [expr {$k / double($stages - 1)}]
    }
    return $fractions
}

# Trunk nets (loads only clock buffers, outside the tiles): double width and double
# spacing, on met4 and met5. The levels inside a tile run on normal rules: at double
# width on met4 and met5 their nets went round the straps and the other trunks, up to
# three times their length, and broke the slew limit.
create_ndr -name clock_trunk -width *2 -spacing *2
proc assign_trunk_rule {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set loads 0
        set buffer_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                set inst [$iterm getInst]
                if {[regexp {__clk(buf|inv)} [[$inst getMaster] getName]] && ![string match clock_tile_* [$inst getName]]} {
                    incr buffer_loads
                }
            }
        }
        if {$loads > 0 && $loads == $buffer_loads} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}

set trunk_master [$db findMaster $clock_root_cell]
set leaf_master [$db findMaster $clock_leaf_cell]
set trunk_cells {}
set trunk_nets [list [$clock_net getName]]
set tree_cells {}
set tree_nets {}
set segment [expr {round($clock_trunk_segment * $dbu)}]

# One buffer part way up the channel west of the store column drives the trunk into the
# mid-height channel, to the root there, which drives the root level: one buffer per
# tile, side by side. The pin's own driver takes the first part of the channel.
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set hub_x [expr {$store_left + round($clock_root_inset * $dbu)}]
set rise [list $root_x $pin_y $root_x $mid_y $hub_x $mid_y]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set root_net [trunk_chain clock_trunk_pin $clock_net $rise [list $clock_pin_buffer_at 1.0]]

# Branch paths to the middle of each tile's sinks, and the one stage count that the
# longest needs
set branch_paths {}
foreach region $regions {
    set sx 0
    set sy 0
    foreach iterm $members($region) {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $members($region)]
    lassign [outside_macros [expr {$sx / $n}] [expr {$sy / $n}] 20000] tx ty
    dict set branch_paths $region [trunk_path $hub_x $mid_y $tx $ty]
}
set stages 2
dict for {region path} $branch_paths {
    set stages [expr {max($stages, 1 + int(ceil([path_length $path] / double($segment))))}]
}

# Groups of nodes ({iterm x y}), split at the median of the longer side until each has
# at most count members spread over at most span (half perimeter)
proc cluster {nodes count span} {
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $nodes] <= 1 || ([llength $nodes] <= $count && $dx + $dy <= $span)} {
        return [list $nodes]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [cluster [lrange $sorted $half end] $count $span]]
}

# A buffer at the median of a group, driving the group's input pins
proc drive_group {name master group} {
    global block tree_cells tree_nets
    set xs {}
    set ys {}
    foreach node $group {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [outside_macros $x $y 5000] x y
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach node $group {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_cells $name
    lappend tree_nets "${name}_net"
    return [list [$buffer findITerm A] $x $y]
}

proc node_of {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median of a group of nodes, as a node without a pin
proc group_middle {group} {
    set xs {}
    set ys {}
    foreach node $group {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set middle [expr {[llength $xs] / 2}]
    return [list {} [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Levels of groups of at most clock_join_count that join a tile's middle buffers into
# few enough for the branch buffer to drive
proc join_levels {nodes} {
    global clock_join_count clock_tap_count
    set levels 0
    while {[llength $nodes] > $clock_tap_count} {
        set next {}
        foreach group [cluster $nodes $clock_join_count 1000000000] {
            lappend next [group_middle $group]
        }
        set nodes $next
        incr levels
    }
    return $levels
}

# In each tile: clock gates and leaf buffers (for the free registers and the SRAMs) form
# the last level, so that gated and free registers see the same depth. Middle buffers
# drive the last level, and levels of at most clock_join_count join the middle buffers
# until the tile's branch buffer drives at most clock_tap_count. Every tile gets the
# same number of join levels, a tile that needs fewer taking single buffers at its top.
set leaf_span [expr {round($clock_leaf_span * $dbu)}]
set middle_span [expr {round($clock_middle_span * $dbu)}]
set depth 0
dict for {region path} $branch_paths {
    set last {}
    set free {}
    foreach iterm $members($region) {
        if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            lappend last [node_of $iterm]
        } else {
            lappend free [node_of $iterm]
        }
    }
    set k 0
    foreach group [cluster $free $clock_leaf_count $leaf_span] {
        lappend last [drive_group clock_${region}_leaf_[incr k] $leaf_master $group]
    }
    set middle {}
    set k 0
    foreach group [cluster $last $clock_middle_count $middle_span] {
        lappend middle [drive_group clock_${region}_middle_[incr k] $trunk_master $group]
    }
    set middles($region) $middle
    set lasts($region) [llength $last]
    set depth [expr {max($depth, [join_levels $middle])}]
}

# Shorter branches take weaker buffers but for the last, so that the tiles' trees start
# closer together
set longest 0
dict for {region path} $branch_paths {
    set longest [expr {max($longest, [path_length $path])}]
}
dict for {region path} $branch_paths {
    set share [expr {[path_length $path] / double($longest)}]
    set master [$db findMaster [lindex $clock_branch_cells [expr {$share > 0.66 ? 2 : ($share > 0.33 ? 1 : 0)}]]]
    set tap [trunk_chain clock_branch_$region $root_net $path [chain_fractions $stages] $master]
    set trunk_nets [lreplace $trunk_nets end end]
    set nodes $middles($region)
    for {set level 1} {$level <= $depth} {incr level} {
        set next {}
        set k 0
        set count [expr {[llength $nodes] > $clock_tap_count ? $clock_join_count : 1}]
        foreach group [cluster $nodes $count 1000000000] {
            lappend next [drive_group clock_${region}_join${level}_[incr k] $trunk_master $group]
        }
        set nodes $next
    }
    foreach node $nodes {
        [lindex $node 0] connect $tap
    }
    lappend tree_nets [$tap getName]
    puts "clock: $region, [llength $members($region)] sinks, $stages trunk buffers over [expr {[path_length $path] / $dbu}] um, $lasts($region) last-level drivers, [llength $middles($region)] middle, $depth join levels"
}
assign_trunk_rule
detailed_placement
foreach name [concat $trunk_cells $tree_cells] {
    [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_touch [concat $trunk_cells $tree_cells]
set_dont_touch [concat $trunk_nets $tree_nets]

# HCLK, a small tree near the AHB pins, is left to the tool
set clock_tree_options {}
layout_hook before_tree
clock_tree_synthesis -clk_nets [[[$block findBTerm HCLK] getNet] getName] -root_buf $clock_root_cell \
    -buf_list $clock_tree_cells -max_slew $clock_max_slew -apply_ndr none \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options
layout_hook after_tree
assign_trunk_rule

# Timing after the tree: constraints again with propagated clocks, setup then hold
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $layout_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $layout_dir/cts_hold.rpt
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
