source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# the cells that the flow bars stay barred here; a hold buffer from them once drove a memory pin
# beyond its capacitance limit
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set report_dir $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/6_eco_input.spef

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc worst {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} name {setup hold} {
      puts [format "eco: %-6s %-5s %-5s %8.1f ps" $label $corner $name [worst_slack -$side -corner $corner]]
    }
  }
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# the pins on each net, and the master and place of each cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract $spef
worst before

set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
set wiring [dict create]
foreach net [signal_nets $block] { dict set wiring [$net getName] [net_pins $net] }

# input buffers
# The sign-off asks for a buffer between each input port and its logic. Placement's repair can rebuffer
# an input into logic and take its buffer out (s_axis_path_tvalid in a top trial), so each input that
# reaches anything but one buffer or delay cell gets a buffer back here, kept by the repairs below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} continue
  set port_buffer [insert_buffer -buffer_cell $::env(ECO_INPUT_BUFFER_CELL) -net [get_full_name $net] -buffer_name input \
    -net_name [get_full_name $port]_buffered]
  set_dont_touch $port_buffer
  puts "eco: [get_full_name $port_buffer] buffers [get_full_name $port]"
}

# repair on the routed parasitics
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
# hold cells must leave setup its margin, since the m_axis_sym_tready paths are both setup and hold
# critical and a hold cell after the port delays them all
source $::env(ROUTER_HOLD_TCL)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::hold_repair_args -verbose

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# nets whose pins changed or moved lose their wires
set touched {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set moved [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# the router can stop on a pin without access points of a net the repair did not touch; that net is
# routed afresh as well, and the route repeated
proc route {block report} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} { return }
    if {![string match *DRT-1231* $message]} { fail "detailed route: $message" }
    set nets {}
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      set net [$block findNet $word]
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} { fail "detailed route: $message" }
    foreach net [lsort -unique $nets] {
      puts "eco: [$net getName] routed again after DRT-1231"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  fail "detailed route stopped three times"
}
route $block $report_dir/6_eco_drc.rpt

if {[check_antennas -report_file $report_dir/6_eco_antennas.log]} {
  repair_antennas
  route $block $report_dir/6_eco_drc.rpt
  if {[check_antennas -report_file $report_dir/6_eco_antennas.log]} { fail "antenna violations remain" }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the route's report lists what it left, and the router checks the filled layout again
if {![file exists $report_dir/6_eco_drc.rpt] || [file size $report_dir/6_eco_drc.rpt]} {
  fail "routing violations or no report; see $report_dir/6_eco_drc.rpt"
}
set ::env(ROUTE_CHECK_REPORT) $report_dir/6_eco_check.rpt
source $::env(ROUTE_CHECK_TCL)

# every signal net with two or more pins has wire
set open 0
foreach net [signal_nets $block] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco: [$net getName] has no wire"
    incr open
  }
}
if {$open} { fail "$open nets without wires" }

extract $::env(RESULTS_DIR)/6_eco.spef
worst after

# no slew or capacitance beyond the limits
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts "eco: $slews slew and $capacitances capacitance violations"
if {$slews || $capacitances} {
  report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_electrical.rpt
  fail "slew or capacitance beyond the limits; see $report_dir/6_eco_electrical.rpt"
}
write_db $::env(ECO_DB)
