# Clock tree: a planned tree for clk_core, the tool's tree for HCLK, then repair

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

# Tree of clk_core
# The pin's net rises up the channel west of the store column to the pin buffers, two
# for each half of the die. They drive the rest of the channel and a met5 run along
# the mid-height channel to their half's root point, where copies of the first trunk
# level start, each on one of the two. From there every level is a set of copies at one
# point, each driving one wire to the point of its part of the sinks, so that each level
# covers distance and fans out at once. The pin buffers and the two upper trunk levels
# drive wires of up to about 1,100 um, and each of their copies is an inverter pair; the
# last trunk level and the last-level buffers are clkbuf_16. The last level drives clock
# gates, free registers and SRAM clock pins directly.
set clock_net [[$block findBTerm clk_core] getNet]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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

# Trunk lanes: rows where the power grid leaves out a met5 pair
set lanes {}
set strap_rows {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$sbox getDX] > [$sbox getDY]} {
                lappend strap_rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
        }
    }
}
set strap_rows [lsort -integer -unique $strap_rows]
set lane_gap [expr {round($clock_lane_gap * $dbu)}]
foreach low [lrange $strap_rows 0 end-1] high [lrange $strap_rows 1 end] {
    if {$high - $low >= $lane_gap} {
        lappend lanes [expr {($low + $high) / 2}]
    }
}
puts "clock: [llength $lanes] trunk lanes in the met5 grid"

# The lane row nearest y, if within the snap distance; a point stays off the macros
set lane_snap [expr {round($clock_lane_snap * $dbu)}]
proc on_lane {x y} {
    global lanes lane_snap
    set best $y
    set best_distance $lane_snap
    foreach lane $lanes {
        set distance [expr {abs($lane - $y)}]
        if {$distance <= $best_distance && ![inside_macro $x $lane]} {
            set best $lane
            set best_distance $distance
        }
    }
    return [outside_macros $x $best 5000]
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

proc group_middle {group} {
    set xs {}
    set ys {}
    foreach node $group {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc node_of {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tree_master [$db findMaster $clock_root_cell]
set trunk_cells {}
set trunk_nets {}
set leaf_cells {}
set leaf_nets {}

proc place_buffer {name input_net x y} {
    global block tree_master
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    if {$input_net ne ""} {
        [$buffer findITerm A] connect $input_net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A trunk stage that drives a long wire: an inverter pair at one point. A clkinv_16's
# output slew grows by 0.93 ns for each pF at ss, a clkbuf_16's rising one by 1.44
# (Liberty), so the pair drives about 0.3 pF within 0.32 ns where the buffer reaches
# 0.44 ns. The input inverter takes the stage's name, so that the wire of the level
# above still ends on instances named by the tree, and the output inverter drives the
# stage's net.
proc place_pair {name input_net x y front_cell} {
    global block db clock_drive_cell
    set front [odb::dbInst_create $block [$db findMaster $front_cell] $name]
    set inner [odb::dbNet_create $block "${name}_front_net"]
    $inner setSigType CLOCK
    set drive [odb::dbInst_create $block [$db findMaster $clock_drive_cell] "${name}_drive"]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    if {$input_net ne ""} {
        [$front findITerm A] connect $input_net
    }
    [$front findITerm Y] connect $inner
    [$drive findITerm A] connect $inner
    [$drive findITerm Y] connect $net
    lassign [pair_slot $x $y [[$front getMaster] getWidth] [[$drive getMaster] getWidth]] fx dx sy
    global row_orients
    foreach {inst ix} [list $front $fx $drive $dx] {
        $inst setOrient [dict get $row_orients $sy]
        $inst setLocation $ix $sy
    }
    foreach inst [list $front $drive] {
        $inst setPlacementStatus LOCKED
    }
    return $front
}

# Places of the pairs: each pair's output inverter abuts its input inverter in one row,
# on the first free span nearest its point, clear of the taps, the macros with their
# halos and the pairs placed before it. The pairs are locked there before legalisation,
# which moves the logic out of their way. Legalised from one point, the up to 22
# inverters of a point's pairs end up mixed over some 40 um, and the router then joins
# the two inverters of a pair over up to 60 um of wire below met4.
set pair_spans {}
set fixed_spans {}
set macro_spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_spans [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
            [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} || [[$inst getMaster] getName] eq $tap_cell} {
        dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {row_y spans} $fixed_spans {
    dict set fixed_spans $row_y [lsort -integer -index 0 $spans]
}

# Whether a span of a row is clear: the fixed cells of the row lie sorted and apart, so
# only the last that starts before the span's end can reach into it
proc span_free {x0 x1 y height} {
    global fixed_spans pair_spans macro_spans
    if {[dict exists $fixed_spans $y]} {
        set spans [dict get $fixed_spans $y]
        set k [lsearch -bisect -integer -index 0 $spans [expr {$x1 - 1}]]
        if {$k >= 0 && [lindex $spans $k 1] > $x0} {
            return 0
        }
    }
    if {[dict exists $pair_spans $y]} {
        foreach span [dict get $pair_spans $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    foreach box $macro_spans {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $height > $by0} {
            return 0
        }
    }
    return 1
}

# The free span nearest the point (Manhattan distance of its lower left corner from the
# pair's centred place), row by row outwards
proc pair_slot {x y front_width drive_width} {
    global pair_spans block
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set width [expr {$front_width + $drive_width}]
    set base_x [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
    set base_y [expr {$row_y + round(double($y - $row_y) / $height) * $height}]
    set best ""
    for {set r 0} {$r <= 40} {incr r} {
        if {$best ne "" && $r * $height >= [lindex $best 0]} {
            break
        }
        foreach dy [lsort -unique -integer [list $r [expr {-$r}]]] {
            set sy [expr {$base_y + $dy * $height}]
            for {set s 0} {$s <= 400} {incr s} {
                set cost [expr {$s * $site + $r * $height}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    break
                }
                foreach ds [lsort -unique -integer [list $s [expr {-$s}]]] {
                    set left [expr {$base_x + $ds * $site}]
                    if {[span_free $left [expr {$left + $width}] $sy $height]} {
                        set best [list $cost $left $sy]
                        break
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock: no free span for a pair near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
    lassign $best - left sy
    dict lappend pair_spans $sy [list $left [expr {$left + $width}]]
    return [list $left [expr {$left + $front_width}] $sy]
}

# The net that a stage drives, and its cells (the buffer, or both inverters of a pair)
proc stage_net {stage} {
    return [[ord::get_db_block] findNet "[$stage getName]_net"]
}

proc stage_cells {stage} {
    set drive [[ord::get_db_block] findInst "[$stage getName]_drive"]
    if {$drive eq "NULL"} {
        return [list [$stage getName]]
    }
    return [list [$stage getName] [$drive getName]]
}

proc stage_nets {stage} {
    set nets [list "[$stage getName]_net"]
    if {[[ord::get_db_block] findNet "[$stage getName]_front_net"] ne "NULL"} {
        lappend nets "[$stage getName]_front_net"
    }
    return $nets
}

# Last level: a clkbuf_16 for each group of gates, free registers and SRAM clock pins
set leaf_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend leaf_loads [node_of $iterm]
    }
}
set leaf_span [expr {round($clock_leaf_span * $dbu)}]
set leaves {}
set k 0
foreach group [cluster $leaf_loads $clock_leaf_count $leaf_span] {
    lassign [on_lane {*}[group_middle $group]] x y
    set buffer [place_buffer clock_leaf_[incr k] "" $x $y]
    foreach node $group {
        [lindex $node 0] disconnect
        [lindex $node 0] connect [[$buffer findITerm X] getNet]
    }
    lappend leaf_cells [$buffer getName]
    lappend leaf_nets "[$buffer getName]_net"
    lappend leaves [list [$buffer findITerm A] $x $y]
}
puts "clock: [llength $leaf_loads] last-level loads, [llength $leaves] last-level buffers"

# Way from (x0, y0) to (x1, y1) that a trunk can take: met5 runs across over the
# macros, but met4 runs up and down only beside them. Of the two L-shaped ways and
# the ways up a free column, the shortest whose upright part keeps off the macros.
# Branches whose straight way crossed the store column went round it, twice their length.
proc upright_free {x y0 y1} {
    global macro_boxes dbu
    set margin [expr {round(5 * $dbu)}]
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $margin && $x < $bx1 + $margin && $low < $by1 && $high > $by0} {
            return 0
        }
    }
    return 1
}

proc trunk_way {x0 y0 x1 y1} {
    global macro_boxes dbu
    set ways {}
    if {[upright_free $x1 $y0 $y1]} {
        lappend ways [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    if {[upright_free $x0 $y0 $y1]} {
        lappend ways [list $x0 $y0 $x0 $y1 $x1 $y1]
    }
    set columns {}
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        lappend columns [expr {$bx0 - round(15 * $dbu)}] [expr {$bx1 + round(15 * $dbu)}]
    }
    foreach column $columns {
        if {[upright_free $column $y0 $y1]} {
            lappend ways [list $x0 $y0 $column $y0 $column $y1 $x1 $y1]
        }
    }
    set best {}
    set best_length 0
    foreach way $ways {
        set length [way_length $way]
        if {$best eq "" || $length < $best_length} {
            set best $way
            set best_length $length
        }
    }
    if {$best eq ""} {
        set best [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    return $best
}

proc way_length {way} {
    set length 0
    foreach {x y} [lrange $way 2 end] {px py} [lrange $way 0 end-2] {
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    return $length
}

# The point at most reach along the trunk's way from (x0, y0) to (x1, y1)
proc toward {x0 y0 x1 y1 reach} {
    set way [trunk_way $x0 $y0 $x1 $y1]
    set walk $reach
    foreach {x y} [lrange $way 2 end] {px py} [lrange $way 0 end-2] {
        set piece [expr {abs($x - $px) + abs($y - $py)}]
        if {$walk <= $piece} {
            set t [expr {$piece > 0 ? $walk / double($piece) : 0}]
            return [list [expr {round($px + $t * ($x - $px))}] [expr {round($py + $t * ($y - $py))}]]
        }
        set walk [expr {$walk - $piece}]
    }
    return [list $x1 $y1]
}

# Trunk levels: at a point, one copy for each part of the nodes; a part's point is its
# median on the nearest lane row. The last trunk level drives groups of last-level
# buffers. Parts are cut at the median of the longer side until they fit the level's span.
set level_spans [lmap span $clock_level_spans {expr {round($span * $dbu)}}]
set group_span [expr {round($clock_group_span * $dbu)}]
set reach [expr {round($clock_trunk_reach * $dbu)}]
set longest {}
proc grow {name level x y nodes input_net} {
    global level_spans group_span clock_group_count trunk_cells trunk_nets reach longest dbu clock_front_cell
    if {$level == [llength $level_spans]} {
        set k 0
        foreach group [cluster $nodes $clock_group_count $group_span] {
            set buffer [place_buffer ${name}_[incr k] $input_net $x $y]
            set net [[$buffer findITerm X] getNet]
            foreach node $group {
                [lindex $node 0] connect $net
            }
            lappend trunk_cells [$buffer getName]
            lappend trunk_nets [$net getName]
        }
        return
    }
    set k 0
    foreach part [cluster $nodes 1000000000 [lindex $level_spans $level]] {
        lassign [on_lane {*}[toward $x $y {*}[group_middle $part] $reach]] px py
        set length [way_length [trunk_way $x $y $px $py]]
        dict set longest $level [expr {max([dict exists $longest $level] ? [dict get $longest $level] : 0, $length)}]
        if {$length > $reach} {
            puts "clock: ${name}_[expr {$k + 1}] reaches [expr {$length / $dbu}] um"
        }
        set buffer [place_pair ${name}_[incr k] [lindex $input_net [expr {$k % [llength $input_net]}]] $x $y \
            $clock_front_cell]
        set net [stage_net $buffer]
        lappend trunk_cells {*}[stage_cells $buffer]
        lappend trunk_nets {*}[stage_nets $buffer]
        grow ${name}_$k [expr {$level + 1}] $px $py $part $net
    }
}

# Pin buffers, part way up the channel, and a root point for each region: the south
# (below the lowest store macro), where the root point is the pin buffers' own place,
# and the west and east of the rest, in the mid-height channel. Through a root in the
# mid-height channel, the south logic's branches went round the store macro, 1,761 um
# for 1,006 um.
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rise_y [expr {$pin_y + round($clock_pin_rise * $dbu)}]
lassign [on_lane $root_x $mid_y] - root_y
set south_y [lindex $store_boxes 0 0]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
$clock_net setSigType CLOCK
lappend trunk_nets [$clock_net getName]
foreach region {south west east} offset [list 0 [expr {-$clock_root_west}] $clock_root_east] copies $clock_pin_copies {
    set nodes {}
    foreach node $leaves {
        lassign $node - x y
        set side [expr {$y < $south_y ? "south" : ($x < $root_x ? "west" : "east")}]
        if {$side eq $region} {
            lappend nodes $node
        }
    }
    if {$region eq "south"} {
        set hx $root_x
        set hy $rise_y
    } else {
        lassign [outside_macros [expr {$root_x + round($offset * $dbu)}] $root_y 5000] hx hy
    }
    set root_nets {}
    for {set k 1} {$k <= $copies} {incr k} {
        set pin_buffer [place_pair clock_pin_${region}_$k $clock_net $root_x $rise_y $clock_pin_front_cell]
        lappend trunk_cells {*}[stage_cells $pin_buffer]
        lappend trunk_nets {*}[stage_nets $pin_buffer]
        lappend root_nets [stage_net $pin_buffer]
    }
    grow clock_$region 0 $hx $hy $nodes $root_nets
    puts "clock: $region, [llength $nodes] last-level buffers, root point at [expr {$hx / $dbu}] [expr {$hy / $dbu}] um"
}
dict for {level length} $longest {
    puts "clock: trunk level [expr {$level + 1}] longest way [expr {$length / $dbu}] um"
}

# Trunk nets (every net from the pin to the last level): double width and double
# spacing, on met4 and met5
create_ndr -name clock_trunk -width *2 -spacing *2
proc assign_trunk_rule {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set buffer_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
                    incr buffer_loads
                }
            }
        }
        if {$buffer_loads > 0} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}
assign_trunk_rule
detailed_placement

# Port registers
# Port budgets count from the mean clock arrival at the registers, and sign-off holds
# the registers on port paths to 0.5 ns of it, while the arrivals spread over about
# 1.4 ns. Each port register, or its clock gate, moves to the last-level net nearby
# whose loads are closest to the mean.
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

# Sinks to move: the register's own clock pin, or its gate's, among the last-level nets
set port_sinks {}
foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[regexp {^clock_leaf_} [$driver getName]]} {
        dict lappend port_sinks $clock_pin 0.0
    } elseif {[regexp {dlclkp} [[$driver getMaster] getName]]} {
        set gate_pin [$driver findITerm CLK]
        dict lappend port_sinks $gate_pin [expr {[pin_arrival $clock_pin] - [pin_arrival $gate_pin]}]
    }
}

# Candidate nets, with their drivers' places and the arrival at their loads
set candidates {}
foreach net [$block getNets] {
    if {![regexp {^clock_leaf_[0-9]+_net$} [$net getName]]} {
        continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
        continue
    }
    lappend candidates [list $net {*}[iterm_point [$net getFirstOutput]] [mean_arrival $loads]]
}

set port_radius [expr {round($clock_port_radius * $dbu)}]
dict for {sink offsets} $port_sinks {
    set offset 0.0
    foreach value $offsets {
        set offset [expr {$offset + $value / [llength $offsets]}]
    }
    set target [expr {$register_mean - $offset}]
    lassign [iterm_point $sink] sx sy
    set current [$sink getNet]
    set best $current
    set best_error [expr {abs([pin_arrival $sink] - $target)}]
    if {$best_error <= $clock_port_tolerance} {
        continue
    }
    foreach candidate $candidates {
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

foreach name [concat $trunk_cells $leaf_cells] {
    [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_touch [concat $trunk_cells $leaf_cells]
set_dont_touch [concat $trunk_nets $leaf_nets]

# HCLK, a small tree near the AHB pins, is left to the tool
set clock_tree_options {}
set hold_repair_options {}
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
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
