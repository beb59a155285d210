# laypnr: trial hook of the ECO stage, sourced as before_eco_route.tcl with
# flow/eco_trial_first.patch. The ECO's detailed route takes the trunk nets (clock nets
# that drive a clock buffer) first and moves them last. On the routed database of
# layout 45 the ECO still took clock_east_8_net from 997 to 1,326 um, and five other
# level nets measured came out as long as without it.
set trunk_route_first {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            lappend trunk_route_first [$net getName]
            break
        }
    }
}
set eco_route_options [list -first_nets $trunk_route_first]
