# sydney_sre scan shift mode

# Clocks
# The tester shifts both domains at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name HCLK -period 40.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [get_clocks HCLK]

# The flow sets clock_tree_built once the tree exists and sources this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# scan_en is high while shifting: every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is high while shifting: the core reset bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival HCLK]

# Scan ports
# Chains 0 to 6 hold clk_core flops and chain 7 the HCLK flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester drives and samples them with the same 10 ns budget.
set isp_inputs [get_ports {isp_fsync isp_lsync isp_valid isp_left_pixel[*] isp_right_pixel[*]}]
set rect_outputs [get_ports {rect_fsync rect_lsync rect_valid rect_left_pixel[*] rect_right_pixel[*]}]
set_input_delay {*}$core_clock -max 10.0 $isp_inputs
set_input_delay {*}$core_clock -min 0.0 $isp_inputs
set_output_delay {*}$core_clock -max 10.0 $rect_outputs
set_output_delay {*}$core_clock -min 0.0 $rect_outputs

set bus_inputs [get_ports {HRESETn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Core reset
# With test_mode high, rst_core_n drives the clear pins of every clk_core flop
# directly. It stays asynchronous, bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous reset assertion: no hold relation with any clock
set_false_path -hold -from [get_ports rst_core_n]

# Crossings between clk_core and HCLK
# The clocks stay asynchronous in this mode. Each crossing is bounded by one
# period of the capturing clock, without clock latency.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks HCLK]
# asynchronous clocks: hold between them has no meaning, the synchronizers take the risk
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_core]
# asynchronous clocks: hold between them has no meaning, the synchronizers take the risk
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks HCLK]
