# -----------------------------------------------------------------------------
# trunk_means.tcl : each trunk entry's routed mean against its estimate
# -----------------------------------------------------------------------------
# Reads a routed top (6_final and its extracted parasitics, SS) and gives each
# entry of the trunk balance (flow/lib/trunk.tcl) its mean clock arrival over
# the same sinks as the balance: the partition's sinks, a tap's sampled
# registers, the registers behind the clock mux for the divider.
#
# The means are those that the flat timing of the assembled design reports
# (scripts/flat_timing.tcl): the late arrival at SS, derates included, read
# from its SS_func.clock.rpt (FLAT_CLOCK_RPT). The balance reads the midway
# of early and late, with each partition at its published mean; the flat
# figures that the targets judge are late arrivals through the partitions'
# own netlists and parasitics. Without FLAT_CLOCK_RPT the routed top's own
# midway means are given, each partition at its published mean.
#
# The tree stage's estimates come from the same build's 4_cts_taps.rpt; the
# difference is the correction that flow/rct_top/clock.tcl can give the next
# balance (trunk_entry_correction_ps). Writes reports/trunk_means.txt; stops
# where an entry, a sampled sink or a line of the report is missing.

set ::env(FLOW_STAGE) none
source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $root/flow/$level/clock.tcl
source $root/flow/lib/clocktree.tcl
source $root/flow/lib/trunk.tcl

read_timing_views ss
read_db $build/6_final.odb
routing_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# TRUNK_SPEF: another extraction of the same layout (sign-off's)
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
} else {
  read_spef $build/6_final.spef
}

# Taps by their instance names
set ::trunk_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^trunk_tap_buf_(.+)$} [$inst getName] -> group]} {
    lappend ::trunk_taps [list $group [$inst getName]]
  }
}
if {![llength $::trunk_taps]} {
  error "trunk_means: no trunk tap in $build/6_final.odb"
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
    return [mean $values]
  }
  sta::worst_slack_cmd max
  set ::trunk_pins [trunk_tap_pins]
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
set channel [open $build/reports/4_cts_taps.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^trunk: (\S+) +([-0-9.]+) ps$} $line -> name mean]} {
    dict set estimate $name $mean
  } elseif {[regexp {^trunk: (\S+) +([-0-9.]+) ps \(estimate ([-0-9.]+) ps\)$} $line -> name mean est]} {
    dict set estimate $name $est
  }
}
close $channel

set lines [list [format "# %-26s %9s %9s %9s" entry estimate routed correction]]
dict for {name mean} $routed {
  if {![dict exists $estimate $name]} {
    error "trunk_means: no tree-stage estimate for $name in 4_cts_taps.rpt"
  }
  lappend lines [format "%-28s %9.1f %9.1f %+9.1f" $name [dict get $estimate $name] $mean \
    [expr {$mean - [dict get $estimate $name]}]]
}
dict for {name mean} $estimate {
  if {![dict exists $routed $name]} {
    error "trunk_means: entry $name of 4_cts_taps.rpt not found in the routed top"
  }
}
set channel [open $build/reports/trunk_means.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
