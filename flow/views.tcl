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

# The model is read by a user who sets the board's own drivers, so the SDC's
# set_driving_cell lines are left out: write_timing_model counts a port's
# driving cell into every arc from it, the clock port's too.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "views: $sdc_file has no set_driving_cell line to leave out"
}
set model_sdc $result_dir/views_${corner}_model.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out "# Written by views.tcl from $sdc_file without its $dropped set_driving_cell line(s)"
puts $sdc_out [join $kept \n]
close $sdc_out
puts "views: $dropped set_driving_cell line(s) left out of the model's constraints"

tee -variable messages [list read_sdc $model_sdc]
foreach line [split $messages \n] {
  if {[regexp {not found|matched no} $line]} {
    error "views: constraint matches nothing: $line"
  }
}

read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
