# Placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/floorplan.odb
# Repair also sees the scan shift paths
set ::test_ports_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_bottom_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# A first placement gives the flops the places that order the chains
global_placement -density $place_density
set chain_ports {}
for {set i 0} {$i < 8} {incr i} {
    lappend chain_ports [list "scan_in\[$i\]" "scan_out\[$i\]"]
}
scan_stitch clk_core HCLK $chain_ports [expr {round($scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
scan_enable_tree scan_en $scan_enable_tile $scan_enable_region $scan_enable_leaf_cell $scan_enable_region_cell

buffer_ports
global_placement -incremental -timing_driven -density $place_density

# Clock gates are the last level of the tree and drive their registers unbuffered.
# A gate with more registers than a sdlclkp_4 drives at 150 ps (typical corner), or
# with registers spread further than the limit, is copied, one copy for each compact
# group (split at the median of the longer side), and every gate moves to the middle
# of its registers; the enable is not timing-critical.
set block [ord::get_db_block]

proc spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
        [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

proc split_group {iterms limit largest} {
    lassign [spread $iterms] dx dy
    if {($dx + $dy <= $limit && [llength $iterms] <= $largest) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $largest] \
        [split_group [lrange $sorted $half end] $limit $largest]]
}

set limit [expr {round($clock_gate_spread * [$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    set groups [split_group $registers $limit $clock_gate_registers]
    lassign [spread [lindex $groups 0]] dx dy x y
    $gate setLocation $x $y
    set k 0
    foreach group [lrange $groups 1 end] {
        incr k
        set name "[$gate getName]_copy$k"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [spread $group] dx dy x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock gates: [llength $gates] placed with their registers, $copies copies for groups over $clock_gate_registers registers or $clock_gate_spread um"

estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} > $layout_dir/placed_setup.rpt
write_db $layout_dir/placed.odb
write_def $layout_dir/placed.def
