set design_name leveret
set threads 8
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} { set threads $::env(THREADS) }

# KIT
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_gds $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set corners {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C typ typ_1p20V_25C typ_1p20V_25C}
set memories {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set site CoreSite

# SYNTHESIS
set clock_period_ps 8695
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set global_nets {clk_core clk_stc rst_n stc_rst_n test_enable scan_mode scan_en}
set sdc_files {constraints/func.sdc}

# FLOORPLAN
# Distances in um. The band holds lanes 1 to N-1 side by side in columns, with the init-value table under the
# notch corner; the north-west arm holds lane 0 and the intake. The notch is exactly the die's north-east
# quarter, so notch_x and notch_y are half its width and height. outline.py derives them, and the band's
# channel heights, from the synthesized netlist grown by the two factors below.
set core_margin_x 10.08
set core_margin_y 11.34
set notch_x 1388.16
set notch_y 1391.04
set halo_side 20.0
set halo_pin 40.0
set south_channel 83.6
set record_channel 84.2
set arm_back_gap 20.16
set distribution_channel 48.0
set arm_bottom_channel 45.0
set arm_top_channel 25.0
set corner_opening 500.0
# A memory whose back edge (the edge without pins) stands closer than this to the core's edge leaves a strip that
# only the memory's ends lead out of; the strip gets a placement blockage (floorplan note, Stacking).
set pocket_depth 100.0
# Placement's electrical repair adds buffers of 9.0% of the netlist's placed cell area, and the tree and the
# repairs grow the placed cells by 8.0% more (clean-checkout pass of 2f8c3c7: 1,927,666 um2 of netlist cells,
# 2,101,500 um2 placed, 2,268,829 um2 at sign-off).
set placement_buffer_factor 1.090
set utilization_growth 1.080
# Where the top level's units sit, for the wires that each opening must carry; lanes go by their index.
set unit_places {u_intake corner u_init_table corner u_packetizer south u_stc south}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 2.88

# POWER GRID
set rail_width 0.44
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# PLACEMENT
# In the quarter-notch outline a target density of 0.62 placed the L at 46.8% with repair ending at +0.043 ns,
# against 47.4% and -0.392 ns at 0.56, the wider spread costing buffers on longer wires; global routing of the
# repaired placement overflowed nowhere, Metal2 at 55% of its adjusted capacity. At 0.68 the first pass's cells
# packed to over 70% in 419 squares of 50 um in its smaller outline.
set place_density 0.62
set min_routing_layer Metal2
set max_routing_layer Metal5
set scan_chains 8
set scan_stc_chain 7
set scan_strip 40.0
# A lane's decoder registers start in this many columns, at this pitch in x and y (um): two sites apart and on
# every other row, so that logic fits between them.
set decoder_columns 4
set decoder_pitch {17.76 7.56}

# Timing-driven global placement. It repairs slew and fanout between its iterations, keeps those buffers and
# places the cells round them. Placed without it, the freeze netlist left repair at -1.531 ns and -1,102 ns of
# TNS, its first repair pass starting from 3,657 failing endpoints; with it, at -1.065 ns and -2.0 ns, from 1,820
# (same floorplan; three and four threads). With the RTL changed after the freeze it ends repair at +0.028 ns. Its
# repair made virtual (-keep_resize_below_overflow 0) ended at -1.070 ns, and its buffers taken out after
# placement left the repair to start from -10.5 ns, as without it: the cells' places need those buffers.
set place_options {-timing_driven}

# REPAIR
set setup_margin 0.05
set repair_options {}
# Too weak for a placed net. Port buffers, fanout trees and setup repair start at sg13g2_buf_2.
set repair_dont_use {sg13g2_buf_1}
set rebuffer_chain_length 3
# The Liberty limit of 2.5 ns lets a gate without a stronger size drive 600 um of wire (2.1 ns seen on a worst path).
# Electrical repair works to half of it.
set slew_margin 50

# FLOORPLAN CHECK
# The base design's final database is held at 50%, its placed database at 50% over utilization_growth; the
# final drop is allowed 54% in the same outline.
set utilization_target 50.0
set utilization_tolerance 2.0
set region_tolerance 4.0
set corner_pin_reach 400.0

# CLOCK TREE
# Targets, derived in the clock tree note. Insertion and the spread inside a branch are judged at the slow corner,
# slew at the typical corner, and a port register's arrival against the mean by a share of the period or a floor
# (ns), whichever is larger, at every corner.
set clock_insertion_limit 3.0
set clock_branch_skew_limit 0.3
set clock_slew_limit 0.15
set clock_port_skew {0.03 0.5}
# Branch buffers, the root chain's buffer and stage length, the leaf clusters, the tree builder's repeater
# distance and the longest clock wire left to repair (um). A unit with fewer sinks than clock_branch_min_sinks
# joins the nearest branch.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_root_distance 350.0
set clock_branch_min_sinks 64
set cluster_size 8
set cluster_diameter 50.0
set cts_buffer_distance 200.0
set clock_wire_limit 400.0
set cts_setup_margin 0.1
set hold_margin 0.05

# ROUTING
# Crowded Metal2 slows the detailed router most, so it keeps the largest share free. At 0.65 and 0.5 on Metal2
# and Metal3 the timing-driven placement of 99d149e overflowed 8,869 times in a trial route (10 iterations), and
# the route stage after the tree 17,217 times (60 iterations), with Metal2 and Metal3 at 81% and 78% of what was
# left; at 0.4 and 0.3 the same trial overflowed 1,730 times.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set drt_iterations 64

# FILL
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
