# Floorplan: outline, macros, taps, keep-outs, pins, power grid and scan flops

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
source [file join [file dirname [info script]] corners.tcl]
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read
set_dont_use $dont_use_cells

# Repairs may buffer the reset bypass mux but never remap it
set_dont_touch [get_cells *u_bypass]

# Outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

scan_swap scan_en

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_under {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc snap {value step direction} {
    switch $direction {
        up {return [expr {ceil($value / $step - 1e-9) * $step}]}
        down {return [expr {floor($value / $step + 1e-9) * $step}]}
        default {return [expr {round($value / $step) * $step}]}
    }
}

# The read pins (dout1, clk1, addr1[1:0]) are on the macro's top edge in R0. That edge
# goes 1 um past a global-routing cell boundary (6.9 um) so the cell that it cuts keeps
# most of its tracks. The macro moves by up to one cell, away from its anchor.
proc place_sram {inst x y orient direction} {
    global site_width dbu
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set gcell 6.9
    if {$orient eq "R0" || $orient eq "MY"} {
        set top [expr {[snap [expr {$y + $height - 1.0}] $gcell $direction] + 1.0}]
        set y [expr {$top - $height}]
    } else {
        set y [expr {[snap [expr {$y + 1.0}] $gcell $direction] - 1.0}]
    }
    set x [snap $x $site_width up]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}] [expr {$y + $height}]]
}

set left_banks [macros_under u_left_window]
set right_banks [macros_under u_right_window]
set store [macros_under u_residual]
if {[llength $left_banks] != 4 || [llength $right_banks] != 4 || [llength $store] != 3} {
    error "floorplan: expected 4 + 4 + 3 macros, found [llength $left_banks] + [llength $right_banks] + [llength $store]"
}
set sram_master [[lindex $store 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# West band: a quad per camera, the read edges (top and right in R0) facing the cross
# in its middle, the write edges facing out. Banks go SW, SE, NW, NE in name order.
set west_x [expr {$core_left + $edge_channel}]
set east_column_x [expr {$west_x + $sram_width + $cross_channel}]

set right_quad_bottom [expr {$core_bottom + $edge_channel}]
lassign [lrange $right_banks 0 1] sw se
set low [place_sram $sw $west_x $right_quad_bottom R0 up]
place_sram $se $east_column_x [lindex $low 1] MY up
set upper_y [expr {[lindex $low 3] + $cross_channel}]
lassign [lrange $right_banks 2 3] nw ne
set high [place_sram $nw $west_x $upper_y MX up]
place_sram $ne $east_column_x [lindex $high 1] R180 up
set right_quad_top [lindex $high 3]

set left_quad_top [expr {$core_top - $edge_channel}]
lassign [lrange $left_banks 2 3] nw ne
set high [place_sram $nw $west_x [expr {$left_quad_top - $sram_height}] MX down]
set east_box [place_sram $ne $east_column_x [lindex $high 1] R180 down]
set lower_y [expr {[lindex $high 1] - $cross_channel - $sram_height}]
lassign [lrange $left_banks 0 1] sw se
set low [place_sram $sw $west_x $lower_y R0 down]
place_sram $se $east_column_x [lindex $low 1] MY down
set left_quad_bottom [lindex $low 1]
set west_band_right [lindex $east_box 2]

# Residual store column: two macros facing across the read channel, the third below
# the mid-height channel
set store_x [expr {$west_band_right + $store_gap}]
set box [place_sram [lindex $store 0] $store_x [expr {$core_top - $edge_channel - $sram_height}] MX down]
set box [place_sram [lindex $store 1] $store_x [expr {[lindex $box 1] - $store_read_channel - $sram_height}] R0 down]
set box [place_sram [lindex $store 2] $store_x [expr {[lindex $box 1] - $store_mid_channel - $sram_height}] R0 down]
set store_right [lindex $box 2]

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Soft keep-outs in channels too narrow for logic: each macro side is checked against
# the core edge and the other macros ahead of it
set macro_boxes {}
foreach inst [concat $left_banks $right_banks $store] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set limit [expr {round($blockage_channel_limit * $dbu)}]
set core_box [$block getCoreArea]
set core_edges [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set keepouts {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set reach(west) [expr {$x0 - [lindex $core_edges 0]}]
    set reach(south) [expr {$y0 - [lindex $core_edges 1]}]
    set reach(east) [expr {[lindex $core_edges 2] - $x1}]
    set reach(north) [expr {[lindex $core_edges 3] - $y1}]
    foreach other $macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0} {
            if {$ox1 <= $x0} {set reach(west) [expr {min($reach(west), $x0 - $ox1)}]}
            if {$ox0 >= $x1} {set reach(east) [expr {min($reach(east), $ox0 - $x1)}]}
        }
        if {$ox0 < $x1 && $ox1 > $x0} {
            if {$oy1 <= $y0} {set reach(south) [expr {min($reach(south), $y0 - $oy1)}]}
            if {$oy0 >= $y1} {set reach(north) [expr {min($reach(north), $oy0 - $y1)}]}
        }
    }
    foreach side {west south east north} {
        set gap $reach($side)
        if {$gap <= 0 || $gap >= $limit} {
            continue
        }
        switch $side {
            west  {set strip [list [expr {$x0 - $gap}] $y0 $x0 $y1]}
            east  {set strip [list $x1 $y0 [expr {$x1 + $gap}] $y1]}
            south {set strip [list $x0 [expr {$y0 - $gap}] $x1 $y0]}
            north {set strip [list $x0 $y1 $x1 [expr {$y1 + $gap}]]}
        }
        dict set keepouts $strip 1
    }
}
foreach strip [dict keys $keepouts] {
    set blockage [odb::dbBlockage_create $block {*}$strip]
    $blockage setSoft
}
puts "floorplan: [dict size $keepouts] soft keep-outs in narrow channels"

# Pins: ISP on the west edge between the quads, rectified output on the east edge,
# AHB, clocks, resets and scan on the south edge. clk_core enters at the foot of the
# channel between the west band and the store column.
set isp_low [expr {$right_quad_top + 20}]
set isp_high [expr {$left_quad_bottom - 20}]
set middle [expr {$die_height / 2}]
set clock_x [snap [expr {($west_band_right + $store_x) / 2}] $site_width nearest]
set south_low [expr {$store_x + 20}]
set south_high [expr {$die_width - 200}]
set_io_pin_constraint -pin_names [get_ports isp_*] -region left:$isp_low-$isp_high
set_io_pin_constraint -pin_names [get_ports rect_*] -region right:[expr {$middle - 200}]-[expr {$middle + 200}]
set south_ports [concat [get_ports ahb_*] [get_ports irq] [get_ports HCLK] [get_ports HRESETn] \
    [get_ports rst_core_n] [get_ports scan_*] [get_ports test_mode]]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$south_high
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
