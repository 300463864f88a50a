# Shapes of a routed signal net, rebuilt from the wire decoder: segments
# between points at the layer's default width, the metal of each via, and
# patches. Each shape is {layer x0 y0 x1 y1} in database units.
proc signal_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last ""
        if {$opcode == 1 || $opcode == 2} {
          set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
        }
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last != ""} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer != "NULL" && [$box_layer getType] == "ROUTING"} {
            lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set other [expr {[[$via getTopLayer] getName] == [$layer getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set layer $other
      }
      8 {
        # The router's patches are read where this OpenROAD's binding gives
        # their offsets. Where it does not, the patch is left out: each one
        # sits on a via or a segment end that is already counted.
        if {![catch {$decoder getRect} rect] && [llength $rect] == 4} {
          lassign $last x y
          lassign $rect dx0 dy0 dx1 dy1
          lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
      }
    }
  }
  return $shapes
}
