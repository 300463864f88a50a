# Hand-off abstract and the timing model of one corner, VIEW_CORNER
source [file join [file dirname [info script]] settings.tcl]
set view_dir $result_dir/views
set corner $::env(VIEW_CORNER)

read_db $result_dir/7_eco.odb
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# One corner a session, so that no other corner's delays reach its model
foreach lib [dict get [list slow $slow_libs typ $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
