# Floorplan and scan targets, checked on a placed or a final database
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] wire_shapes.tcl]

# CHECK_DB names another database than the flow's own, such as the final one
set database $result_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set misses 0
set open_misses 0

# A miss listed in signoff/pending as "floorplan/ITEM" is reported as open and
# does not fail the check; a listed item that passes fails, so stale rows go.
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
set pending_items {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan/(.+?)\s\s} $line -> item]} {
      lappend pending_items $item
    }
  }
  close $handle
}

proc result {item passed detail} {
  global misses open_misses pending_items
  set listed [expr {[lsearch -exact $pending_items [string map {" " _} $item]] >= 0}]
  if {$passed && $listed} {
    puts [format "%-4s %-28s %s" "MISS" $item "$detail (passes, but is listed in signoff/pending: remove the row)"]
    incr misses
  } elseif {$passed} {
    puts [format "%-4s %-28s %s" "ok" $item $detail]
  } elseif {$listed} {
    puts [format "%-4s %-28s %s" "OPEN" $item $detail]
    incr open_misses
  } else {
    puts [format "%-4s %-28s %s" "MISS" $item $detail]
    incr misses
  }
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc find_instance {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

set core [$block getCoreArea]
set phy [find_instance $phy_instance]
set phy_box [$phy getBBox]

# Utilization: standard cells without fill or decap, plus the SRAMs and the
# PHY, over the core area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] &&
            ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $target_utilization}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target at most %.0f%%)" \
    [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
    [expr {$core_area / 1e6}] [expr {100 * $target_utilization}]]

# PHY keep-out: no cell within the margin, and no wire over the PHY except
# on its own pins
set margin [ord::microns_to_dbu $phy_keepout]
set near {}
foreach inst [$block getInsts] {
  if {$inst == $phy || ![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$phy_box xMin] - $margin && [$box xMin] < [$phy_box xMax] + $margin &&
      [$box yMax] > [$phy_box yMin] - $margin && [$box yMin] < [$phy_box yMax] + $margin} {
    lappend near [$inst getName]
  }
}
result "keep-out cells" [expr {[llength $near] == 0}] \
  "[llength $near] cells within $phy_keepout um of $phy_instance [lrange $near 0 4]"

set pin_boxes {}
foreach pin [$phy getITerms] {
  foreach shape [$pin getGeometries] {
    lassign $shape layer rect
    lappend pin_boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# The part of a shape inside the PHY must lie on one of its pins of the same layer
proc off_pin_inside_phy {layer_name x0 y0 x1 y1} {
  global phy_box pin_boxes
  if {$x1 <= [$phy_box xMin] || $x0 >= [$phy_box xMax] || $y1 <= [$phy_box yMin] || $y0 >= [$phy_box yMax]} {
    return 0
  }
  set x0 [expr {max($x0, [$phy_box xMin])}]
  set y0 [expr {max($y0, [$phy_box yMin])}]
  set x1 [expr {min($x1, [$phy_box xMax])}]
  set y1 [expr {min($y1, [$phy_box yMax])}]
  foreach pin $pin_boxes {
    lassign $pin layer px0 py0 px1 py1
    if {$layer == $layer_name && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 0
    }
  }
  return 1
}

set crossing 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set layer_name via
      } else {
        set layer_name [[$box getTechLayer] getName]
      }
      if {[off_pin_inside_phy $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr crossing
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    foreach shape [signal_shapes [$net getWire]] {
      if {[off_pin_inside_phy {*}$shape]} {
        incr crossing
        break
      }
    }
  }
}
result "keep-out wires" [expr {$crossing == 0}] "$crossing wires or straps over $phy_instance beyond its pins"

# Macro rows, orientations, grid and channels
proc check_row {label names orientation} {
  global track_pitch_x track_pitch_y sram_channel core
  set previous ""
  foreach name $names {
    set inst [find_instance $name]
    set box [$inst getBBox]
    set location "[um [$box xMin]] [um [$box yMin]]"
    result "$label orientation" [expr {[$inst getOrient] == $orientation}] "$name [$inst getOrient], wanted $orientation"
    set on_grid [expr {[$box xMin] % [ord::microns_to_dbu $track_pitch_x] == 0 &&
                       [$box yMin] % [ord::microns_to_dbu $track_pitch_y] == 0}]
    result "$label grid" $on_grid "$name at $location"
    if {$previous != ""} {
      set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      result "$label channel" [expr {$channel >= [ord::microns_to_dbu $sram_channel]}] \
        "[um $channel] um west of $name, at least $sram_channel"
    }
    set previous $inst
  }
  set west [[[find_instance [lindex $names 0]] getBBox] xMin]
  result "$label west edge" [expr {$west == [$core xMin]}] "first macro at [um $west], core at [um [$core xMin]]"
}
check_row "north row" $sram_north_row R0
check_row "south row" $sram_south_row MX
result "PHY orientation" [expr {[$phy getOrient] == "R0"}] "$phy_instance [$phy getOrient]"

set north_top [[[find_instance [lindex $sram_north_row 0]] getBBox] yMax]
result "north row flush" [expr {[$core yMax] - $north_top < [ord::microns_to_dbu $row_height]}] \
  "top [um $north_top], core top [um [$core yMax]]"
set south_bottom [[[find_instance [lindex $sram_south_row 0]] getBBox] yMin]
result "host band" [expr {$south_bottom - [$core yMin] >= [ord::microns_to_dbu $host_band]}] \
  "[um [expr {$south_bottom - [$core yMin]}]] um under the south row, at least $host_band"
result "PHY corner" [expr {[$core xMax] - [$phy_box xMax] < [ord::microns_to_dbu $site_width] &&
                           [$core yMax] - [$phy_box yMax] < [ord::microns_to_dbu $track_pitch_y]}] \
  "upper right at [um [$phy_box xMax]] [um [$phy_box yMax]], core [um [$core xMax]] [um [$core yMax]]"

# Pin sides: every signal pin of a macro that reaches the core faces the
# central band, which lies between the two SRAM rows
set band_low [[[find_instance [lindex $sram_south_row 0]] getBBox] yMax]
set band_high [[[find_instance [lindex $sram_north_row 0]] getBBox] yMin]
foreach name [concat $sram_north_row $sram_south_row] {
  set inst [find_instance $name]
  set box [$inst getBBox]
  set wrong 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] != "SIGNAL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set facing [expr {[$box yMin] >= $band_high ? [$pin_box yMin] == [$box yMin] : [$pin_box yMax] == [$box yMax]}]
    if {!$facing} {
      incr wrong
    }
  }
  result "SRAM pin side" [expr {$wrong == 0}] "$name, $wrong signal pins off the edge facing the central band"
}
set wrong 0
foreach pin [$phy getITerms] {
  if {[$pin getSigType] != "SIGNAL" || [$pin getNet] == "NULL"} {
    continue
  }
  set pad_side 0
  foreach other [[$pin getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]} {
      set pad_side 1
    }
  }
  set pin_box [$pin getBBox]
  set inner [expr {[$pin_box yMin] == [$phy_box yMin] || [$pin_box xMin] == [$phy_box xMin]}]
  if {$pad_side == $inner} {
    incr wrong
  }
}
result "PHY pin sides" [expr {$wrong == 0}] "$wrong pins off their side (core pins south and west, pad pins north and east)"

# Pad order along each edge
proc pad_order {side} {
  set core [[ord::get_db_block] getCoreArea]
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      south {set keep [expr {[$box yMax] <= [$core yMin]}]; set key [$box xMin]}
      north {set keep [expr {[$box yMin] >= [$core yMax]}]; set key [$box xMin]}
      west {set keep [expr {[$box xMax] <= [$core xMin]}]; set key [$box yMin]}
      east {set keep [expr {[$box xMin] >= [$core xMax]}]; set key [$box yMin]}
    }
    if {$keep} {
      lappend pads [list $key [$inst getName]]
    }
  }
  return [lmap pad [lsort -integer -index 0 $pads] {lindex $pad 1}]
}
foreach side {south west north east} {
  set wanted [list {*}[set pads_$side]]
  set found [pad_order $side]
  set first_difference [lsearch -exact -not [lmap a $wanted b $found {expr {$a == $b}}] 1]
  result "pad order $side" [expr {$wanted eq $found}] \
    "[llength $found] pads[expr {$wanted eq $found ? "" : ", first difference at position $first_difference: [lindex $found $first_difference]"}]"
}

# Core supply pads: a stub of the pad's own net from the core ring into the pad
proc joins_ring {net_name box} {
  set rings {}
  set stubs {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      switch [$shape getWireShapeType] {
        RING {lappend rings $shape}
        STRIPE {lappend stubs $shape}
      }
    }
  }
  foreach stub $stubs {
    if {[$stub xMax] <= [$box xMin] || [$stub xMin] >= [$box xMax] ||
        [$stub yMax] <= [$box yMin] || [$stub yMin] >= [$box yMax]} {
      continue
    }
    foreach ring $rings {
      if {[$stub xMax] > [$ring xMin] && [$stub xMin] < [$ring xMax] &&
          [$stub yMax] > [$ring yMin] && [$stub yMin] < [$ring yMax]} {
        return 1
      }
    }
  }
  return 0
}
set supply_pads 0
set unjoined {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {set net_name VDD}
    sg13g2_IOPadVss {set net_name VSS}
    default {continue}
  }
  incr supply_pads
  if {![joins_ring $net_name [$inst getBBox]]} {
    lappend unjoined [$inst getName]
  }
}
result "supply pad stubs" [expr {$supply_pads == 8 && [llength $unjoined] == 0}] \
  "[expr {$supply_pads - [llength $unjoined]}] of $supply_pads core supply pads with a stub of their own net from the ring[expr {[llength $unjoined] ? ", none at [join $unjoined {, }]" : ""}]"

# Scan chains: traced from each scan-in pad through the scan inputs, across
# the buffers and hold delay cells that repair may have put on a flop's output.
# Repair also uses the scan-out mux's cell in logic, so the muxes are known by
# their names.
proc scan_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {([string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]) &&
        [[$pin getMTerm] getName] == "A"} {
      lappend sinks {*}[scan_sinks [[[$pin getInst] findITerm X] getNet]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The tree that clocks a flop: back through clock gates, buffers and inverters.
# Behind an odd number of inverters the flop takes the falling edge.
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return [expr {$inverted ? "[$net getName] falling" : [$net getName]}]
}

# Repair may resize a scan flop to another drive of the same kind
set scan_masters [dict values $scan_flop_map]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_sdfrbp* [$master getName]] && [$master getName] ni $scan_masters} {
      lappend scan_masters [$master getName]
    }
  }
}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr total
  }
}
set lengths {}
set counted 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[[find_instance [lindex $scan_in_pads $chain]] findITerm p2c] getNet]
  set length 0
  set last ""
  set ended ""
  set root ""
  set latched 0
  set unlatched 0
  while {$ended == ""} {
    set next ""
    foreach pin [scan_sinks $net] {
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {($pin_name == "SCD" && [[$inst getMaster] getName] in $scan_masters) ||
          ($pin_name == "D" && [[$inst getMaster] getName] == $lockup_latch && [string match scan_lockup_* [$inst getName]])} {
        set next $inst
      } elseif {$pin_name == "A1" && [[$inst getMaster] getName] == $scan_out_mux &&
                [string match scan_out_mux_* [$inst getName]]} {
        set ended [[[$inst findITerm X] getNet] getName]
      }
    }
    if {$next == "" || $length > $total} {
      break
    }
    if {[[$next getMaster] getName] in $scan_masters} {
      set next_root [clock_root [[$next findITerm CLK] getNet]]
      # From a falling edge to a rising one no latch is needed
      if {$root != "" && $next_root != $root && !$latched &&
          !([llength $root] > 1 && [llength $next_root] == 1)} {
        incr unlatched
      }
      set root $next_root
      set latched 0
      incr length
      set last [$next getName]
    } else {
      set latched 1
    }
    set net [[$next findITerm Q] getNet]
  }
  set out_net [[[find_instance [lindex $scan_out_pads $chain]] findITerm c2p] getNet]
  set right_port [expr {$ended != "" && $ended == [$out_net getName]}]
  set first_stage [string match $synchronizer_first_stage $last]
  result "scan chain $chain" [expr {$right_port && !$first_stage && $unlatched == 0}] \
    "$length flops from [lindex $scan_in_pads $chain] to [lindex $scan_out_pads $chain][expr {$right_port ? "" : ", does not reach it"}][expr {$first_stage ? ", ends on a synchronizer's first stage" : ""}][expr {$unlatched ? ", $unlatched tree changes without a lockup latch" : ""}]"
  lappend lengths $length
  incr counted $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result "scan balance" [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops"
result "scan coverage" [expr {$counted == $total}] "$counted of $total scan flops on the chains"

# Signal routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {[lsearch -exact $allowed $min_signal_layer] >= 0 && [lsearch -exact $allowed $max_signal_layer] >= 0}]
result "signal layer settings" $layers_ok "$min_signal_layer to $max_signal_layer"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  # Decoder codes: 0 to 3 start a path on a layer, 7 is a via, 12 ends
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    set layer ""
    if {$opcode <= 3} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == 7} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
    if {$layer != "" && $layer ni $allowed} {
      incr high
      break
    }
  }
}
result "signal layers in use" [expr {$high == 0}] "$high signal nets with wires above $max_signal_layer"

puts "[expr {$misses == 0 ? "Floorplan check passed" : "Floorplan check failed: $misses misses"}], $open_misses open, on $database"
if {$misses > 0} {
  exit 1
}
