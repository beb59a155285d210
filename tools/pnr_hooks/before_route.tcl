# laypnr: trunk nets (every clock net that drives a clock buffer) keep to met4 and met5
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers > 0} {
        set_net_routing -layers $trunk_bottom_layer-$max_routing_layer [$net getName]
    }
}

# laypnr: hold repair pads only the ends that miss the margin (see before_tree.tcl)
set hold_repair_options {-hold_missed_only}
