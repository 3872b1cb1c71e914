# Metal stubs on the pins of unread inputs, whose pin shapes alone are under
# the layer's minimum area (the kit's extra rules M3.d and M4.d)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set units [$block getDefUnits]

# one grid step beyond the exact length, so the area is not equal to the limit
proc on_grid {value grid} {
  return [expr {(int(ceil(double($value) / $grid)) + 1) * $grid}]
}

# Each stub overlaps its pin and reaches inward from the die edge that the
# pin touches, so the merged shape meets the minimum area and the pin itself
# stays as it is.
set stubs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[llength [$net getITerms]] > 0 || [$net getWire] ne "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set area [expr {double([$box getDX]) * [$box getDY] / ($units * $units)}]
      if {$area >= [$layer getArea]} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 == [$die xMax]} {
        set x1 [expr {$x2 - [on_grid [expr {[$layer getArea] * $units * $units / [$box getDY]}] $grid]}]
      } elseif {$x1 == [$die xMin]} {
        set x2 [expr {$x1 + [on_grid [expr {[$layer getArea] * $units * $units / [$box getDY]}] $grid]}]
      } elseif {$y2 == [$die yMax]} {
        set y1 [expr {$y2 - [on_grid [expr {[$layer getArea] * $units * $units / [$box getDX]}] $grid]}]
      } elseif {$y1 == [$die yMin]} {
        set y2 [expr {$y1 + [on_grid [expr {[$layer getArea] * $units * $units / [$box getDX]}] $grid]}]
      } else {
        utl::error FLW 250 "pin [$bterm getName] is under the minimum area and off the die edge"
      }
      # only special nets keep their shapes in the DEF that the GDS is streamed from
      $net setSpecial
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
      incr stubs
      utl::info FLW 251 "stub on [$bterm getName]: [$layer getName] $x1 $y1 $x2 $y2"
    }
  }
}
utl::info FLW 252 "$stubs pin stubs"
