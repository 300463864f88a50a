# Setup and hold of the paths from scan_en in the capture mode, one corner a session
# Environment: CHECK_DB, SPEF_FILE, SDC_FILE, CORNER (slow, typ or fast), REPORT
set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Views of the corner, the platform's standard cells as the flow and sign-off read them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist
switch $::env(CORNER) {
  slow {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib \
      $project_dir/views/serdes_phy_slow.lib]
  }
  typ {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib \
      $project_dir/views/serdes_phy_typ.lib]
  }
  fast {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib \
      $project_dir/views/serdes_phy_fast.lib]
  }
}

read_db $::env(CHECK_DB)
foreach library $libraries {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Worst paths from the port, and every endpoint that it misses
set report [open $::env(REPORT) w]
set scan_enable [get_ports scan_en]
foreach check {min max} {
  set paths [find_timing_paths -from $scan_enable -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
  puts $report "$check: [llength $paths] endpoints from scan_en, worst slack $worst ns, $failing below 0"
  puts "scan_enable_timing: $::env(CORNER) $check: [llength $paths] endpoints, worst $worst ns, $failing below 0"
}
close $report
report_checks -from $scan_enable -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $::env(REPORT)
report_checks -from $scan_enable -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $::env(REPORT)
