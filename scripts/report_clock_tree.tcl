# Clock tree at one corner and mode: slew at every pin of the tree, insertion delay at
# the registers. Environment: LAYOUT_DB, CORNER_LIBS, SDC_FILE, REPORT, and SPEF for an
# extracted (routed) layout, else the wires are estimated from the placement.

# A caller that has the design loaded, with its parasitics, sets design_loaded
if {![info exists ::design_loaded]} {
    set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_db $::env(LAYOUT_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Limits: every pin of the tree (SLEW_LIMIT), register and macro clock pins alone
# (SINK_SLEW_LIMIT); an empty one is not checked
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne "" ? $::env(SLEW_LIMIT) : 1e9}]
set sink_limit [expr {[info exists ::env(SINK_SLEW_LIMIT)] && $::env(SINK_SLEW_LIMIT) ne "" ? $::env(SINK_SLEW_LIMIT) : 1e9}]
set list_length [expr {[info exists ::env(OVER_LIST)] ? $::env(OVER_LIST) : 20}]
set tree_cells {__clkbuf_ __clkinv_ __buf_ __inv_ __bufinv_ __clkdlybuf __dlygate}

proc tree_cell {ref} {
    global tree_cells
    foreach key $tree_cells {
        if {[string first $key $ref] >= 0} {
            return buffer
        }
    }
    if {[string first dlclkp $ref] >= 0} {
        return gate
    }
    if {[string first __diode $ref] >= 0} {
        return diode
    }
    return sink
}

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set out [open $::env(REPORT) w]
puts $out "clock tree at $::env(CORNER_NAME), mode $::env(MODE_NAME), slew limits: tree $slew_limit ns, register pins $sink_limit ns"
set failures 0
foreach clock_port {clk_core HCLK} {
    set worst 0.0
    set worst_pin ""
    set over {}
    set sink_over {}
    set pins 0
    set latencies {}
    set levels 0
    set frontier [get_nets -of_objects [get_ports $clock_port]]
    set visited [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set name [get_full_name $net]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                set kind [tree_cell $ref]
                set lib_pin [get_property $pin lib_pin_name]
                incr pins
                set slew [pin_slew $pin]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$slew > $slew_limit} {
                    lappend over [list [get_full_name $pin] $slew]
                }
                # An antenna diode on a clock net is a pin of the tree but no register
                if {$kind in {sink diode} || ($kind eq "gate" && $lib_pin ne "CLK") || ($kind eq "buffer" && $lib_pin ne "A")} {
                    if {$kind eq "sink"} {
                        lappend latencies [get_property $pin arrival_max_rise]
                        if {$slew > $sink_limit} {
                            lappend sink_over [list [get_full_name $pin] $slew]
                        }
                    }
                    continue
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    incr pins
                    set slew [pin_slew $output]
                    if {$slew > $worst} {
                        set worst $slew
                        set worst_pin [get_full_name $output]
                    }
                    if {$slew > $slew_limit} {
                        lappend over [list [get_full_name $output] $slew]
                    }
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set frontier $next
        incr levels
    }
    set latencies [lsort -real $latencies]
    set count [llength $latencies]
    set mean 0.0
    foreach value $latencies {
        set mean [expr {$mean + $value}]
    }
    if {$count > 0} {
        set mean [expr {$mean / $count}]
    }
    puts $out [format "%-9s %6d pins  %5d sinks  %2d levels  worst slew %.3f ns at %s" $clock_port $pins $count $levels $worst $worst_pin]
    if {$count > 0} {
        puts $out [format "%-9s insertion %.3f to %.3f ns, mean %.3f ns" $clock_port [lindex $latencies 0] [lindex $latencies end] $mean]
    }
    if {$slew_limit < 1e9} {
        puts $out [format "%-9s %d pins over %.2f ns" $clock_port [llength $over] $slew_limit]
        foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$list_length - 1}]] {
            puts $out [format "    %.3f  %s" [lindex $item 1] [lindex $item 0]]
        }
    }
    if {$sink_limit < 1e9} {
        puts $out [format "%-9s %d register clock pins over %.2f ns" $clock_port [llength $sink_over] $sink_limit]
        foreach item [lrange [lsort -real -decreasing -index 1 $sink_over] 0 9] {
            puts $out [format "    %.3f  %s" [lindex $item 1] [lindex $item 0]]
        }
    }
    incr failures [llength $over]
    incr failures [llength $sink_over]
    if {$clock_port eq "clk_core" && [info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne "" && $count > 0 && [lindex $latencies end] > $::env(INSERTION_LIMIT)} {
        puts $out [format "clk_core insertion %.3f ns over %.2f ns" [lindex $latencies end] $::env(INSERTION_LIMIT)]
        incr failures
    }
}
puts $out "failures $failures"
close $out
