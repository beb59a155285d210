# Global route of a clock-tree database, judged by the clock report on the router's
# estimate before any repair. The routed layouts of the second plan read about 0.45 ns
# more insertion and 15 % more slew at sign-off than here, so the report is also
# written against 0.35 ns. CHECK_DIR takes the reports.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/cts.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

layout_hook before_route
global_route -congestion_report_file $::env(CHECK_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set ::design_loaded 1
set ::env(INSERTION_LIMIT) 4.0
set ::env(OVER_LIST) 1000000
foreach limit {0.40 0.35} {
    set ::env(SLEW_LIMIT) $limit
    set ::env(REPORT) $::env(CHECK_DIR)/clock_$limit.rpt
    source $::env(CLOCK_REPORT_SCRIPT)
}
