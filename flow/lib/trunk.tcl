# -----------------------------------------------------------------------------
# trunk.tcl : the top's clock trunk, placed by script
# -----------------------------------------------------------------------------
# The trunk runs in the south channel from the clock pin to a turn point and
# back in two spines, east and west. Spine nodes stand under each partition
# clock pin, so a partition hangs on the node below it. The top's own
# registers hang in groups on tap buffers: one for the west region, one for
# the east region and one for each stretch of the south channel, with the
# divider and the test input of the clock mux on a tap of their own. The
# tree builder then builds the trees below the tap nets only, and the
# balancing step pads the early taps and partition pins with buffers until
# every group lands on the latest one.
#
# Settings (flow/LEVEL/clock.tcl): trunk_port, trunk_y_um, trunk_turn_x_um,
# trunk_step_um, trunk_buffer, trunk_tap_buffer, trunk_regions,
# trunk_divider, trunk_tolerance_ps, trunk_pad_buffer, trunk_pad_max,
# trunk_entry_correction_ps, trunk_gate_tap_max (unset: one tap a region),
# trunk_measure (unset: mean).

proc trunk_um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk: no cell $name"
  }
  return $master
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) um between two nets
proc trunk_buffer {name cell x y in_net out_net} {
  set master [trunk_master $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [trunk_um $x] [trunk_um $y]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $in_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $out_net
    }
  }
  return $inst
}

proc trunk_iterm_xy {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [iterm_center $iterm] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Node positions from a to b, at most step apart, through every required x
proc trunk_positions {a b step required} {
  set points [lsort -real [concat [list $b] $required]]
  if {$b < $a} {
    set points [lsort -real -decreasing [concat [list $b] $required]]
  }
  set result {}
  set last $a
  foreach x $points {
    set gap [expr {abs($x - $last)}]
    set count [expr {int(ceil($gap / $step))}]
    for {set k 1} {$k < $count} {incr k} {
      lappend result [expr {$last + ($x - $last) * $k / double($count)}]
    }
    if {$gap > 0.5 || ![llength $result]} {
      lappend result $x
    }
    set last $x
  }
  return $result
}

# Each clock gate moves to the centre of the registers it clocks, so that
# its own tree starts among them; detailed placement legalizes it later
proc center_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [iterm_center $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    if {$n} {
      $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
      incr moved
    }
  }
  return "trunk: $moved clock gates moved to the centre of their registers"
}

# Builds the trunk and returns the nets that the tree builder should take
proc build_trunk {} {
  set block [ord::get_db_block]
  set port $::trunk_port
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    error "trunk: no net $port"
  }
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set y $::trunk_y_um
  set turn $::trunk_turn_x_um
  set report [list [center_clock_gates]]

  # Loads of the clock net, which all leave it
  set block_pins {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend block_pins $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach iterm [concat $block_pins $loads] {
    $iterm disconnect
  }

  # Divider register and the clock mux's test input, which the mux names
  set divider_pins {}
  foreach mux $::clock_muxes {
    lassign $mux mux_name mux_input
    set register [lindex [divider_entry $mux_name $mux_input] 0]
    lappend divider_pins [[$block findInst $register] findITerm CLK]
    foreach iterm [[$block findInst $mux_name] getITerms] {
      if {$iterm in $loads} {
        lappend divider_pins $iterm
      }
    }
  }

  # Root and trunk to the turn point
  set in $net
  set root_x 1.0
  set node_x {}
  set node_net {}
  set index 0
  foreach x [concat [list $root_x] [trunk_positions $root_x $turn $::trunk_step_um {}]] {
    set out [trunk_net trunk_net_$index]
    trunk_buffer trunk_buf_$index $::trunk_buffer $x [expr {$index == 0 ? $pin_y : $y}] $in $out
    set in $out
    incr index
  }
  set turn_net $in
  lappend report [format "trunk: %d buffers from the pin to x = %.1f um" $index $turn]

  # Spines, with a node under each partition clock pin
  set east_x {}
  set west_x {}
  foreach iterm $block_pins {
    lassign [trunk_iterm_xy $iterm] x
    if {$x >= $turn} {
      lappend east_x $x
    } else {
      lappend west_x $x
    }
  }
  set nodes {}
  foreach {side end required} [list east $::trunk_east_end_um $east_x west $::trunk_west_end_um $west_x] {
    set in $turn_net
    set count 0
    foreach x [trunk_positions $turn $end $::trunk_step_um $required] {
      set out [trunk_net trunk_${side}_net_$count]
      trunk_buffer trunk_${side}_buf_$count $::trunk_buffer $x $y $in $out
      lappend nodes [list $x $out]
      set in $out
      incr count
    }
    lappend report [format "trunk: %s spine, %d buffers to x = %.1f um" $side $count $end]
  }

  # Partitions on the node below their pin
  foreach iterm $block_pins {
    lassign [trunk_iterm_xy $iterm] x
    set best ""
    foreach node $nodes {
      lassign $node nx nnet
      if {$best eq "" || abs($nx - $x) < $best_d} {
        set best $nnet
        set best_d [expr {abs($nx - $x)}]
      }
    }
    $iterm connect $best
    lappend report [format "trunk: %s/%s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
  }

  # The top's registers in groups: named regions first, the divider apart,
  # the rest on the nearest node
  set groups [dict create]
  foreach iterm $loads {
    lassign [trunk_iterm_xy $iterm] x py
    if {$iterm in $divider_pins} {
      dict lappend groups divider $iterm
      continue
    }
    set group ""
    foreach {name x0 y0 x1 y1} $::trunk_regions {
      if {$x >= $x0 && $x <= $x1 && $py >= $y0 && $py <= $y1} {
        set group $name
        # Clock gates of a region, gathered at their registers, take a
        # tap of their own with no tree below it
        if {[is_clock_gate [$iterm getInst]]} {
          set group ${name}_gates
        }
        break
      }
    }
    if {$group eq ""} {
      set best ""
      foreach node $nodes {
        lassign $node nx nnet
        if {$best eq "" || abs($nx - $x) < $best_d} {
          set best [$nnet getName]
          set best_d [expr {abs($nx - $x)}]
        }
      }
      set group "at_$best"
    }
    dict lappend groups $group $iterm
  }
  foreach iterm $divider_pins {
    if {[$iterm getNet] eq "NULL" && $iterm ni [dict get $groups divider]} {
      error "trunk: divider pin [[$iterm getInst] getName] is not on $port"
    }
  }

  # A region's clock gates split over taps of at most trunk_gate_tap_max
  # gates each, in bands of y (trial T8: the east region's 21 gates on one
  # BUFx16f loaded it with 52.7 fF late at SS)
  if {[info exists ::trunk_gate_tap_max] && $::trunk_gate_tap_max > 0} {
    set split [dict create]
    dict for {group pins} $groups {
      if {![string match *_gates $group] || [llength $pins] <= $::trunk_gate_tap_max} {
        dict set split $group $pins
        continue
      }
      set sorted [lsort -real -index 1 [lmap iterm $pins {
        list $iterm [lindex [trunk_iterm_xy $iterm] 1]}]]
      set count [expr {int(ceil([llength $pins] / double($::trunk_gate_tap_max)))}]
      set size [expr {int(ceil([llength $pins] / double($count)))}]
      for {set k 0} {$k < $count} {incr k} {
        dict set split ${group}_$k [lmap item [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {
          lindex $item 0}]
      }
    }
    set groups $split
  }

  set tree_nets {}
  set taps {}
  dict for {group pins} $groups {
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
      lassign [trunk_iterm_xy $iterm] x py
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $py}]
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set best ""
    if {[dict exists $::trunk_group_nodes $group]} {
      set best [$block findNet [dict get $::trunk_group_nodes $group]]
      if {$best eq "NULL"} {
        error "trunk: no node net [dict get $::trunk_group_nodes $group] for $group"
      }
    }
    foreach node $nodes {
      if {$best ne "" && [dict exists $::trunk_group_nodes $group]} {
        break
      }
      lassign $node nx nnet
      if {$best eq "" || abs($nx - $cx) < $best_d} {
        set best $nnet
        set best_d [expr {abs($nx - $cx)}]
      }
    }
    set out [trunk_net trunk_tap_$group]
    set tap [trunk_buffer trunk_tap_buf_$group $::trunk_tap_buffer $cx $cy $best $out]
    foreach iterm $pins {
      $iterm connect $out
    }
    if {$group ne "divider" && ![string match *_gates $group] && ![string match *_gates_* $group]} {
      lappend tree_nets $out
    }
    lappend taps [list $group [$tap getName]]
    lappend report [format "trunk: tap %-28s %5d pins at (%.1f, %.1f) um on %s" \
      $group [llength $pins] $cx $cy [$best getName]]
  }

  # Gated nets below the taps and the divided clock behind the mux
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend tree_nets $out
      }
    }
  }
  foreach mux $::clock_muxes {
    set mux_inst [$block findInst [lindex $mux 0]]
    if {$mux_inst eq "NULL"} {
      error "trunk: no clock mux [lindex $mux 0]"
    }
    lappend tree_nets [[$mux_inst findITerm Y] getNet]
  }
  set ::trunk_taps $taps
  set ::trunk_report $report
  return $tree_nets
}

# The tree builder skips a listed net that already drives one of the cells
# in its buffer list (CTS-0105), such as the port buffer that repair put on
# csr_aclk behind the clock mux: run R6 left the 146 clk_csr registers on one
# net without a tree. Such a load takes a buffer cell outside that list, and
# a listed net that still drives one stops the stage.
proc trunk_free_tree_nets {tree_nets} {
  set listed [concat $::clock_buffers [list $::clock_root_buffer]]
  set report {}
  foreach pass {swap check} {
    set found {}
    foreach net $tree_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $listed} {
          lappend found [list $inst $net]
        }
      }
    }
    foreach item $found {
      lassign $item inst net
      if {$pass eq "check"} {
        error "trunk: [$net getName] still drives [$inst getName], which the tree builder takes for its own"
      }
      set cells [get_cells -quiet [$inst getName]]
      if {[llength $cells] != 1} {
        error "trunk: load [$inst getName] of [$net getName] not found"
      }
      set old [[$inst getMaster] getName]
      replace_cell $cells $::trunk_load_buffer
      lappend report "trunk: [$inst getName] on [$net getName] from $old to $::trunk_load_buffer"
    }
  }
  return $report
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Effective arrival of each entry at SS: a partition's pin plus its published
# mean latency, a tap's registers' mean, and for the divider the mean of the
# registers behind the clock mux. Every entry below the latest by more than
# the tolerance gets a buffer ahead of it, round by round.

# What the balance aligns (trunk_measure):
#   mean    each entry's mean arrival, midway between early and late, a
#           partition at its pin plus the mean latency that its views publish
#   latest  each entry's latest sink by late arrivals (derates in), which is
#           what the flat timing judges against the insertion limit: a
#           partition at its pin's late arrival plus the latest latency that
#           its views publish, a tap at the latest of its sampled registers
proc trunk_measure {} {
  if {![info exists ::trunk_measure]} {
    return mean
  }
  if {$::trunk_measure ni {mean latest}} {
    error "trunk: trunk_measure must be mean or latest, not '$::trunk_measure'"
  }
  return $::trunk_measure
}

# Late arrival at SS of a pin's rising clock edge, in ps; "" for none
proc trunk_late_ps {pin} {
  set latest ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$corner eq "ss" && $edge eq "rise" && ($latest eq "" || $seconds > $latest)} {
      set latest $seconds
    }
  }
  if {$latest eq ""} {
    return ""
  }
  return [expr {1e12 * $latest}]
}

# The latest latency that a partition's views publish at a corner (the
# views' latency file: clock, earliest, mean, latest)
proc block_latest_ps {master corner} {
  set file $::root/build/$master/views/${master}_latency_$corner.txt
  set channel [open $file]
  set fields [split [string trim [read $channel]]]
  close $channel
  if {[lindex $fields 0] ne "clk_core" || [llength $fields] != 4} {
    error "unreadable partition latency in $file"
  }
  return [lindex $fields 3]
}

# A partition entry: its clock pin and the latency that its views publish
proc trunk_block_ps {inst_name master} {
  if {[trunk_measure] eq "mean"} {
    return [expr {[pin_latency_ps $inst_name/$::trunk_port] + [block_latency_ps $master ss]}]
  }
  set pin [sta::find_pin $inst_name/$::trunk_port]
  set late [trunk_late_ps $pin]
  if {$late eq ""} {
    error "trunk: no late clock arrival at $inst_name/$::trunk_port"
  }
  return [expr {$late + [block_latest_ps $master ss]}]
}

# A tap entry: its sampled registers
proc trunk_group_ps {pins} {
  if {[trunk_measure] eq "mean"} {
    return [group_mean_ps $pins]
  }
  set values {}
  foreach pin $pins {
    set late [trunk_late_ps $pin]
    if {$late ne ""} {
      lappend values $late
    }
  }
  if {![llength $values]} {
    error "trunk: no late clock arrival at a tap's registers"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Register pins of each tap, found once: pads go in above the taps and
# partition pins, so the registers below a tap stay the same. With sample 0
# every pin is kept.
proc trunk_tap_pins {{sample 1}} {
  set block [ord::get_db_block]
  set groups [clock_groups]
  set result [dict create]
  dict for {key group_pins} $groups {
    foreach pin $group_pins {
      set tap [trunk_tap_above [sta::sta_to_db_pin $pin]]
      if {$tap ne ""} {
        dict lappend result $tap $pin
      }
    }
  }
  set mux [$block findInst [lindex [lindex $::clock_muxes 0] 0]]
  set key "clock [[[$mux findITerm Y] getNet] getName]"
  if {![dict exists $groups $key]} {
    error "trunk: no registers behind [$mux getName]"
  }
  dict set result divider [dict get $groups $key]
  # A group's mean is read from at most 200 of its pins, evenly spread
  # through the group, which keeps each timed trial short
  if {!$sample} {
    return $result
  }
  dict for {tap pins} $result {
    set step [expr {max(1, [llength $pins] / 200)}]
    set sample {}
    for {set k 0} {$k < [llength $pins]} {incr k $step} {
      lappend sample [lindex $pins $k]
    }
    dict set result $tap $sample
  }
  return $result
}

# Parasitics of the balance: placement estimates; "none" for a session that
# has read a routed top's parasitics (flow/lib/trunk_means.tcl)
set ::trunk_parasitics placement
proc trunk_estimate {} {
  # "none" reads the parasitics loaded (a routed top's SPEF)
  if {$::trunk_parasitics ne "none"} {
    estimate_parasitics -$::trunk_parasitics
  }
  sta::worst_slack_cmd max
}

# An entry's correction (trunk_entry_correction_ps of the level's
# clock.tcl): what routing added to its estimate in an earlier run
proc trunk_correction {name} {
  if {$::trunk_parasitics eq "placement" && [info exists ::trunk_entry_correction_ps]
      && [dict exists $::trunk_entry_correction_ps $name]} {
    return [dict get $::trunk_entry_correction_ps $name]
  }
  return 0.0
}
proc trunk_corrected {name mean} {
  return [expr {$mean + [trunk_correction $name]}]
}

proc trunk_entries {port} {
  set block [ord::get_db_block]
  trunk_estimate
  set entries {}
  foreach entry [block_clock_pins $port] {
    lassign $entry inst_name master
    lappend entries [list $inst_name [list [sta::find_pin $inst_name/$port]] \
      [trunk_corrected $inst_name [trunk_block_ps $inst_name $master]]]
  }
  if {![info exists ::trunk_pins]} {
    set ::trunk_pins [trunk_tap_pins]
  }
  foreach tap $::trunk_taps {
    lassign $tap group inst_name
    set inst [$block findInst $inst_name]
    set in [input_iterm $inst]
    set key [expr {$group eq "divider" ? "divider" : $inst_name}]
    if {![dict exists $::trunk_pins $key]} {
      continue
    }
    set pins [dict get $::trunk_pins $key]
    if {$group eq "divider"} {
      # The divider's pads go behind the clock mux, on the clk_csr root: its
      # register then stays at the root, and so does the source latency of
      # the generated clock, which a session with several corners takes from
      # the slow one at the fast one as well (judged at SS, the pads would
      # make clk_csr some 130 ps late at FF in the flow's own hold repair)
      set mux [$block findInst [lindex [lindex $::clock_muxes 0] 0]]
      set loads {}
      foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {![llength $loads]} {
        error "trunk: the clock mux drives no load"
      }
      lappend entries [list $group $loads [trunk_corrected $group [trunk_group_ps $pins]]]
      continue
    }
    lappend entries [list $group [list [sta::find_pin [$inst getName]/[[$in getMTerm] getName]]] \
      [trunk_corrected $group [trunk_group_ps $pins]]]
  }
  return $entries
}

# The trunk tap above a register clock pin, through tree cells and gates
proc trunk_tap_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match trunk_tap_buf_* [$inst getName]]} {
      return [$inst getName]
    }
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_tree_cell $inst]} {
      set iterm [input_iterm $inst]
    } else {
      return ""
    }
    if {$iterm eq "" || $iterm eq "NULL"} {
      return ""
    }
  }
}

# The buffer that now drives a load pin
proc trunk_driver_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Takes a pad buffer out again, by its exact name: remove_buffers with an
# empty or unmatched argument would strip every buffer
proc trunk_unbuffer {inst} {
  set cells [get_cells -quiet [$inst getName]]
  if {[llength $cells] != 1} {
    error "trunk: pad [$inst getName] not found for removal"
  }
  remove_buffers $cells
}

proc trunk_entry_mean {name} {
  trunk_estimate
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [trunk_corrected $name [trunk_block_ps $name [[$inst getMaster] getName]]]
  }
  foreach tap $::trunk_taps {
    lassign $tap group inst_name
    if {$group eq $name} {
      set key [expr {$group eq "divider" ? "divider" : $inst_name}]
      return [trunk_corrected $name [trunk_group_ps [dict get $::trunk_pins $key]]]
    }
  }
  error "trunk: no entry $name"
}

# Each early entry gets pads, one at a time, each the slowest buffer that
# does not take it past the target (the latest core entry) by more than half
# the tolerance; an entry that no pad fits stops. The divider follows the
# core entries and never sets the target.
proc balance_trunk {port} {
  # The constraints' reading put back the platform's clock wire estimate
  set_wire_rc -clock -layer $::clock_wire_layer
  set report {}
  set count 0
  set done [dict create]
  # The target is the latest core entry of the first round and never moves,
  # so that pads that overshoot within the tolerance do not raise it
  for {set round 1} {$round <= $::trunk_pad_max} {incr round} {
    set entries [trunk_entries $port]
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[lmap entry $entries {
        expr {[lindex $entry 0] eq "divider" ? -1e9 : [lindex $entry 2]}}]]
    }
    set padded 0
    foreach entry $entries {
      lassign $entry name pins mean
      if {[dict exists $done $name] || $mean >= $latest - $::trunk_tolerance_ps} {
        continue
      }
      set start $mean
      set before $count
      # Pads one at a time until the entry is within the tolerance: the
      # slowest cell first, swapped for a faster one where it overshoots,
      # and taken out where even the fastest does
      while {$mean < $latest - $::trunk_tolerance_ps} {
        set kept 0
        set pad ""
        foreach cell $::trunk_pad_buffers {
          if {$pad eq ""} {
            insert_buffer -buffer_cell $cell -load_pins $pins \
              -buffer_name trunk_pad_$count -net_name trunk_pad_${count}_net
            set pad [trunk_driver_of [lindex $pins 0]]
            [[$pad findITerm Y] getNet] setSigType CLOCK
            incr count
          } else {
            replace_cell [get_cells [$pad getName]] $cell
          }
          set after [trunk_entry_mean $name]
          if {$after <= $latest + $::trunk_tolerance_ps / 2.0} {
            set kept 1
            break
          }
        }
        if {!$kept} {
          trunk_unbuffer $pad
          dict set done $name 1
          break
        }
        incr padded
        set mean $after
      }
      puts [format "trunk: %-28s %.1f to %.1f ps against %.1f ps, %d pads tried" \
        $name $start $mean $latest [expr {$count - $before}]]
    }
    puts [format "trunk: round %d, latest %.1f ps, %d padded" $round $latest $padded]
    if {!$padded} {
      break
    }
  }
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match trunk_pad_* [$inst getName]]} {
      incr pads
    }
  }
  foreach entry [trunk_entries $port] {
    lassign $entry name pins mean
    if {[trunk_correction $name] != 0.0} {
      lappend report [format "trunk: %-28s %.1f ps (estimate %.1f ps)" $name $mean \
        [expr {$mean - [trunk_correction $name]}]]
    } else {
      lappend report [format "trunk: %-28s %.1f ps" $name $mean]
    }
  }
  lappend report "trunk: $pads pad buffers"
  return $report
}

# Each entry's mean, by name
proc trunk_means {port} {
  set means [dict create]
  foreach entry [trunk_entries $port] {
    dict set means [lindex $entry 0] [lindex $entry 2]
  }
  return $means
}

# -----------------------------------------------------------------------------
# Trim on a routed top (the ECO's trunk repair)
# -----------------------------------------------------------------------------
# Each top tap entry whose latest register comes later than latest_ps, by
# late arrival at SS on the session's parasitics, loses the pad nearest its
# tap whose input another pad drives, one at a time (trunk_unpad): the nets
# of the trunk and its nodes keep their wires, and only the short net that
# now reaches past the taken pad must be routed again. A faster pad in place of a slow
# one brought no entry earlier in a trial on R20's routed top. The
# divider's entry (clk_csr) and the partitions'
# pins are left alone. Returns the nets to route again and the report lines.
proc trunk_trim {latest_ps} {
  set block [ord::get_db_block]
  set ::trunk_taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^trunk_tap_buf_(.+)$} [$inst getName] -> group]} {
      lappend ::trunk_taps [list $group [$inst getName]]
    }
  }
  if {![llength $::trunk_taps]} {
    error "trunk: no trunk tap to trim"
  }
  sta::worst_slack_cmd max
  set all_pins [trunk_tap_pins 0]
  set nets {}
  set report {}
  foreach tap $::trunk_taps {
    lassign $tap group inst_name
    if {$group eq "divider" || ![dict exists $all_pins $inst_name]} {
      continue
    }
    set pins [dict get $all_pins $inst_name]
    set latest [trunk_pins_latest_ps $pins]
    set start $latest
    set steps 0
    while {$latest > $latest_ps} {
      # The pads above the tap, nearest first
      set chain {}
      set iterm [input_iterm [$block findInst $inst_name]]
      while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match trunk_pad_* [[$driver getInst] getName]]} {
          break
        }
        lappend chain [$driver getInst]
        set iterm [input_iterm [$driver getInst]]
      }
      if {[llength $chain] < 2} {
        lappend report [format "trunk trim: %-22s %.1f ps, no pad that another pad drives" $group $latest]
        break
      }
      set pad [lindex $chain 0]
      set cell [[$pad getMaster] getName]
      set name [$pad getName]
      set net [trunk_unpad $pad]
      if {$net ni $nets} {
        lappend nets $net
      }
      incr steps
      sta::worst_slack_cmd max
      set latest [trunk_pins_latest_ps $pins]
      lappend report [format "trunk trim: %-22s %s out (%s), latest %.1f ps" $group $name $cell $latest]
    }
    lappend report [format "trunk trim: %-22s latest %.1f to %.1f ps against %.1f ps, %d pads out" \
      $group $start $latest $latest_ps $steps]
  }
  return [list $nets $report]
}

# Takes a pad out of a routed database, in the database itself as the ECO's
# strip does: its loads move to its input net, the pad and its output net
# go, and the input net loses its wire. remove_buffers there stopped the
# global router's incremental update (GRT-0703, no segment at the pin's
# position). Returns the input net's name.
proc trunk_unpad {pad} {
  set in_net [[input_iterm $pad] getNet]
  set out_net [[$pad findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "trunk: pad [$pad getName] drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $pad
  if {[$out_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$out_net getWire]
  }
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  return [$in_net getName]
}

proc trunk_pins_latest_ps {pins} {
  set values {}
  foreach pin $pins {
    set late [trunk_late_ps $pin]
    if {$late ne ""} {
      lappend values $late
    }
  }
  if {![llength $values]} {
    error "trunk: no late clock arrival at a tap's registers"
  }
  return [tcl::mathfunc::max {*}$values]
}
