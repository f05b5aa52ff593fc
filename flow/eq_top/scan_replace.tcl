source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flip-flops to their scan twins
# The twins have the same QN function with SE low. Flip-flops of the test clock stay plain and outside the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$} $master_name -> drive flavor]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni {clk ring_clk}} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
