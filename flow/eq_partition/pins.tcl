# all ports on the south edge: inputs in the west half, outputs in the east half, clk in the middle
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]

# the highest vertical layer that signals may use
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top
      && [$layer getDirection] eq "VERTICAL"} {
    set ::env(IO_PLACER_V) [$layer getName]
  }
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
}

set gap 2
set_io_pin_constraint -pin_names $inputs -region bottom:0-[expr {$middle - $gap}]
set_io_pin_constraint -pin_names $outputs -region bottom:[expr {$middle + $gap}]-$width
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - $gap / 2.0}]-[expr {$middle + $gap / 2.0}]

# release 1.2's pins, which the hand-off keeps
if {[info exists ::env(PIN_REFERENCE)]} {
  source [file join [file dirname [info script]] .. common fixed_pins.tcl]
}
