# -----------------------------------------------------------------------------
# common.tcl : session set-up, database hand-over and stage reports
# -----------------------------------------------------------------------------

set root  $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
set level $::env(FLOW_LEVEL)
source $root/flow/lib/kit.tcl
source $root/flow/$level/setup.tcl
if {![info exists block_masters]} {
  set block_masters {}
}
file mkdir $build/reports

# Views of a hardened partition, written by its own views stage
proc block_view {master kind {corner ""}} {
  set dir $::root/build/$master/views
  if {$kind eq "lef"} {
    return $dir/$master.lef
  }
  return $dir/${master}_$corner.lib
}

proc read_physical_views {} {
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [kit_macro_lef $master]
  }
  foreach master $::block_masters {
    read_lef [block_view $master lef]
  }
}

# Standard cells first: their ps and fF become the session's units
proc read_timing_views {{corners {}}} {
  if {$corners eq {}} {
    set corners [dict keys $::kit_corners]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner [kit_macro_lib $master]
    }
    foreach master $::block_masters {
      read_liberty -corner $corner [block_view $master lib $corner]
    }
  }
}

# The SDC's own warnings are kept for the check that no constraint matches nothing
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {source $::root/$::sdc_file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  set ::constraint_messages [split $output \n]
  source $::kit_dir/setRC.tcl
}

proc open_netlist {} {
  read_physical_views
  read_timing_views
  read_verilog $::build/1_synth.v
  link_design $::design
  read_constraints
}

proc routing_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Hold repair with the kit's delay cells free; the dont-use list is whole
# again afterwards. Returns the resizer's error, or "" when it finished.
proc repair_hold {args} {
  set cells {}
  foreach pattern $::kit_hold_cells {
    lappend cells {*}[get_lib_cells -quiet */$pattern]
  }
  if {![llength $cells]} {
    error "repair_hold: no delay cell matches $::kit_hold_cells"
  }
  unset_dont_use $cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $::kit_dont_use
  return [expr {$failed ? $message : ""}]
}

proc open_stage {name {corners {}}} {
  read_timing_views $corners
  read_db $::build/$name.odb
  routing_layers
  read_constraints
}

# Cells added by the stage join the supplies before the database is written
proc save_stage {name} {
  global_connect
  write_db $::build/$name.odb
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

proc cell_area {{filter {}}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {$filter ne "" && ![string match $filter [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc utilization_pct {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {100.0 * ([cell_area] + $macro_area) / $core_area}]
}

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc report_stage {name} {
  set channel [open $::build/reports/$name.rpt w]
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts $channel "stage          $name"
  puts $channel "instances      [llength [[ord::get_db_block] getInsts]]"
  puts $channel "cell_area_um2  [format %.1f [cell_area]]"
  puts $channel "utilization    [format %.2f [utilization_pct]]"
  puts $channel "vt_cells       $counts"
  if {$total > 0} {
    puts $channel "slvt_pct       [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]"
  }
  foreach corner [dict keys $::kit_corners] {
    set scene [sta::find_scene $corner]
    puts $channel "wns_setup_$corner  [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
    puts $channel "tns_setup_$corner  [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]"
    puts $channel "wns_hold_$corner   [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
  }
  close $channel
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    -digits 1 > $::build/reports/$name.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -digits 1 > $::build/reports/$name.hold.rpt
  puts [exec cat $::build/reports/$name.rpt]
}
