# Synthesis settings

set synth_corner SS
set synth_sdc $sdc_dir/func.sdc
set synth_extra_sdc constraints/synthesis.sdc
if {[info exists ::env(SYNTH_EXTRA_SDC)]} {
  set synth_extra_sdc $::env(SYNTH_EXTRA_SDC)
}
set synth_kept_modules {reconstruction reference_builder angular_predictor neighbor_store}

# Bar flops without a scan twin, scan flops (swapped in after the floorplan), latches
# and the flops of the other threshold voltages, so that every register takes the first
set synth_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *SDF* *DHL* *DLL*}
foreach vt [lrange $flow_vts 1 end] {
  set tag [dict get $vt_tags $vt]
  lappend synth_dont_use DFF*_ASAP7_75t_$tag
}
