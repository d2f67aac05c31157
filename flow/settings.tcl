# Flow settings

# Platform
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_master fakeram_256x128
set design_top ipred

# Threads
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}

# Threshold voltages: the first gives the flops, the clock tree and the taps
set flow_vts {LVT RVT}

# Variants: make GRADE=NNN sets FLOW_GRADE and make REVISION=NAME sets FLOW_REVISION, and the files
# of flow/grades/NNN/ or flow/revisions/NAME/ then change the release's settings, base.tcl here and
# STAGE.tcl after each stage's own settings
set flow_variant ""
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set flow_variant flow/grades/$::env(FLOW_GRADE)
} elseif {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne ""} {
  set flow_variant flow/revisions/$::env(FLOW_REVISION)
}
proc variant_settings {stage} {
  global flow_variant
  if {$flow_variant ne "" && [file exists $flow_variant/$stage.tcl]} {
    uplevel #0 [list source $flow_variant/$stage.tcl]
  }
}

# Constraints of each mode, MODE.sdc in this folder
set sdc_dir constraints

# Library cells that layout may not use beyond the synthesis's own bars, none in the release
set layout_dont_use {}
variant_settings base
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $flow_vts 0]]

# List the Liberty files of one corner, the macro last so that the kit sets the units
proc liberty_files {corner vts} {
  global lib_dir macro_master
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/$macro_master.lib
  return $files
}

# List the cell LEFs of the threshold voltages in use, and the macro's
proc lef_files {vts} {
  global lef_dir vt_tags macro_master
  set files {}
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  lappend files $lef_dir/$macro_master.lef
  return $files
}

# Layout corner and constraints
set layout_corner SS
set layout_sdc $sdc_dir/func.sdc

# Routing layers
set signal_layers M2-M7

# Keep clock wires off M4, which carries the SRAM pins and most horizontal signals
set clock_layers M5-M7

# Settings by stage
foreach stage {synth floorplan pdn place} {
  source flow/settings/$stage.tcl
  variant_settings $stage
}
