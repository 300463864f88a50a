# Own request in answer
# Synthesis keeps link_state one-hot: link_state[0] is the request state,
# held inverted as a set flop, link_state[2] the answer state. The restart
# word reads the state at two places only: the select of lane 1's count
# (own count or the count answered) and the answer flag with its CRC-8 bits.
# On the own request's turn both see the request state instead, so the word
# is the own request. The own request is link_reset_busy, also held
# inverted, and the load term is the output register's load with no clear.
set prefix u_core.u_dll_tx
# Bus bits are escaped in the database's names
set request_cell {u_core.u_dll_tx.link_state\[0\]$_DFF_PN1_}
set answer_cell {u_core.u_dll_tx.link_state\[2\]_sg13g2_dfrbpq_1_Q}
set own_cell {u_core.link_reset_busy$_DFFE_PN1P_}
set request_n [pin_net $request_cell Q]
set answer [pin_net $answer_cell Q]
set own_n [pin_net $own_cell Q]
set load_term_cell $prefix.fct_take_sg13g2_nor2_1_Y_B_sg13g2_nand2_1_Y_B_sg13g2_nor2_1_Y
expect_master $load_term_cell sg13g2_nor2_1
set load_run_n [pin_net $load_term_cell A]

# The word's loads of each state, found through the buffers and hold
# buffers that repair put on the state nets, with the net that each reads
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend loads {*}[leaf_loads [[$cell findITerm X] getNet]]
    } elseif {$master ne "sg13g2_antennanp"} {
      lappend loads [list [$cell getName] [[$iterm getMTerm] getName] $net]
    }
  }
  return $loads
}

set select_loads {}
foreach load [leaf_loads $request_n] {
  if {[string match {u_core.far_restart_count\\\[*} [lindex $load 0]]} {
    lappend select_loads $load
  }
}
set flag_loads {}
foreach load [leaf_loads $answer] {
  if {[string match {u_core.u_dll_tx.fct_word\\\[24\\\]_*} [lindex $load 0]] ||
      [string match {u_core.u_dll_tx.tx_word_d\\\[16\\\]_*} [lindex $load 0]]} {
    lappend flag_loads $load
  }
}
if {[llength $select_loads] != 12 || [llength $flag_loads] != 2} {
  error "ECO: the restart word reads the request state at [llength $select_loads] pins and the answer state at [llength $flag_loads], not 12 and 2"
}

# Register
# A scan flop with link_state[2]'s reset and scan enable, on the chain after a
# neighbour in dll_tx that leads its chain through one hold buffer, clocked
# from the nearest leaf of the same tree with room under the fanout limit of 8
set turn_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $prefix.request_turn_sg13g2_dfrbpq_1_Q]
dict lappend new_cells $region $turn_cell
set turn [new_net $prefix.request_turn]
[$turn_cell findITerm Q] connect $turn
[$turn_cell findITerm RESET_B] connect [pin_net $answer_cell RESET_B]
[$turn_cell findITerm SCE] connect [pin_net $answer_cell SCE]
touch [pin_net $answer_cell RESET_B]
touch [pin_net $answer_cell SCE]

set answer_own [add_cell sg13g2_nor2b_1 $prefix.request_turn_answer_own [list A $own_n B_N $answer]]
set own_turn_n [add_cell sg13g2_nand2_1 $prefix.request_turn_own_turn [list A $answer_own B $turn]]
set turn_toggle [add_cell sg13g2_xnor2_1 $prefix.request_turn_toggle [list A $turn B $load_run_n]]
set turn_next [add_cell sg13g2_and2_1 $prefix.request_turn_next [list A $answer_own B $turn_toggle]]
[$turn_cell findITerm D] connect $turn_next

# The word's view of the state
# Each net that feeds word loads gets its own gate, so the buffers and hold
# buffers on the way stay in the path
proc gate_loads {loads own_turn_n stem} {
  set groups [dict create]
  foreach load $loads {
    dict lappend groups [[lindex $load 2] getName] $load
  }
  set index 0
  dict for {net_name group} $groups {
    set gated [add_cell sg13g2_and2_1 ${stem}_$index [list A [[ord::get_db_block] findNet $net_name] B $own_turn_n]]
    foreach load $group {
      move_pin [lindex $load 0] [lindex $load 1] $gated
    }
    incr index
  }
  return $index
}
set select_gates [gate_loads $select_loads $own_turn_n $prefix.request_turn_select]
set flag_gates [gate_loads $flag_loads $own_turn_n $prefix.request_turn_flag]
puts "ECO: the restart word's state gated at $select_gates nets for lane 1's select and $flag_gates for the answer flag"

# Scan chain
# The next flop on a cell's chain: the SCD pin reached from its output
# through buffers, hold buffers and lockup latches, searched breadth first
proc scan_successor {cell} {
  set nets [list [[$cell findITerm Q] getNet]]
  for {set step 0} {$step < 20 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$load getMaster] getName]
        if {$pin eq "SCD"} {
          return $load
        }
        if {[$iterm isInputSignal] && ([string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master])} {
          lappend next [[$load findITerm X] getNet]
        } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
          lappend next [[$load findITerm Q] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

set scan_lines [split [string trimright [read [open $::env(START_SCAN_REPORT)]] \n] \n]
set last_flops [dict create]
foreach line $scan_lines {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain flops lockups first last]} {
    dict set last_flops $last $chain
  }
}

proc scan_chain {cell} {
  global last_flops
  for {set step 0} {$step < 5000} {incr step} {
    if {[dict exists $last_flops [$cell getName]]} {
      return [dict get $last_flops [$cell getName]]
    }
    set next [scan_successor $cell]
    if {$next == "NULL"} {
      error "ECO: the scan chain ends at [$cell getName] before a last flop of the scan report"
    }
    set cell $next
  }
  error "ECO: no last flop of the scan report within 5000 flops"
}

# The neighbour: the nearest scan flop of dll_tx whose output reaches the
# next flop through one hold buffer alone, on a chain of the fewest flops
set chain_flops [dict create]
foreach line $scan_lines {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain flops]} {
    dict set chain_flops $chain $flops
  }
}
set fewest [tcl::mathfunc::min {*}[dict values $chain_flops]]
set answer_box [[inst $answer_cell] getBBox]
set candidates {}
foreach cell [$block getInsts] {
  if {![string match $prefix.* [$cell getName]] || [[$cell getMaster] getName] ne "sg13g2_sdfrbpq_1" || $cell eq $turn_cell} {
    continue
  }
  set hold_buffers {}
  foreach iterm [[[$cell findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set next_pins [[[[$iterm getInst] findITerm X] getNet] getITerms]
      if {[llength $next_pins] == 2 && "SCD" in [lmap pin $next_pins {[$pin getMTerm] getName}]} {
        lappend hold_buffers $iterm
      }
    }
  }
  if {[llength $hold_buffers] != 1} {
    continue
  }
  set box [$cell getBBox]
  lappend candidates [list [expr {abs([$box xMin] - [$answer_box xMin]) + abs([$box yMin] - [$answer_box yMin])}] $cell [lindex $hold_buffers 0]]
}
set neighbour NULL
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance cell hold_pin
  set chain [scan_chain $cell]
  if {[dict get $chain_flops $chain] == $fewest} {
    set neighbour $cell
    break
  }
}
if {$neighbour == "NULL"} {
  error "ECO: no scan flop of dll_tx leads a chain of $fewest flops through one hold buffer"
}
touch [[$neighbour findITerm Q] getNet]
$hold_pin connect $turn
[$turn_cell findITerm SCD] connect [[$neighbour findITerm Q] getNet]
puts "ECO: request_turn on scan chain $chain after [$neighbour getName], [expr {$distance / 1000.0}] um from link_state\[2\]"

set report [open [file join [file dirname $out] 3_place_scan.rpt] w]
foreach line $scan_lines {
  if {[regexp {^(\s*)(\d+)(\s+)(\d+)(\s+.*)$} $line -> lead number gap flops rest] && $number == $chain} {
    set line "$lead$number$gap[format %[string length $flops]d [expr {$flops + 1}]]$rest"
  }
  puts $report $line
}
close $report

# Clock
# The leaf nearest link_state[2] with room under the fanout limit
set clock_net [pin_net $answer_cell CLK]
regsub {leaf_[0-9]+_} [$clock_net getName] {leaf_*_} leaf_pattern
set best_leaf NULL
set best_distance 0
foreach net [$block getNets] {
  if {![string match $leaf_pattern [$net getName]] || [llength [$net getITerms]] > 8} {
    continue
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  set distance [expr {abs([$box xMin] - [$answer_box xMin]) + abs([$box yMin] - [$answer_box yMin])}]
  if {$best_leaf == "NULL" || $distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
  }
}
[$turn_cell findITerm CLK] connect $best_leaf
touch $best_leaf
puts "ECO: request_turn on [$best_leaf getName], [expr {[llength [$best_leaf getITerms]] - 1}] loads, driver [expr {$best_distance / 1000.0}] um away"
