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
set vt_tags {LVT L RVT R SLVT SL}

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

# Synthesis
set synth_corner SS
set synth_sdc constraints/func.sdc
set synth_kept_modules {reconstruction reference_builder angular_predictor}

# Bar flops without a scan twin, scan flops (swapped in after the floorplan), latches
# and the flops of the other threshold voltages, so that every register takes the first
set primary_tag [dict get $vt_tags [lindex $flow_vts 0]]
set synth_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *SDF* *DHL* *DLL*}
foreach vt [lrange $flow_vts 1 end] {
  set tag [dict get $vt_tags $vt]
  lappend synth_dont_use DFF*_ASAP7_75t_$tag
}

# Layout corner and constraints
set layout_corner SS
set layout_sdc constraints/func.sdc

# Floorplan: core from the synthesized area, cells and macros over the core
set core_utilization 0.56
set core_aspect 0.5
set core_margin 2.7
set row_height 0.27

# Macro band along the north edge, west to east, in facing pairs
set macro_order {u_mem_residual u_mem_luma_line u_mem_chroma_line u_mem_ccp}
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set row_min_width 14

# Pins by edge; clk goes to the middle of the south edge
set pins_west {cmd_* res_* rst_n}
set pins_east {pix_*}
set pins_south {scan_* test_mode bist_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Loop cluster under the line macros (pairs four to six): its centre as a share of the core width,
# its density, and the share of the logic band over which the shifter's density is limited
set loop_cluster_instances {u_reconstruction u_reference_builder u_angular_predictor}
set loop_cluster_center 0.5625
set loop_cluster_density 0.6
set shifter_depth 0.5
set shifter_max_density 60

# Scan: flops and their scan twins
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 16

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid: rails, M5 and M6 straps, M8 and M9 over the block, the M9 straps as pins
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m8_strap {1.2 1.0 21.6 2.0}
set m9_strap {1.6 1.0 21.6 2.0}

# Macro grid: M5 straps across the macros' M4 supply pins, coarse over the macro band
set macro_m5_strap {0.12 0.072 8.36 2.0}
set macro_grid_halo 0.5

# Via cut pitches that keep the V6 and V8 spacing rules
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# Placement
set place_density 0.62
set synchronizer_first_stages {*sync*stage0* *sync*first*}
