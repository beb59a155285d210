# Routing: global route, repair on routed estimates, antennas, detailed route

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/cts.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set hold_repair_options {}
layout_hook before_route
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing

# The port budgets take their reference register when the constraints are read: read
# them again now that the wires are estimated, or hold repair pads the ISP inputs against
# a register far from the mean
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $layout_dir/route_drc.rpt -droute_end_iter 64
layout_hook after_route

# Repairs after the route can leave new antenna violations: repair and route once more
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/route_drc.rpt -droute_end_iter 64
}
check_antennas -report_file $layout_dir/antenna.rpt

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Slack per corner for the route check
set slack_report [open $layout_dir/route_slack.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        puts $slack_report [format "%s %s worst %.4f ns, total %.4f ns" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
}
close $slack_report

write_db $layout_dir/routed.odb
write_def $layout_dir/routed.def
write_verilog $layout_dir/routed.v
