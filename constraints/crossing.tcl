# The STC count crosses as a Gray code with a two-flop synchronizer per bit, beside its running flag. Its bits must
# arrive within one clk_core period of each other, so that a sample is never more than one count off.
set stc_sources [get_cells {u_stc.stc_gray* u_stc.stc_running*}]
set stc_first_stages [get_pins {u_stc.u_gray_sync.stage*/D u_stc.u_running_sync.stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $stc_sources -to $stc_first_stages
# The synchronizer takes the hold risk of the crossing.
set_false_path -hold -from $stc_sources -to $stc_first_stages
