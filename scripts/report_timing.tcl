# Timing of the finished layout at one corner and mode, from extracted parasitics.
# Environment: LAYOUT_DB, CORNER_LIBS, SDC_FILE, SPEF (extracted as sign-off extracts),
# REPORT, CORNER_NAME, MODE_NAME.

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
# The parasitics come before the constraints, as in sign-off: the port budgets take their
# reference register (the one nearest the mean clock arrival) when the constraints are
# read. Without parasitics this report took one about 0.6 ns early and read hold
# -0.024 ns at ss on isp_left_pixel[6], where sign-off's worst hold at ss is +0.58 ns;
# in this order it reads +0.125 ns at ss on the same layout (layout 37, sign-off run 11)
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

set out [open $::env(REPORT) w]
puts $out "timing at $::env(CORNER_NAME), mode $::env(MODE_NAME), extracted"
puts $out [format "setup worst %.3f ns, total %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold worst %.3f ns, total %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $out [format "slew violations %d, capacitance violations %d, fanout violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $out
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $::env(REPORT)
