# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level to a flat netlist
# -----------------------------------------------------------------------------

yosys -import

set root  $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
source $root/flow/lib/kit.tcl
source $root/flow/$::env(FLOW_LEVEL)/setup.tcl

set blackbox_modules [expr {[info exists blackbox_modules] ? $blackbox_modules : {}}]
set keep_modules     [expr {[info exists keep_modules] ? $keep_modules : {}}]

# Parameter overrides for a study build, e.g. LANES=2
if {[info exists ::env(FLOW_PARAMS)]} {
  foreach setting $::env(FLOW_PARAMS) {
    lassign [split $setting =] name value
    dict set rtl_params $name $value
  }
}

# -----------------------------------------------------------------------------
# Views: slow corner, every flavour
# -----------------------------------------------------------------------------

set liberty_args {}
foreach lib [kit_cell_libs ss] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
# Macros inside black boxes are read for parsing only
set inner_masters [expr {[info exists inner_masters] ? $inner_masters : {}}]
foreach master [concat $macro_masters $inner_masters] {
  read_liberty -lib [kit_macro_lib $master]
}

set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

set slang_args [list --top $design --ignore-assertions]
if {[llength $keep_modules]} {
  lappend slang_args --keep-hierarchy
}
dict for {name value} $rtl_params {
  lappend slang_args -G $name=$value
}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
foreach file $rtl_files {
  lappend slang_args $root/$file
}
read_slang {*}$slang_args
hierarchy -check -top $design

# Keep the named modules apart through mapping, flatten the rest
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
foreach module $blackbox_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
flatten
hierarchy -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -extra-map $kogge_stone
opt -purge

# Registers take the names of the signals they drive
splitnets
yosys rename -wire t:\$*dff* t:\$*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty [kit_seq_lib ss [lindex $kit_vts 0]] {*}$dont_use_args
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

setundef -zero
abc -D $abc_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Flat netlist. Black boxes are built with their defaults, and the hardened
# views carry no parameters.
setattr -mod -unset keep_hierarchy
if {[info exists blackbox_params]} {
  foreach module $blackbox_modules {
    foreach parameter $blackbox_params {
      setparam -unset $parameter t:$module
    }
  }
}
foreach module $blackbox_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
flatten
opt_clean -purge
splitnets
hierarchy -top $design

# -----------------------------------------------------------------------------
# Synchronizer stages stay out of the scan chains
# -----------------------------------------------------------------------------

set synchronizer_list $build/1_synth_synchronizers.txt
select -write $synchronizer_list \
  $design/a:src=*rct_sync.sv* $design/a:src=*rct_reset_sync.sv* %u $design/t:DFF* %i

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
