# gatesyn script for sydney_sre
# Usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set kit $pdk_root/sky130A/libs.ref
set views build/views
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count 4

# Libraries
# Slow corner of the grade views; the SRAM comes last, since the first
# library sets the units.
read_liberty $views/grade/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/grade/${sram}_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $views/runtime/$sram.lef

# Cells left to the layout or never wanted
# Scan flops are swapped in by the layout after the floorplan, so synthesis
# maps to plain flops only, and flops with an enable pin are barred because
# their scan twin (sedfxtp) is slow. Latches, delay cells, three-state
# drivers, probes, spare cells and the low-power cells of other supplies are
# not used. Clock buffers and inverters may serve in data paths.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Design
# Registers keep their names, count and polarity, so that sign-off's
# register-by-register check against the RTL can pair them.
read_rtl -top sydney_sre {*}$rtl_files
set_keep_hierarchy sre_sequencer sre_window sre_rowcoef sre_remap sre_rect_out sre_residual sre_normeq sre_solver sre_ahb
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
set gates_in_rtl [llength $clock_gates]

# The reset bypass mux stays as instantiated, so that no term of it joins the raw reset
# to the synchronized one
set bypass [get_cells -hierarchical -quiet -filter "ref_name == sky130_fd_sc_hd__mux2_1" *]
if {[llength $bypass] != 1} {
    puts "ERROR: expected one instantiated reset bypass mux, found [llength $bypass]"
    exit 1
}
set_dont_touch $bypass

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_netlist -flat -paths $out_dir/sydney_sre.v

# Clock gate check
set gates_in_netlist [llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]]
puts "clock gates: $gates_in_rtl in the RTL, $gates_in_netlist in the netlist"
if {$gates_in_netlist < $gates_in_rtl} {
    puts "ERROR: synthesis removed [expr {$gates_in_rtl - $gates_in_netlist}] clock gates"
    exit 1
}
