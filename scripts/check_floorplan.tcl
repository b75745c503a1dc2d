# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan plan
# -----------------------------------------------------------------------------
# Run in openroad with FLOW_LEVEL, FLOW_BUILD and FLOW_CHECK_STAGE set.
# FLOW_CHECK_DAMAGE names a script that edits the database first, to show
# that the check fails. Every finding is printed; any finding fails the run.

set root  $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
set level $::env(FLOW_LEVEL)
source $root/flow/lib/kit.tcl
source $root/flow/$level/setup.tcl
source $root/flow/lib/macros.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/pins.tcl

read_db $build/$::env(FLOW_CHECK_STAGE).odb
if {[info exists ::env(FLOW_CHECK_DAMAGE)]} {
  source $root/$::env(FLOW_CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set findings {}

proc finding {text} {
  lappend ::findings $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
# Pin rules: port pattern, edge, allowed layers, and for the top the half of
# the edge. Macro rules: master, count, and whether each must face logic.

set plan [dict create \
  rct_bank [dict create \
    max_layer M6 supply_layer M6 utilization 52.0 paired 1 \
    macros {fakeregfile_128x64 8} \
    pins {
      {beat_in_*  west  {M4 M6} full}
      {ret_in_*   west  {M4 M6} full}
      {beat_out_* east  {M4 M6} full}
      {ret_out_*  east  {M4 M6} full}
      {clk_core   south {M5} any}
      {core_rst_n south {M5} any}
      {scan_*     south {M5} any}
    } \
    partners {{beat_in_ beat_out_} {ret_in_ ret_out_}}] \
  rct_ingress [dict create \
    max_layer M6 supply_layer M6 utilization 55.0 paired 0 \
    macros {fakeregfile_64x64 1} \
    pins {
      {lrx_*       north {M5} any}
      {beat_out_*  east  {M4 M6} bank}
      {cmd_*       west  {M4 M6} any}
      {clk_link    west  {M4 M6} any}
      {link_rst_n  west  {M4 M6} any}
      {clk_core    south {M5} any}
      {core_rst_n  south {M5} any}
      {scan_*      south {M5} any}
      {egr_*       south {M5} any}
    } \
    partners {}] \
  rct_top [dict create \
    max_layer M7 supply_layer M9 utilization 100.0 paired 0 \
    macros {rct_ingress 1 rct_bank 4} \
    pins {
      {lrx_*  north {M5 M7} west_half}
      {eg_*   south {M5 M7} east_half}
      {cpl_*  south {M5 M7} east_half}
      {csr_*  west  {M4 M6} any}
      {clk_*  west  {M4 M6} any}
      {rst_*  west  {M4 M6} any}
      {scan_* west  {M4 M6} any}
    } \
    partners {}] \
]
set rules [dict get $plan $level]

# -----------------------------------------------------------------------------
# Flow settings: routing layers and supply pins
# -----------------------------------------------------------------------------

set max_layer [dict get $rules max_layer]
if {[lindex $signal_layers end] ne $max_layer} {
  finding "flow routes signals up to [lindex $signal_layers end], the plan allows $max_layer"
}
if {[lindex $clock_layers end] ne $max_layer} {
  finding "flow routes clocks up to [lindex $clock_layers end], the plan allows $max_layer"
}
if {$supply_pin_layer ne [dict get $rules supply_layer]} {
  finding "flow puts supply pins on $supply_pin_layer, the plan on [dict get $rules supply_layer]"
}
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set top_level 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
  set supply_level [[[ord::get_db_tech] findLayer [dict get $rules supply_layer]] getRoutingLevel]
  if {$top_level != $supply_level} {
    finding "supply net [$net getName] tops out on routing level $top_level, not on [dict get $rules supply_layer]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] ne [dict get $rules supply_layer]} {
          finding "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {$utilization > [dict get $rules utilization]} {
  finding "utilization [format %.1f $utilization]% over the plan's [dict get $rules utilization]%"
}

# -----------------------------------------------------------------------------
# Pins: edge, layer and span
# -----------------------------------------------------------------------------

proc pin_edge_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [list [lindex [lsort -stride 2 -index 1 -integer $distances] 0] \
               [[$box getTechLayer] getName] \
               [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A partition without return ports still puts its beat ports at the
# heights of a bank's, which hold in full chain order over the full edge
set chain_names [chain_ports out]
set pin_count 0
set full_spans [dict create]
foreach rule [dict get $rules pins] {
  lassign $rule pattern edge layers span
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr pin_count
    if {[llength [$bterm getBPins]] == 0} {
      finding "port [$bterm getName] is not placed"
      continue
    }
    lassign [pin_edge_of $bterm] side layer x y
    if {$side ne $edge} {
      finding "port [$bterm getName] is on the $side edge, the plan puts $pattern on the $edge edge"
    }
    if {$layer ni $layers} {
      finding "port [$bterm getName] is on $layer, the plan allows $layers"
    }
    if {$span eq "west_half" && $x > $die_width / 2.0} {
      finding "port [$bterm getName] at x = $x um is not in the west half"
    }
    if {$span eq "east_half" && $x < $die_width / 2.0} {
      finding "port [$bterm getName] at x = $x um is not in the east half"
    }
    if {$span eq "full"} {
      dict lappend full_spans $edge [expr {$edge in {west east} ? $y : $x}]
    }
    if {$span eq "bank"} {
      set slot [lindex [edge_slot [lsearch -exact $chain_names [$bterm getName]] \
                        [llength $chain_names] $edge {M4 M6} 0.54 [expr {$die_height - 0.54}]] 1 1]
      if {abs($slot - $y) > 0.001} {
        finding "port [$bterm getName] at y = $y um, a bank's chain port is at y = $slot um"
      }
    }
  }
}

# Chain ports together cover the whole of their edge
dict for {edge along} $full_spans {
  set extent [expr {$edge in {west east} ? $die_height : $die_width}]
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  if {$low > 0.05 * $extent || $high < 0.95 * $extent} {
    finding "chain ports on the $edge edge span $low to $high um, not the full edge"
  }
}

# Chain outputs at the heights of their inputs
foreach pair [dict get $rules partners] {
  lassign $pair from to
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${from}* $name]} {
      continue
    }
    set partner [$block findBTerm [string map [list $from $to] $name]]
    if {$partner eq "NULL"} {
      finding "port $name has no partner"
      continue
    }
    set y_in [lindex [pin_edge_of $bterm] 3]
    set y_out [lindex [pin_edge_of $partner] 3]
    if {abs($y_in - $y_out) > 0.001} {
      finding "port $name at y = $y_in um and [$partner getName] at y = $y_out um"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    finding "port [$bterm getName] is not placed"
  }
}

# -----------------------------------------------------------------------------
# Macros: count, interior, orientation and keep-outs
# -----------------------------------------------------------------------------
# Each register file stands in the interior and its pin edge faces logic: the
# strip of hold_strip um in front of it holds no macro and lies in the core,
# and no standard cell sits within the row halo of any macro.

set hold_strip 4.32
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}

foreach {master_name count} [dict get $rules macros] {
  set names [instances_of $master_name]
  if {[llength $names] != $count} {
    finding "[llength $names] instances of $master_name, the plan has $count"
  }
  if {![string match fakeregfile* $master_name]} {
    continue
  }
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[um [$box xMin]] < 5.0 || [um [$box yMin]] < 5.0 ||
        $die_width - [um [$box xMax]] < 5.0 || $die_height - [um [$box yMax]] < 5.0} {
      finding "macro $name is not in the interior"
    }
    set edge [pin_edge $name]
    if {$edge ni {west east}} {
      finding "macro $name has its pins on the $edge edge, not towards a lane channel"
      continue
    }
    set strip [expr {round($hold_strip * $dbu)}]
    if {$edge eq "west"} {
      set x0 [expr {[$box xMin] - $strip}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $strip}]
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      finding "macro $name faces the partition edge"
    }
    foreach other $macro_boxes {
      lassign $other other_name other_box
      if {$other_name ne $name && $x0 < [$other_box xMax] && [$other_box xMin] < $x1 &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        finding "macro $name faces $other_name across less than $hold_strip um"
      }
    }
  }
}

# Mirrored pairs: across the lane channel in front of each register file's
# pin edge stands its partner, whose pin edge faces back
if {[dict get $rules paired]} {
  foreach {master_name count} [dict get $rules macros] {
    foreach name [instances_of $master_name] {
      set box [[$block findInst $name] getBBox]
      set edge [pin_edge $name]
      set nearest ""
      set gap 1e12
      foreach other $macro_boxes {
        lassign $other other_name other_box
        if {$other_name eq $name || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
          continue
        }
        set distance [expr {$edge eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
          set gap $distance
          set nearest $other_name
        }
      }
      set facing [expr {$edge eq "east" ? "west" : "east"}]
      if {$nearest eq "" || [pin_edge $nearest] ne $facing} {
        finding "register file $name has no mirrored partner facing its pin edge"
      }
    }
  }
}

# Keep-out: density of standard cells in the strip beside each pin edge
foreach {master_name count} [dict get $rules macros] {
  if {![string match fakeregfile* $master_name]} {
    continue
  }
  foreach name [instances_of $master_name] {
    set box [[$block findInst $name] getBBox]
    set strip [expr {round($hold_strip * $dbu)}]
    if {[pin_edge $name] eq "west"} {
      set area [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    set covered 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
      set dy [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + double($dx) * $dy}]
      }
    }
    set density [expr {100.0 * $covered / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$density > 40.0} {
      finding "hold-buffer strip of $name is [format %.0f $density]% full"
    }
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain runs from its scan_in through SI pins (or the B1 pin of a reset
# flop's scan mux) to its scan_out, on the clocks its plan entry names, and
# every scan flop is on exactly one chain. No synchronizer stage is on a chain.

# Flop behind a reset flop's scan mux, through any buffers
proc muxed_flop {net {depth 0}} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$depth < 64 && [$load isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [muxed_flop [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

# Next scan flop on a chain net, through the buffers that repair added
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
      return [muxed_flop [[$inst findITerm Y] getNet]]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Whether a chain net reaches the port, through buffers
proc reaches_port {net port {depth 0}} {
  if {[$port getNet] eq $net} {
    return 1
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {[reaches_port [[$inst getFirstOutput] getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set skip [scan_skip_list]
set on_chain [dict create]
foreach chain $scan_chains {
  set name [dict get $chain name]
  set net [[$block findBTerm [dict get $chain in]] getNet]
  set length 0
  set ended 0
  while {$length < 100000} {
    if {[reaches_port $net [$block findBTerm [dict get $chain out]]]} {
      set ended 1
      break
    }
    set inst [scan_successor $net]
    if {$inst eq ""} {
      break
    }
    set inst_name [$inst getName]
    if {[dict exists $on_chain $inst_name]} {
      finding "scan flop $inst_name is on chains [dict get $on_chain $inst_name] and $name"
      break
    }
    dict set on_chain $inst_name $name
    if {[string map {\\ ""} $inst_name] in $skip} {
      finding "synchronizer stage $inst_name is on chain $name"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni [dict get $chain clock]} {
      finding "chain $name takes $inst_name on $root, not on [dict get $chain clock]"
    }
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {!$ended} {
    finding "chain $name breaks after $length flops"
  }
  puts "floorplan: chain $name has $length flops"
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_flop [expr {[string match SDFH* $master_name] ||
                       [odb::dbStringProperty_find $inst scan_in_pin] ne "NULL"}]
  if {$scan_flop && ![dict exists $on_chain [$inst getName]]} {
    finding "scan flop [$inst getName] is on no chain"
  }
  if {[string match DFF* $master_name] && ![dict exists $on_chain [$inst getName]] &&
      [string map {\\ ""} [$inst getName]] ni $skip &&
      !([info exists ::scan_exclude] && [scan_excluded [string map {\\ ""} [$inst getName]]]) &&
      [odb::dbStringProperty_find $inst scan_in_pin] eq "NULL"} {
    finding "flop [$inst getName] has no scan path"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "floorplan: $level $::env(FLOW_CHECK_STAGE): utilization [format %.1f $utilization]%,\
 $pin_count ports by plan, [llength $macro_boxes] macros, [dict size $on_chain] flops on\
 [llength $scan_chains] chains"
foreach text [lrange $findings 0 40] {
  puts "floorplan: FAIL $text"
}
if {[llength $findings]} {
  puts "floorplan: [llength $findings] findings"
  exit 1
}
puts "floorplan: PASS"
