# Layout settings by stage

set design sydney_sre
set layout_dir $::env(LAYOUT_DIR)
set threads $::env(LAYOUT_THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Views
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(SRAM_LEF)
set sram_lib $::env(SRAM_LIB)
set slow_lib $::env(SLOW_LIB)
set fast_lib $::env(FAST_LIB)

# Floorplan
# The die is 1.6:1 and its core holds cells and macros at 56% after synthesis: the
# first full netlist has 4.188 mm2 of cells and macros, so the core is 7.475 mm2.
set site unithd
set row_height 2.72
set site_width 0.46
set core_rows 793
set core_sites 7534
set core_margin_x 10.12
set core_margin_y 10.88
set edge_channel 40.0
set cross_channel 100.0
set store_gap 60.0
set store_read_channel 120.0
set store_mid_channel 120.0
set macro_halo_x 4.6
set macro_halo_y 2.72
set blockage_channel_limit 60.0

# Cells
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Placement
set place_density 0.55

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Routing
set min_routing_layer met1
set max_routing_layer met5
# With 0.45 to 0.1, the global router ended with overflow and gave up the trunk rule on
# the clock nets that crossed it (33 in the layout of sign-off run 6)
set global_route_adjustments {met1 0.3 met2 0.2 met3 0.1 met4 0.05 met5 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Clock tree
# clk_core: pin buffers 480 um up the pin's channel, one for the south (below the
# store column's lowest macro) and two for each of the west and east above it, drive
# the south's root point at their own place and the root points 250 um west and east
# in the mid-height channel. Below them two trunk levels of copies reach parts of at
# most 1,200 and 600 um (half perimeter), at most 780 um of wire along a way whose
# upright legs keep off the macros, and a third drives groups of up to 6 last-level
# buffers within 450 um. Each pin buffer and each copy of the two upper trunk levels is
# an inverter pair, a small input inverter abutting a clkinv_16 (clkinv_2 for the pin
# buffers, whose inputs load the pin's net, clkinv_4 below); the third trunk level and
# the last-level buffers are clkbuf_16. A last-level buffer
# drives up to 16 gates, registers or SRAM clock pins within 120 um. Trunk and
# last-level buffers stand on the lane rows that the power grid leaves free of met5
# (gaps of 30 um and more), if one is within 70 um.
# A gate drives at most 8 registers within 80 um. Registers on port paths take the
# last-level net within 150 um whose arrival is nearest the mean of the registers,
# at most two more loads a net. HCLK is left to the tool.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_drive_cell sky130_fd_sc_hd__clkinv_16
set clock_front_cell sky130_fd_sc_hd__clkinv_4
set clock_pin_front_cell sky130_fd_sc_hd__clkinv_2
set clock_max_slew 0.40
set clock_max_skew 0.15
set trunk_bottom_layer met4
set clock_pin_rise 480.0
set clock_pin_copies {1 2 2}
set clock_root_west 250.0
set clock_root_east 250.0
set clock_level_spans {1200.0 600.0}
set clock_trunk_reach 780.0
set clock_group_count 6
set clock_group_span 450.0
set clock_leaf_count 16
set clock_leaf_span 120.0
set clock_lane_gap 30.0
set clock_lane_snap 70.0
set clock_gate_registers 8
set clock_gate_spread 80.0
set clock_port_radius 150.0
set clock_port_tolerance 0.10
set clock_port_added 2
set clock_port_wire_cost 0.0003
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 16
set clock_cluster_diameter 80

# Scan
# Chains snake through bands of eight rows; the enable gets a buffer per 100 um tile
# and a regional buffer per 600 um.
set scan_band_height 21.76
set scan_enable_tile 100.0
set scan_enable_region 600.0
set scan_enable_leaf_cell sky130_fd_sc_hd__buf_8
set scan_enable_region_cell sky130_fd_sc_hd__buf_16

# Timing repair
set setup_margin 0.0
set hold_margin 0.02

# ECO on the routed database
# Registers on port paths over 0.10 ns from the mean, by this extraction, get a leaf of
# their own (a clock buffer or delay cell) if that gains 0.05 ns: sign-off's extraction
# put them up to 0.33 ns further off than this one.
set eco_port_tolerance 0.10
set eco_port_gain 0.05
set eco_port_radius 300.0
set eco_port_leaf_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
# A net takes a new leaf only while its estimated slew stays within 0.37 ns at ss: the
# worst load pin on the routed wires, and 1.5 ns/pF (a clkbuf_16's rise at ss, 1.44) for
# each leaf's branch at 0.25 fF/um (routed trunk nets carry 0.19 to 0.26) and its
# input, at most 3 fF
set eco_port_slew_limit 0.37
set eco_slew_per_pf 1.5
set eco_wire_cap 0.00025
set eco_leaf_cap 0.003
set eco_cap_margin 10
set eco_slew_margin 5

# Hooks of the router in use, sourced at named points of the stages when LAYOUT_HOOKS
# names their folder
proc layout_hook {point} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        return
    }
    set file [file join $::env(LAYOUT_HOOKS) $point.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
