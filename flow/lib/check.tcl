# -----------------------------------------------------------------------------
# check.tcl : design checks that stop the flow
# -----------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies. Each proc returns a list of findings.

# A pin that a set_max_delay ends on, such as an asynchronous input of a
# partition model that has no check of its own, counts as constrained
proc bounded_by_max_delay {name} {
  set target [get_pins -quiet $name]
  if {![llength $target]} {
    set target [get_ports -quiet $name]
  }
  if {![llength $target]} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -to $target -path_delay max -format end
  set report [sta::redirect_string_end]
  return [string match {*max_delay*} $report]
}

# A port that is the source of a clock (a forwarded clock) is no data endpoint
proc findings_unconstrained {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file $::build/reports/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set found {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line] &&
        $line ni $clock_ports &&
        ![bounded_by_max_delay $line]} {
      lappend found "unconstrained endpoint $line"
    }
  }
  close $channel
  return $found
}

# read_constraints keeps the warnings that its SDC gave
proc findings_constraints {} {
  set found {}
  foreach line $::constraint_messages {
    if {[regexp -nocase {not found|not allowed|matched no|no .* match|no ports|no pins|no cells} $line]} {
      lappend found "constraint $line"
    }
  }
  return $found
}

proc findings_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set found {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend found "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend found "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend found "macro $name is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
    if {$orientation ni {R0 MX MY R180} && !([$master getSymmetryR90] && $symmetric)} {
      lappend found "macro $name has orientation $orientation that its master does not allow"
    }
    if {$orientation in {MX R180} && ![$master getSymmetryX]} {
      lappend found "macro $name is mirrored in x against its symmetry"
    }
    if {$orientation in {MY R180} && ![$master getSymmetryY]} {
      lappend found "macro $name is mirrored in y against its symmetry"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend found "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

# Before legalization the cells are off their rails, so the grid is then
# checked with its fixed instances only
proc findings_supplies {legal} {
  set block [ord::get_db_block]
  set found {}
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 20} {
          lappend found "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 20} {
    lappend found "... $unconnected supply pins in all"
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::build/reports/grid_$net.rpt} message]} {
      lappend found "grid $net: $message"
    }
  }
  return $found
}

proc run_design_checks {stage {legal 1}} {
  set findings [concat [findings_unconstrained] [findings_constraints] \
                       [findings_macros] [findings_supplies $legal]]
  set channel [open $::build/reports/$stage.checks.rpt w]
  foreach finding $findings {
    puts $channel $finding
  }
  close $channel
  if {[llength $findings]} {
    foreach finding [lrange $findings 0 30] {
      puts "check: $finding"
    }
    error "check: [llength $findings] findings at $stage, see reports/$stage.checks.rpt"
  }
  puts "check: $stage clean (constraints, endpoints, macros, supplies)"
}
