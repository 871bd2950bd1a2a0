# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_stc -period 40.0 [get_ports clk_stc]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: scan_mode bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan_en selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set stc_arrival [at_mean_arrival clk_stc]

# PORTS
# Chain 7 holds the clk_stc flops. Every other port counts from clk_core.
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready s_axis_lane_room* m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs
set_input_delay {*}$stc_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$stc_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$stc_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$stc_arrival -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# In shift mode both resets reach every flop directly through the synchronizer bypass, asynchronously to the tester clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_stc_n}]
# No hold requirement applies to an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_stc_n}]

# PROGRAM CLOCK CROSSING
source [file join [file dirname [info script]] crossing.tcl]
