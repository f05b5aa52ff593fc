source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

if {[string index $stage 0] >= 4} { set_propagated_clock [all_clocks] }
if {[string index $stage 0] >= 6} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# timing by corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format summary
  report_checks -path_delay min -corner $corner -format summary
}
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_clock_skew

# cells by threshold, and hold buffers
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set hold_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set a [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $a}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $a}] }
}
dict for {vt n} $counts { puts [format "cells %s: %d (%.1f%%)" $vt $n [expr {100.0 * $n / $cells}]] }
puts [format "cell area %.0f um2, hold buffers %.1f%%" $area [expr {100.0 * $hold_area / $area}]]
report_design_area

# south ports: worst slew on each unbuffered M7 run over the south row, at the port and at its cell
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] > [$die yMin] || [$bterm getNet] eq "NULL"} continue
  set worst 0.0
  foreach pin [concat [get_ports [$bterm getName]] [get_pins -of_objects [get_nets [[$bterm getNet] getName]]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  lappend rows [list [$bterm getName] $worst]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts [format "south port %-18s worst slew %.1f" {*}$row]
}
