# Held trunk wires: the wires and route guides of the clock trees' routed nets are copied
# before the ECO's incremental route, and after each detailed route a net whose pins and
# cells have not moved gets its copies back where the route has made its wire longer.
# In layout 45 the incremental global route left the database's wires and guides as
# they were, and the detailed route after it took off parts of five level nets' wires at
# the east root point and routed them again round the ECO's overflow, from 997 to
# 1,326 um (clock_east_8_net); the clock-path slew follows the wire. The detailed route
# after a restore keeps the restored wires and moves them only where another net needs
# the room, so that a restore is repeated for a few rounds.

# Nets held: the trunk nets of both clocks and the clock roots
set trunk_hold_pattern {^(clock_(south|west|east|pin_[a-z]+)(_[0-9]+)+_net|clk_core|HCLK|clknet_.*HCLK)$}
# A net is restored when its wire has grown by more than this share of its length and
# this length (um), or has lost its wire; a route and its restores take at most this many
# rounds of the detailed route
set trunk_hold_rounds 4
set trunk_hold_share 0.03
set trunk_hold_length 10.0

# Pins of a net with the places of their cells, in a fixed order
proc trunk_hold_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    return [lsort $pins]
}

# Route guides of a net, in a fixed order
proc trunk_hold_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return [lsort $guides]
}

# Copies the held nets' wires and guides; returns a dictionary of net name to
# {scratch copy pins length guides}. A copy stays detached from a scratch net with
# neither pins nor wire, which the routers do not see.
proc trunk_hold_save {} {
    global trunk_hold_pattern
    set block [ord::get_db_block]
    set held {}
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp $trunk_hold_pattern $name] || [$net getWire] eq "NULL"} {
            continue
        }
        set scratch [odb::dbNet_create $block "trunk_hold_[incr count]"]
        set copy [odb::dbWire_create $scratch]
        $copy append [$net getWire]
        $copy detach
        dict set held $name [list $scratch $copy [trunk_hold_pins $net] [[$net getWire] getLength] \
            [trunk_hold_guides $net]]
    }
    puts "trunk hold: wires and guides of $count nets copied"
    return $held
}

# Gives back the copied wire and guides of each held net whose wire has grown past the
# bounds above or is gone, where its pins and their cells have not moved; with apply 0 it
# only reports those nets. Whether the guides moved is told, not judged. Returns the
# names of the nets reported.
proc trunk_hold_restore {held_name label {apply 1}} {
    upvar $held_name held
    global trunk_hold_share trunk_hold_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set restored {}
    set change 0.0
    foreach name [dict keys $held] {
        lassign [dict get $held $name] scratch copy pins length guides
        set net [$block findNet $name]
        if {$net eq "NULL" || [trunk_hold_pins $net] ne $pins} {
            odb::dbNet_destroy $scratch
            dict unset held $name
            continue
        }
        set wire [$net getWire]
        set now [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        set moved [expr {[trunk_hold_guides $net] ne $guides}]
        if {$wire ne "NULL" && $now - $length <= $length * $trunk_hold_share + $trunk_hold_length * $dbu} {
            continue
        }
        lappend restored $name
        set change [expr {$change + ($now - $length) / double($dbu)}]
        puts [format "trunk hold: %s, %s%s, wire %.1f um against %.1f um%s" $label $name \
            [expr {$moved ? ", guides moved" : ""}] [expr {$now / double($dbu)}] \
            [expr {$length / double($dbu)}] [expr {$apply ? ", restored" : ""}]]
        if {!$apply} {
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            set new [odb::dbGuide_create $net $layer $via [odb::Rect ::trunk_hold_box $x0 $y0 $x1 $y1] $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
        # The copy is attached to the scratch net for as long as the net's wire is built
        # from it, and stays for a later round
        $copy attach $scratch
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        [odb::dbWire_create $net] append $copy
        $copy detach
    }
    puts [format "trunk hold: %s, %d nets changed, wires by %+.1f um in all%s" $label \
        [llength $restored] $change [expr {$apply ? ", restored" : ""}]]
    return $restored
}

# Drops the copies and their scratch nets
proc trunk_hold_end {held_name} {
    upvar $held_name held
    set block [ord::get_db_block]
    foreach name [dict keys $held] {
        odb::dbNet_destroy [lindex [dict get $held $name] 0]
    }
    set held {}
}

# Restores the held nets that the last route lengthened and routes again, in up to
# trunk_hold_rounds rounds; the last round only reports the nets still grown. The hook
# before_trunk_route may set ::trunk_hold_route_options from ::trunk_hold_restored, so
# that the restored nets are kept and the others give way. Returns the nets restored or
# reported.
proc trunk_hold_route {held_name label drc_report} {
    upvar $held_name held
    set ::trunk_hold_restored [trunk_hold_restore held $label]
    if {![llength $::trunk_hold_restored]} {
        return {}
    }
    set all $::trunk_hold_restored
    for {set round 1} {[llength $::trunk_hold_restored] && $round <= $::trunk_hold_rounds} {incr round} {
        set ::trunk_hold_route_options {}
        layout_hook before_trunk_route
        detailed_route -output_drc $drc_report -droute_end_iter 64 {*}$::trunk_hold_route_options
        set ::trunk_hold_restored [trunk_hold_restore held "$label, round $round" [expr {$round < $::trunk_hold_rounds}]]
        lappend all {*}$::trunk_hold_restored
    }
    return [lsort -unique $all]
}
