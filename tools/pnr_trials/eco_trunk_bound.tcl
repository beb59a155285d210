# laypnr: trial hook of the ECO stage, sourced as before_eco_route.tcl with
# flow/eco_trial_bound.patch. Every routed trunk net (a clock net that drives a clock
# buffer) gets a length bound a little over its routed length. On the routed database
# of layout 45 the ECO still took clock_east_8_net from 997 to 1,326 um, as without the
# bound, and four other east level nets to the same lengths as without it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers > 0} {
        set length [expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set_net_routing -max_length [expr {$length * $trunk_hold_ratio + $trunk_hold_extra}] [$net getName]
    }
}
