# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------
# Plain flops (DFFHQN) become their SDFH twins. The kit has no scan flop with
# an asynchronous reset, so each DFFASRHQN keeps its cell and gets an AO22 in
# front of D that selects scan_in while scan_en is high. The reset pins stay
# functional, because scan_mode takes every partition reset from the pin and
# the tester holds it released. Synchronizer stages stay out of the chains,
# since a mux ahead of a first stage would give it a second source. A level
# may name more registers to leave out (scan_exclude, glob patterns), such as
# a clock divider, whose output is a clock and which scan_mode bypasses.

proc scan_skip_list {} {
  set file $::build/1_synth_synchronizers.txt
  set names {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set line [string trim $line]
      if {$line ne ""} {
        regsub {^[^/]*/} $line {} line
        lappend names [string map {\\ ""} $line]
      }
    }
    close $channel
  }
  return $names
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name"
  }
  return $master
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

proc scan_swap {} {
  set block [ord::get_db_block]
  set skip [scan_skip_list]
  set scan_en [port_net scan_en]
  set scan_en_n ""
  set swapped 0
  set muxed 0
  set skipped 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFASRHQN)x(\d+)_ASAP7_75t_(L|R|SL)$} $master_name -> kind size vt]} {
      continue
    }
    if {[string map {\\ ""} $name] in $skip} {
      incr skipped
      continue
    }
    if {[info exists ::scan_exclude] && [scan_excluded [string map {\\ ""} $name]]} {
      puts "scan: $name left out (scan_exclude)"
      incr skipped
      continue
    }

    if {$kind eq "DFFHQN"} {
      # SDFH shares D, CLK and QN with DFFHQN and adds SE and SI
      set d   [[$inst findITerm D] getNet]
      set clk [[$inst findITerm CLK] getNet]
      set qn  [[$inst findITerm QN] getNet]
      set location [$inst getLocation]
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block [scan_master SDFHx${size}_ASAP7_75t_$vt] $name]
      [$twin findITerm D] connect $d
      [$twin findITerm CLK] connect $clk
      if {$qn ne "NULL"} {
        [$twin findITerm QN] connect $qn
      }
      [$twin findITerm SE] connect $scan_en
      odb::dbStringProperty_create $twin scan_in_pin $name/SI
      incr swapped
      continue
    }

    if {$scan_en_n eq ""} {
      set scan_en_n [new_net scan_en_n]
      set inverter [odb::dbInst_create $block [scan_master INVx2_ASAP7_75t_L] scan_en_inv]
      [$inverter findITerm A] connect $scan_en
      [$inverter findITerm Y] connect $scan_en_n
    }
    set d_pin [$inst findITerm D]
    set d [$d_pin getNet]
    set mux_name ${name}_scan_mux
    set mux [odb::dbInst_create $block [scan_master AO22x1_ASAP7_75t_$vt] $mux_name]
    set muxed_d [new_net ${name}_scan_d]
    $d_pin disconnect
    $d_pin connect $muxed_d
    [$mux findITerm Y] connect $muxed_d
    [$mux findITerm A1] connect $d
    [$mux findITerm A2] connect $scan_en_n
    [$mux findITerm B2] connect $scan_en
    odb::dbStringProperty_create $inst scan_in_pin $mux_name/B1
    incr muxed
  }

  puts "scan: $swapped flops swapped to SDFH, $muxed reset flops muxed, $skipped synchronizer stages left out"
  return [list $swapped $muxed $skipped]
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# Port or cell output at the root of a clock pin's net, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# Clock gate that drives a clock pin's net, or "" for none
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc scan_elements {} {
  set block [ord::get_db_block]
  set elements {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_in_pin]
    if {$property eq "NULL"} {
      continue
    }
    set location [$inst getLocation]
    lappend elements [list [$inst getName] [clock_root [$inst findITerm CLK]] \
      [lindex $location 0] [lindex $location 1] [$property getValue] \
      [clock_gate_of [$inst findITerm CLK]]]
  }
  return $elements
}

# U-shaped order in serpentine bands, so that a chain starts and ends at the
# same side: in a tall stripe up the west half and back down the east half,
# ending near the south edge where a partition's scan ports are; in a wide
# one (the top) east along the south half and back west along the north
# half, ending near the west edge.
proc scan_order {elements band} {
  set xs {}
  set ys {}
  foreach element $elements {
    lappend xs [lindex $element 2]
    lappend ys [lindex $element 3]
  }
  if {![llength $elements]} {
    return {}
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$wide ? 3 : 2}]
  set along  [expr {$wide ? 2 : 3}]

  set elements [lsort -integer -index $across $elements]
  set half [expr {[llength $elements] / 2}]
  set ordered {}
  foreach part [list [lrange $elements 0 [expr {$half - 1}]] [lrange $elements $half end]] \
          direction {out back} {
    set bands [dict create]
    foreach element $part {
      dict lappend bands [expr {[lindex $element $along] / $band}] $element
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "back"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index $across [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set flip [expr {!$flip}]
    }
  }

  # Flops behind one clock gate share a branch of the tree, so shift paths
  # between them need little hold repair. Each gate's flops stay together,
  # in the order of their mean place on the path, and the group that holds
  # the path's last flop comes last, so that the chain still ends there.
  set members [dict create]
  set positions [dict create]
  set index 0
  foreach element $ordered {
    dict lappend members [lindex $element 5] $element
    dict lappend positions [lindex $element 5] $index
    incr index
  }
  set last [lindex $ordered end 5]
  set keys {}
  dict for {gate places} $positions {
    if {$gate ne $last} {
      lappend keys [list $gate [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]]
    }
  }
  set grouped {}
  foreach key [lsort -real -index 1 $keys] {
    lappend grouped {*}[dict get $members [lindex $key 0]]
  }
  lappend grouped {*}[dict get $members $last]
  return $grouped
}

proc connect_scan_in {pin_path net} {
  set block [ord::get_db_block]
  lassign [split $pin_path /] inst_name pin_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# The chain's last QN drives scan_out in place of the tie cell from the RTL
proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [$old getBTermCount] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc element_output_net {element} {
  set block [ord::get_db_block]
  set inst [$block findInst [lindex $element 0]]
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [new_net [lindex $element 0]_scan_q]
    $qn connect $net
  }
  return $net
}

# chains: list of dicts {name clock in out}; clock may list several roots
proc scan_stitch {chains report_file} {
  set elements [scan_elements]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set channel [open $report_file w]
  set used 0

  set clocks {}
  foreach chain $chains {
    set key [dict get $chain clock]
    if {$key ni $clocks} {
      lappend clocks $key
    }
  }

  foreach clock $clocks {
    set members {}
    foreach element $elements {
      if {[lindex $element 1] in $clock} {
        lappend members $element
      }
    }
    set group {}
    foreach chain $chains {
      if {[dict get $chain clock] eq $clock} {
        lappend group $chain
      }
    }

    # Equal stripes from west to east, one chain each
    set members [lsort -integer -index 2 $members]
    set count [llength $group]
    set size [expr {([llength $members] + $count - 1) / $count}]
    set index 0
    foreach chain $group {
      set stripe [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set order [scan_order $stripe $band]
      set net [port_net [dict get $chain in]]
      foreach element $order {
        connect_scan_in [lindex $element 4] $net
        set net [element_output_net $element]
      }
      connect_scan_out [dict get $chain out] $net
      puts $channel "chain [dict get $chain name] [dict get $chain in] [dict get $chain out] [llength $order]"
      foreach element $order {
        puts $channel "  [lindex $element 0]"
      }
      incr used [llength $order]
      incr index
    }
  }

  set orphans [expr {[llength $elements] - $used}]
  close $channel
  if {$orphans} {
    error "scan: $orphans scan flops are on clocks that no chain takes"
  }
  puts "scan: [llength $chains] chains stitched, $used flops"
}
