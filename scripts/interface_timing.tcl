# Port timing of the final layout at one corner, function mode, against the clock ports

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1

# The port budgets take their reference register when the constraints are read, so the
# parasitics come first
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

# Port groups with their clock and budget, as constraints/func.sdc sets them
set port_groups {
    {isp_*}                  input  clk_core 4.3
    {rect_*}                 output clk_core 3.8
    {ahb_* HRESETn}          input  HCLK     8.3
    {ahb_* irq}              output HCLK     8.3
}

# Worst of the path ends, by slack
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc port_arrival {end} {
    return [get_property [lindex [get_property $end points] 0] arrival]
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER_NAME) mode func parasitics $::env(SPEF)"
foreach {patterns direction clock budget} $port_groups {
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] ne $direction} {
            continue
        }
        set name [get_full_name $port]
        set line [format "port %s %s %s budget %.3f" $name $direction $clock $budget]
        if {$direction eq "input"} {
            set late [worst_end [find_timing_paths -from $port -path_delay max -group_path_count 1]]
            set early [worst_end [find_timing_paths -from $port -path_delay min -group_path_count 1]]
        } else {
            set late [worst_end [find_timing_paths -to $port -path_delay max -group_path_count 1]]
            set early [worst_end [find_timing_paths -to $port -path_delay min -group_path_count 1]]
        }
        if {$late eq "" || $early eq ""} {
            puts $out "$line untimed"
            continue
        }

        # An input's window: how long before the capturing edge at the clock port it must
        # be valid (setup) and how long after the edge it must hold (hold)
        if {$direction eq "input"} {
            set edge [expr {[$late target_clk_time] * 1e9}]
            set setup [expr {$edge - [port_arrival $late] - [get_property $late slack]}]
            set hold [expr {[port_arrival $early] - [get_property $early slack]}]
            append line [format " setup %.3f hold %.3f" $setup $hold]
            set register [get_full_name [get_property $late endpoint]]
        } else {
            append line [format " earliest %.3f latest %.3f" [get_property $early arrival] [get_property $late arrival]]
            set register [get_full_name [get_property $late startpoint]]
        }
        append line [format " setup_slack %.3f hold_slack %.3f register %s" \
            [get_property $late slack] [get_property $early slack] $register]
        puts $out $line
    }
}
close $out
