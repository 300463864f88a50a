# Hold repair in the test modes, after the functional repair of the tree stage
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/host_band.tcl
set_thread_count $thread_count

read_db $result_dir/4_cts.odb
load_corners
set_physical_options

# In the test modes every domain runs on clk_core, so paths between domains,
# the tester's inputs (2 ns after the edge, against 1.5 ns for hin_data in
# the functional mode) and the reset from the rst_n pad are timed for hold,
# and the host input registers arrive later through their mux than on their
# own clock. The capture constraints with scan_en left free cover both test
# modes.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $test_sdc_file]
foreach line [split $messages \n] {
  if {[regexp {not found|matched no} $line]} {
    error "constraint matches nothing: $line"
  }
}
unset_case_analysis [get_ports scan_en]
set_input_delay 2.0 -clock clk_core [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
tee -file $result_dir/4_cts_test_hold.rpt -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
tee -file $result_dir/4_cts_test_hold.rpt -append {report_worst_slack -min}

repair_timing -hold -hold_margin $hold_margin
claim_host_band
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $result_dir/4_cts_test_hold.rpt -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
tee -file $result_dir/4_cts_test_hold.rpt -append {report_worst_slack -min}
tee -file $result_dir/4_cts_test_hold.rpt -append {report_worst_slack -max}
write_db $result_dir/4_cts.odb
