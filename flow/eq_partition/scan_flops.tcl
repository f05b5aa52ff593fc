# every rising-edge flip-flop without reset pins becomes a scan flip-flop of the same
# size and threshold, under the same name; those with reset pins (the reset
# synchronizers) stay out of the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} $master -> size vt]} continue
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend nets $pin $net }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped"
