# -----------------------------------------------------------------------------
# trunk_means.tcl : each trunk entry's flat figure against its estimate
# -----------------------------------------------------------------------------
# Reads a routed top (6_final and its extracted parasitics, SS) and gives each
# entry of the trunk balance (flow/lib/trunk.tcl) its clock arrival over the
# same sinks as the balance: the partition's sinks, a tap's registers, the
# registers behind the clock mux for the divider.
#
# The figures are those that the flat timing of the assembled design reports
# (scripts/flat_timing.tcl): the late arrival at SS, derates included, read
# from its SS_func.clock.rpt (FLAT_CLOCK_RPT), through the partitions' own
# netlists and parasitics. By the level's trunk_measure (flow/lib/trunk.tcl)
# an entry's figure is the mean of its sampled sinks (mean) or the latest of
# all its sinks (latest). Without FLAT_CLOCK_RPT the routed top's own
# figures are given, each partition at its published latency.
#
# The tree stage's estimates come from the same build's 4_cts_taps.rpt, or
# from TRUNK_ESTIMATE_RPT; the difference is the correction that
# flow/rct_top/clock.tcl can give the next balance
# (trunk_entry_correction_ps). Writes reports/trunk_means.txt; stops where an
# entry, a sampled sink or a line of the report is missing.

set ::env(FLOW_STAGE) none
source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $root/flow/$level/clock.tcl
source $root/flow/lib/clocktree.tcl
source $root/flow/lib/trunk.tcl

# TRUNK_ESTIMATE_DB (a tree stage's database, 4_cts.odb) makes the run
# estimate each entry there as the balance does, by the level's present
# trunk_measure and without corrections, and write the closing lines to
# reports/trunk_estimates.rpt; a later run compares the flat figures with
# them (TRUNK_ESTIMATE_RPT). This gives corrections for a measure that the
# run on that database did not balance by.
set estimate_db ""
if {[info exists ::env(TRUNK_ESTIMATE_DB)] && $::env(TRUNK_ESTIMATE_DB) ne ""} {
  set estimate_db $::env(TRUNK_ESTIMATE_DB)
}
read_timing_views ss
read_db [expr {$estimate_db ne "" ? $estimate_db : "$build/6_final.odb"}]
routing_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Taps by their instance names
set ::trunk_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^trunk_tap_buf_(.+)$} [$inst getName] -> group]} {
    lappend ::trunk_taps [list $group [$inst getName]]
  }
}
if {![llength $::trunk_taps]} {
  error "trunk_means: no trunk tap in the database read"
}

if {$estimate_db ne ""} {
  set_wire_rc -clock -layer $::clock_wire_layer
  set ::trunk_parasitics placement
  unset -nocomplain ::trunk_entry_correction_ps
  set lines {}
  dict for {name value} [trunk_means $trunk_port] {
    lappend lines [format "trunk: %-28s %.1f ps" $name $value]
  }
  set channel [open $build/reports/trunk_estimates.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts "trunk_means: [trunk_measure] estimates of $estimate_db"
  puts [join $lines \n]
  exit
}

# TRUNK_SPEF: another extraction of the same layout (sign-off's)
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
} else {
  read_spef $build/6_final.spef
}
set ::trunk_parasitics none
if {[info exists ::env(FLAT_CLOCK_RPT)] && $::env(FLAT_CLOCK_RPT) ne ""} {
  # Late arrivals of the flat run: "clock edge latency sink" lines up to
  # the first blank line
  set flat [dict create]
  set channel [open $::env(FLAT_CLOCK_RPT)]
  set header [gets $channel]
  if {![regexp {^clock +edge +latency +sink} $header]} {
    error "trunk_means: $::env(FLAT_CLOCK_RPT) is no flat clock report"
  }
  while {[gets $channel line] >= 0 && [string trim $line] ne ""} {
    if {![regexp {^(\S+) +(rise|fall) +([-0-9.]+) +(\S+)$} $line -> clock edge latency sink]} {
      error "trunk_means: unparsed line in $::env(FLAT_CLOCK_RPT): $line"
    }
    dict set flat $sink $latency
  }
  close $channel
  # By trunk_measure: the mean of the sampled sinks, or the latest of all
  proc flat_mean {flat names what} {
    set values {}
    foreach name $names {
      if {![dict exists $flat $name]} {
        error "trunk_means: $name ($what) is not in the flat clock report"
      }
      lappend values [dict get $flat $name]
    }
    if {![llength $values]} {
      error "trunk_means: no sink for $what"
    }
    if {[trunk_measure] eq "latest"} {
      return [tcl::mathfunc::max {*}$values]
    }
    return [mean $values]
  }
  sta::worst_slack_cmd max
  set ::trunk_pins [trunk_tap_pins [expr {[trunk_measure] eq "mean"}]]
  set routed [dict create]
  foreach entry [block_clock_pins $trunk_port] {
    set inst_name [lindex $entry 0]
    set names [dict keys [dict filter $flat key "$inst_name/*"]]
    dict set routed $inst_name [flat_mean $flat $names $inst_name]
  }
  foreach tap $::trunk_taps {
    lassign $tap group inst_name
    set key [expr {$group eq "divider" ? "divider" : $inst_name}]
    if {![dict exists $::trunk_pins $key]} {
      continue
    }
    set names [lmap pin [dict get $::trunk_pins $key] {get_full_name $pin}]
    dict set routed $group [flat_mean $flat $names $group]
  }
} else {
  set routed [trunk_means $trunk_port]
}

# Estimates: the balance's closing lines, "trunk: NAME MEAN ps", or with a
# correction "trunk: NAME MEAN ps (estimate EST ps)"
set estimate [dict create]
set estimate_rpt $build/reports/4_cts_taps.rpt
if {[info exists ::env(TRUNK_ESTIMATE_RPT)] && $::env(TRUNK_ESTIMATE_RPT) ne ""} {
  set estimate_rpt $::env(TRUNK_ESTIMATE_RPT)
}
set channel [open $estimate_rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^trunk: (\S+) +([-0-9.]+) ps$} $line -> name mean]} {
    dict set estimate $name $mean
  } elseif {[regexp {^trunk: (\S+) +([-0-9.]+) ps \(estimate ([-0-9.]+) ps\)$} $line -> name mean est]} {
    dict set estimate $name $est
  }
}
close $channel

set lines [list "# [trunk_measure] of each entry, ps at SS" [format "# %-26s %9s %9s %9s" entry estimate routed correction]]
dict for {name mean} $routed {
  if {![dict exists $estimate $name]} {
    error "trunk_means: no tree-stage estimate for $name in $estimate_rpt"
  }
  lappend lines [format "%-28s %9.1f %9.1f %+9.1f" $name [dict get $estimate $name] $mean \
    [expr {$mean - [dict get $estimate $name]}]]
}
dict for {name mean} $estimate {
  if {![dict exists $routed $name]} {
    error "trunk_means: entry $name of $estimate_rpt not found in the routed top"
  }
}
set channel [open $build/reports/trunk_means.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
