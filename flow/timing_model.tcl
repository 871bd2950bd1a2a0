# One corner a session: with several corners loaded, every view would take the slow clock-to-output.
source flow/settings.tcl
set out $::env(BUILD_DIR)
set corner $::env(CORNER)
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $names $corner] cells memory_corner
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach memory $memories {
  read_liberty $pdk/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $out/10_eco.odb
set ::clock_tree_built 1
# write_timing_model counts an input's driving cell into every arc from that input, the clock's included, which
# would hide the chip's own driver in the block's delays: the views are written without the SDC's driving cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
foreach file $sdc_files { read_sdc $file }
# The slow and fast corners read the extraction scaled as sign-off scales it, typical the nominal one.
read_spef [expr {$corner eq "typ" ? "$out/$design_name.spef" : "$out/${design_name}_$corner.spef"}]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$cells $out/${design_name}_$cells.lib
