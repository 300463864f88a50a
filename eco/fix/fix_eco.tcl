# Release 1.3 ECO on release 1.2's routed database: the host-in skid count,
# the own request of a link restart in answer, and the scan enable's delay
#
# Each change is cut into the netlist by hand and its new cells take the
# place of filler cells beside the cells they connect to. Synthesis of the
# patched RTL gives the function that sign-off's equiv holds the result to.
# No start cell moves or changes size.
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

proc expect_master {name master} {
  set found [[[inst $name] getMaster] getName]
  if {$found ne $master} {
    error "ECO: $name is $found, not $master"
  }
}

# The three changes lie far apart, and each is made and routed in a pass of
# its own (eco/fix/Makefile). ECO_REGION names this pass's: host, link or scan.
set region $::env(ECO_REGION)
set new_cells [dict create]
set touched_nets [dict create]
# A cell that taps a net of a tight path is placed beside that net's driver
set placed_beside [dict create]

proc touch {net} {
  global touched_nets region
  dict lappend touched_nets $region [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A new cell with its output on a new net named after it, or on the net given
proc add_cell {master name pins {output_net ""}} {
  global new_cells region
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  dict lappend new_cells $region $cell
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$output_net eq ""} {
        set output_net [new_net ${name}_out]
      }
      touch $output_net
      $iterm connect $output_net
      return $output_net
    }
  }
  error "ECO: $master has no output"
}

proc move_pin {name pin net} {
  set iterm [[inst $name] findITerm $pin]
  touch [$iterm getNet]
  touch $net
  $iterm connect $net
}

# Input loads of a net, as instance and pin pairs, antenna diodes aside
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# The change, eco/fix/fix_REGION.tcl
source [file join [file dirname [info script]] fix_$region.tcl]

# Placement
# Each new cell takes the place of a run of abutting fillers of exactly its
# width, the run nearest the centre of the cells it connects to, so that no
# other cell moves and no gap needs new fill. Pads are left out of the
# centre, and the delay chain is placed from its end, beside the enable's
# first buffer, back towards the pad.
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
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE" && ![string match PAD* [[$inst getMaster] getType]]} {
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
set all_cells {}
dict for {name cells} $new_cells {
  if {$name eq "scan"} {
    set cells [lreverse $cells]
  }
  lappend all_cells {*}$cells
}
foreach cell $all_cells {
  if {[dict exists $placed_beside [$cell getName]]} {
    set box [[dict get $placed_beside [$cell getName]] getBBox]
    lassign [list [$box xMin] [$box yMin]] target_x target_y
  } else {
    lassign [cell_target $cell] target_x target_y
  }
  set width [[$cell getMaster] getWidth]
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
puts "ECO: [llength $all_cells] cells added in place of [llength $removed_fillers] fillers"

# Nets and cells to route, for eco/fct/fct_route.py
set nets [lsort -unique [dict get $touched_nets $region]]
set handle [open ${out}_nets.txt w]
puts $handle [join $nets \n]
close $handle
set handle [open ${out}_cells.txt w]
foreach cell $all_cells {
  puts $handle [$cell getName]
}
close $handle
puts "ECO: [llength $all_cells] cells, [llength $nets] nets to route"
write_db ${out}_placed.odb
