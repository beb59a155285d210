# sydney_sre function mode

# Clocks
create_clock -name clk_core -period 9.615 [get_ports clk_core]
create_clock -name HCLK -period 16.666 [get_ports HCLK]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [get_clocks HCLK]

# The flow sets clock_tree_built once the tree exists and sources this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Function mode holds the scan enable and the test mode low. The layout flow
# may set test_ports_free to leave them open, so that repair also sees the
# scan shift paths.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    # scan_en is low in function mode: flops load functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low in function mode: the core reset comes from its synchronizer
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival HCLK]

# ISP pixel input, west
set isp_inputs [get_ports {isp_fsync isp_lsync isp_valid isp_left_pixel[*] isp_right_pixel[*]}]
set_input_delay {*}$core_clock -max 4.3 $isp_inputs
set_input_delay {*}$core_clock -min 0.0 $isp_inputs

# Disparity engine output, east
set rect_outputs [get_ports {rect_fsync rect_lsync rect_valid rect_left_pixel[*] rect_right_pixel[*]}]
set_output_delay {*}$core_clock -max 3.8 $rect_outputs
set_output_delay {*}$core_clock -min 0.0 $rect_outputs

# AHB-Lite slave and interrupt, south
# The bus releases HRESETn in step with HCLK, so it is timed as a bus input
# and the HCLK domain checks recovery and removal against it.
set bus_inputs [get_ports {HRESETn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$bus_clock -max 8.3 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 8.3 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Scan ports
# Chains 0 to 6 hold clk_core flops and chain 7 the HCLK flops. They carry no
# data in function mode, but keep a loose budget so that no port is left
# untimed once the chains are stitched.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# rst_core_n is asynchronous and only reaches the clear pins of the reset
# synchronizer, which releases it in step with clk_core. The bound of one
# clk_core period keeps its wire short; hold has no meaning here.
set_max_delay 9.615 -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous reset assertion: no hold relation with any clock
set_false_path -hold -from [get_ports rst_core_n]

# Crossings between clk_core and HCLK
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or a
# payload held stable under a synchronized request, so each path only needs
# to arrive within one period of the capturing clock, before the synchronized
# request or acknowledge can select it. Clock latency is left out because the
# two trees are not balanced against each other.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk_core]
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks HCLK]
# asynchronous clocks: hold between them has no meaning, the synchronizers take the risk
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_core]
# asynchronous clocks: hold between them has no meaning, the synchronizers take the risk
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks HCLK]
