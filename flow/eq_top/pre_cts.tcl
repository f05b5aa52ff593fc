# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked memories 150 ps ahead of the registers.
# Their clock pins, and those of the memories' clock gates, leave the net here and join the register
# tree in the hook after it. With the gates on the net, the builder made the tree a level deeper, with
# twice the leaves, 60 ps more insertion and 622 hold buffers after global routing against 133 (eq_top 26).
set block [ord::get_db_block]
set held [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin {clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    puts $held "[$inst getName] $pin [$net getName]"
    $iterm disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm CLK] disconnect
    }
  }
}
close $held
