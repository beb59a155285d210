# laypnr: trunk nets (loads only clock buffers, outside the tiles) keep to met4 and met5
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set inst [$iterm getInst]
            if {[regexp {__clk(buf|inv)} [[$inst getMaster] getName]] && ![string match clock_tile_* [$inst getName]]} {
                incr buffers
            }
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        set_net_routing -layers $trunk_bottom_layer-$max_routing_layer [$net getName]
    }
}
