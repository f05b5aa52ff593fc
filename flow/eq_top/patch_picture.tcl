foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# the changed nets alone over the cells, so that the picture shows the change; the session writes nothing
set block [ord::get_db_block]
set changed {}
foreach line [split [string trim [read [set file [open $::env(PATCH_NETS)]]]] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} { error "patch picture: no net [lindex $line 0]" }
  lappend changed $net
}
close $file
foreach net [$block getNets] {
  if {[lsearch -exact $changed $net] < 0 && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the whole die, and the spare cells and registers of the change with a margin
set x0 {}
foreach net $changed {
  if {![string match revision_b_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {5 * $dbu}]
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 800 {*}$hidden $::env(PICTURE)
save_image -width 1200 {*}$hidden -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] $::env(PICTURE_DETAIL)
