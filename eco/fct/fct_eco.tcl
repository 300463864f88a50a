# Release 1.2 ECO: the fct_owed register of dll_tx on release 1.1's routed database
#
# Synthesis folds dll_tx's output priority (link restart, ACK, NACK, FCT,
# frame queue) into each bit of the output word, so there is no select net
# to change. We change what that logic sees instead. While an FCT is owed
# and offered (force), the output register's logic reads ACK waiting, NACK
# waiting and last_fct as 0, and it then loads the FCT as release 1.1 would
# with nothing else waiting. The pending flags of ACK and NACK keep reading
# the true values, and each gets one gate that keeps its request when force
# took the load from it. The new cells take the place of filler cells beside
# the output register, and only their nets are routed.
source [file join $::env(FLOW_DIR) settings.tcl]
source $flow_dir/load.tcl
set_thread_count $thread_count

read_db $::env(START_DB)
load_corners
read_constraints 1
set_physical_options
set block [ord::get_db_block]
set out $::env(ECO_OUT)

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found == "NULL"} {
    error "ECO: no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "ECO: $name/$pin has no net"
  }
  return $net
}

proc output_net {name} {
  foreach iterm [[inst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: $name drives no net"
}

# Checks that a cell is of the expected master and reads the expected nets,
# so that the ECO stops if the database is not release 1.1's
proc expect {name master pins} {
  set found [[[inst $name] getMaster] getName]
  if {$found ne $master} {
    error "ECO: $name is $found, not $master"
  }
  foreach {pin net} $pins {
    if {[[pin_net $name $pin] getName] ne [$net getName]} {
      error "ECO: $name/$pin is on [[pin_net $name $pin] getName], not [$net getName]"
    }
  }
}

set new_cells {}
set new_nets {}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

# A new cell with its output on a new net of the same name
proc add_cell {master name pins} {
  global new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend new_cells $cell
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [new_net ${name}_out]
      $iterm connect $net
      return $net
    }
  }
  return $cell
}

proc move_pin {name pin net} {
  [[inst $name] findITerm $pin] connect $net
}

# Registers of the output register's logic
set prefix u_core.u_dll_tx
set ack_pending_q [pin_net $prefix.ack_pending_sg13g2_dfrbpq_1_Q Q]
set nack_pending_q [pin_net $prefix.nack_pending_sg13g2_dfrbpq_1_Q Q]
set last_fct_q [pin_net $prefix.last_fct_sg13g2_dfrbpq_1_Q Q]
set fct_ready [pin_net $prefix.fct_ready_sg13g2_dfrbpq_1_Q Q]
set fct_take [$block findNet $prefix.fct_take]
set clear_now [$block findNet $prefix.clear_now]

# Shared terms of the priority logic
# ack_ready is ack_pending OR send_ack. not_run is the link state decode
# that holds the output register on the link restart word. load_run is the
# output register's load with the link running and no clear, before ACK and
# NACK are looked at.
set ack_ready_cell $prefix.ack_pending_sg13g2_or2_1_B
set ack_ready [output_net $ack_ready_cell]
expect $ack_ready_cell sg13g2_or2_1 [list B $ack_pending_q]
set ack_select_cell u_core.rx_other_valid_sg13g2_nand3_1_C_Y_sg13g2_o21ai_1_B1_A1_sg13g2_and2_1_A
expect $ack_select_cell sg13g2_and2_1 [list B $ack_ready]
set ack_select [output_net $ack_select_cell]
set ack_select_buffered [output_net place19861]
expect place19861 sg13g2_buf_1 [list A $ack_select]
set ack_or_stop_cell $prefix.ack_pending_sg13g2_or2_1_B_X_sg13g2_or2_1_B
expect $ack_or_stop_cell sg13g2_or2_1 [list B $ack_ready]
set not_run [pin_net $ack_or_stop_cell A]
set ack_or_stop [output_net $ack_or_stop_cell]
set load_run_cell $prefix.fct_take_sg13g2_nor2_1_Y_B_sg13g2_nand2_1_Y_B_sg13g2_nor2_1_Y
expect $load_run_cell sg13g2_nor2_1 [list B $ack_or_stop]
set load_run_n [pin_net $load_run_cell A]
set load_run_no_ack [output_net $load_run_cell]
set nack_ready_cell $prefix.nack_pending_sg13g2_a21oi_1_A1
expect $nack_ready_cell sg13g2_a21oi_1 [list A1 $nack_pending_q]
set nack_ready_n [output_net $nack_ready_cell]
set fct_free_cell $prefix.last_fct_sg13g2_a21oi_1_A1
expect $fct_free_cell sg13g2_a21oi_1 [list A1 $last_fct_q]

# Loads of each term inside the output register's logic, taken before any
# change. The pending flags' own logic and the scan path keep the true values.
set ack_pending_d_cell $prefix.ack_pending_sg13g2_dfrbpq_1_Q_D_sg13g2_and2_1_X
set nack_pending_d_cell $prefix.nack_pending_sg13g2_dfrbpq_1_Q_D_sg13g2_nor4_1_Y
set kept [list $ack_select_cell $ack_or_stop_cell $ack_pending_d_cell $nack_pending_d_cell place19861]
proc word_loads {net kept} {
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ni $kept && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $name [[$iterm getMTerm] getName]
    }
  }
  return $loads
}
set ack_ready_loads [word_loads $ack_ready $kept]
set ack_select_loads [concat [word_loads $ack_select $kept] [word_loads $ack_select_buffered $kept]]
set ack_or_stop_loads [word_loads $ack_or_stop [concat $kept $load_run_cell]]
set load_run_no_ack_loads [word_loads $load_run_no_ack $kept]
set nack_ready_n_loads [word_loads $nack_ready_n $kept]
puts "ECO: word logic loads: ack_ready [expr {[llength $ack_ready_loads] / 2}],\
  ack select [expr {[llength $ack_select_loads] / 2}], ack or stop [expr {[llength $ack_or_stop_loads] / 2}],\
  load without ACK [expr {[llength $load_run_no_ack_loads] / 2}], NACK ready [expr {[llength $nack_ready_n_loads] / 2}]"

# Register
# A scan flop on the chain right after last_fct, with last_fct's reset and
# scan enable, clocked from the nearest leaf of the same tree with a free
# load under the fanout limit of 8
set last_fct_cell $prefix.last_fct_sg13g2_dfrbpq_1_Q
set fct_owed_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $prefix.fct_owed_sg13g2_dfrbpq_1_Q]
lappend new_cells $fct_owed_cell
set fct_owed [new_net $prefix.fct_owed]
[$fct_owed_cell findITerm Q] connect $fct_owed
[$fct_owed_cell findITerm RESET_B] connect [pin_net $last_fct_cell RESET_B]
[$fct_owed_cell findITerm SCE] connect [pin_net $last_fct_cell SCE]
set scan_next {}
foreach iterm [$last_fct_q getITerms] {
  if {[[$iterm getInst] getName] ne $last_fct_cell && [[[$iterm getInst] getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
    lappend scan_next $iterm
  }
}
if {[llength $scan_next] != 1} {
  error "ECO: last_fct does not lead its scan chain through one hold buffer"
}
[lindex $scan_next 0] connect $fct_owed
[$fct_owed_cell findITerm SCD] connect $last_fct_q

# Scan report
# The start's report with one more flop on the chain that now holds
# fct_owed, found by following the chain to its last flop
proc scan_successor {cell} {
  set net [[$cell findITerm Q] getNet]
  for {set step 0} {$step < 20} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {$pin eq "SCD"} {
        return $load
      }
      if {[$iterm isInputSignal] && ([string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master] ||
          ($master eq "sg13g2_dllrq_1" && $pin eq "D"))} {
        set next [[$load findITerm [expr {$master eq "sg13g2_dllrq_1" ? "Q" : "X"}]] getNet]
      }
    }
    if {$next == "NULL"} {
      return NULL
    }
    set net $next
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
set cell $fct_owed_cell
set owed_chain {}
for {set step 0} {$step < 5000} {incr step} {
  if {[dict exists $last_flops [$cell getName]]} {
    set owed_chain [dict get $last_flops [$cell getName]]
    break
  }
  set cell [scan_successor $cell]
  if {$cell == "NULL"} {
    error "ECO: the scan chain after fct_owed ends before a last flop of the scan report"
  }
}
if {$owed_chain eq {}} {
  error "ECO: no last flop of the scan report within 5000 flops after fct_owed"
}
set report [open [file join [file dirname $out] 3_place_scan.rpt] w]
foreach line $scan_lines {
  if {[regexp {^(\s*)(\d+)(\s+)(\d+)(\s+.*)$} $line -> lead chain gap flops rest] && $chain == $owed_chain} {
    set line "$lead$chain$gap[format %[string length $flops]d [expr {$flops + 1}]]$rest"
  }
  puts $report $line
}
close $report
puts "ECO: fct_owed on scan chain $owed_chain, $step flops before its end"

# Force and the owed flag's next state
set force [add_cell sg13g2_and2_1 $prefix.fct_owed_force [list A $fct_ready B $fct_owed]]
set load_run [add_cell sg13g2_nor2_1 $prefix.fct_owed_load [list A $load_run_n B $not_run]]
set owed_keep_n [add_cell sg13g2_a21oi_1 $prefix.fct_owed_keep [list A1 $fct_ready A2 $load_run B1 $fct_owed]]
set owed_next [add_cell sg13g2_nor3_1 $prefix.fct_owed_next [list A $owed_keep_n B $clear_now C $fct_take]]
[$fct_owed_cell findITerm D] connect $owed_next

# Terms as the output word's logic sees them
set ack_ready_word [add_cell sg13g2_nor2b_1 $prefix.fct_owed_ack [list A $force B_N $ack_ready]]
set ack_select_first [add_cell sg13g2_and2_1 $prefix.fct_owed_ack_select_0 [list A [pin_net $ack_select_cell A] B $ack_ready_word]]
set ack_select_second [add_cell sg13g2_and2_1 $prefix.fct_owed_ack_select_1 [list A [pin_net $ack_select_cell A] B $ack_ready_word]]
set ack_or_stop_word [add_cell sg13g2_or2_1 $prefix.fct_owed_ack_or_stop [list A $not_run B $ack_ready_word]]
set load_run_no_ack_word [add_cell sg13g2_nor2b_1 $prefix.fct_owed_load_no_ack [list A $ack_or_stop_word B_N $load_run]]
set nack_ready_n_word [add_cell sg13g2_or2_1 $prefix.fct_owed_nack [list A $nack_ready_n B $force]]
set last_fct_word [add_cell sg13g2_nor2b_1 $prefix.fct_owed_last_fct [list A $force B_N $last_fct_q]]

foreach {name pin} $ack_ready_loads {
  move_pin $name $pin $ack_ready_word
}
set index 0
foreach {name pin} $ack_select_loads {
  move_pin $name $pin [expr {$index < 7 ? $ack_select_first : $ack_select_second}]
  incr index
}
foreach {name pin} $ack_or_stop_loads {
  move_pin $name $pin $ack_or_stop_word
}
foreach {name pin} $load_run_no_ack_loads {
  move_pin $name $pin $load_run_no_ack_word
}
foreach {name pin} $nack_ready_n_loads {
  move_pin $name $pin $nack_ready_n_word
}
move_pin $fct_free_cell A1 $last_fct_word

# Pending ACK and NACK
# A load that force takes leaves a waiting ACK, or a NACK with no ACK ahead
# of it, waiting
set force_load [add_cell sg13g2_and2_1 $prefix.fct_owed_force_load [list A $force B $load_run]]
set ack_pending_d [pin_net $prefix.ack_pending_sg13g2_dfrbpq_1_Q D]
set ack_pending_next [add_cell sg13g2_a21o_1 $prefix.fct_owed_ack_pending [list A1 $force_load A2 $ack_ready B1 $ack_pending_d]]
move_pin $prefix.ack_pending_sg13g2_dfrbpq_1_Q D $ack_pending_next
set nack_alone [add_cell sg13g2_nor2_1 $prefix.fct_owed_nack_alone [list A $nack_ready_n B $ack_ready]]
set nack_pending_d [pin_net $prefix.nack_pending_sg13g2_dfrbpq_1_Q D]
set nack_pending_next [add_cell sg13g2_a21o_1 $prefix.fct_owed_nack_pending [list A1 $force_load A2 $nack_alone B1 $nack_pending_d]]
move_pin $prefix.nack_pending_sg13g2_dfrbpq_1_Q D $nack_pending_next

# Clock
# The leaf nearest the output register with room under the fanout limit
set clock_net [pin_net $last_fct_cell CLK]
regsub {leaf_[0-9]+_} [$clock_net getName] {leaf_*_} leaf_pattern
set owed_box [[inst $last_fct_cell] getBBox]
set best_leaf NULL
set best_distance 0
foreach net [$block getNets] {
  if {![string match $leaf_pattern [$net getName]] || [llength [$net getITerms]] > 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set distance [expr {abs([$box xMin] - [$owed_box xMin]) + abs([$box yMin] - [$owed_box yMin])}]
  if {$best_leaf == "NULL" || $distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
  }
}
[$fct_owed_cell findITerm CLK] connect $best_leaf
puts "ECO: fct_owed on [$best_leaf getName], [expr {[llength [$best_leaf getITerms]] - 1}] loads, driver [expr {$best_distance / 1000.0}] um away"

# Placement
# Each new cell takes the place of a run of abutting fillers of exactly its
# width, the run nearest the centre of the cells it connects to, so that no
# other cell moves and no gap needs new fill
proc cell_target {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set removed_fillers {}
foreach cell $new_cells {
  lassign [cell_target $cell] target_x target_y
  set width [[$cell getMaster] getWidth]
  # Fillers within 80 um, by row
  set rows [dict create]
  foreach filler $fillers {
    set box [$filler getBBox]
    if {abs([$box xMin] - $target_x) < 80000 && abs([$box yMin] - $target_y) < 80000} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }
  }
  set best {}
  set best_distance 0
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set first 0} {$first < [llength $row]} {incr first} {
      set run_x [lindex $row $first 0]
      set end [lindex $row $first 1]
      set run [list [lindex $row $first 2]]
      set last $first
      while {$end - $run_x < $width && $last + 1 < [llength $row] && [lindex $row [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $row $last 1]
        lappend run [lindex $row $last 2]
      }
      if {$end - $run_x != $width} {
        continue
      }
      set distance [expr {abs($run_x - $target_x) + abs($y - $target_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $run_x $y [[lindex $run 0] getOrient] $run]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no run of fillers of [$cell getName]'s width within 80 um"
  }
  lassign $best x y orient run
  foreach filler $run {
    lappend removed_fillers [$filler getName]
    set fillers [lsearch -all -inline -not -exact $fillers $filler]
    odb::dbInst_destroy $filler
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "ECO: [$cell getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, [expr {$best_distance / 1000.0}] um from its target"
}
global_connect
check_placement -verbose
puts "ECO: [llength $new_cells] cells added in place of [llength $removed_fillers] fillers"

# Nets to route
# Every net that gained or lost a pin, for eco/fct/fct_route.py
set routed_nets {}
foreach net $new_nets {
  lappend routed_nets [$net getName]
}
foreach net [list $ack_ready $ack_select $ack_select_buffered $ack_or_stop $load_run_no_ack $nack_ready_n \
    $last_fct_q $fct_ready $fct_take $clear_now $not_run $load_run_n $ack_pending_d $nack_pending_d \
    [pin_net $last_fct_cell RESET_B] [pin_net $last_fct_cell SCE] $best_leaf [pin_net $ack_select_cell A]] {
  lappend routed_nets [$net getName]
}
set routed_nets [lsort -unique $routed_nets]
set list_file [open ${out}_nets.txt w]
puts $list_file [join $routed_nets \n]
close $list_file
puts "ECO: [llength $routed_nets] nets to route"
set list_file [open ${out}_cells.txt w]
foreach cell $new_cells {
  puts $list_file [$cell getName]
}
close $list_file
write_db ${out}_placed.odb
