# Timing ECO on the routed database, repaired on sign-off's own extraction
#
# A round runs as two sessions, since OpenROAD holds one set of constraints
# at a time. ECO_STEP=func reads the round's input database (ECO_INPUT) and
# repairs design rules, setup and hold in the functional mode. ECO_STEP=test
# repairs hold and removal in the test modes, then places and routes what
# changed and writes ECO_OUTPUT. The round's files are named 7_eco_ROUND_*.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/host_band.tcl
set_thread_count $thread_count

set step $::env(ECO_STEP)
set input $result_dir/$::env(ECO_INPUT).odb
set output $result_dir/$::env(ECO_OUTPUT)
set work $result_dir/7_eco_$::env(ECO_ROUND)
if {$step eq "func"} {
  read_db $input
} else {
  read_db ${work}_func.odb
}
set block [ord::get_db_block]

# Corners as sign-off times them: hold is checked at typical too
define_corners slow typ fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $typical_libs {
  read_liberty -corner typ $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Constraints
if {$step eq "func"} {
  read_constraints 1
} else {
  # Capture constraints with scan_en free cover both test modes, as in the
  # tree stage's test-mode hold repair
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
}
set_physical_options

# Parasitics
# Every net starts from sign-off's extraction of the final database. The
# estimate first sets the source from which the repair estimates each net
# that it edits. Without it the edited nets carried pin loads only (EST-0027),
# and the third pass's ECO met setup on paths that sign-off missed by 2.6 ns.
# Nets on cells that the ECO added no longer match the extraction, so they
# keep the estimate. Edits by odb outside the repair leave the estimator's
# record stale (EST-0104), so this is done again after them.
proc read_extraction {before} {
  global eco_extraction_corners work
  estimate_parasitics -placement
  foreach {corner name} $eco_extraction_corners {
    read_spef -corner $corner ${work}_extraction/parasitics/$name.spef
  }
  set estimated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach net [get_nets -of_objects [get_pins -of_objects [sta::find_instance [$inst getName]]]] {
      if {$net ni $estimated} {
        est::estimate_parasitic_net $net
        lappend estimated $net
      }
    }
  }
  puts "ECO: [llength $estimated] nets of new cells estimated"
}

# Cells as the round found them: each cell's master and the nets on its
# pins. The test session reads them from a second copy of the input.
proc pin_nets {inst} {
  lmap pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net == "NULL"} {
      string cat
    } else {
      $net getName
    }
  }
}
if {$step eq "func"} {
  set final_block $block
} else {
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $input
  set final_block [[$final_db getChip] getBlock]
}
set before [dict create]
set final_nets [dict create]
foreach inst [$final_block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set final_nets [$inst getName] [pin_nets $inst]
}
if {$step ne "func"} {
  odb::dbDatabase_destroy $final_db
}
read_extraction $before
tee -file ${work}_${step}_before.rpt -quiet {report_worst_slack -max}
tee -file ${work}_${step}_before.rpt -append -quiet {report_worst_slack -min}
tee -file ${work}_${step}_before.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Hold and removal ends that repair_timing leaves (RSZ-0064) get a delay
# cell right at their pin, up to a few rounds
proc repair_leftover_hold {prefix} {
  global hold_buffer
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      incr inserted
    }
  }
  puts "ECO: $inserted delay cells at hold and removal ends that repair left"
}

# Pins that the extraction still shows over a capacitance or slew limit at
# the slow corner. repair_design judges a net by its own Steiner estimate,
# which read 0.19 pF on seen_count[1]'s output where the extraction gave
# 0.34 pF, so it passed them. A driver over its load limit gets a buffer
# beside it for all its loads, and a macro input with a slow edge gets one
# beside the pin.
#
# A driver is taken as overloaded from 85% of its limit on. The router can
# route a net again, and antenna repair can add diodes to it, after the
# round's last look at it: in the clean rebuild of 461c3d9 the second round's
# routing took u_rx_buffer's g_pin[2].pin_q[18], 285 fF in its extraction,
# to 325 fF with two new diodes, over its 300 fF limit.
set eco_cap_margin 0.15
proc buffer_overloaded_pins {prefix} {
  global eco_load_buffer eco_cap_margin
  set inserted 0
  # Loads in fF, so that the report's two decimals resolve the margin
  set_cmd_units -capacitance fF
  foreach check {-max_capacitance -max_slew} {
    if {$check eq "-max_capacitance"} {
      tee -variable report -quiet [list report_check_types $check -max_count 100000 -scenes slow]
    } else {
      tee -variable report -quiet [list report_check_types $check -violators -scenes slow]
    }
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} {
        continue
      }
      if {$check eq "-max_capacitance"} {
        if {$limit <= 0 || $value <= $limit * (1.0 - $eco_cap_margin)} {
          continue
        }
      } elseif {![string match *(VIOLATED)* $line]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm == "NULL" || [[$iterm getInst] getMaster] eq "" || [[[$iterm getInst] getMaster] isPad]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$check eq "-max_capacitance" && [$iterm isOutputSignal]} {
        insert_buffer -buffer_cell $eco_load_buffer -net [get_nets -of_objects $pin] -location $location -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
        incr inserted
      } elseif {$check eq "-max_slew" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        insert_buffer -buffer_cell $eco_load_buffer -load_pins $pin -location $location -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
        incr inserted
      }
    }
  }
  set_cmd_units -capacitance pF
  puts "ECO: $inserted buffers at pins over their slew limit or within [expr {round($eco_cap_margin * 100)}]% of their capacitance limit"
}

if {$step eq "func"} {
  remove_fillers

  # Port branches
  # Sign-off holds each port register to its clock's mean arrival over the
  # domain's registers, so each branch is delayed at its root to that mean.
  source $flow_dir/clock_trees.tcl
  set port_clock_align {u_core.u_hin_clk_mux.u_cell hin_clk u_core.u_hout_clk_mux.u_cell hout_refclk}
  set port_clock_align_margin 0.0
  align_port_branches

  # Clock pins over the slew limit get a larger driver, or a buffer of their
  # own where a gate or the largest buffer drives them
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
  read_extraction $before

  # test_mode is held constant in every mode, so no repair before this one
  # buffered its net, which reaches a mux at every domain root and reset
  # synchronizer. It is freed for repair_design alone, since with it free
  # clk_core would pass every mux.
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]

  # A buffer that a round adds is placed on an estimate and routed later. The
  # second round on the third pass added a buf_1 that routed to 378 fF and
  # became the worst setup path, so the ECO's repeaters start at buf_2.
  set_dont_use [get_lib_cells */sg13g2_buf_1]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  buffer_overloaded_pins eco_load

  # A net that repair_timing edits and then restores keeps the placement
  # estimate that it timed the edit with. In the fourth pass the write enable
  # of tx_buffer's first SRAM, 0.107 pF extracted, carried 0.193 pF so, and
  # repair reported hold met where sign-off's extraction gave -0.027 ns.
  # The extraction is read again after each repair, so that the leftover pass
  # and the reports see every unchanged net as sign-off does.
  repair_timing -setup -setup_margin $setup_margin
  read_extraction $before
  repair_timing -hold -hold_margin $hold_margin
  read_extraction $before
  repair_leftover_hold eco_hold_func
  tee -file ${work}_func_after.rpt -quiet {report_worst_slack -max}
  tee -file ${work}_func_after.rpt -append -quiet {report_worst_slack -min}
  tee -file ${work}_func_after.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  write_db ${work}_func.odb
  exit
}

# Test modes (the extraction is read again after repair, as in func)
repair_timing -hold -hold_margin $hold_margin
read_extraction $before
repair_leftover_hold eco_hold_test
tee -file ${work}_test_after.rpt -quiet {report_worst_slack -max}
tee -file ${work}_test_after.rpt -append -quiet {report_worst_slack -min}

# Changes in this round: cells that are new or have another master,
# and pins that are on another net (pin swaps, and the loads of a buffer that
# setup repair removed). Their nets are routed again.
global_route -start_incremental
set changed_insts [dict create]
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [$inst getITerms]
  if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]} {
    set old_nets [dict get $final_nets $name]
  } else {
    dict set changed_insts $name $inst
    set old_nets {}
  }
  foreach pin $pins old_net $old_nets {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] eq $old_net} {
      continue
    }
    dict set changed_nets [$net getName] $net
    if {$old_net ne "" && [$block findNet $old_net] != "NULL"} {
      dict set changed_nets $old_net [$block findNet $old_net]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] == "NULL" &&
      [llength [$net getSWires]] == 0 && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 1} {
    dict set changed_nets [$net getName] $net
  }
}

# The incremental global route routes a net only when it saw the net change,
# and it gives a net that stays inside one tile no guide unless it saw the
# net made. The repairs came before it started, and 175 short nets of hold
# cells were left without wires in a first try. Each changed net is
# therefore made again under the router's eyes, with its pins moved across.
set remade [dict create]
dict for {name net} $changed_nets {
  if {[$net isSpecial] || [llength [$net getSWires]] > 0} {
    dict set remade $name $net
    continue
  }
  set new_net [odb::dbNet_create $block ${name}_eco_remade]
  $new_net setSigType [$net getSigType]
  foreach pin [$net getITerms] {
    $pin connect $new_net
  }
  foreach port [$net getBTerms] {
    $port connect $new_net
  }
  odb::dbNet_destroy $net
  $new_net rename $name
  dict set remade $name $new_net
}
set changed_nets $remade

# Placement
# Only new and resized cells move, so the wires of the others stay valid
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New cells inside the host band join its group. A buffer outside it that
# drives members alone stays out, unlike at the earlier stages, since here
# it is a repeater on a long wire. The band's rule for such buffers moved
# three of repair_design's repeaters 1 mm south into the band.
set band [host_band_group]
lassign [host_band_box] band_x0 band_y0 band_x1 band_y1
set claimed 0
foreach inst [dict values $changed_insts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getGroup] == "NULL" && $x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} {
    $band addInst $inst
    incr claimed
  }
}
puts "ECO: $claimed new cells in the host band"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing
# The router keeps a net's old wires, so every changed net loses them and is
# routed again
foreach net [dict values $changed_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed_insts] cells new or resized, [dict size $changed_nets] nets to route again"
global_route -end_incremental
set route_options [list -droute_end_iter $drt_end_iteration -output_drc ${work}_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Rerouted nets can break the antenna rules again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file ${work}_antennas.rpt] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  check_placement
  detailed_route {*}$route_options
}

# Fill and database
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $output.odb
write_def $output.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] == "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $output.v
