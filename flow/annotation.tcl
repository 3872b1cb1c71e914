# Nets that the extraction finds open, from report_parasitic_annotation's
# text: a loaded net with no extracted wire at all, and a net whose wire the
# extraction found in pieces (a partially unannotated driver). Unread inputs
# and SRAM outputs drive nets without a load, which have no wire, and are
# left out. Returns {open_nets partial_nets}; stops on a report without
# both counts.
proc annotation_faults {annotation report} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    utl::error FLW 100 "no count of unannotated drivers in $report"
  }
  set section ""
  set open_nets {}
  set partial_nets {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line - section]} {
      continue
    }
    # a driver's line; the lines of a partial net's loads have two spaces
    if {![regexp {^ (\S+)$} $line - name]} {
      continue
    }
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} {
      # an output left unconnected, such as a clock tree's dummy load
      if {$section eq "partially unannotated"} {
        utl::error FLW 103 "driver $name of $report has no net"
      }
      continue
    }
    if {$section eq "partially unannotated"} {
      lappend partial_nets [get_full_name $net]
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
              [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend open_nets [get_full_name $net]
    }
  }
  if {[llength $partial_nets] != $partial} {
    utl::error FLW 104 "$partial partially unannotated drivers counted in $report, [llength $partial_nets] listed"
  }
  return [list $open_nets $partial_nets]
}
