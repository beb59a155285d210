# Registers on the port paths of clk_core, and clock net helpers

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![regexp {dlclkp} [[$inst getMaster] getName]]}]
}

proc port_reach {net direction depth} {
    set found {}
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach next [$inst getITerms] {
            set next_net [$next getNet]
            if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "backward" && [$next isInputSignal])} {
                lappend found {*}[port_reach $next_net $direction [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Registers within combinational reach of the clk_core data and scan ports
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(isp_|scan_in\[[0-6]\])} $name]} {
            lappend found {*}[port_reach [$bterm getNet] forward 0]
        } elseif {[regexp {^(rect_|scan_out\[[0-6]\])} $name]} {
            lappend found {*}[port_reach [$bterm getNet] backward 0]
        }
    }
    return [lsort -unique $found]
}
