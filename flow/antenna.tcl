# Antenna ECO: a diode beside each pin that the antenna check lists, and its net routed again

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/eco.odb
set ::test_ports_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set failing {}
set list [open $::env(ANTENNA_PINS) r]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend failing $line
    }
}
close $list

# Only the diodes may move in legalisation
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set count 0
foreach entry $failing {
    lassign $entry net_name pin_path
    set slash [string last / $pin_path]
    set inst [$block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "antenna: no net $net_name or instance of $pin_path"
    }
    set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_eco_[incr count]]
    # The clock tree's nets are dont_touch, which a connection must lift for a moment
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: diode antenna_eco_$count on $net_name beside $pin_path"
}
puts "antenna: $count diodes"
if {$count > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
if {$count > 0} {
    detailed_route -output_drc $layout_dir/antenna_drc.rpt -droute_end_iter 64
}

# Trunk nets that the router took below met4 routed again (flow/trunks.tcl): the timed
# form of the mend
source [file join [file dirname [info script]] trunks.tcl]
if {$trunk_mend_rounds > 0 || $trunk_mend_timed > 0} {
    foreach {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    layout_hook before_route
    if {$trunk_mend_timed > 0} {
        mend_trunks_timed $trunk_mend_timed
    } else {
        mend_trunks $trunk_mend_rounds
    }
}
check_antennas -report_file $layout_dir/antenna_eco.rpt

write_db $layout_dir/antenna.odb
write_def $layout_dir/antenna.def
