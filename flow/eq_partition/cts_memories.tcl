# the tree builder would put the memories on a tree of their own, clocked well apart
# from the registers that feed them: take their clock pins off until the register tree stands
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::memory_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
