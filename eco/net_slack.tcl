# Worst setup and hold slack through each listed net, one mode and corner
# Environment: CHECK_DB, SPEF_FILE, MODE (func, shift or capture), CORNER (slow or fast), NETS, REPORT,
# and CONSTRAINT_DIR, the folder of the mode's SDC (the project's constraints/ unless set)
set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Views of the corner
# The standard cells' views are the flow's and sign-off's, from the platform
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
set constraint_dir $project_dir/constraints
if {[info exists ::env(CONSTRAINT_DIR)]} {
  set constraint_dir $::env(CONSTRAINT_DIR)
}
read_sdc $constraint_dir/$::env(MODE).sdc
read_spef $::env(SPEF_FILE)

# One line a net: name, worst setup slack, worst hold slack, or "-" without a path
set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set report [open $::env(REPORT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net == ""} {
    puts "net_slack: FAIL: no net $name"
    exit 1
  }
  set line [list $name]
  foreach check {max min} {
    set ends [find_timing_paths -through $net -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    lappend line [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  puts $report [join $line \t]
}
close $report
