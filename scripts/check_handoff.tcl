# Port arcs of the block at one corner, timed flat on the final layout or through its
# timing model (MODEL_LIB), for scripts/check_handoff.py.
# Environment: CORNER_LIBS, SDC_FILE, ARCS (the table written), and LAYOUT_DB with SPEF
# for flat timing or MODEL_LIB for the model.

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
set arcs $::env(ARCS)
file delete $arcs

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# Design
# The model stands in a top of its own, with a port for each of its pins. The cell
# libraries are read there too, so that the constraints find the cells that they name.
if {[info exists ::env(MODEL_LIB)]} {
    read_liberty $::env(MODEL_LIB)
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */sydney_sre]] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
            if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
                dict set widths $name $bit
            }
        }
        dict set directions $name $direction
    }
    set wrapper [file rootname $arcs]_top.v
    set out [open $wrapper w]
    puts $out "module handoff_top ([join [dict keys $directions] {, }]);"
    set connections {}
    dict for {name direction} $directions {
        set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
        puts $out "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $out "    sydney_sre block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design handoff_top
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
} else {
    read_db $::env(LAYOUT_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF)
}

proc clock_name {clock} {
    expr {$clock eq "" ? "-" : [get_full_name $clock]}
}

# Clocks of each port, from the port delays of the constraints
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set port_clocks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set clocks {}
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 10] {
        lappend clocks [clock_name [get_property $end startpoint_clock]]
    }
    dict set port_clocks $name [list input [lsort -unique [lsearch -all -inline -not $clocks -]]]
}
foreach port [all_outputs] {
    set clocks {}
    foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 10] {
        lappend clocks [clock_name [get_property $end endpoint_clock]]
    }
    dict set port_clocks [get_full_name $port] [list output [lsort -unique [lsearch -all -inline -not $clocks -]]]
}

# Zero port delays and no uncertainty, so that each slack reads as the arc itself
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
dict for {name entry} $port_clocks {
    lassign $entry direction clocks
    set add {}
    foreach clock $clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock {*}$add [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock {*}$add [get_ports $name]
        }
        set add -add_delay
    }
}

# Table: clocks, ports, then the slack of every arc by edge of the data
set out [open $arcs.part w]
foreach clock [all_clocks] {
    puts $out [format "clock %s %.4f" [get_full_name $clock] [get_property $clock period]]
}
dict for {name entry} $port_clocks {
    lassign $entry direction clocks
    puts $out "port $name $direction [expr {[llength $clocks] ? [join $clocks ,] : "-"}]"
    if {![llength $clocks]} {
        continue
    }
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay -group_path_count 1]
                set side endpoint_clock
            } else {
                set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay -group_path_count 1]
                set side startpoint_clock
            }
            foreach end $ends {
                puts $out [format "arc %s %s %s %s %.4f" $name $edge $check \
                    [clock_name [get_property $end $side]] [get_property $end slack]]
            }
        }
    }
}
puts $out end
close $out
file rename -force $arcs.part $arcs
