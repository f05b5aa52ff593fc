# the router's own checks of a routed design: its rule check with nothing routed, and the wiring's
# opens and dead ends by metal alone
set report $::env(ROUTE_CHECK_REPORT)
file delete $report
detailed_route -check_only -output_drc $report
if {![file exists $report]} { error "route check: no report $report" }
set lines [split [string trim [read [set file [open $report]]]] \n]
close $file
set violations [llength [lsearch -all $lines "violation type:*"]]
if {[llength $lines] && !$violations} { error "route check: $report holds no violation the check can read" }
if {$violations} { error "route check: $violations violations; see $report" }
set faults [check_wiring]
if {$faults} { error "route check: $faults wiring faults" }
puts "route check: no violations, no wiring faults"
