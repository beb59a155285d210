# PNG of a layout stage from its DEF (LAYOUT_DEF, PICTURE and SRAM_LEF from the environment)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# The supply pins cover every met5 strap, and their markers would hide the die centre.
# They are dropped in this session only.
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Cells, macros and the upper metals; taps, fill and the lower metals stay hidden
set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3} {
    lappend options [list Layers/$layer false]
}
set resolution 2.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set command [list save_image -resolution $resolution]
foreach option $options {
    lappend command -display_option $option
}
{*}$command $::env(PICTURE)
