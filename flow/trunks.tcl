# Trunk mend: the trunk nets that the trunk report fails (a piece below met4 longer than
# a pin access) are routed again, first and on their guides' layers, until none fails or
# a round gains nothing. A round that leaves more failing nets, or any routing violation,
# is taken back. The report is the project's own (scripts/report_trunks.py), read on
# this session's layout written as DEF.
#
# A clock delay cell's input has 0.213 um2 of gate, a quarter of a clkbuf_16's, so a met4
# branch of some 50 um to it alone breaks the antenna ratio of 400, and the router cures
# that by a jumper down to met1 to met3 (layout 37: three trunk nets that the ECO gave
# such leaves, with 15 to 117 um there). In each round a failing net first gets a diode
# beside each delay cell input that it drives and that has none, whose diffusion raises
# the limit about sevenfold; a round taken back takes its diodes back too.

# Rounds of the mend, each on a new seed of the router, where the timed form is off. In
# layout 40 the rounds took the trunk nets below met4 from 7 to 3 but moved the insertion
# delay from 4.034 to 4.109 ns and own hold at ff from +0.011 to -0.014 ns (run record
# "Trunk mend"), so the flow does not use them; make trial-trunk-mend runs them.
set trunk_mend_rounds [expr {[info exists ::env(TRUNK_MEND_ROUNDS)] ? $::env(TRUNK_MEND_ROUNDS) : 0}]
# The timed form, which the flow runs, routes one failing net at a time, on up to this
# many seeds, and then the nets left together, and keeps a try only if the clock
# insertion and the worst hold and setup slack stay where they were (extracted again
# after each try). In layout 41 it left 4 of 486 trunk nets below met4 (7 before) with
# insertion 2.056 to 4.025 ns (4.034) and sign-off's slack and clocks checks passing.
set trunk_mend_timed [expr {[info exists ::env(TRUNK_MEND_TIMED)] ? $::env(TRUNK_MEND_TIMED) : 2}]
# What a kept try may cost: insertion at ss, worst hold and setup slack (ns)
set trunk_mend_insertion_cost 0.003
set trunk_mend_hold_cost 0.002
set trunk_mend_setup_cost 0.005
set ::trunk_report_script [file normalize [file join [file dirname [info script]] .. scripts report_trunks.py]]

proc trunk_failures {tag} {
    global layout_dir tech_lef
    set def $layout_dir/$tag.def
    set report $layout_dir/$tag.rpt
    write_def $def
    # The report exits 1 when a net fails; it must still have written its summary line
    catch {exec python3 $::trunk_report_script $def --tech-lef $tech_lef --out $report}
    file delete $def
    set in [open $report]
    set text [read $in]
    close $in
    if {![regexp {\n([0-9]+) trunk nets, ([0-9]+) with a piece below} $text -> total count]} {
        error "trunks: no summary line in $report"
    }
    set nets {}
    set ::trunk_nets {}
    foreach line [split $text \n] {
        if {[regexp {^FAIL (\S+):} $line -> net]} {
            lappend nets $net
        }
        if {[regexp {^(ok|FAIL) +(\S+):} $line -> verdict net]} {
            lappend ::trunk_nets $net
        }
    }
    if {[llength $nets] != $count} {
        error "trunks: $report lists [llength $nets] failing nets against its count of $count"
    }
    puts "trunks: $tag, $count of $total trunk nets fail: $nets"
    return $nets
}

proc trunk_diodes {nets} {
    global antenna_diode
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set diodes {}
    foreach name $nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {__clkdlybuf} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set name "clock_trunk_diode_[[$iterm getInst] getName]"
            if {[$block findInst $name] ne "NULL"} {
                continue
            }
            set diode [odb::dbInst_create $block $master $name]
            $net setDoNotTouch 0
            [$diode findITerm DIODE] connect $net
            $net setDoNotTouch 1
            $diode setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
            $diode setPlacementStatus PLACED
            lappend diodes $diode
        }
    }
    # Only the diodes move in legalisation
    if {[llength $diodes]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
    }
    puts "trunks: [llength $diodes] diodes beside clock delay cell inputs"
}

proc mend_trunks {rounds} {
    global layout_dir
    set block [ord::get_db_block]
    set failing [trunk_failures trunks_0]
    for {set round 1} {$round <= $rounds && [llength $failing]} {incr round} {
        begin_trial
        global_route -start_incremental
        trunk_diodes $failing
        foreach name $failing {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set drc $layout_dir/trunks_$round.drc
        # Every trunk net goes first, so that the router moves signal wires to make way
        # and not the sound trunks, whose moves changed the insertion delay by up to
        # 0.16 ns in trials
        detailed_route -first_nets $::trunk_nets -no_timing -or_seed $round -output_drc $drc -droute_end_iter 64
        set now [trunk_failures trunks_$round]
        if {[file size $drc] == 0 && [llength $now] < [llength $failing]} {
            end_trial -keep
            set failing $now
            puts "trunks: round $round kept"
        } else {
            end_trial -undo
            puts "trunks: round $round taken back ([llength $now] failing, routing violations file [file size $drc] bytes)"
        }
    }
    puts "trunks: [llength $failing] trunk nets left failing: $failing"
}

# Extraction at both corners with the rules that sign-off takes, and the figures that a
# timed try must keep: the latest register clock arrival at ss, worst hold, worst setup
proc trunk_timing {} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        set spef $::layout_dir/trunks_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return [list $latest [sta::worst_slack -min] [sta::worst_slack -max]]
}

# One timed try: route the nets again on a seed, keep it if fewer nets fail on a clean
# route at no timing cost. Every try is held to the figures from before the mend, so that
# kept tries can't add up their costs, and none may leave negative slack. Returns the
# failing nets after it.
proc trunk_try {nets seed failing figures} {
    global layout_dir trunk_mend_insertion_cost trunk_mend_hold_cost trunk_mend_setup_cost
    lassign $figures insertion hold setup
    set block [ord::get_db_block]
    begin_trial
    global_route -start_incremental
    trunk_diodes $nets
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set drc $layout_dir/trunks_try.drc
    detailed_route -first_nets $nets -no_timing -or_seed $seed -output_drc $drc -droute_end_iter 64
    set now [trunk_failures trunks_try]
    lassign [trunk_timing] new_insertion new_hold new_setup
    set keep [expr {[file size $drc] == 0 && [llength $now] < [llength $failing]
        && $new_insertion <= $insertion + $trunk_mend_insertion_cost
        && $new_hold >= $hold - $trunk_mend_hold_cost && $new_hold >= 0.0
        && $new_setup >= $setup - $trunk_mend_setup_cost && $new_setup >= 0.0}]
    puts [format "trunks: try %s seed %d: %d failing, insertion %.3f ns, hold %.3f ns, setup %.3f ns, %s" \
        $nets $seed [llength $now] $new_insertion $new_hold $new_setup [expr {$keep ? "kept" : "taken back"}]]
    if {$keep} {
        end_trial -keep
        return $now
    }
    end_trial -undo
    return $failing
}

proc mend_trunks_timed {seeds} {
    set failing [trunk_failures trunks_0]
    # The port budgets take their reference register when the constraints are read: read
    # them again once the wires are extracted, as the ECO does
    trunk_timing
    read_sdc $::env(SDC_FILE)
    set figures [trunk_timing]
    puts [format "trunks: before the timed mend, insertion %.3f ns, hold %.3f ns, setup %.3f ns (this extraction)" {*}$figures]
    foreach name $failing {
        for {set seed 1} {$seed <= $seeds && [lsearch -exact $failing $name] >= 0} {incr seed} {
            set failing [trunk_try [list $name] $seed $failing $figures]
        }
    }
    set before [llength $failing]
    for {set seed 1} {$seed <= $seeds && [llength $failing] > 1 && [llength $failing] == $before} {incr seed} {
        set failing [trunk_try $failing $seed $failing $figures]
    }
    puts "trunks: [llength $failing] trunk nets left failing: $failing"
}
