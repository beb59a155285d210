# Drivers, loads, grade derates and slew limits shared by every mode

# Surrounding blocks
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core HCLK}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Grade derates
# Cells carry 5% OCV times the 6% aging of the grade (1.05 x 1.06 = 1.113
# late). Aging is a late derate, not a scaled table, so that it also slows
# the capture clock in hold checks without speeding up early data.
set_timing_derate -late 1.113 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# The SRAM has a typical view only, so it takes 10% OCV times the aging
# (1.10 x 1.06 = 1.166 late) on top of the library cell.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.166 -cell_delay $sram_cells
set_timing_derate -early 0.90 -cell_delay $sram_cells

# Grade slew limits
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]
