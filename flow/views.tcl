# Hand-off abstract and the timing model of one corner, VIEW_CORNER, into VIEW_DIR
source [file join [file dirname [info script]] settings.tcl]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

read_db $result_dir/7_eco.odb
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# One corner a session, so that no other corner's delays reach its model
foreach lib [dict get [list slow $slow_libs typ $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}

# A name that matches nothing is only a warning in OpenSTA, and would leave a
# path out of the model
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc_file]
foreach line [split $messages \n] {
  if {[regexp {not found|matched no} $line]} {
    error "views: constraint matches nothing: $line"
  }
}

read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
