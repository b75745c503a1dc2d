# -----------------------------------------------------------------------------
# route_faults_test.tcl : tests of flow/lib/route_faults.tcl
# -----------------------------------------------------------------------------
# ROUTE_FAULTS_TEST=parse (tclsh): the good case report must give its three
# markers with their sources, the bad one (an unparsed line) and a count
# that differs from the database's must stop the parser.
# ROUTE_FAULTS_TEST=db (openroad): the routed database ROUTE_FAULTS_DB, with
# ROUTE_FAULTS_DAMAGE sourced if given, must hold no fault and no net
# without wire; prints "route open nets: N" or "route faults: N" and exits 1
# when N > 0, with the faults written to ROUTE_FAULTS_REPORT.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/route_faults.tcl
set mode $::env(ROUTE_FAULTS_TEST)

if {$mode eq "parse"} {
  set failures 0
  set markers [route_markers_parse $root/tests/cases/route_markers.rpt 3]
  set expect {
    {{Metal Spacing} {net:VSS net:trunk_tap_west} {11.5060 8.1090 11.5430 8.1360} M2}
    {Short {net:net2089 inst:hold3840} {528.7190 35.9820 528.7270 36.0000} M2}
    {Recheck net:net1222 {490.3920 4.8960 490.4100 5.3640} M3}
  }
  for {set i 0} {$i < 3} {incr i} {
    if {[lindex $markers $i] ne [lindex $expect $i]} {
      puts "route faults parse: marker $i read as [lindex $markers $i]"
      incr failures
    }
  }
  if {![catch {route_markers_parse $root/tests/cases/route_markers_bad.rpt 2} message]} {
    puts "route faults parse: the bad report passed"
    incr failures
  } elseif {![string match "*unparsed line*" $message]} {
    puts "route faults parse: the bad report failed for another reason: $message"
    incr failures
  }
  if {![catch {route_markers_parse $root/tests/cases/route_markers.rpt 4} message]} {
    puts "route faults parse: a count of 4 against 3 markers passed"
    incr failures
  }
  if {$failures} {
    puts "route faults parse: FAIL ($failures)"
    exit 1
  }
  puts "route faults parse: PASS (3 markers read; an unparsed line and a wrong count refused)"
  exit 0
}

if {$mode eq "db"} {
  read_db $::env(ROUTE_FAULTS_DB)
  if {[info exists ::env(ROUTE_FAULTS_DAMAGE)] && $::env(ROUTE_FAULTS_DAMAGE) ne ""} {
    source $::env(ROUTE_FAULTS_DAMAGE)
  }
  set block [ord::get_db_block]
  set open [route_open_nets $block]
  if {[llength $open]} {
    puts "route open nets: [llength $open] (first: [lindex $open 0])"
    exit 1
  }
  set count [route_fault_count $block]
  if {$count > 0} {
    set markers [route_marker_report $block $::env(ROUTE_FAULTS_REPORT)]
    puts "route faults: $count (first: [lindex $markers 0])"
    exit 1
  }
  puts "route faults: 0"
  exit 0
}
error "route faults test: ROUTE_FAULTS_TEST is parse or db, not $mode"
