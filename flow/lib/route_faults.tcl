# -----------------------------------------------------------------------------
# route_faults.tcl : the detailed router's faults in a database
# -----------------------------------------------------------------------------
# The router keeps its faults as markers of the category DRC in the
# database. route_fault_count counts them, route_open_nets names the nets
# that the route left without wire, and route_marker_report writes them
# in the router's text form and reads them back, line by line, as
# {type {sources} {x0 y0 x1 y1} layer} (sources such as net:NAME, inst:NAME).
# Any line that does not parse, or a count that differs from the database's,
# stops the caller. Tested by scripts/route_faults_test.tcl (make
# route-faults-check, route-faults-fails).

proc route_fault_count {block} {
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "route faults: the database holds no DRC markers category, so the router's result cannot be judged"
  }
  return [$category getMarkerCount]
}

proc route_markers_parse {path expected} {
  set markers {}
  set fh [open $path]
  set type ""
  set sources {}
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: ?(.*)$} $line -> list]} {
      set sources {}
      foreach source [split [string trim $list] " "] {
        if {$source ne ""} {
          lappend sources $source
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
    } elseif {[string trim $line] ne ""} {
      close $fh
      error "route faults: unparsed line in the router's marker report $path: $line"
    }
  }
  close $fh
  if {[llength $markers] != $expected} {
    error "route faults: $path gives [llength $markers] markers, the database $expected"
  }
  return $markers
}

# Signal and clock nets that join two or more pins and hold no wire
proc route_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}

proc route_marker_report {block path} {
  set count [route_fault_count $block]
  [$block findMarkerCategory DRC] writeTR $path
  return [route_markers_parse $path $count]
}
