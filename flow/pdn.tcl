# Power grid: core ring, straps, SRAM grid, PHY supply
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $result_dir/2_2_scan.odb
global_connect

set block [ord::get_db_block]
set phy [$block findInst $phy_instance]
set phy_box [$phy getBBox]
set phy_x [ord::dbu_to_microns [$phy_box xMin]]
set phy_y [ord::dbu_to_microns [$phy_box yMin]]

# Helpers
set tech [[ord::get_db] getTech]

proc pin_shapes {inst pin_name layer_name} {
  set shapes {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] == $layer_name} {
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc add_rect {wire layer_name x0 y0 x1 y1} {
  global tech
  odb::dbSBox_create $wire [$tech findLayer $layer_name] \
    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

# A square stack of via arrays from one layer to another, with a patch of
# metal on every layer. The wires end at the stack's centre, so without the
# patches at both ends half of each end array's enclosures stood alone (M3.b,
# M3.d, TM2.a and TM2.b in the first pass).
proc add_via_stack {wire x y layers} {
  global tech analog_wire_width via_arrays
  set half [expr {[ord::microns_to_dbu $analog_wire_width] / 2}]
  for {set i 0} {$i < [llength $layers] - 1} {incr i} {
    set lower [lindex $layers $i]
    lassign [dict get $via_arrays $lower] via_name count pitch
    set via [$tech findVia $via_name]
    set step [ord::microns_to_dbu $pitch]
    set first [expr {-($count - 1) * $step / 2}]
    for {set row 0} {$row < $count} {incr row} {
      for {set column 0} {$column < $count} {incr column} {
        odb::dbSBox_create $wire $via [expr {$x + $first + $column * $step}] [expr {$y + $first + $row * $step}] STRIPE
      }
    }
  }
  foreach layer_name $layers {
    add_rect $wire $layer_name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
}

# Core grid
# The straps follow the PHY's supply pins: TopMetal1 straps land on its south
# pins and TopMetal2 straps on its west pins, each net every 160 um, so the
# grid stops at the PHY's edge right under its own pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Each strap is centred on its PHY pin. pdngen puts the first strap's edge
# half a pitch less half a width past the offset, so that is taken off here.
set strap_spacing [expr {$phy_strap_step - $strap_width}]
set strap_lead [expr {($strap_pitch - $strap_width) / 2.0}]
set strap_edge [expr {($phy_pin_width - $strap_width) / 2.0}]
set vertical_offset [expr {fmod($phy_x + $phy_vdd_pin_x + $strap_edge - $core_llx - $strap_lead + 2 * $strap_pitch, $strap_pitch)}]
set horizontal_offset [expr {fmod($phy_y + $phy_vdd_pin_y + $strap_edge - $core_lly - $strap_lead + 2 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $vertical_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $horizontal_offset -extend_to_core_ring
# Each rail meets a strap through a stack of at most 12 cuts a layer, as wide
# as a 10 um strap's stack was on the upper vias, because full 30 um stacks took
# 18% of the Metal2 and Metal4 tracks and placement then read 1,421 overflows
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the macros' upright Metal4 supply pins
define_pdn_grid -macro -name sram -cells $sram_cell
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen carries an SRAM's Metal5 stripes out to a core strap that straddles
# the macro's edge, and puts a full strap-wide TopVia1 array there. Outside the
# macro that array met the rail stacks under the same strap, whose own cuts
# stand on another pitch (TopVia1 cut overlap and spacing, TV1.a and TV1.b,
# and Metal5 notches, M5.b, in the fourth pass). The SRAM grid is therefore
# kept inside its macros: each stripe is cut back to the macro's edge, and an
# array that does not lie wholly over the macro is removed. Every SRAM still
# meets four straps of each net in full.
set sram_strap_dy [ord::microns_to_dbu $sram_strap_width]
set sram_grid_trimmed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_cell} {
    continue
  }
  set box [$inst getBBox]
  set mx0 [$box xMin]
  set mx1 [$box xMax]
  set my0 [$box yMin]
  set my1 [$box yMax]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$y0 < $my0 || $y1 > $my1 || $x1 <= $mx0 || $x0 >= $mx1 || ($x0 >= $mx0 && $x1 <= $mx1)} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via != "NULL" && [[$via getBottomLayer] getName] == "Metal5"} {
            odb::dbSBox_destroy $shape
            incr sram_grid_trimmed
          }
        } elseif {[[$shape getTechLayer] getName] == "Metal5" && $y1 - $y0 == $sram_strap_dy} {
          odb::dbSBox_create $wire [$shape getTechLayer] [expr {max($x0, $mx0)}] $y0 [expr {min($x1, $mx1)}] $y1 STRIPE
          odb::dbSBox_destroy $shape
          incr sram_grid_trimmed
        }
      }
    }
  }
}

puts "SRAM grid: $sram_grid_trimmed shapes outside the macros cut back or removed"

# PHY supply
# pdngen stops each strap short of the PHY's obstruction. A stub of the
# strap's own layer runs from there onto the pin, so no strap enters the PHY
# beyond its pins.
set stub [ord::microns_to_dbu $phy_stub_length]
foreach net_name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach shape [pin_shapes $phy $net_name TopMetal1] {
    lassign $shape x0 y0 x1 y1
    add_rect $wire TopMetal1 $x0 [expr {$y0 - $stub}] $x1 $y1
  }
  foreach shape [pin_shapes $phy $net_name TopMetal2] {
    lassign $shape x0 y0 x1 y1
    add_rect $wire TopMetal2 [expr {$x0 - $stub}] $y0 $x1 $y1
  }
}

# PHY analog supply
# VDDA and VSSA run from the core-side pin of their analog pads to the PHY's
# outer pins, outside the core ring, and touch no other supply. From a north
# pad: Metal3 down, Metal5 along, TopMetal1 down onto the pin. From an east
# pad: Metal3 in, Metal4 along, TopMetal2 in onto the pin. Each net keeps its
# own distance from the pads, so the two never share a track.
set half_width [expr {[ord::microns_to_dbu $analog_wire_width] / 2}]
foreach pad_name $phy_supply_pads {
  set pad [$block findInst $pad_name]
  set net [[$pad findITerm pad] getNet]
  set net_name [$net getName]
  set wire [odb::dbSWire_create $net ROUTED]
  set offset [ord::microns_to_dbu [dict get $analog_jog_offsets $net_name]]
  set pad_box [$pad getBBox]

  if {[$pad_box yMin] >= [ord::microns_to_dbu $core_ury]} {
    set strip [lindex [lsort -integer -index 1 [pin_shapes $pad pad Metal3]] 0]
    set target [lindex [pin_shapes $phy $net_name TopMetal1] 0]
    set x0 [expr {([lindex $strip 0] + [lindex $strip 2]) / 2}]
    set x1 [expr {([lindex $target 0] + [lindex $target 2]) / 2}]
    set edge [lindex $strip 3]
    set y [expr {[$pad_box yMin] - $offset}]
    add_rect $wire Metal3 [expr {$x0 - $half_width}] $edge [expr {$x0 + $half_width}] $y
    add_via_stack $wire $x0 $y {Metal3 Metal4 Metal5}
    add_rect $wire Metal5 [expr {$x0 - $half_width}] [expr {$y - $half_width}] [expr {$x1 + $half_width}] [expr {$y + $half_width}]
    add_via_stack $wire $x1 $y {Metal5 TopMetal1}
    add_rect $wire TopMetal1 [expr {$x1 - $half_width}] $y [expr {$x1 + $half_width}] [lindex $target 1]
  } else {
    set strip [lindex [lsort -integer -index 0 [pin_shapes $pad pad Metal3]] 0]
    set target [lindex [pin_shapes $phy $net_name TopMetal2] 0]
    set y0 [expr {([lindex $strip 1] + [lindex $strip 3]) / 2}]
    set y1 [expr {([lindex $target 1] + [lindex $target 3]) / 2}]
    set edge [lindex $strip 2]
    set x [expr {[$pad_box xMin] - $offset}]
    add_rect $wire Metal3 $x [expr {$y0 - $half_width}] $edge [expr {$y0 + $half_width}]
    add_via_stack $wire $x $y0 {Metal3 Metal4}
    add_rect $wire Metal4 [expr {$x - $half_width}] [expr {$y0 - $half_width}] [expr {$x + $half_width}] [expr {$y1 + $half_width}]
    add_via_stack $wire $x $y1 {Metal4 Metal5 TopMetal1 TopMetal2}
    add_rect $wire TopMetal2 [lindex $target 0] [expr {$y1 - $half_width}] $x [expr {$y1 + $half_width}]
  }
}

# Core ring to the north and south pads
# pdngen joins the ring to the west and east pads alone, where its TopMetal2
# stubs cross the pads' TopMetal1 supply bands. North and south the ring is
# on TopMetal2 and both bands on TopMetal1, VSS nearer the core, so no single
# layer reaches the VDD band, and the fourth pass fed the core from its four
# north supply pads only through the pad ring: the static drop there read
# 3.4% on VDD and 3.6% on VSS. Each north and south pad now gets two stubs:
# VDD on TopMetal2 from the outer (VDD) ring across the VSS band to the VDD
# band, with a TopVia2 array onto it (onto the pad's own TopMetal2 pin where
# it has one there); VSS on TopMetal1 from a TopVia2 array on the inner (VSS)
# ring, across the VDD ring, into the VSS band, in the widest gap between the
# TopMetal1 straps. The pads' TopMetal2 obstruction starts 7.5 um beyond the
# VDD band (the kit's pad LEF).
proc via_array {wire x0 y0 x1 y1} {
  global tech
  set via [$tech findVia TopVia2EWNS]
  set pitch [ord::microns_to_dbu 1.96]
  set margin [ord::microns_to_dbu 1.0]
  set columns [expr {($x1 - $x0 - 2 * $margin) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $margin) / $pitch + 1}]
  set first_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2 / 10 * 10}]
  set first_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2 / 10 * 10}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      odb::dbSBox_create $wire $via [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}] STRIPE
    }
  }
  return [expr {$rows * $columns}]
}

proc near_band {inst net_name layer_name north} {
  set best {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] == "NULL" || [[$pin getNet] getName] != $net_name} {
      continue
    }
    foreach shape [pin_shapes $inst [[$pin getMTerm] getName] $layer_name] {
      if {$best == {} || ($north && [lindex $shape 1] < [lindex $best 1]) ||
          (!$north && [lindex $shape 3] > [lindex $best 3])} {
        set best $shape
      }
    }
  }
  return $best
}

proc ring_shape {net_name north} {
  global block core_lly core_ury
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "RING" || [[$box getTechLayer] getName] != "TopMetal2"} {
        continue
      }
      if {($north && [$box yMin] > [ord::microns_to_dbu $core_ury]) ||
          (!$north && [$box yMax] < [ord::microns_to_dbu $core_lly])} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "no $net_name ring on TopMetal2 on the [expr {$north ? "north" : "south"}] side"
}

set pad_stub_half [expr {[ord::microns_to_dbu $pad_stub_width] / 2}]
set pad_stub_gap [ord::microns_to_dbu $pad_stub_clearance]
set pad_stub_cuts 0
set pad_stubs 0
foreach pad_name [concat $pads_north $pads_south] {
  set pad [$block findInst $pad_name]
  set pad_box [$pad getBBox]
  set north [expr {[$pad_box yMin] >= [ord::microns_to_dbu $core_ury]}]
  set px0 [$pad_box xMin]
  set px1 [$pad_box xMax]
  set centre [expr {($px0 + $px1) / 2}]

  # VDD: TopMetal2 from the ring to the VDD band or pin
  lassign [ring_shape VDD $north] - ry0 - ry1
  set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  set pin [near_band $pad VDD TopMetal2 $north]
  set band [near_band $pad VDD TopMetal1 $north]
  if {$pin != {} && ([lindex $pin 1] >= [lindex $band 3] || [lindex $pin 3] <= [lindex $band 1])} {
    set pin {}
  }
  if {$pin != {}} {
    lassign $pin bx0 by0 bx1 by1
  } else {
    lassign $band bx0 by0 bx1 by1
  }
  set x0 [expr {max($centre - $pad_stub_half, $bx0)}]
  set x1 [expr {min($centre + $pad_stub_half, $bx1)}]
  if {$north} {
    add_rect $wire TopMetal2 $x0 $ry0 $x1 $by1
  } else {
    add_rect $wire TopMetal2 $x0 $by0 $x1 $ry1
  }
  if {$pin == {}} {
    incr pad_stub_cuts [via_array $wire $x0 $by0 $x1 $by1]
  }

  # VSS: TopMetal1 from the ring into the VSS band, clear of other TopMetal1
  lassign [ring_shape VSS $north] - ry0 - ry1
  lassign [near_band $pad VSS TopMetal1 $north] bx0 by0 bx1 by1
  set y0 [expr {$north ? $ry0 : $by0}]
  set y1 [expr {$north ? $by1 : $ry1}]
  set blocked {}
  foreach net_name {VDD VSS VDDA VSSA} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != "TopMetal1" ||
            [$box yMax] + $pad_stub_gap <= $y0 || [$box yMin] - $pad_stub_gap >= $y1} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $pad_stub_gap}] [expr {[$box xMax] + $pad_stub_gap}]]
      }
    }
  }
  set free_x0 $px0
  set best {0 0}
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $px1 $px1]]] {
    lassign $span s0 s1
    set gap_x1 [expr {min($s0, $px1)}]
    if {$gap_x1 - $free_x0 > [lindex $best 1] - [lindex $best 0]} {
      set best [list $free_x0 $gap_x1]
    }
    set free_x0 [expr {max($free_x0, $s1)}]
  }
  lassign $best g0 g1
  if {$g1 - $g0 < 2 * $pad_stub_gap} {
    puts "Pad stubs: no room for a VSS stub at $pad_name"
    continue
  }
  set middle [expr {($g0 + $g1) / 2}]
  set half [expr {min($pad_stub_half, ($g1 - $g0) / 2)}]
  set x0 [expr {$middle - $half}]
  set x1 [expr {$middle + $half}]
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  add_rect $wire TopMetal1 $x0 $y0 $x1 $y1
  incr pad_stub_cuts [via_array $wire $x0 $ry0 $x1 $ry1]
  incr pad_stubs
}
puts "Pad stubs: $pad_stubs north and south pads joined to the core ring, $pad_stub_cuts TopVia2 cuts"

# Core ring to the west and east supply pads
# West and east the ring is on TopMetal1, and pdngen's own stubs
# (-connect_to_pads) run on TopMetal2 from each ring onto the pads' TopMetal1
# supply bands. They join every VSS pad, but no VDD pad: the VDD pad's own
# TopMetal2 pin lies over its VDD band, and pdngen leaves that band out. The
# sixth pass therefore fed the core from the west and east VDD pads only
# through the pad ring bus and their neighbours' stubs. A core supply pad whose
# own net has no stub from its ring gets one here: TopMetal2 from the ring,
# with a TopVia2 array on it, onto the pad's TopMetal2 pin of that net (or,
# where it has none, onto its TopMetal1 band through a second array), in the
# widest gap along the pin that keeps pad_stub_clearance from every other
# TopMetal2 supply and analog shape.
proc side_ring {net_name west} {
  global block core_llx core_urx
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "RING" || [[$box getTechLayer] getName] != "TopMetal1"} {
        continue
      }
      if {($west && [$box xMax] < [ord::microns_to_dbu $core_llx]) ||
          (!$west && [$box xMin] > [ord::microns_to_dbu $core_urx])} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "no $net_name ring on TopMetal1 on the [expr {$west ? "west" : "east"}] side"
}

proc has_stub {pad net_name ring} {
  global block
  set pad_box [$pad getBBox]
  lassign $ring rx0 ry0 rx1 ry1
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "STRIPE" || [[$box getTechLayer] getName] != "TopMetal2"} {
        continue
      }
      if {[$box xMax] > [$pad_box xMin] && [$box xMin] < [$pad_box xMax] &&
          [$box yMax] > [$pad_box yMin] && [$box yMin] < [$pad_box yMax] &&
          [$box xMax] > $rx0 && [$box xMin] < $rx1} {
        return 1
      }
    }
  }
  return 0
}

set side_stubs {}
foreach pad_name [concat $pads_west $pads_east] {
  set pad [$block findInst $pad_name]
  switch [[$pad getMaster] getName] {
    sg13g2_IOPadVdd {set net_name VDD}
    sg13g2_IOPadVss {set net_name VSS}
    default {continue}
  }
  set pad_box [$pad getBBox]
  set west [expr {[$pad_box xMax] <= [ord::microns_to_dbu $core_llx]}]
  set ring [side_ring $net_name $west]
  if {[has_stub $pad $net_name $ring]} {
    continue
  }
  lassign $ring rx0 - rx1 -
  # The pin or band nearest the core, clear of the bond pad's edge pin
  set target {}
  set on_pin 1
  foreach layer_name {TopMetal2 TopMetal1} {
    foreach shape [pin_shapes $pad [string tolower $net_name] $layer_name] {
      lassign $shape sx0 - sx1 -
      if {$sx1 - $sx0 < [ord::microns_to_dbu 10.0]} {
        continue
      }
      if {$target == {} || ($west && $sx1 > [lindex $target 2]) || (!$west && $sx0 < [lindex $target 0])} {
        set target $shape
      }
    }
    if {$target != {}} {
      break
    }
    set on_pin 0
  }
  if {$target == {}} {
    error "no $net_name pin or band at $pad_name"
  }
  lassign $target tx0 ty0 tx1 ty1
  set x0 [expr {$west ? $tx0 : $rx0}]
  set x1 [expr {$west ? $rx1 : $tx1}]
  set blocked {}
  foreach other {VDD VSS VDDA VSSA} {
    foreach wire [[$block findNet $other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" ||
            [$box xMax] + $pad_stub_gap <= $x0 || [$box xMin] - $pad_stub_gap >= $x1} {
          continue
        }
        lappend blocked [list [expr {[$box yMin] - $pad_stub_gap}] [expr {[$box yMax] + $pad_stub_gap}]]
      }
    }
  }
  set free_y0 $ty0
  set best {0 0}
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $ty1 $ty1]]] {
    lassign $span s0 s1
    set gap_y1 [expr {min($s0, $ty1)}]
    if {$gap_y1 - $free_y0 > [lindex $best 1] - [lindex $best 0]} {
      set best [list $free_y0 $gap_y1]
    }
    set free_y0 [expr {max($free_y0, $s1)}]
  }
  lassign $best g0 g1
  if {$g1 - $g0 < 2 * $pad_stub_half} {
    error "no room for a $net_name stub of [expr {2 * [ord::dbu_to_microns $pad_stub_half]}] um at $pad_name"
  }
  set middle [expr {($g0 + $g1) / 2}]
  set y0 [expr {$middle - $pad_stub_half}]
  set y1 [expr {$middle + $pad_stub_half}]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  add_rect $wire TopMetal2 $x0 $y0 $x1 $y1
  set cuts [via_array $wire $rx0 $y0 $rx1 $y1]
  if {!$on_pin} {
    incr cuts [via_array $wire $tx0 $y0 $tx1 $y1]
  }
  lappend side_stubs "$pad_name $net_name [ord::dbu_to_microns $x0]-[ord::dbu_to_microns $x1] x [ord::dbu_to_microns $y0]-[ord::dbu_to_microns $y1] um, $cuts TopVia2 cuts"
}
puts "Pad stubs: [llength $side_stubs] west and east supply pads joined to the core ring"
foreach stub $side_stubs {
  puts "  $stub"
}

# pdngen joins the core ring to the core supply pins of every pad, including
# the PHY's own pads, whose analog supply wires must cross the same gap. A ring
# strap that meets an analog wire on its own layer is removed with its vias,
# since the pad ring carries VDD and VSS through that pad from its neighbours
# anyway. Such a strap shorted VDD to VDDA on TopMetal2 east of the PHY.
set analog_shapes {}
foreach net_name {VDDA VSSA} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend analog_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set core [$block getCoreArea]
set clearance [ord::microns_to_dbu $analog_clearance]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set removed {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "STRIPE" ||
          ([$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
           [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax])} {
        continue
      }
      foreach shape $analog_shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name == [[$box getTechLayer] getName] &&
            [$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance &&
            [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
          lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
    foreach box [$wire getWires] {
      foreach strap $removed {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          puts "Removed $net_name pad strap at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] um, [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]"
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# Checks
foreach net_name {VDD VSS VDDA VSSA} {
  check_power_grid -net $net_name -floorplanning
}

write_db $result_dir/2_3_pdn.odb
