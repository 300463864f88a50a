# Scan chains, stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# The tree that clocks a net: back through clock gates, buffers and inverters
# to the pad, mux or macro pin that starts it. A net behind an odd number of
# inverters is the falling edge of that tree, and counts as a tree of its own.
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
    } elseif {[string match sg13g2_buf_* $master]} {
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

proc tree_name {root} {
  return [lindex $root 0]
}

proc falling {root} {
  return [expr {[llength $root] > 1}]
}

proc flop_root {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# The register whose D input a flop's Q drives, as a synchronizer's first
# stage drives its next stage
proc next_stage {flop} {
  foreach pin [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$pin getMTerm] getName] == "D" && [[$pin getInst] findITerm SCD] != "NULL"} {
      return [$pin getInst]
    }
  }
  return ""
}

proc output_net {inst pin_name net_name} {
  set pin [$inst findITerm $pin_name]
  if {[$pin getNet] == "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  return [$pin getNet]
}

set core_root [clock_root [[[$block findInst $core_clock_pad] findITerm p2c] getNet]]

# Chain heads
# Each chain starts at the register that captures its scan-in pad, so the
# scan-in path stays a short hin_clk path in the functional mode too.
set heads {}
foreach pad $scan_in_pads {
  set head ""
  foreach pin [[[[$block findInst $pad] findITerm p2c] getNet] getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] == "D" && [[$inst getMaster] getName] in $scan_masters} {
      set head $inst
      break
    }
  }
  lappend heads $head
}

# Chain tails
# Each chain ends on the register that drives its scan-out pad, so the last
# flop of a chain is a port register on the hout_refclk tree in both modes.
set tails {}
foreach mux_pad $scan_out_pads {
  set mux [$block findInst scan_out_mux_[string range $mux_pad 6 end]]
  set driver [[[$mux findITerm A0] getNet] getFirstOutput]
  set tail ""
  if {$driver != "NULL" && [[[$driver getInst] getMaster] getName] in $scan_masters} {
    set tail [$driver getInst]
  }
  lappend tails $tail
}

# Serpentine over the die, cut into equal stripes below
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || $inst in $heads || $inst in $tails} {
    continue
  }
  set box [$inst getBBox]
  set band [expr {int(([$box yMin] - [ord::microns_to_dbu $core_lly]) / [ord::microns_to_dbu $scan_band_height])}]
  set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
  lappend entries [list $band $x $inst]
}
set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {lindex $entry 2}]
set flop_count [llength $order]

# Synchronizer pairs
# A synchronizer's first stage may feed its own next stage and nothing else,
# so the next stage follows it on the chain wherever it was placed, and the
# two are handed to a stripe together.
set next_stages [dict create]
foreach flop $order {
  if {[string match $synchronizer_first_stage [$flop getName]]} {
    set next [next_stage $flop]
    if {$next != "" && $next in $order} {
      dict set next_stages $flop $next
    }
  }
}
set followers [dict values $next_stages]
set units {}
foreach flop $order {
  if {$flop in $followers} {
    continue
  }
  if {[dict exists $next_stages $flop]} {
    lappend units [list $flop [dict get $next_stages $flop]]
  } else {
    lappend units [list $flop]
  }
}

# Chains
set tie_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_latch]
set report {}
set unbounded 0
set split_pairs 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set stripe {}
  while {[llength $stripe] < $length && [llength $units] > 0} {
    set index 0
    # A pair that would overrun the stripe waits for the next one, and the
    # nearest single flop takes its place
    if {[llength $stripe] + [llength [lindex $units 0]] > $length} {
      set index [lsearch -exact [lmap unit $units {llength $unit}] 1]
      if {$index < 0} {
        set index 0
      }
    }
    lappend stripe {*}[lindex $units $index]
    set units [lreplace $units $index $index]
  }

  # Group the stripe by tree: the head's tree first, then the others, each
  # after its own piece of clk_core. The functional constraints bound only the
  # crossings between clk_core and each other clock, so any other change of
  # tree would be timed as a synchronous path.
  set head [lindex $heads $chain]
  set head_root [expr {$head == "" ? $core_root : [flop_root $head]}]
  set groups [dict create $head_root {} $core_root {}]
  foreach flop $stripe {
    dict lappend groups [flop_root $flop] $flop
  }
  set others [lmap root [dict keys $groups] {
    expr {$root in [list $head_root $core_root] ? [continue] : $root}
  }]
  set core_flops [dict get $groups $core_root]
  set piece [expr {([llength $core_flops] + [llength $others]) / ([llength $others] + 1)}]
  set members {}
  if {$head != ""} {
    lappend members $head
  }
  if {$head_root != $core_root} {
    lappend members {*}[dict get $groups $head_root]
  }
  foreach root $others {
    lappend members {*}[lrange $core_flops 0 [expr {$piece - 1}]]
    set core_flops [lrange $core_flops $piece end]
    lappend members {*}[dict get $groups $root]
  }
  lappend members {*}$core_flops

  set tail [lindex $tails $chain]
  if {$tail != ""} {
    lappend members $tail
  }

  # Grouping by tree can cut a clk_core pair, so each next stage moves back
  # behind its first stage
  dict for {first next} $next_stages {
    set index [lsearch -exact $members $next]
    if {[lsearch -exact $members $first] < 0 || $index < 0} {
      continue
    }
    set members [lreplace $members $index $index]
    set members [linsert $members [expr {[lsearch -exact $members $first] + 1}] $next]
  }

  # A chain must not end on a synchronizer's first stage, so the last
  # other flop of the same tree moves to the end.
  set last [lindex $members end]
  if {[string match $synchronizer_first_stage [$last getName]]} {
    for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
      set member [lindex $members $i]
      if {[flop_root $member] == [flop_root $last] &&
          ![string match $synchronizer_first_stage [$member getName]]} {
        set members [concat [lreplace $members $i $i] [list $member]]
        break
      }
    }
  }

  # Stitch
  set previous_net [[[$block findInst [lindex $scan_in_pads $chain]] findITerm p2c] getNet]
  set previous_flop ""
  set previous_root ""
  set lockups 0
  # A lockup latch goes at every change of tree, and between a rising-edge
  # flop and a falling-edge one of the same tree, which would otherwise take
  # the bit in the same cycle. From a falling edge to a rising one the half
  # cycle between them covers any skew, and a latch there would add a cycle.
  foreach flop $members {
    set root [flop_root $flop]
    set tree [tree_name $root]
    set previous_tree [tree_name $previous_root]
    if {$previous_flop != "" && $tree != $previous_tree && $tree != [tree_name $core_root] &&
        $previous_tree != [tree_name $core_root]} {
      incr unbounded
    }
    if {$previous_flop != "" && $root != $previous_root && !([falling $previous_root] && ![falling $root])} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set anchor [$previous_flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$anchor xMin] [$anchor yMin]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1] ${name}_reset_n]
      set previous_net [output_net $latch Q ${name}_q]
      incr lockups
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [output_net $flop Q scan_${chain}_[$flop getName]]
    set previous_flop $flop
    set previous_root $root
  }
  dict for {first next} $next_stages {
    set index [lsearch -exact $members $first]
    if {$index >= 0 && [lindex $members [expr {$index + 1}]] != $next} {
      incr split_pairs
    }
  }
  set mux_name scan_out_mux_[string range [lindex $scan_out_pads $chain] 6 end]
  [[$block findInst $mux_name] findITerm A1] connect $previous_net
  lappend report [format "%5d %6d %7d %s %s" $chain [llength $members] $lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

set channel [open $result_dir/3_place_scan.rpt w]
puts $channel "chain  flops lockups first last"
puts $channel [join $report \n]
puts $channel "tree changes outside clk_core: $unbounded"
puts $channel "synchronizer pairs: [dict size $next_stages], split: $split_pairs"
close $channel
puts "Scan chains: $scan_chain_count, tree changes outside clk_core: $unbounded, synchronizer pairs [dict size $next_stages], split $split_pairs"
if {$split_pairs > 0} {
  lappend failures "$split_pairs synchronizer first stages are not followed on their chain by their next stage"
}
