# Antenna diodes at the SRAMs' edges
#
# The SRAMs' own wires and gates lie inside their layouts, so the router's
# antenna check judges the nets that cross an SRAM's edge from the abstract
# alone. Measured on the GDS, with the metal and gates inside the macros,
# such nets can break the technology LEF's ratio of 200, and a new route
# moves the faults to other nets. Each of these pins therefore gets a diode
# of its own, placed beside it, so that the diode joins the net on the
# lowest metal: every input of an SRAM, and every cell input that an SRAM
# output drives (the SRAM's driver joins that net only through the SRAM's
# own metal).
#
# Each diode serves one pin: it carries the pin's name in the property
# macro_diode_pin. Once legalized, a diode is LOCKED (lock_macro_diodes),
# so that later legalizing, which packs repair buffers around the SRAMs'
# pins, does not push it away from its pin. macro_diodes is idempotent: a
# pin whose net holds its diode gets none, so a stage that splits such a
# net (repair buffers) calls it again and only the pins that lost their
# diode get one.

# The pins that need a diode, as a list of dbITerm
proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend pins $iterm
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          if {[[$load getMTerm] getIoType] eq "INPUT"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the pin's own diode on its net, or NULL
proc pin_diode {iterm} {
  set name [pin_name $iterm]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set property [odb::dbStringProperty_find $inst macro_diode_pin]
    if {$property ne "NULL" && [$property getValue] eq $name} {
      return $other
    }
  }
  return NULL
}

# distance from a pin to its diode's pin, in database units
proc diode_distance {iterm diode} {
  lassign [pin_centre $iterm] x y
  lassign [pin_centre $diode] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# Where a new diode goes: for an SRAM pin, just outside the SRAM's halo
# on the side that the pin faces; for a cell's pin, on the cell itself,
# from where detailed placement moves it to the nearest free site.
proc diode_site {iterm master halo} {
  lassign [pin_centre $iterm] x y
  set inst [$iterm getInst]
  set width [$master getWidth]
  set height [$master getHeight]
  if {![[$inst getMaster] isBlock]} {
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
  }
  set box [$inst getBBox]
  set gaps [list \
    [expr {$x - [$box xMin]}] left \
    [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom \
    [expr {[$box yMax] - $y}] top]
  set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  switch $side {
    left   { return [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
    right  { return [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] }
    bottom { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] }
    top    { return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] }
  }
}

# Adds the missing diodes, not yet legal, and returns how many it added.
# The caller runs detailed_placement, lock_macro_diodes and global_connect.
proc macro_diodes {cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 130 "antenna cell $cell is not in the libraries"
  }
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $units)}]
  set pins [macro_diode_pins]
  set added 0
  set index 0
  foreach iterm $pins {
    if {[pin_diode $iterm] ne "NULL"} continue
    while {[$block findInst "macro_diode_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "macro_diode_$index"]
    lassign [diode_site $iterm $master $halo] x y
    $diode setOrient R0
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode macro_diode_pin [pin_name $iterm]
    incr added
  }
  utl::info FLW 131 "[llength $pins] pins at the SRAMs' edges, $added diodes added"
  return $added
}

# LOCKED for every legalized diode; the caller runs it after
# detailed_placement
proc lock_macro_diodes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    if {[odb::dbStringProperty_find $inst macro_diode_pin] ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# The pins at the SRAMs' edges without their diode, or with it farther
# than MACRO_DIODE_REACH um; the global route and final stages stop on any.
# Sets ::macro_diode_worst to the largest distance in um.
proc macro_diode_misses {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(MACRO_DIODE_REACH) * $units)}]
  set misses {}
  set ::macro_diode_worst 0
  foreach iterm [macro_diode_pins] {
    set diode [pin_diode $iterm]
    if {$diode eq "NULL"} {
      lappend misses "[pin_name $iterm] (no diode)"
      continue
    }
    set distance [diode_distance $iterm $diode]
    set ::macro_diode_worst [expr {max($::macro_diode_worst, $distance / double($units))}]
    if {$distance > $reach} {
      lappend misses "[pin_name $iterm] ([format %.1f [expr {$distance / double($units)}]] um)"
    }
  }
  return $misses
}
