# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked memories 150 ps ahead of the registers.
# Their clock pins leave the net here and join the register tree in the hook after it.
set block [ord::get_db_block]
set held [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin {clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    puts $held "[$inst getName] $pin [[$iterm getNet] getName]"
    $iterm disconnect
  }
}
close $held
