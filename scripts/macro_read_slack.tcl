# SRAM read and write slack at SS

foreach name {SLACK_DEF SLACK_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "macro_read_slack: FAIL: $name is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)

# Read the technology, the cells at SS and the macro
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$family
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Report each macro's worst read and write slack and its clock pin's arrival
foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] { get_full_name $cell }]] {
  set read_worst [tcl::mathfunc::min {*}[lmap pin [get_pins $inst/rd_out*] { get_property $pin slack_max }]]
  set write_worst [tcl::mathfunc::min {*}[lmap pin [get_pins -filter "direction == input" $inst/*] {
    expr {[get_full_name $pin] eq "$inst/clk" ? 1e9 : [get_property $pin slack_max]} }]]
  set arrival [get_property [get_pins $inst/clk] arrival_max_rise]
  puts [format "macro_read_slack: %s read %.1f ps, write %.1f ps, clock arrival %.1f ps" $inst $read_worst $write_worst $arrival]
}
