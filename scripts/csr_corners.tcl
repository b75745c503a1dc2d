# -----------------------------------------------------------------------------
# csr_corners.tcl : AXI4-Lite port timing by session corners
# -----------------------------------------------------------------------------
# The flow's own sessions load SS and FF together, sign-off one corner at a
# time. This reads a routed top both ways and prints the worst setup and
# hold of the csr_ ports, with the clocks of the worst hold path to an
# output expanded, so that the two readings can be compared.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corners [split $::env(CSR_CORNERS) ,]
set stage   $::env(CSR_STAGE)
set label   "csr [join $corners ,] $::env(CSR_MODE)"

# Mode: func as sign-off reads it, or the flow's own (scan_en left free)
if {$::env(CSR_MODE) eq "func"} {
  set ::SIGNOFF_MODE func
} elseif {$::env(CSR_MODE) ne "flow"} {
  error "csr_corners: CSR_MODE must be func or flow, not $::env(CSR_MODE)"
}

read_timing_views $corners
read_db $build/$stage.odb
routing_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# CSR_SPEF: the stage's own extraction by default; none reads no wires
# (for a trial on a placed stage only)
set spef $build/$stage.spef
if {[info exists ::env(CSR_SPEF)] && $::env(CSR_SPEF) ne ""} {
  set spef $::env(CSR_SPEF)
}
# CSR_SPEF_READ: corner (the default) reads it for each corner, as the ECO
# stages do; once reads it a single time without -corner, as the route
# stage's final report does
set spef_read corner
if {[info exists ::env(CSR_SPEF_READ)] && $::env(CSR_SPEF_READ) ne ""} {
  set spef_read $::env(CSR_SPEF_READ)
}
if {$spef eq "none"} {
} elseif {$spef_read eq "corner"} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif {$spef_read eq "once"} {
  read_spef $spef
  append label " spef-once"
} else {
  error "csr_corners: CSR_SPEF_READ must be corner or once, not $spef_read"
}

set csr_inputs  [get_ports {csr_aw* csr_w* csr_b* csr_ar* csr_r*} -filter "direction == input"]
set csr_outputs [get_ports {csr_flush csr_aw* csr_w* csr_b* csr_ar* csr_r*} -filter "direction == output"]
if {![llength $csr_inputs] || ![llength $csr_outputs]} {
  error "csr_corners: no csr_ ports in $stage"
}

# Worst slack over every path group of one report, with its end point
proc worst {corner delay args} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $corner -digits 1 -format end {*}$args
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    # pin, its cell or direction, required, arrival, slack, verdict
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:VIOLATED|MET)\))?\s*$} $line all pin required arrival slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
  }
  if {$worst eq ""} {
    error "csr_corners: no $delay path in the report at $corner:\n$text"
  }
  return "[lindex $worst 0] ps at [lindex $worst 1]"
}

foreach corner $corners {
  puts "$label at $corner: setup in  [worst $corner max -from $csr_inputs]"
  puts "$label at $corner: setup out [worst $corner max -to $csr_outputs]"
  puts "$label at $corner: hold in   [worst $corner min -from $csr_inputs]"
  puts "$label at $corner: hold out  [worst $corner min -to $csr_outputs]"
}

# The worst hold path to an output with both clocks expanded
foreach corner $corners {
  puts "$label at $corner: worst hold path to an output"
  report_checks -path_delay min -scenes $corner -to $csr_outputs -format full_clock_expanded -digits 1
}
