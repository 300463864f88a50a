# Timing ECO on the routed database: repair on extracted parasitics, reroute
# only what changed
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/host_band.tcl
set_thread_count $thread_count

read_db $result_dir/6_final.odb
load_corners
read_constraints 1
set_physical_options
read_spef -corner slow $result_dir/6_final_slow.spef
read_spef -corner fast $result_dir/6_final_fast.spef
set block [ord::get_db_block]

# Cells as they stand, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental

# Port branches
# Sign-off holds each port register to its clock's mean arrival over all the
# domain's registers. The extraction put the hin and hout domains 1.3 ns later
# than the tree stage's estimate had, with the port branches left ahead, so
# each branch is delayed at its root to the domain's mean at the slow corner.
source $flow_dir/clock_trees.tcl
report_worst_slack -max
set port_clock_align {u_core.u_hin_clk_mux.u_cell hin_clk u_core.u_hout_clk_mux.u_cell hout_refclk}
set port_clock_align_margin 0.0
align_port_branches

# Clock pins that the extraction shows over the slew limit get a larger
# driver, or a buffer of their own where a gate or the largest buffer drives
# them. The tree stage's own pass ran on placement estimates.
set resized_clock_drivers 0
set clock_slew_buffers 0
set seen_drivers {}
foreach pin [clock_sink_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set index [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
  if {$inst in $seen_drivers} {
    continue
  }
  lappend seen_drivers $inst
  if {$index >= 0 && $index < [llength $clock_buffer_sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$index + 1}]]]
    incr resized_clock_drivers
  } elseif {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
    insert_cell $iterm [lindex $clock_buffer_sizes end-1] eco_clock_slew_$clock_slew_buffers
    incr clock_slew_buffers
  }
}
puts "ECO clock pin slew: $resized_clock_drivers drivers sized up, $clock_slew_buffers buffers beside their pins"

# test_mode is held constant in every mode, so no repair before this one
# buffered its net, which reaches a mux at every domain root and reset
# synchronizer and read 9.4 ns of slew after global routing. It is freed for
# repair_design alone, since with it free clk_core would pass every mux.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move, so the wires of the others stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
claim_host_band
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps a net's old wires, so every net on a new or resized cell
# loses them and is routed again
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed_nets} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_nets] nets to route again"
global_route -end_incremental
set route_options [list -droute_end_iter $drt_end_iteration -output_drc $result_dir/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Rerouted nets can break the antenna rules again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $result_dir/7_eco_antennas.rpt] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  check_placement
  detailed_route {*}$route_options
}

# Fill and reports
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $result_dir/7_eco.odb
write_def $result_dir/7_eco.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] == "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $result_dir/7_eco.v
estimate_parasitics -global_routing
write_timing_reports $result_dir/7_eco
