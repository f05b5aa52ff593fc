proc corner_file {pattern corner} {
  string map [list CORNER $corner] $pattern
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set master $::env(FLAT_PARTITION)
set out $::env(FLAT_OUT)
file mkdir $out

# inputs
need $::env(FLAT_SDC)
need $::env(FLAT_TOP_NETLIST)
need $::env(FLAT_PARTITION_NETLIST)
set top_spef [need [corner_file $::env(FLAT_TOP_SPEF) $corner]]
set partition_spef [need [corner_file $::env(FLAT_PARTITION_SPEF) $corner]]
set libs [concat $::env(FLAT_LIBS) $::env(FLAT_MEMORY_LIBS)]
if {![llength $::env(FLAT_LIBS)]} { fail "no Liberty files for corner $corner" }
foreach lib $libs { need $lib }

# libraries
# the kit's Liberty puts timing groups on output pins, which would give thousands of warnings
suppress_msg 1212
foreach lib $libs { read_liberty $lib }

# both levels, the partition as a module
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -no_black_boxes $top

set partitions [get_cells -quiet -filter "ref_name == $master" *]
if {![llength $partitions]} { fail "no instance of $master in $top" }
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    fail "[get_full_name $partition] is linked as a library cell, not as the module $master"
  }
}
puts "flat timing: $mode $corner, [llength $partitions] copies of $master: [lsort [lmap partition $partitions { get_full_name $partition }]]"

# parasitics, each copy of the partition at its own path
# read_spef -corner starts the corner's parasitics afresh with each file, so the files go without it,
# into the one set that a session of one corner uses
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_spef
}

# constraints of the mode, from the project's root
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
