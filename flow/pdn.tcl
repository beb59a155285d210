# Power grid

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell area: met1 rails, met4 straps upright, met5 straps across the whole die
# The met5 pairs stand 27.2 um apart, but every fifth pair is left out, so that a lane
# of 39 um between straps runs across the die every 136 um. A double-width trunk with
# double spacing needs 9.6 um, while a 12 um gap between straps lies across two
# global-routing rows (6.9 um): the router then took trunks off met5. The first lane
# lies at 31.28 um above the core's edge and the ninth in the store column's
# mid-height channel.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
foreach pair {1 2 3 4} {
    add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 12.0 -pitch 136.0 -offset [expr {13.6 + 27.2 * $pair}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps land on each macro's met4 ring
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# The tree's root points and its first level fan out along the store column's
# mid-height channel, so no met5 strap crosses it: the whole channel is one lane
set store_rows [lsort -integer -index 0 [lmap inst $store {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
set lane_low [lindex $store_rows 0 1]
set lane_high [lindex $store_rows 1 0]
set cleared 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set middle [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$middle <= $lane_low || $middle >= $lane_high} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set top [expr {$via eq "NULL" ? [[[$sbox getTechVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
            } else {
                set top [[$sbox getTechLayer] getName]
            }
            if {$top eq "met5" && ([$sbox isVia] || [$sbox getDX] > [$sbox getDY])} {
                odb::dbSBox_destroy $sbox
                incr cleared
            }
        }
    }
}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$middle > $lane_low && $middle < $lane_high} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
puts "power grid: $cleared met5 straps and vias left out of the mid-height channel"
