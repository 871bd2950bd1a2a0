source flow/load.tcl
set ::clock_tree_built 1
read_stage 10_eco
set_propagated_clock [all_clocks]

# NETLIST, DEF AND CONSTRAINTS
write_verilog $out/$design_name.v
write_verilog -include_pwr_gnd $out/${design_name}_power.v
write_def $out/$design_name.def
write_sdc $out/$design_name.sdc

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design_name.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design_name.spef
# The SPEF above is nominal, as sign-off's typical corner. Its slow and fast corners scale every capacitance by
# 1.12 and 0.88 through C_UNIT, and these copies do the same.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $out/$design_name.spef > $out/${design_name}_$corner.spef
  if {[exec grep -m1 C_UNIT $out/${design_name}_$corner.spef] ne "*C_UNIT $scale PF"} { error "no C_UNIT line to scale in $design_name.spef" }
}
