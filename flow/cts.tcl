# Clock tree: a planned tree for clk_core (trunk from the pin to a root level in the
# store column's mid-height channel, branches to the tiles of the core, clustered levels
# of buffers in each tile), the tool's tree for HCLK, then repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_ports.tcl]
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
# A macro whose top edge lies inside a tile splits it: the sinks above that edge form a
# region of their own (suffix b, or c above a second macro). With one region, the tile's
# nets went round the macro, since met4 cannot cross it, at twice their length.
set split_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend split_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($clock_tiles_x - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row [expr {min($clock_tiles_y - 1, int(($y - [$core yMin]) / $tile_height))}]
    set tile_bottom [expr {[$core yMin] + $row * $tile_height}]
    set band 0
    foreach box $split_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $by1 < $y && $by1 > $tile_bottom} {
            incr band
        }
    }
    set region tile_${column}_$row[lindex {{} b c d} $band]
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

# Branches, grouped by side of the root and row of tiles. A group shares one chain from
# the root through the mid-height channel and up or down its own free column to the row's
# height, where each tile's own chain starts. With a chain per tile, 16 trunks crowded the
# mid-height channel and the channel west of the store column, and the router took them
# down to met1 to met3. Every tile gets the same number of buffers from the root.
set branch_targets {}
foreach region $regions {
    set sx 0
    set sy 0
    foreach iterm $members($region) {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $members($region)]
    dict set branch_targets $region [outside_macros [expr {$sx / $n}] [expr {$sy / $n}] 20000]
}

set branch_groups {}
dict for {region target} $branch_targets {
    lassign $target tx ty
    regexp {^tile_[0-9]+_([0-9]+)[a-z]?$} $region -> row
    dict lappend branch_groups [expr {$tx < $hub_x ? "west" : "east"}]_$row $region
}

# The k-th column from x0 towards x1, on the met4 strap pitch, whose run from y0 to y1
# keeps off the macros
proc free_column {x0 x1 y0 y1 index} {
    global dbu strap_pitch_x
    set margin [expr {round(10 * $dbu)}]
    set step [expr {round($strap_pitch_x * $dbu) * ($x1 >= $x0 ? 1 : -1)}]
    set found 0
    for {set cx $x0} {abs($cx - $x0) < round(1500 * $dbu)} {incr cx $step} {
        if {![crosses_macro [expr {$cx - $margin}] $y0 [expr {$cx + $margin}] $y1]} {
            if {$found == $index} {
                return $cx
            }
            incr found
        }
    }
    return $x1
}

set strap_pitch_x $clock_strap_pitch_x
set line_pitch [expr {round($clock_strap_pitch_y * $dbu)}]
set shared_paths {}
set tile_paths {}
foreach side {west east} {
    set keys {}
    dict for {key group} $branch_groups {
        if {[string match ${side}_* $key]} {
            lappend keys $key
        }
    }
    set keys [lsort $keys]
    set lane 0
    set columns(up) 0
    set columns(down) 0
    foreach key $keys {
        set group [dict get $branch_groups $key]
        set sum_y 0
        set far_x $hub_x
        foreach region $group {
            lassign [dict get $branch_targets $region] tx ty
            incr sum_y $ty
            if {abs($tx - $hub_x) > abs($far_x - $hub_x)} {
                set far_x $tx
            }
        }
        set row_y [expr {$sum_y / [llength $group]}]
        set first_y [expr {$mid_y + round(($lane - ([llength $keys] - 1) / 2.0) * $line_pitch)}]
        incr lane
        set way [expr {$row_y >= $first_y ? "up" : "down"}]
        set column [free_column $hub_x $far_x $first_y $row_y $columns($way)]
        incr columns($way)
        dict set shared_paths $key [list $hub_x $mid_y $hub_x $first_y $column $first_y $column $row_y]
        set order [lsort -integer -index 1 [lmap region $group {list $region [expr {abs([lindex [dict get $branch_targets $region] 0] - $column)}]}]]
        set k 0
        foreach item $order {
            set region [lindex $item 0]
            lassign [dict get $branch_targets $region] tx ty
            set line_y [expr {$row_y + round(($k - ([llength $group] - 1) / 2.0) * $line_pitch)}]
            incr k
            dict set tile_paths $region [list $column $row_y $column $line_y $tx $line_y $tx $ty]
        }
    }
}

# Stages: a shared chain has a buffer at the root and one per segment after it, and the
# longest shared and own chains together set the count for every tile
set shared_stages {}
dict for {key path} $shared_paths {
    dict set shared_stages $key [expr {max(1, int(ceil([path_length $path] / double($segment))))}]
}
set stages 3
dict for {key group} $branch_groups {
    foreach region $group {
        set own [expr {max(2, 1 + int(ceil([path_length [dict get $tile_paths $region]] / double($segment))))}]
        set stages [expr {max($stages, [dict get $shared_stages $key] + $own)}]
    }
}

# Groups of nodes ({iterm x y}), split at the median of the longer side until each has
# at most count members spread over at most span (half perimeter)
proc cluster {nodes count span} {
    if {[llength $nodes] == 0} {
        return {}
    }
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
foreach region $regions {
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

# Shared chains take the strongest buffer. A tile's own chain takes weaker buffers on a
# shorter branch, so that the tiles' trees start closer together, but never weaker than
# its next segment's length allows, and its last buffer is strong.
proc chain_points {path fractions} {
    set points {}
    foreach fraction $fractions {
        lappend points [buffer_point $path $fraction]
    }
    return $points
}

proc segment_cell {length weakest} {
    global clock_branch_cells clock_segment_reach dbu
    set index $weakest
    set k 0
    foreach reach $clock_segment_reach {
        incr k
        if {$length > $reach * $dbu} {
            set index [expr {max($index, $k)}]
        }
    }
    return [lindex $clock_branch_cells $index]
}

proc place_chain {name input_net points cells} {
    global block trunk_cells trunk_nets
    set net $input_net
    set k 0
    foreach point $points cell $cells {
        incr k
        lassign $point x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_$k"]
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

set longest 0
dict for {key tiles} $branch_groups {
    foreach region $tiles {
        set total [expr {[path_length [dict get $shared_paths $key]] + [path_length [dict get $tile_paths $region]]}]
        set longest [expr {max($longest, $total)}]
    }
}
set split_nets {}
set split_points {}
dict for {key path} $shared_paths {
    dict set split_points $key [buffer_point $path 1.0]
    set count [dict get $shared_stages $key]
    set fractions {}
    for {set k 0} {$k < $count} {incr k} {
        lappend fractions [expr {$k / double($count)}]
    }
    dict set split_nets $key [place_chain clock_trunk_$key $root_net [chain_points $path $fractions] \
        [lrepeat $count [lindex $clock_branch_cells end]]]
}
set branch_list {}
dict for {key tiles} $branch_groups {
    foreach region $tiles {
        lappend branch_list [list $key $region]
    }
}
foreach branch $branch_list {
    lassign $branch key region
    set path [dict get $tile_paths $region]
    set own [expr {$stages - [dict get $shared_stages $key]}]
    set total [expr {[path_length [dict get $shared_paths $key]] + [path_length $path]}]
    set share [expr {$total / double($longest)}]
    set weakest [expr {$share > 0.66 ? 2 : ($share > 0.33 ? 1 : 0)}]
    set points [lreplace [chain_points $path [chain_fractions $own]] 0 0 [dict get $split_points $key]]
    set cells {}
    foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
        set length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        lappend cells [segment_cell $length $weakest]
    }
    lappend cells [lindex $clock_branch_cells end]
    set tap [place_chain clock_branch_$region [dict get $split_nets $key] $points $cells]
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
    puts "clock: $region, [llength $members($region)] sinks, $stages trunk buffers ($own own: [join $cells { }]) over [expr {$total / $dbu}] um, $lasts($region) last-level drivers, [llength $middles($region)] middle, $depth join levels"
}

# Clones for wide nets
# A trunk or join net whose loads lie far apart (the top join levels of a tile that a
# macro splits) broke the slew limit once routed: its loads lie over clock_clone_spread
# in all from their median. Copies of its driver, on the same
# input, each take a part of its loads, so that no level is added.
set clone_reach [expr {round($clock_clone_spread * $dbu)}]
foreach name [concat $trunk_cells $tree_cells] {
    if {![regexp {^clock_(trunk|branch|tile_.*_join)} $name]} {
        continue
    }
    set driver [$block findInst $name]
    set net [[$driver findITerm X] getNet]
    set loads {}
    foreach iterm [net_loads $net] {
        lappend loads [node_of $iterm]
    }
    lassign [$driver getLocation] dx dy
    lassign [group_middle $loads] - mx my
    set spread 0
    foreach node $loads {
        incr spread [expr {abs([lindex $node 1] - $mx) + abs([lindex $node 2] - $my)}]
    }
    if {[llength $loads] < 2 || $spread <= $clone_reach} {
        continue
    }
    set parts [expr {min([llength $loads], int(ceil($spread / double($clone_reach))))}]
    set groups [cluster $loads [expr {int(ceil([llength $loads] / double($parts)))}] 1000000000]
    set input [[$driver findITerm A] getNet]
    set k 0
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$driver getMaster] "${name}_clone_[incr k]"]
        set clone_net [odb::dbNet_create $block "${name}_clone_${k}_net"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $clone_net
        foreach node $group {
            set iterm [lindex $node 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation $dx $dy
        $clone setPlacementStatus PLACED
        lappend tree_cells [$clone getName]
        lappend tree_nets [$clone_net getName]
    }
    puts "clock: $name drives [llength $loads] loads spread over [expr {$spread / $dbu}] um, [llength $groups] copies"
}

assign_trunk_rule
detailed_placement

# Port registers
# Port budgets count from the mean clock arrival at the registers, and sign-off holds
# the registers on port paths to 0.5 ns of it, while the tiles' arrivals spread over
# about 1.5 ns. Each port register moves to the leaf net nearby whose registers are
# closest to the mean; behind a clock gate, the gate moves among the middle nets.
proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc report_port_registers {label registers mean} {
    set worst 0.0
    foreach inst $registers {
        set offset [expr {[pin_arrival [$inst findITerm CLK]] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    puts [format "clock: port registers %s, %d of them, mean of the registers %.3f ns, worst offset %+.3f ns" \
        $label [llength $registers] $mean $worst]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set register_pins [all_registers -clock clk_core -clock_pins]
set arrival_sum 0.0
foreach pin $register_pins {
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$arrival_sum / [llength $register_pins]}]

set port_registers [port_registers]
report_port_registers before $port_registers $register_mean

# Sinks to move: the register's own clock pin on a leaf net, or its gate's on a middle net
set port_sinks {}
foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[regexp {^clock_tile_.*_leaf_} [$driver getName]]} {
        dict lappend port_sinks $clock_pin 0.0
    } elseif {[regexp {dlclkp} [[$driver getMaster] getName]]} {
        set gate_pin [$driver findITerm CLK]
        dict lappend port_sinks $gate_pin [expr {[pin_arrival $clock_pin] - [pin_arrival $gate_pin]}]
    }
}

# Candidate nets by level, with their drivers' places and arrivals
foreach level {leaf middle} {
    set candidates($level) {}
}
foreach net [$block getNets] {
    if {![regexp {^clock_tile_.*_(leaf|middle)_[0-9]+_net$} [$net getName] -> level]} {
        continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
        continue
    }
    lappend candidates($level) [list $net {*}[iterm_point [$net getFirstOutput]] [mean_arrival $loads]]
}

set port_radius [expr {round($clock_port_radius * $dbu)}]
dict for {sink offsets} $port_sinks {
    set offset 0.0
    foreach value $offsets {
        set offset [expr {$offset + $value / [llength $offsets]}]
    }
    set target [expr {$register_mean - $offset}]
    set level [expr {[regexp {dlclkp} [[[$sink getInst] getMaster] getName]] ? "middle" : "leaf"}]
    lassign [iterm_point $sink] sx sy
    set current [$sink getNet]
    set best $current
    set best_error [expr {abs([pin_arrival $sink] - $target)}]
    if {$best_error <= $clock_port_tolerance} {
        continue
    }
    foreach candidate $candidates($level) {
        lassign $candidate net x y arrival
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance > $port_radius || [info exists added([$net getName])] && $added([$net getName]) >= $clock_port_added} {
            continue
        }
        set error [expr {abs($arrival - $target) + $distance / double($dbu) * $clock_port_wire_cost}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne $current} {
        $sink disconnect
        $sink connect $best
        incr added([$best getName])
    }
}

estimate_parasitics -placement
report_port_registers after $port_registers $register_mean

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
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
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
