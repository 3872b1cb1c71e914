# Database from a spliced DEF, checked against the database that the DEF
# was written from
source $::env(FLOW_DIR)/views.tcl
source eco/route_held_procs.tcl
read_def $::env(LOAD_DEF)
set block [ord::get_db_block]
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(LOAD_REFERENCE)
set reference [[$reference_db getChip] getBlock]

# nets that were routed from the DEF's start
set routed [dict create]
foreach path $::env(LOAD_NETS) {
  set file [open $path]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $file
}

# DEF carries no dont_touch, so the flags come from the reference.
set restored 0
foreach inst [$reference getInsts] {
  if {[$inst isDoNotTouch]} {
    set copy [$block findInst [$inst getName]]
    if {$copy ne "NULL"} {
      $copy setDoNotTouch 1
      incr restored
    }
  }
}
foreach net [$reference getNets] {
  if {[$net isDoNotTouch]} {
    set copy [$block findNet [$net getName]]
    if {$copy ne "NULL"} {
      $copy setDoNotTouch 1
      incr restored
    }
  }
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc layer_name {object} {
  set layer [$object getTechLayer]
  return [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
}

proc object_name {object} {
  return [expr {$object eq "NULL" ? "-" : [$object getName]}]
}

# Each part of a block as a dict of name to text, compared part by part.
proc describe {block} {
  set parts [dict create]
  dict set parts die [list area [box_text [$block getDieArea]] core [box_text [$block getCoreArea]]]
  # DEF writes LOCKED and FIRM alike as FIXED, which reads back as FIRM.
  foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    set status [string map {LOCKED FIRM} [$inst getPlacementStatus]]
    dict set parts instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      $status [$inst isDoNotTouch] [expr {$halo eq "NULL" ? "-" : [box_text $halo]}]]
  }
  foreach bterm [$block getBTerms] {
    set pins {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins "[$pin getPlacementStatus] [layer_name $box] [box_text $box]"
      }
    }
    dict set parts ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [object_name [$bterm getNet]] [lsort $pins]]
  }
  foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set parts nets [$net getName] [list [$net getSigType] [$net isSpecial] [$net getWireType] \
      [object_name [$net getNonDefaultRule]] [$net isDoNotTouch] [lsort $terms]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set parts wires [$net getName] [wire_text $wire]
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend boxes "[$swire getWireType] [$box getWireShapeType] [$via getName] [$box getViaXY]"
        } else {
          lappend boxes "[$swire getWireType] [$box getWireShapeType] [layer_name $box] [box_text $box]"
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set parts special_wires [$net getName] [lsort $boxes]
    }
  }
  foreach via [$block getVias] {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes "[layer_name $box] [box_text $box]"
    }
    dict set parts vias [$via getName] [lsort $boxes]
  }
  foreach rule [$block getNonDefaultRules] {
    set layers {}
    foreach layer [[$block getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend layers "[$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
      }
    }
    dict set parts rules [$rule getName] [list [lsort $layers] [$rule getHardSpacing]]
  }
  foreach row [$block getRows] {
    dict set parts rows [$row getName] [list [[$row getSite] getName] [$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns "x [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns "y [$grid getGridPatternY $i]"
    }
    dict set parts tracks [[$grid getTechLayer] getName] $patterns
  }
  set index 0
  foreach blockage [lsort [lmap blockage [$block getBlockages] {
    list [box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity] [object_name [$blockage getInstance]]
  }]] {
    dict set parts blockages [incr index] $blockage
  }
  set index 0
  foreach obstruction [lsort [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [layer_name $box] [box_text $box] [object_name [$obstruction getInstance]] [$obstruction isSlotObstruction] \
      [$obstruction isFillObstruction] [$obstruction hasEffectiveWidth] [$obstruction hasMinSpacing]
  }]] {
    dict set parts obstructions [incr index] $obstruction
  }
  foreach region [$block getRegions] {
    dict set parts regions [$region getName] [list [$region getRegionType] [lsort [lmap box [$region getBoundaries] {box_text $box}]] \
      [lsort [lmap inst [$region getRegionInsts] {$inst getName}]]]
  }
  foreach group [$block getGroups] {
    dict set parts groups [$group getName] [list [$group getType] [object_name [$group getRegion]] \
      [lsort [lmap inst [$group getInsts] {$inst getName}]]]
  }
  dict set parts hierarchy counts [list modules [llength [$block getModules]] instances [llength [$block getModInsts]] \
    nets [llength [$block getModNets]]]
  return $parts
}

# Wires of the routed nets differ on purpose and are left out.
set loaded [describe $block]
set start [describe $reference]
set record [open $::env(LOAD_REPORT) w]
puts $record "dont_touch flags copied from the reference: $restored"
set locked 0
foreach inst [$reference getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    incr locked
  }
}
puts $record "instances LOCKED in the reference and FIRM here: $locked"
set changed_parts {}
foreach part [lsort -unique [concat [dict keys $loaded] [dict keys $start]]] {
  set before [expr {[dict exists $start $part] ? [dict get $start $part] : {}}]
  set after [expr {[dict exists $loaded $part] ? [dict get $loaded $part] : {}}]
  set changes 0
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {$part eq "wires" && [dict exists $routed $name]} continue
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "(none)"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "(none)"}]
    if {$old ne $new} {
      if {$changes < 20} {
        puts $record "$part $name:\n  before [string range $old 0 400]\n  after  [string range $new 0 400]"
      }
      incr changes
    }
  }
  puts $record "$part: [dict size $after] after, [dict size $before] before, $changes changed"
  if {$changes > 0} {
    lappend changed_parts $part
  }
}
set routed_wires 0
dict for {name -} $routed {
  if {[dict exists $loaded wires $name]} {
    incr routed_wires
  }
}
puts $record "routed nets with wires: $routed_wires of [dict size $routed]"
close $record

# Module hierarchy is not written to DEF, so its loss is reported and passed.
set changed_parts [lsearch -all -inline -not -exact $changed_parts hierarchy]
if {[llength $changed_parts] > 0 || $routed_wires != [dict size $routed]} {
  utl::error FLW 281 "the DEF changed [join $changed_parts {, }] or lost routed wires, see $::env(LOAD_REPORT)"
}
write_db $::env(LOAD_DB)
