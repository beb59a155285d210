# Scan insertion by odb: flops are swapped for their scan twins after the floorplan,
# and stitched into chains by location after the first global placement.

proc scan_twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} {
        return "${prefix}s$cell"
    }
    return ""
}

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domain of a register: the clock port reached backwards through buffers,
# inverters and clock gates
proc clock_port_of {inst} {
    global scan_clock_cache
    set net [pin_net $inst CLK]
    set path {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists scan_clock_cache($name)]} {
            set port $scan_clock_cache($name)
            break
        }
        lappend path $name
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set port ""
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [pin_net $cell CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [pin_net $cell A]
        } else {
            set port ""
            break
        }
    }
    if {$net eq "NULL"} {
        set port ""
    }
    foreach name $path {
        set scan_clock_cache($name) $port
    }
    return $port
}

proc scan_swap {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set skipped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set twin_name [scan_twin $master_name]
        if {$twin_name eq ""} {
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            lappend skipped $master_name
            continue
        }

        # Remember the connections, then rebuild the instance under its own name
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$new findITerm $pin] connect $net
        }
        [$new findITerm SCE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $new setLocation {*}$location
            $new setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    if {[llength $skipped] > 0} {
        puts "scan: no scan twin for [lsort -unique $skipped]"
    }
    return $swapped
}

# First stage of a synchronizer: its data comes from a register of the other clock,
# or it is the first flop of one of the design's synchronizer wrappers
proc is_sync_first_stage {inst} {
    if {[regexp {stage1} [$inst getName]]} {
        return 1
    }
    set net [pin_net $inst D]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {![regexp {df} [[$source getMaster] getName]]} {
        return 0
    }
    return [expr {[clock_port_of $source] ne [clock_port_of $inst]}]
}

# Snake through the flops of one region in bands of rows
proc scan_order {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split a list of flops into count chains by x, each chain a snake of its own strip
proc scan_partition {flops count band_height} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [scan_order [lrange $sorted $first $last] $band_height]
    }
    return $chains
}

# A register behind a clock gate, through buffers and inverters
proc is_gated {inst} {
    set net [pin_net $inst CLK]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            return 1
        }
        if {![regexp {__(clk)?(buf|inv)} $master]} {
            return 0
        }
        set net [pin_net $cell A]
    }
    return 0
}

proc scan_connect_chain {chain index in_port out_port} {
    set block [ord::get_db_block]

    # A chain never ends on the first stage of a synchronizer. Its last register drives a
    # port and must be clocked within 0.5 ns of the other port registers, which a register
    # behind a clock gate in the far lanes misses by the gate's delay, so the nearest
    # register before the end that is neither goes last.
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
        set inst [lindex $chain $k]
        if {![is_sync_first_stage $inst] && ![is_gated $inst]} {
            break
        }
    }
    if {$k == 0} {
        for {set k $last} {$k > 0} {incr k -1} {
            if {![is_sync_first_stage [lindex $chain $k]]} {
                break
            }
        }
    }
    if {$k != $last} {
        puts "scan: chain $index ends on [[lindex $chain $k] getName], [expr {$last - $k}] places before the end of its snake"
    }
    if {$k != $last} {
        set tail [lindex $chain $k]
        set chain [lreplace $chain $k $k]
        lappend chain $tail
    }

    set previous [[$block findBTerm $in_port] getNet]
    foreach inst $chain {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set q [pin_net $inst Q]
        if {$q eq "NULL"} {
            set q [odb::dbNet_create $block "scan_q_${index}_[$inst getId]"]
            [$inst findITerm Q] connect $q
        }
        set previous $q
    }

    # The output port was tied low in the netlist: drive it from the chain instead
    set port [$block findBTerm $out_port]
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    set driver_master ""
    if {$driver ne "NULL"} {
        set driver_master [[[$driver getInst] getMaster] getName]
    }
    if {[regexp {__buf_} $driver_master]} {
        set buffer_in [[$driver getInst] findITerm A]
        $buffer_in disconnect
        $buffer_in connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    return [llength $chain]
}

proc scan_stitch {core_clock hclk chain_ports band_height} {
    set block [ord::get_db_block]
    set core_flops {}
    set hclk_flops {}
    set other {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set port [clock_port_of $inst]
        if {$port eq $core_clock} {
            lappend core_flops $inst
        } elseif {$port eq $hclk} {
            lappend hclk_flops $inst
        } else {
            lappend other [$inst getName]
        }
    }
    if {[llength $other] > 0} {
        error "scan: [llength $other] flops on no known clock, such as [lindex $other 0]"
    }

    set core_count [expr {[llength $chain_ports] - 1}]
    set chains [scan_partition $core_flops $core_count $band_height]
    lappend chains [scan_order $hclk_flops $band_height]
    set index 0
    foreach chain $chains ports $chain_ports {
        lassign $ports in_port out_port
        set length [scan_connect_chain $chain $index $in_port $out_port]
        puts "scan: chain $index from $in_port to $out_port, $length flops"
        incr index
    }
}

# Planned buffer tree for the scan enable: a buffer for each tile of sinks, a regional
# buffer for each group of tiles, all fed from the port's own net
proc scan_enable_tree {port tile_size region_size leaf_cell region_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set root_net [[$block findBTerm $port] getNet]
    set tile [expr {round($tile_size * $dbu)}]
    set region [expr {round($region_size * $dbu)}]

    set sinks {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }

    # Group the sinks by tile
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }

    set leaf_master [$db findMaster $leaf_cell]
    set region_master [$db findMaster $region_cell]
    set count 0
    dict for {key members} $tiles {
        lassign $key tx ty
        set sx 0
        set sy 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $members]
        set name "scan_enable_tile_${tx}_${ty}"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        set bx [expr {$sx / $n}]
        set by [expr {$sy / $n}]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        dict lappend regions "[expr {$bx / $region}] [expr {$by / $region}]" [list $buffer $bx $by]
        incr count
    }

    # A regional buffer drives the tile buffers of its group
    set region_count 0
    dict for {key members} $regions {
        lassign $key rx ry
        set sx 0
        set sy 0
        foreach member $members {
            incr sx [lindex $member 1]
            incr sy [lindex $member 2]
        }
        set n [llength $members]
        set name "scan_enable_region_${rx}_${ry}"
        set buffer [odb::dbInst_create $block $region_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root_net
        foreach member $members {
            [[lindex $member 0] findITerm A] connect $net
        }
        $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $buffer setPlacementStatus PLACED
        incr region_count
    }
    puts "scan: enable tree of $region_count regional and $count tile buffers over [llength $sinks] pins"
}
