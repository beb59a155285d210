# Parasitics of a routed layout's DEF, extracted as sign-off extracts them
# (LAYOUT_DEF, SRAM_LEF, RC_RULES and SPEF from the environment)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
