# Hold ECO on the routed database: a buffer before each data pin whose hold slack, by
# the extraction that sign-off uses, is under the margin at the fast corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/antenna.odb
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

# The port budgets take their reference register when the constraints are read, so they
# are read again after the parasitics
read_spef -corner slow $layout_dir/antenna_slow.spef
read_spef -corner fast $layout_dir/antenna_fast.spef
read_sdc $::env(SDC_FILE)
report_worst_slack -min

# A data pin under 0.01 ns of hold at ff gets a buffer before it if its setup slack at
# ss keeps 0.3 ns. The route stage's repair aims at 0.02 ns on the router's own
# extraction, and the stages after it left two scan inputs at -0.004 ns by this one.
set hold_eco_margin 0.01
set hold_eco_cell sky130_fd_sc_hd__buf_1
set hold_eco_setup_room 0.3
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_eco_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[lsearch -exact $pins $name] >= 0} {
        continue
    }
    if {[get_property $pin is_port]} {
        puts "hold: port $name left as it is"
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $hold_eco_setup_room} {
        puts [format "hold: %s at %.4f ns left as it is, setup slack %.3f ns" $name [get_property $path slack] $setup]
        continue
    }
    lappend pins $name
    puts [format "hold: %s at %.4f ns, setup slack %.3f ns" $name [get_property $path slack] $setup]
}
puts "hold: [llength $pins] data pins under $hold_eco_margin ns get a buffer"

if {[llength $pins] > 0} {
    set block [ord::get_db_block]

    # Only the new buffers move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    set touched {}
    foreach name $pins {
        set pin [get_pins $name]
        set old_net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $hold_eco_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
        lappend touched $old_net
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/hold_drc.rpt -droute_end_iter 64
    if {[file size $layout_dir/hold_drc.rpt] > 0} {
        error "hold: the incremental route left violations in $layout_dir/hold_drc.rpt"
    }
}

write_db $layout_dir/hold.odb
write_def $layout_dir/hold.def
