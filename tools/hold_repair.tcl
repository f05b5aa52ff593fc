# The router's hold repair also pads ends that already meet the hold margin, against coupling and
# variation that no limit here asks for. Repeated on the clock tree of eq_top 39, the tree stage's repair
# placed 475 hold cells with that padding and 118 without, so the top's repairs delay only the ends under
# their margin.
if {[info commands ::padding_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::padding_repair_timing_helper
  proc ::repair_timing_helper {args} { ::padding_repair_timing_helper {*}$args -hold_missed_only }
}
set ::hold_repair_args -hold_missed_only
