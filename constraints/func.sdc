# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_stc -period 37.037 [get_ports clk_stc]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The flow sets ::scan_free and leaves both scan controls free, so that shift paths get hold repair too.
if {[info exists ::scan_free] && $::scan_free} {
  # In the flow the scan controls need only a buffer tree that shift timing allows; sign-off holds
  # them constant in every mode.
  set_max_delay 30.0 -from [get_ports {scan_en scan_mode}]
} else {
  # Functional mode: the reset synchronizers and clock gates work as designed.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: every flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.tcl]
set_load 0.020 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set stc_arrival [at_mean_arrival clk_stc]

# S_AXIS
set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set s_axis_outputs [get_ports {s_axis_tready s_axis_lane_room*}]
set_input_delay {*}$core_arrival -max 3.5 $s_axis_inputs
set_input_delay {*}$core_arrival -min 0.0 $s_axis_inputs
set_output_delay {*}$core_arrival -max 3.5 $s_axis_outputs
set_output_delay {*}$core_arrival -min 0.0 $s_axis_outputs

# M_AXIS
set_input_delay {*}$core_arrival -max 4.4 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 4.4 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

# SCAN
# Chain 7 holds the clk_stc flops, so its ports count from that clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 3.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 3.5 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 3.5 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$stc_arrival -max 3.5 [get_ports {scan_in[7]}]
set_input_delay {*}$stc_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$stc_arrival -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$stc_arrival -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so only their path to the first flops is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_stc_n}]
# No hold requirement applies to an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_stc_n}]

# PROGRAM CLOCK CROSSING
source [file join [file dirname [info script]] crossing.tcl]
