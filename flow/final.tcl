# Finish: fill the rows, join the supplies, write the final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
layout_hook after_read

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $decap_cells] $layout_dir/final_pg.v
