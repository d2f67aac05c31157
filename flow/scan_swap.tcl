# Scan flop swap

# The stock scan commands fail on this kit, so replace each flop by its scan twin here, under the
# same name and on the same nets. SDFH has QN alone, like DFFHQN, so the data path keeps its
# polarity and the chains invert at every stage. The twin has more pins, so swapMaster refuses it.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $name -> flop vt]} {
    continue
  }
  if {![dict exists $scan_pairs $flop]} {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster [dict get $scan_pairs $flop]_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
