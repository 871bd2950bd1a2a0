yosys -import
source flow/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set slow_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# READ
read_liberty -lib $slow_lib
foreach memory $memories {
  read_liberty -lib $pdk/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
set files [split [string trim [exec python3 flow/design.py $::env(DESIGN_JSON) files]] "\n"]
set includes {}
foreach dir [split [string trim [exec python3 flow/design.py $::env(DESIGN_JSON) inc]] "\n"] {
  if {$dir ne ""} { lappend includes -I $dir }
}
read_slang --keep-hierarchy --top $design_name {*}$includes {*}$files
hierarchy -check -top $design_name

# Wires between the top level's units, for the floorplan's opening report
select -module $design_name
write_json -selected $out/1_synth_top.json
select -clear
exec python3 flow/interfaces.py $out/1_synth_top.json $design_name $reports/1_synth_interfaces.txt {*}$global_nets

# ELABORATE AND FLATTEN
# Resource sharing is left out. It took 40% of the run and gave more cells and slower logic, because the shared
# shifters gain input muxes on the sequencer's paths.
synth -top $design_name -flatten -noshare -run :fine
opt -fast -full
memory_map
opt -full
# Carry chains as Kogge-Stone trees: the stock ripple map made a 36-bit counter five ns too slow.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Name every flop after the register it holds, so that equivalence and scan keep RTL names
splitnets
yosys rename -wire t:*DFF*

# MAP
set dont_use {}
foreach cell [concat $dont_use_cells {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script flow/abc.script -liberty $slow_lib {*}$dont_use -constr $out/abc.constr -D $clock_period_ps

# Buffers that ABC leaves between two named wires become plain connections. Placement builds its own trees, and the
# size count should not see them.
set buffer_map [open $out/buffer_map.v w]
foreach size {1 2 4 8 16} {
  puts $buffer_map "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $buffer_map
techmap -map $out/buffer_map.v

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# CHECK AND WRITE
tee -o $reports/1_synth_check.txt check -mapped
tee -o $reports/1_synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
