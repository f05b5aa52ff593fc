# every signal pin where the reference listing has it, and FIRM, so that pin placement keeps it
# The shapes are drawn as listed, since a pin placed by its centre moves by a unit where its width is odd.
proc fixed_pins_fail {message} {
  utl::error FLW 3 "fixed pins: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(PIN_REFERENCE)]
set reference [dict create]
set pin ""
foreach line [split [read $listing] \n] {
  if {[regexp {^PIN (\S+) DIRECTION \S+ USE (\S+)} $line -> name use]} {
    set pin [expr {$use eq "SIGNAL" ? $name : ""}]
  } elseif {$pin ne "" && [regexp {^  port \d+ (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line -> layer x1 y1 x2 y2]} {
    if {[dict exists $reference $pin]} { fixed_pins_fail "$pin has more than one shape in $::env(PIN_REFERENCE)" }
    dict set reference $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $listing

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $reference $name]} { fixed_pins_fail "$name is not in $::env(PIN_REFERENCE)" }
  lassign [dict get $reference $name] layer x1 y1 x2 y2
  set want [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$want
  $bpin setPlacementStatus FIRM
  set box [$bterm getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
    fixed_pins_fail "$name lies at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at $want"
  }
  incr placed
}
if {$placed != [dict size $reference]} {
  fixed_pins_fail "$placed pins placed against [dict size $reference] in $::env(PIN_REFERENCE)"
}
puts "fixed pins: $placed pins placed as in $::env(PIN_REFERENCE)"
