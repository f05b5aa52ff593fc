# five chains of equal length in placement order: the flip-flops are cut into five
# columns by x, and each chain runs north through the west half of its column and
# back south through the east half, so that both ends lie near the south pin edge
set block [ord::get_db_block]
set db [ord::get_db]
set chains 5

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set clock [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

set start 0
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$count / $chains + ($c < $count % $chains)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {$length / 2}]
  set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set order [lmap flop [concat $north $south] { lindex $flop 0 }]

  # never end a chain on the first stage of a synchronizer
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_chain${c}_[$inst getName]"]
    puts $report "$c [$inst getName]"
  }

  # the output leaves a lockup latch on the partition's clock, in place of the tie cell
  set out [[$block findBTerm "scan_out\[$c\]"] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set latch [odb::dbInst_create $block $latch_master scan_lockup$c]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $out
  puts "scan chain $c: $length flip-flops"
}
close $report
global_connect
