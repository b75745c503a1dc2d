# -----------------------------------------------------------------------------
# kit.tcl : ASAP7 views, corners and cell classes
# -----------------------------------------------------------------------------

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit_dir/lib/NLDM
set kit_lefs $kit_dir/lef

# Threshold flavours: the first one gives flops, ties and clock buffers
set kit_vts  {L R SL}
set kit_vt_names [dict create L LVT R RVT SL SLVT]

# Corners by Liberty process tag. Implementation works at SS and FF, the
# partition views are written at TT as well.
set kit_corners     [dict create ss SS ff FF]
set kit_corner_tags [dict create ss SS tt TT ff FF]

proc kit_cell_libs {corner {vts {}}} {
  global kit_libs kit_vts kit_vt_names kit_corner_tags
  if {$vts eq {}} {
    set vts $kit_vts
  }
  set tag [dict get $kit_corner_tags $corner]
  set files {}
  foreach vt $vts {
    set name [dict get $kit_vt_names $vt]
    lappend files $kit_libs/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $kit_libs/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_libs/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_libs/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_libs/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

proc kit_seq_lib {corner vt} {
  global kit_libs kit_vt_names kit_corner_tags
  set name [dict get $kit_vt_names $vt]
  return $kit_libs/asap7sc7p5t_SEQ_${name}_[dict get $kit_corner_tags $corner]_nldm_220123.lib
}

# The register files have one typical view, used at every corner
proc kit_macro_lib {master} {
  return $::kit_libs/$master.lib
}

proc kit_macro_lef {master} {
  return $::kit_lefs/$master.lef
}

proc kit_cell_lefs {} {
  global kit_lefs kit_vts
  set files [list $kit_lefs/asap7_tech_1x_201209.lef]
  foreach vt $kit_vts {
    lappend files $kit_lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Cell classes
set kit_site        asap7sc7p5t
set kit_row_height  0.270
set kit_site_width  0.054
set kit_tap_cell    TAPCELL_ASAP7_75t_L
set kit_tie_high    {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low     {TIELOx1_ASAP7_75t_L L}
set kit_port_driver BUFx4_ASAP7_75t_R

# Flops without a scan twin, fragile tiny cells and cells the RTL places itself.
# DFFHQx4 is barred so that every plain flop maps to DFFHQN, which has SDFH.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
}

# Delay cells that hold repair may use, though the list above bars every
# *xp* cell: HB4xp67 gives about 36 ps at FF for 0.102 um2, BUFx2 about
# 15 ps for 0.073 um2, and the resizer picks its hold buffer by delay over
# area. A trial on run R9's bank tree put in HB4xp67 only.
set kit_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Fill: decaps first, then fillers down to the half site
set kit_fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# Streams of the cells, for the GDS
proc kit_cell_gds {} {
  global kit_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}
