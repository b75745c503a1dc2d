# -----------------------------------------------------------------------------
# eco.tcl : timing repair on a routed database
# -----------------------------------------------------------------------------
# Reads the routed database in one mode (eco_mode: shift, the default, or
# func) with its own extraction, repairs what the level's eco.tcl names
# (eco_repairs: strip, clock_far, trunk, design, setup, hold and route, in
# that order; hold alone by default), and routes only what changed. route
# routes again the nets at the source's routing faults (tried in run R20v,
# which met DRT-1231 again; the top's route round instead routes the hold
# round's placement anew, flow/lib/unroute.tcl). design is slew, capacitance and
# wire length, with eco_slew_margin_pct of margin.

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $root/flow/$level/eco.tcl

set source_build $::env(ECO_SOURCE)
read_timing_views
read_db $source_build/$eco_start_stage.odb
routing_layers
if {![info exists eco_mode]} {
  set eco_mode shift
}
if {![info exists eco_repairs]} {
  set eco_repairs {hold}
}
# A further round on an ECO's own database names its repairs here
if {[info exists ::env(ECO_REPAIRS)] && $::env(ECO_REPAIRS) ne ""} {
  set eco_repairs $::env(ECO_REPAIRS)
}
set ::SIGNOFF_MODE $eco_mode
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner $source_build/$eco_start_stage.spef
}
set_dont_use $kit_dont_use

# Fill out, repair, cells legalized around the fixed rest
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
# Delay cells between listed input ports and the partitions' pins come out
# (strip): eco_strip_ports names the ports, eco_strip_cells the cells. Each
# cell's loads move to its input net, which loses its wire, and the hold
# repair below puts back only what the ports' budgets need.
set destroyed [dict create]
proc strip_port_cells {port_patterns cell_patterns} {
  set block [ord::get_db_block]
  set found {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $port_patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr ports
    set todo [list [$bterm getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$iterm getMTerm] ne [$master findMTerm A] || [llength [$inst getITerms]] > 4} {
          continue
        }
        set mname [$master getName]
        if {![string match BUF* $mname] && ![string match HB* $mname]} {
          continue
        }
        foreach pattern $cell_patterns {
          if {[string match $pattern $mname] && $inst ni $found} {
            lappend found $inst
          }
        }
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  if {!$ports} {
    error "eco: strip: no input port matches $port_patterns"
  }
  foreach inst $found {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      error "eco: strip: [$inst getName] drives a port"
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
    dict set ::destroyed [$in_net getName] 1
  }
  return [list $ports [llength $found]]
}
if {"strip" in $eco_repairs} {
  lassign [strip_port_cells $eco_strip_ports $eco_strip_cells] ports stripped
  puts "eco: strip: $stripped cells ($eco_strip_cells) out between $ports ports ($eco_strip_ports) and the partitions"
}

# Register clock pins farther than eco_clock_far_um (Manhattan) from their
# clock net's driver get a buffer of their own halfway (clock_far): such a
# pin's slew breaks sign-off's 60 ps clock-pin limit at TT
if {"clock_far" in $eco_repairs} {
  set dbu_eco [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $eco_clock_far_um * $dbu_eco} {
        lappend far [list $iterm [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
      }
    }
  }
  set count 0
  foreach entry $far {
    lassign $entry iterm mx my
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name eco_clock_far_$count
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "eco: no pin $pin"
    }
    # insert_buffer appends a number to the name given: take the one it made
    set made [insert_buffer -buffer_cell $eco_clock_buffer -load_pins [list $sta_pin] \
      -buffer_name $name -net_name ${name}_net]
    set name [get_full_name $made]
    set buffer [[ord::get_db_block] findInst $name]
    if {$buffer eq "NULL"} {
      error "eco: no buffer $name inserted for $pin"
    }
    $buffer setLocation $mx $my
    $buffer setPlacementStatus PLACED
    puts "eco: $pin gets $name"
    incr count
  }
  puts "eco: $count clock pins farther than $eco_clock_far_um um from their driver"
}
# Trunk trim (trunk, the top only): each top tap entry whose latest register
# comes later than eco_trunk_latest_ps, by late arrival at SS on this
# session's extraction, loses pads (flow/lib/trunk.tcl, trunk_trim); the
# nets that now reach past a taken pad are routed again below
set trunk_nets {}
if {"trunk" in $eco_repairs} {
  source $root/flow/$level/clock.tcl
  source $root/flow/lib/clocktree.tcl
  source $root/flow/lib/trunk.tcl
  set ::trunk_parasitics none
  lassign [trunk_trim $eco_trunk_latest_ps] trunk_nets trunk_report
  puts [join $trunk_report \n]
}
if {"design" in $eco_repairs} {
  if {![info exists eco_slew_margin_pct]} {
    set eco_slew_margin_pct 0
  }
  repair_design -slew_margin $eco_slew_margin_pct
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization 90
}
if {"hold" in $eco_repairs} {
  # Ports whose hold this session cannot judge (eco_hold_skip) stay out of
  # the repair, as in the flow's own stages
  if {[info exists eco_hold_skip]} {
    foreach pattern $eco_hold_skip {
      set inputs [get_ports -quiet -filter "direction == input" $pattern]
      set outputs [get_ports -quiet -filter "direction == output" $pattern]
      if {![llength $inputs] && ![llength $outputs]} {
        error "eco: eco_hold_skip: $pattern matches no port"
      }
      if {[llength $inputs]} {
        set_false_path -hold -from $inputs
      }
      if {[llength $outputs]} {
        set_false_path -hold -to $outputs
      }
      puts "eco: hold repair leaves out [llength $inputs] inputs and [llength $outputs] outputs ($pattern)"
    }
  }
  # Instances whose timing model reads early paths late (eco_hold_derate:
  # instance and early cell derate) are derated further for this repair
  if {[info exists eco_hold_derate]} {
    foreach {name derate} $eco_hold_derate {
      set_timing_derate -early -cell_delay $derate [get_cells $name]
      puts "eco: hold repair derates $name early by $derate"
    }
  }
  # A round may keep setup slack on the paths that take hold buffers
  # (ECO_HOLD_SETUP_MARGIN, ps): the new cells' nets have no parasitics in
  # this session, and run R21's buffer on eg_tready's path into the head
  # clock gate left sign-off's setup at -18.5 ps at SS
  set hold_options [list -hold_margin $eco_hold_margin_ps -max_utilization 90]
  if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) ne ""} {
    lappend hold_options -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    puts "eco: hold repair keeps $::env(ECO_HOLD_SETUP_MARGIN) ps of setup slack"
  }
  if {[set message [repair_hold {*}$hold_options]] ne ""} {
    error "eco: hold repair failed: $message"
  }
}
# Hold buffers can drive a wide fanout slowly (run R14g: 42 egress D pins
# at 449.7 ps of slew at SS behind bank 3's return outputs), so slew is
# repaired again after them. The nets that the repairs created have no
# parasitics in this session (EST-0027: wire load models), which left
# R17e's hold5404 driving five pins at 330.7 ps of slew at SS in sign-off
# against 320 ps, with a 10% margin here: this last repair therefore reads
# every net's placement estimate.
if {"design" in $eco_repairs && "hold" in $eco_repairs} {
  estimate_parasitics -placement
  repair_design -slew_margin $eco_slew_margin_pct
}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added by $eco_mode-mode repair ($eco_repairs)"

# Cells resized to another width keep their old origin, locked, and can
# overlap a neighbour (run R27's top ECO: hold3455, a hold buffer made a
# BUFx3, over _16870_), so they are placed and routed again like new cells.
# A threshold swap keeps the width and stays where it is.
set regrown {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set old_master [[ord::get_db] findMaster [dict get $before $name]]
  if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus PLACED
    lappend regrown $inst
  }
}
puts "eco: [llength $regrown] cells resized to another width are placed again"
# New cells keep one site free on each side: a new hold buffer that abutted
# an untouched flip-flop left its scan-enable pin with no access point
# (run R16's ECO: DRT-1231 on u_ebuf.entry[4442]$_DFF_P_/SE), and the old
# cells' pin access holds only with their old neighbours
set new_insts $regrown
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
# (the padding command takes the timer's instances, not the database's)
proc eco_sta_instances {insts} {
  set found {}
  foreach inst $insts {
    lappend found [sta::find_instance [$inst getName]]
  }
  return $found
}
if {[llength $new_insts]} {
  set_placement_padding -instances [eco_sta_instances $new_insts] -left 1 -right 1
}
detailed_placement

# Nets on the new cells lose their old wires and are routed again, and so
# do the nets of the cells that stand beside a new cell: an untouched pin
# next to a new buffer can lose its access point (DRT-1231) while the old
# wire still holds it. Clock nets of those neighbours keep their wires:
# rerouted, they came back longer (run R14f, flat at SS: 4,324 of the
# egress's clock pins 2 to 10 ps later than before the ECO, clk_core skew
# 97.1 to 103.2 ps). A clock pin left without access is routed again by the
# retry below.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bucket_um 2.0
set neighbour_um 0.6
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int([$box xMin] / ($bucket_um * $dbu))}],[expr {int([$box yMin] / ($bucket_um * $dbu))}]"
  dict lappend buckets $key $inst
}
proc destroy_wires {inst {keep_clocks 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$keep_clocks && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set ::destroyed [$net getName] 1
    }
  }
}
set margin [expr {round($neighbour_um * $dbu)}]
# Signal nets of the cells within the margin of inst lose their wires
# (buckets as placed after the ECO's detailed placement; clocks keep theirs)
proc destroy_neighbour_wires {inst} {
  global margin bucket_um dbu buckets
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set step [expr {$bucket_um * $dbu}]
  for {set bx [expr {int($x0 / $step) - 1}]} {$bx <= int($x1 / $step)} {incr bx} {
    for {set by [expr {int($y0 / $step) - 1}]} {$by <= int($y1 / $step)} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          destroy_wires $other 1
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  # A cell kept at its size, or swapped to another threshold of the same
  # size, keeps its pins where they were and its wires
  if {[dict exists $before [$inst getName]]} {
    set old [regsub {_(L|R|SL)$} [dict get $before [$inst getName]] {}]
    set new [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
    if {$old eq $new} {
      continue
    }
  }
  destroy_wires $inst
  destroy_neighbour_wires $inst
}
# Routing faults that the source's detailed route left (route): the nets
# that its DRC markers name, and the nets of the cells that they name or
# that stand within the margin of a marker, lose their wires and are routed
# again in this session (run R20u's hold round: after a retry on DRT-1231
# in the same session, the router kept 256 faults through 60 iterations).
# The markers are read from the router's own report of them
# (flow/lib/route_faults.tcl).
source $root/flow/lib/route_faults.tcl
proc eco_destroy_at_markers {block markers} {
  global dbu
  set count 0
  foreach marker $markers {
    lassign $marker type sources box layer
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: marker net $name is not in the database"
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set ::destroyed $name 1
        }
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: marker cell $name is not in the database"
        }
        destroy_wires $inst
      }
    }
    lassign $box x0 y0 x1 y1
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set ibox [$inst getBBox]
      if {[$ibox xMax] >= $mx0 && [$ibox xMin] <= $mx1 && [$ibox yMax] >= $my0 && [$ibox yMin] <= $my1} {
        destroy_wires $inst 1
        destroy_neighbour_wires $inst
      }
    }
    incr count
  }
  return $count
}
if {"route" in $eco_repairs} {
  set markers [route_marker_report $block $build/reports/source_drc.rpt]
  if {![llength $markers]} {
    puts "eco: route: the source's detailed route left no faults; nothing is routed again"
  } else {
    puts "eco: route: [eco_destroy_at_markers $block $markers] markers of the source's detailed route"
  }
}
# The trim has taken these wires off already; a trim alone (run R21c's
# first try) routed nothing and left the tap's net open
foreach name $trunk_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: trimmed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set destroyed $name 1
}
puts "eco: [dict size $destroyed] nets lose their wires"
# (the partitions keep the status that the flow gave them)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
# A pin that still has no access point is named in the router's log (the
# Tcl error holds only the message code, run R16's ECO): the new cells
# within 2 um of its cell are moved away with two free sites on each side,
# the nets of what moved and of its neighbours lose their wires, and the
# route runs again, at most three times. With no wire taken out there is
# nothing to route: run R12e's ECO, one threshold swap, still spent 40
# minutes in the router.
proc eco_move_new_cells_near {inst} {
  global dbu
  set box [$inst getBBox]
  set reach [expr {round(2.0 * $dbu)}]
  set near {}
  foreach other $::new_insts {
    set obox [$other getBBox]
    if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach &&
        [$obox yMax] >= [$box yMin] - $reach && [$obox yMin] <= [$box yMax] + $reach} {
      lappend near $other
    }
  }
  return $near
}
for {set attempt 1} {[dict size $destroyed] > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set moved {}
  foreach {all pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: detailed route failed on $pin, which the database does not hold: $message"
    }
    set near [eco_move_new_cells_near [$iterm getInst]]
    if {![llength $near]} {
      # No new cell beside it: the nets of its cell (below) and the signal
      # nets of its neighbours lose their wires too and are routed again
      # (run R20t's ECO stopped on u_egress.entry[1732]$_DFF_P_/D with no
      # new cell within 2 um; the ECO notes of the sign-off command's
      # closing help give the same cure for DRT-1231 on untouched nets)
      puts "eco: attempt $attempt, $pin has no access point and no new cell near it; its cell's and its neighbours' nets are routed again"
      destroy_neighbour_wires [$iterm getInst]
      continue
    }
    puts "eco: attempt $attempt, $pin has no access point; [llength $near] new cells near it move"
    lappend moved {*}$near
  }
  global_route -start_incremental
  if {[llength $moved]} {
    set_placement_padding -instances [eco_sta_instances $moved] -left 2 -right 2
    set places [dict create]
    foreach inst $moved {
      dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
  }
  foreach inst $moved {
    puts "eco: [$inst getName] from [dict get $places [$inst getName]] to [$inst getLocation]"
    destroy_wires $inst
  }
  foreach {all pin} $pins {
    set inst [[$block findITerm $pin] getInst]
    destroy_wires $inst
  }
  global_route -end_incremental
}

# Faults that the detailed route left stop the stage, after the database is
# saved, unless a route round follows (ECO_ROUTE_FAULTS_LEFT=1, with their
# count in the log): run R20u's hold round ended its route with 256 faults
# and went on to fill and streaming as if clean
set route_faults [route_fault_count $block]
set open_nets [route_open_nets $block]
puts "eco: detailed route leaves $route_faults faults and [llength $open_nets] nets without wire"
if {[llength $open_nets]} {
  puts "eco: first net without wire: [lindex $open_nets 0]"
  incr route_faults [llength $open_nets]
}

# Fill, netlist and parasitics as the final stage writes them
set fill_cells {}
foreach vt $kit_vts {
  foreach cell $kit_fill_cells {
    lappend fill_cells [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $kit_tap_cell]] $build/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
if {$route_faults > 0} {
  if {[info exists ::env(ECO_ROUTE_FAULTS_LEFT)] && $::env(ECO_ROUTE_FAULTS_LEFT) eq "1"} {
    puts "eco: $route_faults routing faults left to the route round"
  } else {
    error "eco: detailed route left $route_faults faults (database saved as 6_final)"
  }
}
