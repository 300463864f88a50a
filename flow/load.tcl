# Loading and reporting shared by the stages after placement

# Both corners in one session: the slow one for setup, the fast one for hold
proc load_corners {} {
  global corners slow_libs fast_libs
  define_corners {*}$corners
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# The SDC is read once before the trees and again after them, with
# ::clock_tree_built set so that every clock is propagated. A name that
# matches nothing is only a warning in OpenSTA, so the messages are searched.
proc read_constraints {tree_built} {
  global sdc_file
  set ::clock_tree_built $tree_built
  tee -variable messages [list read_sdc $sdc_file]
  foreach line [split $messages \n] {
    if {[regexp {not found|matched no} $line]} {
      error "constraint matches nothing: $line"
    }
  }

  # Repair sees scan_en free, so that shift paths between neighbours on a
  # chain get hold repair, and so that the enable's net of several thousand
  # loads is buffered. The reports hold it at 0 again. Its own paths are
  # false here, because every mode of the sign-off holds it constant: timed
  # against clk_core, the enable's tree read 3.4 ns short of setup and of
  # hold after the clock trees, and repair spent minutes and hundreds of
  # delay cells on it for nothing.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk_core [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  # With both corners in one session the forwarded clock's latency comes from
  # the fast corner while its data is slow, so hout_data read 3.4 ns short of
  # setup and 1.2 ns short of hold that neither corner has alone. Repair would
  # chase both, so these outputs are left to the one-corner reports of the
  # final stage and to sign-off. This is a flow setting, not in the SDC.
  if {$tree_built} {
    set_false_path -to [get_ports {hout_data[*] hout_valid}]
  }
}

proc set_physical_options {} {
  global platform_dir dont_use_cells min_signal_layer max_signal_layer global_route_adjustment
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Setup at the slow corner, hold at both, and the worst paths of each
proc write_timing_reports {prefix} {
  set_case_analysis 0 [get_ports scan_en]
  set file ${prefix}_timing.rpt
  tee -file $file -quiet {report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -format end}
  tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -format end}
  tee -file $file -append -quiet {report_checks -path_delay max -scenes slow -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $file -append {report_tns}
  tee -file $file -append {report_wns}
  tee -file $file -append {report_worst_slack -max}
  tee -file $file -append {report_worst_slack -min}
  tee -file $file -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file ${prefix}_clock.rpt -quiet {report_clock_skew}
  tee -file ${prefix}_clock.rpt -append -quiet {report_clock_latency}
  tee -file ${prefix}_area.rpt {report_design_area}
  tee -file ${prefix}_area.rpt -append {report_cell_usage}
  unset_case_analysis [get_ports scan_en]
}
