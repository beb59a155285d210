# ECO on the routed database: registers on port paths move to leaf nets nearer the mean
# clock arrival, as sign-off measures it on extracted wires; then limits and timing are
# repaired and the changed nets routed again

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/routed.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
source [file join [file dirname [info script]] clock_ports.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Wires after the ECO, by this router's extraction with the rules that sign-off takes
proc extract_corners {} {
    global layout_dir
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $layout_dir/eco_$corner.spef
        read_spef -corner $corner $layout_dir/eco_$corner.spef
    }
}

# The routed layout's parasitics as sign-off extracts them: this router's own extraction
# read setup 0.24 ns worse than sign-off on the layout of sign-off run 6. The port budgets
# take their reference register when the constraints are read, so they are read again.
read_spef -corner slow $::env(ROUTED_SPEF_SLOW)
read_spef -corner fast $::env(ROUTED_SPEF_FAST)
read_sdc $::env(SDC_FILE)

# Latency of each register of clk_core at the slow corner, midway between early and late
proc register_latencies {} {
    set latency {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk_core] slow] {
        dict set latency [get_full_name $pin] $time
    }
    return $latency
}

# The database escapes brackets in names, the timer does not
proc timer_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc report_ports {label registers latency mean} {
    set worst 0.0
    set over 0
    foreach inst $registers {
        set name "[timer_name $inst]/CLK"
        if {![dict exists $latency $name]} {
            error "eco: no clock latency for $name"
        }
        set offset [expr {[dict get $latency $name] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $::eco_port_tolerance} {
            incr over
        }
    }
    puts [format "eco: port registers %s, mean %.3f ns, worst offset %+.3f ns, %d over %.2f ns" \
        $label $mean $worst $over $::eco_port_tolerance]
}

set latency [register_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
# The registers on the port paths, followed through any number of cells: sign-off counts
# the last flop of scan chain 6, nine cells from scan_out[6], which the tree stage's
# search (eight cells) misses. Each net is followed once.
proc eco_port_reach {net direction visited_name} {
    upvar $visited_name visited
    set found {}
    if {[info exists visited($net)]} {
        return {}
    }
    set visited($net) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach next [$inst getITerms] {
            set next_net [$next getNet]
            if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "backward" && [$next isInputSignal])} {
                lappend found {*}[eco_port_reach $next_net $direction visited]
            }
        }
    }
    return $found
}

proc eco_port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        array unset visited
        if {[regexp {^(isp_|scan_in\[[0-6]\])} $name]} {
            lappend found {*}[eco_port_reach [$bterm getNet] forward visited]
        } elseif {[regexp {^(rect_|scan_out\[[0-6]\])} $name]} {
            lappend found {*}[eco_port_reach [$bterm getNet] backward visited]
        }
    }
    return [lsort -unique $found]
}

set port_registers [eco_port_registers]
puts "eco: [llength $port_registers] port registers"
report_ports before $port_registers $latency $mean

# Midway latency of one pin at the slow corner, as sign-off's helper reads it
proc pin_latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Nets of the trunk level above the last, with the places of their pins and the latency
# at their last-level buffers' inputs. A new leaf joins such a net at its nearest pin, so
# the distance counts to that pin and not to the driver: the driver of the net that feeds
# a register's own leaf may stand 400 um away while its leaves stand beside the register.
# A clock gate adds its own delay of about 0.4 ns, so a gated register may also join a
# net of the level above, whose pins lie 0.3 to 0.4 ns earlier: on the M level alone the
# late gate of sign-off run 8 would stay 0.48 ns late by the estimate.
set middles {}
set uppers {}
set net_slew {}
foreach net [$block getNets] {
    if {![regexp {^clock_(south|west|east)(_[0-9]+)+_net$} [$net getName]]} {
        continue
    }
    set time ""
    set upper ""
    set places {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend places [list [$box xMin] [$box yMin]]
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$time eq "" && [regexp {^clock_leaf_[0-9]+$} [$load getName]]} {
            set time [pin_latency [get_pins "[$load getName]/A"]]
        } elseif {$upper eq "" && [regexp {^clock_(south|west|east)(_[0-9]+)+$} [$load getName]]} {
            set upper [pin_latency [get_pins "[$load getName]/A"]]
        }
    }
    if {$time ne ""} {
        lappend middles [list $net $places $time]
    } elseif {$upper ne ""} {
        lappend uppers [list $net $places $upper]
    }
    if {$time ne "" || $upper ne ""} {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [timer_name $net]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        dict set net_slew [$net getName] $worst
    }
}

# Slew on a net that takes new leaves: its worst load pin on the routed wires, raised by
# the estimated slew of the wire and pins that the leaves add. A candidate net that the
# new leaf would take past the bound is not taken: a leaf's branch of up to 300 um adds
# up to 0.1 ns.
set net_added {}
proc added_slew {net extra} {
    global net_slew net_added eco_slew_per_pf
    set added [expr {[dict exists $net_added [$net getName]] ? [dict get $net_added [$net getName]] : 0.0}]
    return [expr {[dict get $net_slew [$net getName]] + $eco_slew_per_pf * ($added + $extra)}]
}

# Trunk lanes: rows where the power grid leaves out a met5 pair. Only there can a branch
# at the trunk rule run across on met5; elsewhere the incremental route took the whole
# changed trunk net to met1 to met3 (layout 34).
set lane_rows {}
set strap_rows {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5" && [$sbox getDX] > [$sbox getDY]} {
                lappend strap_rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
        }
    }
}
set strap_rows [lsort -integer -unique $strap_rows]
foreach low [lrange $strap_rows 0 end-1] high [lrange $strap_rows 1 end] {
    if {$high - $low >= round($clock_lane_gap * $dbu)} {
        lappend lane_rows [expr {($low + $high) / 2}]
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
    }
}
puts "eco: [llength $lane_rows] trunk lanes"

# The lane row nearest a register, off the macros and within the snap distance, for its leaf
proc leaf_place {x y} {
    global lane_rows macro_boxes clock_lane_snap dbu
    set best $y
    set best_distance [expr {round($clock_lane_snap * $dbu)}]
    foreach lane $lane_rows {
        set distance [expr {abs($lane - $y)}]
        if {$distance > $best_distance} {
            continue
        }
        set free 1
        foreach {x0 y0 x1 y1} $macro_boxes {
            if {$x > $x0 - 5 * $dbu && $x < $x1 + 5 * $dbu && $lane > $y0 - 5 * $dbu && $lane < $y1 + 5 * $dbu} {
                set free 0
            }
        }
        if {$free} {
            set best $lane
            set best_distance $distance
        }
    }
    return [list $x $best]
}

# The clock trees' wires as routed, for those nets that the ECO does not change
source [file join [file dirname [info script]] trunk_hold.tcl]
set trunk_held [trunk_hold_save]

# A port register far from the mean gets a leaf of its own on the trunk lane nearest it:
# a clock buffer or a clock delay cell, on a net of the level above nearby, whichever pair
# the timer puts nearest the mean. Moving it onto a far leaf instead lengthened that leaf's wire and broke the
# 150 ps register pin slew at the typical corner.
global_route -start_incremental
set port_radius [expr {round($eco_port_radius * $dbu)}]
set moved 0
# A gated register moves with its clock gate: the gate's clock input takes the new leaf,
# and the estimate keeps the gate's delay and its output wire. The gate's other registers
# move with it (in sign-off run 8 the four of a lane gate were 0.57 ns late together).
set moved_gates {}
foreach inst $port_registers {
    set name "[timer_name $inst]/CLK"
    set error [expr {abs([dict get $latency $name] - $mean)}]
    if {$error <= $eco_port_tolerance} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    set through 0.0
    set sink $inst
    if {[regexp {dlclkp} [[$driver getMaster] getName]]} {
        if {[lsearch -exact $moved_gates $driver] >= 0} {
            continue
        }
        lappend moved_gates $driver
        set gate_clock [pin_latency [get_pins "[timer_name $driver]/CLK"]]
        if {$gate_clock eq ""} {
            continue
        }
        set through [expr {[dict get $latency $name] - $gate_clock}]
        set clock_pin [$driver findITerm CLK]
        set sink $driver
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    }
    if {![regexp {^clock_leaf_} [$driver getName]]} {
        continue
    }
    lassign [$sink getLocation] x y
    # A late register's leaf stays beside it: the lane's longer leaf net would cost the
    # time that the move must gain (layout 36)
    if {[dict get $latency $name] > $mean} {
        set leaf_x $x
        set leaf_y $y
    } else {
        lassign [leaf_place $x $y] leaf_x leaf_y
    }
    set nearby {}
    set levels $middles
    if {$sink ne $inst} {
        lappend levels {*}$uppers
    }
    foreach middle $levels {
        lassign $middle net places time
        set branch ""
        foreach place $places {
            lassign $place mx my
            set distance [expr {abs($mx - $leaf_x) + abs($my - $leaf_y)}]
            if {$branch eq "" || $distance < $branch} {
                set branch $distance
            }
        }
        foreach place $places {
            lassign $place mx my
            if {abs($mx - $x) + abs($my - $y) <= $port_radius} {
                set extra [expr {$branch / double($dbu) * $eco_wire_cap + $eco_leaf_cap}]
                if {[added_slew $net $extra] <= $eco_port_slew_limit} {
                    lappend nearby [list $net $time $extra]
                }
                break
            }
        }
    }
    if {![llength $nearby]} {
        continue
    }

    set old [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $eco_port_leaf_cells 0]] "clock_port_leaf_[incr moved]"]
    set leaf_net [odb::dbNet_create $block "clock_port_leaf_${moved}_net"]
    $leaf_net setSigType CLOCK
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    $old setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    [$buffer findITerm X] connect $leaf_net
    $old setDoNotTouch 1
    set best ""
    set best_error [expr {$error - $eco_port_gain}]
    foreach cell $eco_port_leaf_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set input [get_pins "[$buffer getName]/A"]
        set output [get_pins "[$buffer getName]/X"]
        foreach candidate $nearby {
            lassign $candidate net time extra
            set input_net [[$buffer findITerm A] getNet]
            if {$input_net ne "NULL"} {
                $input_net setDoNotTouch 0
                [$buffer findITerm A] disconnect
                $input_net setDoNotTouch 1
            }
            $net setDoNotTouch 0
            [$buffer findITerm A] connect $net
            $net setDoNotTouch 1
            set late [pin_latency $output]
            set early [pin_latency $input]
            if {$late eq "" || $early eq ""} {
                continue
            }
            set estimate [expr {$time + $late - $early + $through}]
            if {abs($estimate - $mean) < $best_error} {
                set best [list $cell $net $extra]
                set best_error [expr {abs($estimate - $mean)}]
            }
        }
    }
    set input_net [[$buffer findITerm A] getNet]
    $input_net setDoNotTouch 0
    [$buffer findITerm A] disconnect
    $input_net setDoNotTouch 1
    if {$best eq ""} {
        $clock_pin disconnect
        $old setDoNotTouch 0
        $clock_pin connect $old
        $old setDoNotTouch 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
        incr moved -1
        continue
    }
    lassign $best cell net extra
    set before [expr {[dict exists $net_added [$net getName]] ? [dict get $net_added [$net getName]] : 0.0}]
    dict set net_added [$net getName] [expr {$before + $extra}]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    foreach changed [list $old $net] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    puts [format "eco: %s %+.3f ns from the mean, own %s on %s, estimate %+.3f ns, slew on the net %.3f ns" \
        [$inst getName] [expr {[dict get $latency $name] - $mean}] $cell [$net getName] $best_error \
        [added_slew $net 0.0]]
}
puts "eco: $moved port registers on leaves of their own"
foreach inst $port_registers {
    set name "[timer_name $inst]/CLK"
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {[regexp {dlclkp} [[$driver getMaster] getName]]} {
        set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
    }
    if {abs([dict get $latency $name] - $mean) > $eco_port_tolerance && ![regexp {^clock_port_leaf_} [$driver getName]]} {
        puts [format "eco: %s %+.3f ns from the mean, left on %s" [$inst getName] \
            [expr {[dict get $latency $name] - $mean}] [$driver getName]]
    }
}

# Capacitance and slew with a margin, since the SRAM outputs' 27.56 fF left no room for
# the difference between this extraction and sign-off's
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
detailed_placement
check_placement

# The changed trunk nets take their layers again before they are routed, or the router
# takes them down to met1 to met3 (four such nets in sign-off run 7)
layout_hook before_route
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64
# The detailed route after the incremental global route also reroutes nets round the
# ECO's overflow, held trunk nets among them: those get their wires back after this route,
# the timing repair's and the antenna repair's, and each is run again with them kept
trunk_hold_route trunk_held "ECO route" $layout_dir/eco_drc.rpt
layout_hook after_route
trunk_hold_route trunk_held "timing repair" $layout_dir/eco_drc.rpt
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64
    trunk_hold_route trunk_held "antenna repair" $layout_dir/eco_drc.rpt
}
check_antennas -report_file $layout_dir/eco_antenna.rpt
trunk_hold_restore trunk_held "after the ECO" 0
trunk_hold_end trunk_held

extract_corners
report_ports after $port_registers [register_latencies] $mean

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
