# Failing antenna pins of a layout's DEF, by OpenROAD's check, for the antenna ECO
# (LAYOUT_DEF, SRAM_LEF, REPORT and PINS from the environment)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# The router's own check passed a met4 side-area fault at an SRAM address pin (ratio
# 806 against 400) that this one finds, so the ECO repairs the pins that this one lists
set count [check_antennas -report_file $::env(REPORT)]

set report [open $::env(REPORT) r]
set pins {}
set net ""
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        set entry [list [string map {\\ {}} $net] $pin]
        if {$entry ni $pins} {
            lappend pins $entry
        }
    }
}
close $report

set out [open $::env(PINS) w]
foreach entry $pins {
    puts $out [join $entry " "]
}
close $out
puts "antenna check: $count violations, [llength $pins] failing pins written to $::env(PINS)"
