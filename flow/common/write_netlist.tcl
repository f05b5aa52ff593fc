# the outputs in REMOVE_OUTPUTS leave this copy only; the database is not written back
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach port $::env(REMOVE_OUTPUTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST)
