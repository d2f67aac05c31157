# Scan chain stitching

# Cut the scan flops into vertical strips of equal count, one chain each, so that chain lengths
# differ by one flop at most. Each chain runs north along the west half of its strip and back south
# along the east half, so both of its ends lie near the scan ports on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

set start 0
set lengths {}
set dead_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Order the strip: west half northwards, east half southwards
  set half [expr {$length / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  set order [lmap item $order { lindex $item 2 }]

  # Keep the chain from ending on the first stage of a synchronizer
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      break
    }
  }

  # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lappend dead_nets [[$scan_out getNet] getName]
  $scan_out disconnect
  $scan_out connect $previous
  lappend lengths $length
}

# Remove the tie cells and buffers that held scan_out low, back from each port's old net, since
# they would otherwise drive a net under the port's name beside the chain's end
set removed 0
while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

puts "scan_stitch: $flop_count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan_stitch: $removed cells that held the scan outputs low removed"
