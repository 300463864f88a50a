# Clock tree adjustments after the tree builder: port register branches,
# leaf balancing and the test-mode feeds of the domain clock muxes

proc repeater {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc trace_through_buffers {net direction} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$direction == "load" && [$pin isInputSignal] && [repeater $master]} {
      lappend pins {*}[trace_through_buffers [[$inst findITerm X] getNet] load]
    } elseif {$direction == "load" && [$pin isInputSignal]} {
      lappend pins $pin
    } elseif {$direction == "driver" && [$pin isOutputSignal] && [repeater $master]} {
      lappend pins {*}[trace_through_buffers [[$inst findITerm A] getNet] driver]
    } elseif {$direction == "driver" && [$pin isOutputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival {inst pin_name} {
  return [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A new cell between a net and one of its loads
proc insert_cell {pin master_name name} {
  set block [ord::get_db_block]
  # A later stage may add cells under the same prefix
  while {[$block findInst $name] != "NULL" || [$block findNet ${name}_clk] != "NULL"} {
    append name _eco
  }
  set net [$pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new_net
  $pin disconnect
  $pin connect $new_net
  set box [[$pin getInst] getBBox]
  place_near $cell [$box xMin] [$box yMin]
  return $cell
}

# Delay cells ahead of a pin, for about the delay given. A chain of delay
# cells ends on a buffer, so that the pin keeps a sharp edge.
proc add_delay {pin delay prefix} {
  global delay_cells
  lassign $delay_cells long long_delay short short_delay buffer buffer_delay
  set chain {}
  set left $delay
  while {$left >= $long_delay + $buffer_delay - 0.1} {
    lappend chain $long
    set left [expr {$left - $long_delay}]
  }
  while {$left >= $short_delay + $buffer_delay - 0.05} {
    lappend chain $short
    set left [expr {$left - $short_delay}]
  }
  if {[llength $chain] > 0} {
    set left [expr {$left - $buffer_delay}]
  }
  while {$left >= $buffer_delay * 0.7} {
    lappend chain $buffer
    set left [expr {$left - $buffer_delay}]
  }
  if {[llength $chain] > 0 && [lindex $chain end] != $buffer} {
    lappend chain $buffer
  }
  # Each new cell goes right ahead of the pin, so the chain is made backwards
  set count 0
  foreach master_name [lreverse $chain] {
    insert_cell $pin $master_name ${prefix}_$count
    incr count
  }
  return $count
}

# Port register branches
# The registers at the host pads take their clock from a short branch of
# their own: a buffer at the domain's clock mux drives one buffer for each
# group of registers along the pad row, placed among them. The tree builder
# spread these registers over several levels of the host band's tree, up to
# 1.6 ns apart, which broke the port skew limit and, at hin_data, hold at
# the pads.

proc port_registers {} {
  global host_input_pads host_output_pads
  set block [ord::get_db_block]
  set flops {}
  foreach pad_name $host_input_pads {
    foreach pin [trace_through_buffers [[[$block findInst $pad_name] findITerm p2c] getNet] load] {
      if {[[$pin getMTerm] getName] == "D" && [[$pin getInst] findITerm CLK] != "NULL"} {
        lappend flops [$pin getInst]
      }
    }
  }
  foreach pad_name $host_output_pads {
    set net [[[$block findInst $pad_name] findITerm c2p] getNet]
    set mux [$net getFirstOutput]
    if {$mux != "NULL" && [string match scan_out_mux_* [[$mux getInst] getName]]} {
      set net [[[$mux getInst] findITerm A0] getNet]
    }
    foreach pin [trace_through_buffers $net driver] {
      if {[[$pin getInst] findITerm CLK] != "NULL"} {
        lappend flops [$pin getInst]
      }
    }
  }
  # In name order: a handle's text holds its address, which differs from run
  # to run. Sorted as text, it changed the order in which the two port
  # branches were built in the clean rebuild of 461c3d9, and with it the
  # instance numbers and the detailed routes after the tree.
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# The clock mux behind a flop, back through the tree
proc domain_mux {flop} {
  global port_clock_muxes
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst getName] in $port_clock_muxes} {
      return $inst
    } else {
      return ""
    }
  }
}

# Tree buffers left without loads go, back up to the mux
proc remove_idle_buffers {net} {
  while {$net != "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc build_port_branches {} {
  global port_clock_root_buffer port_clock_leaf_buffer port_clock_group_size
  set block [ord::get_db_block]
  set db [ord::get_db]
  set branch_registers [dict create]
  foreach flop [port_registers] {
    set mux [domain_mux $flop]
    if {$mux != ""} {
      dict lappend branch_registers [$mux getName] $flop
    }
  }
  set leaves {}
  dict for {mux_name flops} $branch_registers {
    set mux [$block findInst $mux_name]
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]
    set root [odb::dbInst_create $block [$db findMaster $port_clock_root_buffer] ${prefix}_port_root]
    set root_net [odb::dbNet_create $block ${prefix}_port_clk]
    $root_net setSigType CLOCK
    [$root findITerm A] connect [[$mux findITerm X] getNet]
    [$root findITerm X] connect $root_net
    set mux_box [$mux getBBox]
    place_near $root [$mux_box xMax] [$mux_box yMin]

    # Groups of neighbours along the row, west to east
    set sorted [lsort -integer -index 0 [lmap flop $flops {list [[$flop getBBox] xMin] $flop}]]
    set group_count [expr {([llength $sorted] + $port_clock_group_size - 1) / $port_clock_group_size}]
    set start 0
    for {set group 0} {$group < $group_count} {incr group} {
      set size [expr {[llength $sorted] / $group_count + ($group < [llength $sorted] % $group_count)}]
      set members [lmap entry [lrange $sorted $start [expr {$start + $size - 1}]] {lindex $entry 1}]
      incr start $size
      set leaf [odb::dbInst_create $block [$db findMaster $port_clock_leaf_buffer] ${prefix}_port_leaf_$group]
      set leaf_net [odb::dbNet_create $block ${prefix}_port_clk_$group]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $root_net
      [$leaf findITerm X] connect $leaf_net
      set x 0
      set y 0
      foreach flop $members {
        set clock_pin [$flop findITerm CLK]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
        remove_idle_buffers $old_net
        set box [$flop getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + [$box yMax]}]
      }
      place_near $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      lappend leaves $leaf
    }
    puts "Port clock branch of $mux_name: [llength $flops] registers in $group_count groups"
  }
  return $leaves
}

# Clock mux outputs
# The mux2_2 at each host domain's root drove the wire to the tree builder's
# root buffer and both branches, 0.2 pF with 0.6 ns of slew at the slow
# corner. A buffer beside it takes those loads, which brings the whole domain
# about 0.2 ns in, in the test modes too, where the hin domain cannot reach
# clk_core's arrival.
proc buffer_mux_outputs {} {
  global port_clock_muxes port_clock_root_buffer
  set block [ord::get_db_block]
  foreach mux_name $port_clock_muxes {
    set mux [$block findInst $mux_name]
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]
    set mux_net [[$mux findITerm X] getNet]
    set loads [lmap pin [$mux_net getITerms] {expr {[$pin getInst] == $mux ? [continue] : $pin}}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_root_buffer] ${prefix}_output]
    set net [odb::dbNet_create $block ${prefix}_output_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $mux_net
    [$buffer findITerm X] connect $net
    foreach pin $loads {
      $pin disconnect
      $pin connect $net
    }
    set box [$mux getBBox]
    place_near $buffer [$box xMax] [$box yMin]
  }
}

# The host input registers feed the hin FIFO, whose registers sit at the
# end of a deeper tree. A port branch ahead of them by 2 ns needed a hold
# delay on every path into the FIFO, so the branch is delayed at its root to
# arrive with the rest of its domain. The delay then goes on the pad inputs,
# once for each port. The hout branch is aligned the same way, because its
# registers must stay within 0.5 ns of their domain's mean.
proc align_port_branches {} {
  global port_clock_align port_clock_align_margin
  set block [ord::get_db_block]
  foreach {mux_name clock_name} $port_clock_align {
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]
    set root [$block findInst ${prefix}_port_root]
    if {$root == "NULL"} {
      continue
    }
    # The tree builder and repair may have buffered the branch below its root
    set sum 0.0
    set count 0
    foreach pin [trace_through_buffers [[$root findITerm X] getNet] load] {
      if {[[$pin getMTerm] getName] == "CLK" && [[$pin getInst] findITerm SCE] != "NULL"} {
        set sum [expr {$sum + [arrival [$pin getInst] CLK]}]
        incr count
      }
    }
    if {$count == 0} {
      error "port branch of $mux_name reaches no register"
    }
    set branch_mean [expr {$sum / $count}]
    set delay [expr {[register_mean $clock_name] - $branch_mean - $port_clock_align_margin}]
    set cells 0
    if {$delay > 0.1} {
      set cells [add_delay [$root findITerm A] $delay ${prefix}_port_delay]
    }
    puts [format "Port branch of %s: %.2f ns, domain mean %.2f ns, %d delay cells" $mux_name $branch_mean [register_mean $clock_name] $cells]
  }
}

# Remote branches
# Each host domain has its reset synchronizer in reset_ctrl, above the south
# SRAM row, while the rest of the domain sits in the host band. On the mux's
# net those two flops stretched the tree builder's tree over the SRAM row, and
# every register of the domain came out late, in the test modes up to 1.3 ns
# after clk_core's. They move to a buffer of their own at the mux before the
# tree builder runs, so that the domain's tree spans the band alone, and the
# buffer is joined to the mux output again afterwards. The branch is left
# ahead of its domain and not delayed. Only the domain's reset, whose removal
# the repair covers, and the acknowledgement to clk_core leave these flops,
# and in the test modes the branch then arrives near clk_core's mean where
# the rest of the domain cannot.

proc build_remote_branches {} {
  global port_clock_muxes port_clock_root_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [host_band_box] x0 y0 x1 y1
  foreach mux_name $port_clock_muxes {
    set mux [$block findInst $mux_name]
    set mux_net [[$mux findITerm X] getNet]
    set remote {}
    foreach pin [$mux_net getITerms] {
      set inst [$pin getInst]
      if {$inst == $mux || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {([$box yMin] + [$box yMax]) / 2 > $y1} {
        lappend remote $pin
      }
    }
    if {[llength $remote] == 0} {
      continue
    }
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]
    set root [odb::dbInst_create $block [$db findMaster $port_clock_root_buffer] ${prefix}_remote_root]
    set root_net [odb::dbNet_create $block ${prefix}_remote_clk]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $mux_net
    [$root findITerm X] connect $root_net
    set mux_box [$mux getBBox]
    place_near $root [$mux_box xMax] [$mux_box yMin]
    foreach pin $remote {
      $pin disconnect
      $pin connect $root_net
    }
    puts "Remote branch of $mux_name: [llength $remote] registers above the host band"
  }
}

proc join_remote_branches {} {
  global port_clock_muxes
  set block [ord::get_db_block]
  foreach mux_name $port_clock_muxes {
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]
    set root [$block findInst ${prefix}_remote_root]
    if {$root == "NULL"} {
      continue
    }
    set mux_net [[[$block findInst $mux_name] findITerm X] getNet]
    set input [$root findITerm A]
    set old_net [$input getNet]
    if {$old_net != $mux_net} {
      $input disconnect
      $input connect $mux_net
      remove_idle_buffers $old_net
    }
  }
}

# Leaf balancing
# The tree builder balances each gated net on its own and the gates only as
# sinks of the net above, so the registers of clk_core arrived over 1.3 ns.
# Every leaf whose registers arrive well ahead of most of the domain's gets
# delay cells at its input, so the early tail closes up on the rest.

proc register_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    if {[$inst findITerm SCE] != "NULL" && $pin_name == "CLK"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc balance_leaves {clock_name skip} {
  global balance_percentile balance_tolerance
  set block [ord::get_db_block]
  set leaves {}
  set arrivals {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [$driver getInst] in $skip} {
      continue
    }
    set pins [register_pins $net]
    if {[llength $pins] == 0 || [llength $pins] < [llength [$net getITerms]] - 1} {
      continue
    }
    set clocks [get_property [get_pins [[[lindex $pins 0] getInst] getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] != $clock_name} {
      continue
    }
    set sum 0.0
    foreach pin $pins {
      set value [arrival [$pin getInst] CLK]
      lappend arrivals $value
      set sum [expr {$sum + $value}]
    }
    lappend leaves [list $driver [expr {$sum / [llength $pins]}]]
  }
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {int([llength $sorted] * $balance_percentile)}]]
  set delayed 0
  set cells 0
  foreach leaf $leaves {
    lassign $leaf driver mean
    if {$mean >= $target - $balance_tolerance} {
      continue
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm A] != "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    incr cells [add_delay $input [expr {$target - $mean}] clock_balance_[$inst getId]]
    incr delayed
  }
  puts [format "Leaf balancing of %s: %d registers from %.2f to %.2f ns, target %.2f ns, %d leaves delayed by %d cells" \
    $clock_name [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $delayed $cells]
}

# Test-mode feeds
# In the test modes each domain's mux passes clk_core. Its test input sits
# on a clk_core leaf, so the domain's own tree came on top of the whole
# clk_core latency and its registers were clocked up to 4 ns after clk_core's.
# The test input is fed instead from the point of the clk_core tree that
# brings the domain's registers in with clk_core's, with delay cells for the
# rest.

proc tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# Mean arrival at the scan flops of a clock, those on its falling edge aside
proc register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */SCE] {
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] == $clock_name} {
      set value [get_property $clock_pin arrival_max_rise]
      if {$value < [get_property $clocks period] / 2} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# A chain of buffers from a tree net to a pin, one every feed_spacing
proc add_feed {source_net pin prefix} {
  global test_feed_buffer feed_spacing
  set block [ord::get_db_block]
  set source [[[$source_net getFirstOutput] getInst] getBBox]
  set target [[$pin getInst] getBBox]
  set x0 [$source xMin]
  set y0 [$source yMin]
  set x1 [$target xMin]
  set y1 [$target yMin]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $feed_spacing]))))}]
  set old_net [$pin getNet]
  $pin disconnect
  set net $source_net
  # The first buffer sits at the tap, so the tree net sees a short stub
  for {set i 0} {$i < $count} {incr i} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $test_feed_buffer] ${prefix}_$i]
    set feed_net [odb::dbNet_create $block ${prefix}_${i}_clk]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $feed_net
    place_near $feed [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net $feed_net
  }
  $pin connect $net
  remove_idle_buffers $old_net
  return $count
}

proc feed_test_inputs {} {
  global test_clock_muxes feed_tolerance feed_delay_per_mm core_clock_pad
  set block [ord::get_db_block]
  set core_mean [register_mean clk_core]
  set core_nets [tree_nets [[[$block findInst $core_clock_pad] findITerm p2c] getNet]]
  foreach {mux_name clock_name} $test_clock_muxes {
    set mux [$block findInst $mux_name]
    set prefix [string map {u_core. "" .u_cell ""} $mux_name]_test
    set through [expr {[arrival $mux X] - [arrival $mux A0]}]
    set target [expr {$core_mean - $through - ([register_mean $clock_name] - [arrival $mux X])}]
    set test_pin [$mux findITerm A1]
    set now [arrival $mux A1]
    set feeds 0
    if {$now > $target + $feed_tolerance} {
      # The tree net that brings the test input nearest its target, with a
      # buffered feed from there, and never later than it is now
      set mux_box [$mux getBBox]
      set best ""
      set best_error [expr {$now - $target}]
      foreach net $core_nets {
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || [llength [$net getITerms]] > 7} {
          continue
        }
        set box [[$driver getInst] getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])}]]
        set estimate [expr {[arrival [$driver getInst] [[$driver getMTerm] getName]] + $feed_delay_per_mm * $distance / 1000.0}]
        if {abs($estimate - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($estimate - $target)}]
        }
      }
      if {$best != ""} {
        set feeds [add_feed $best $test_pin $prefix]
        estimate_parasitics -placement
        set now [arrival $mux A1]
      }
    }
    set cells 0
    if {$now < $target - $feed_tolerance} {
      set cells [add_delay $test_pin [expr {$target - $now}] ${prefix}_delay]
      estimate_parasitics -placement
      set now [arrival $mux A1]
    }
    puts [format "Test feed of %s: %s at %.2f ns, target %.2f ns, %d feed buffers, %d delay cells" \
      $mux_name $clock_name $now $target $feeds $cells]
  }
}

# Clock pin slew
# The specification holds clock pins to 150 ps at the typical corner, which
# the tree builder's leaves missed by up to 230 ps where a leaf ran long or
# drove a clock gate far away. The driver of each such pin is sized up, and a
# pin that a gate, a mux or the largest buffer already drives gets a buffer of
# its own beside it. The limit is applied to the slow corner's slew, which is
# some 20% above the typical one.
proc clock_sink_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */GATE_N */A_CLK */B_CLK */clk_in}] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc repair_clock_slew {} {
  global clock_slew_limit clock_buffer_sizes
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized 0
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin [clock_sink_pins] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $clock_slew_limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == ""} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver != "NULL"} {
        dict lappend drivers [$driver getInst] $iterm
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {inst pins} $drivers {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $clock_buffer_sizes $master]
      if {$index >= 0 && $index < [llength $clock_buffer_sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $clock_buffer_sizes [expr {$index + 1}]]]
        incr sized
      } else {
        foreach iterm $pins {
          insert_cell $iterm [lindex $clock_buffer_sizes end-1] clock_slew_[$inst getId]_$inserted
          incr inserted
        }
      }
    }
  }
  puts "Clock pin slew: $sized drivers sized up, $inserted buffers beside their pins, limit $clock_slew_limit ns"
}
