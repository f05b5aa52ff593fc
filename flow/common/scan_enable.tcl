proc fail {message} {
  puts "scan enable: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

set level $::env(SCAN_ENABLE_LEVEL)
set corner $::env(SCAN_ENABLE_CORNER)
set check $::env(SCAN_ENABLE_CHECK)
set out $::env(SCAN_ENABLE_OUT)
file mkdir $out
if {$check ni {setup hold}} { fail "unknown check $check" }

# libraries, the final database, the sign-off's extraction and the scan shift constraints
suppress_msg 1212
foreach lib $::env(SCAN_ENABLE_LIBS) { read_liberty [need $lib] }
read_db [need $::env(SCAN_ENABLE_DB)]
read_spef [need $::env(SCAN_ENABLE_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(SCAN_ENABLE_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# the pins that scan_en reaches through its buffer tree, found in the netlist rather than by timing
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { fail "$level has no port scan_en" }
set nets [list [$port getNet]]
set loads {}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName] $master]
    }
  }
}

# each load is a scan flip-flop's SE, a clock gate's SE or a partition's scan_en
set counts [dict create flop 0 gate 0 partition 0]
set unknown {}
foreach load $loads {
  lassign $load inst pin master
  if {[string match SDFH* $master] && $pin eq "SE"} {
    dict incr counts flop
  } elseif {[string match ICG* $master] && $pin eq "SE"} {
    dict incr counts gate
  } elseif {$master eq "eq_partition" && $pin eq "scan_en"} {
    dict incr counts partition
  } else {
    lappend unknown "$inst/$pin ($master)"
  }
}
if {[llength $unknown]} { fail "scan_en reaches [llength $unknown] other pins, first [lindex $unknown 0]" }
if {![llength $loads]} { fail "scan_en of $level reaches no pin" }

# and every scan flip-flop and clock gate of the level is among them
set reached [dict create]
foreach load $loads { dict set reached [lindex $load 0]/[lindex $load 1] 1 }
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $reached [$inst getName]/SE]} { lappend missed [$inst getName] }
  }
}
if {[llength $missed]} { fail "[llength $missed] scan flip-flops or clock gates take SE from elsewhere, first [lindex $missed 0]" }

# every such pin must be timed from scan_en in this mode, and meet the check
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [dict create]
foreach path [find_timing_paths -path_delay $path_delay -from [get_ports scan_en] \
    -group_path_count [expr {[llength $loads] + 100}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path is_unconstrained]} continue
  set end [string map {\\ {}} [get_full_name [$path pin]]]
  set slack [expr {[$path slack] * 1e12}]
  if {![dict exists $ends $end] || $slack < [dict get $ends $end]} { dict set ends $end $slack }
}

set worst ""
set worst_slack 1e30
set untimed {}
set file [open $out/pins.tsv w]
foreach load $loads {
  lassign $load inst pin master
  set name [string map {\\ {}} $inst/$pin]
  if {![dict exists $ends $name]} {
    lappend untimed $name
    puts $file [join [list $name $master untimed] \t]
    continue
  }
  set slack [dict get $ends $name]
  puts $file [join [list $name $master [format %.2f $slack]] \t]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst $name
  }
}
close $file

set summary "$level $corner $check: [llength $loads] pins ([dict get $counts flop] scan flip-flops,\
 [dict get $counts gate] clock gates, [dict get $counts partition] partitions)"
if {[llength $untimed]} {
  fail "$summary, [llength $untimed] with no timed path from scan_en, first [lindex $untimed 0]"
}
report_checks -path_delay $path_delay -from [get_ports scan_en] -to [get_pins $worst] -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $out/worst.rpt
set line [format "%s, worst slack %.1f ps at %s" $summary $worst_slack $worst]
set file [open $out/summary.txt w]
puts $file "scan enable: $line"
close $file
if {$worst_slack < 0} { fail $line }
puts "scan enable: $line"
