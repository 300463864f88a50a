# Own request in answer
# Synthesis keeps link_state one-hot: link_state[0] is the request state,
# held inverted as a set flop, [1] the run state and [2] the answer state. The restart
# word reads the state at two places only: the select of lane 1's count
# (own count or the count answered) and the answer flag with its CRC-8 bits.
# On the own request's turn both see the request state instead, so the word
# is the own request. The own request is link_reset_busy, also held
# inverted, and its inverter's output gives it the right way up. The flop's
# next state is a copy of the cone that synthesis of the patched RTL gives it,
# on the same nets: equiv compares next states for every value of the state
# flops, and that cone decodes the answer state from link_state[0] and [1].
set prefix u_core.u_dll_tx
# Bus bits are escaped in the database's names
set request_cell {u_core.u_dll_tx.link_state\[0\]$_DFF_PN1_}
set answer_cell {u_core.u_dll_tx.link_state\[2\]_sg13g2_dfrbpq_1_Q}
set own_cell {u_core.link_reset_busy$_DFFE_PN1P_}
set request_n [pin_net $request_cell Q]
set answer [pin_net $answer_cell Q]
set own_n [pin_net $own_cell Q]
set run [pin_net {u_core.u_dll_tx.link_state\[1\]_sg13g2_dfrbpq_1_Q} Q]
set own {}
foreach {name pin} [input_loads $own_n] {
  if {[[[inst $name] getMaster] getName] eq "sg13g2_inv_1"} {
    set own [pin_net $name Y]
  }
}
if {$own eq {}} {
  error "ECO: link_reset_busy drives no inverter"
}
# The load term: the output register's load with no clear, as two nets
set load_term_cell $prefix.fct_take_sg13g2_nor2_1_Y_B_sg13g2_nand2_1_Y_B_sg13g2_nor2_1_Y
expect_master $load_term_cell sg13g2_nor2_1
set load_nand [[[pin_net $load_term_cell A] getFirstOutput] getInst]
if {[[$load_nand getMaster] getName] ne "sg13g2_nand2_1"} {
  error "ECO: the load term is not a nand2"
}
set no_clear [[$load_nand findITerm A] getNet]
set load_ready [[$load_nand findITerm B] getNet]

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
# A scan flop on the chain after a neighbour in dll_tx that leads its chain
# through one hold buffer. Its clock, reset and scan enable come from the
# nearest nets of those trees in dll_tx with room under the fanout limit of 8.
set turn_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $prefix.request_turn_sg13g2_dfrbpq_1_Q]
dict lappend new_cells $region $turn_cell
set turn [new_net $prefix.request_turn]
[$turn_cell findITerm Q] connect $turn
set answer_box [[inst $answer_cell] getBBox]

proc nearest_with_room {pin} {
  global prefix answer_box
  set best NULL
  set best_distance 0
  foreach cell [[ord::get_db_block] getInsts] {
    if {![string match $prefix.* [$cell getName]] || [[$cell getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    set net [[$cell findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set box [$cell getBBox]
    set distance [expr {abs([$box xMin] - [$answer_box xMin]) + abs([$box yMin] - [$answer_box yMin])}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "ECO: no $pin net of dll_tx has room for one more load"
  }
  return $best
}

foreach pin {RESET_B SCE} {
  set net [nearest_with_room $pin]
  [$turn_cell findITerm $pin] connect $net
  touch $net
  puts "ECO: request_turn's $pin on [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
}

set answer_own [add_cell sg13g2_and2_1 $prefix.request_turn_answer_own [list A $own B $answer]]
set own_turn_n [add_cell sg13g2_nand2_1 $prefix.request_turn_own_turn [list A $answer_own B $turn]]

# Next state: own request and the answer state as link_state[0] and [1] show
# it, and the turn toggles on each load of the output register
set answer_decoded [add_cell sg13g2_nor2b_1 $prefix.request_turn_answer [list A $run B_N $request_n]]
set turn_open [add_cell sg13g2_and2_1 $prefix.request_turn_open [list A $own B $answer_decoded]]
# The load term's second net lies on the output register's slowest path
# (0.11 ns of setup slack in release 1.2), so its tap stands beside the driver.
# Placed by the centre of its nets, it put 57 fF on that net and the path
# missed by 0.25 ns.
set word_load [add_cell sg13g2_and2_1 $prefix.request_turn_load [list A $no_clear B $load_ready]]
dict set placed_beside $prefix.request_turn_load [[$load_ready getFirstOutput] getInst]

# The no-clear net, routed again to reach that tap, broke the cumulative
# antenna ratio at its input (317 against 200), so a diode stands beside it
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $prefix.request_turn_load_diode]
dict lappend new_cells $region $diode
[$diode findITerm A] connect $no_clear
dict set placed_beside $prefix.request_turn_load_diode [[$load_ready getFirstOutput] getInst]
set turn_keep [add_cell sg13g2_o21ai_1 $prefix.request_turn_keep [list A1 $turn A2 $word_load B1 $turn_open]]
set turn_next [add_cell sg13g2_a21oi_1 $prefix.request_turn_next [list A1 $turn A2 $word_load B1 $turn_keep]]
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
