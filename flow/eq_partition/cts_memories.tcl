# the tree builder would put the memories on a tree of their own, clocked well apart
# from the registers that feed them: take their clock pins and their clock gates' off until
# the register tree stands
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::memory_clocks [list $inst $net]
    $pin disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm CLK] disconnect
    }
  }
}
