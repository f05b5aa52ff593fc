set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($::env(TOP_ROUTE_CELL) * $dbu)}]
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set clock_pins {}
foreach pin [get_lib_pins $::env(PARTITION_MASTER)/*] {
  if {[get_property $pin is_clock]} { lappend clock_pins [get_name $pin] }
}

# the channel between the partitions' halos, and the east column's input pins along it
set south 0
set north [[$block getDieArea] yMax]
set first ""
set last ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south [expr {max($south, [$box yMax])}]
  } else {
    set north [expr {min($north, [$box yMin])}]
  }
  if {[$box xMin] < [$master getWidth]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] in $clock_pins} continue
    set pin [$iterm getBBox]
    if {$first eq "" || [$pin xMin] < $first} { set first [$pin xMin] }
    if {$last eq "" || [$pin xMax] > $last} { set last [$pin xMax] }
  }
}

# cells off the router columns under the grid's M5 straps over those pins
# The straps' via stacks down to the M2 rails take most of M3 and M4 in these columns, so a cell there
# reaches its nets only sideways, in its own row, through the edges beside the strap, and those edges carry
# the channel's trunks to the east partitions.
set bottom [expr {$south + $halo}]
set top [expr {$north - $halo}]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] < $south || [$box yMax] > $north} continue
      if {[$box xMax] < $first || [$box xMin] > $last} continue
      lappend spans [list [expr {[$box xMin] / $column * $column}] [expr {([$box xMax] - 1) / $column * $column + $column}]]
    }
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
  } else {
    lappend merged $span
  }
}

# Taps stand in some of these columns, and a fixed cell under a blockage fails legalizing. The cell that
# a south port meets stays straight above its pin, so the columns give way to it as well.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMin] > [[$block getDieArea] yMin]} continue
  if {[llength [$net getITerms]] == 1} { lappend held [[lindex [$net getITerms] 0] getInst] }
}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || !([$inst isFixed] || $inst in $held)} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
  lappend fixed [list [$box xMin] [$box xMax]]
}
set pieces {}
foreach span $merged {
  set free [list $span]
  foreach cell $fixed {
    lassign $cell c0 c1
    set cut {}
    foreach stretch $free {
      lassign $stretch a b
      if {$c1 <= $a || $c0 >= $b} {
        lappend cut $stretch
        continue
      }
      if {$c0 > $a} { lappend cut [list $a $c0] }
      if {$c1 < $b} { lappend cut [list $c1 $b] }
    }
    set free $cut
  }
  lappend pieces {*}$free
}

foreach span $pieces {
  lassign $span x0 x1
  create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($top) / $dbu}]]
  puts [format "straps: cells kept off x = %.2f to %.2f um, y = %.2f to %.2f um" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}
