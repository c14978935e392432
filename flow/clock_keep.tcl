# Keep the clock tree's cells out of the repairs
#
# The resizer swaps the tree's buffers to faster cells like any other cell on
# a failing path. On run 19's tree the tree stage's repair_timing turned the
# main tree's root buffer and four more into SLVT, and the gated registers'
# mean clock arrival at SS moved 11.9 ps ahead of the free registers' (gated
# 406.8 to 394.9 ps, free 407.0 to 406.3 ps), which every path from a free
# register to a gated one pays; the setup repair on the global routes swapped
# six more, the buffers ahead of clock gates among them. Every cell that
# drives a clock net is marked dont_touch here, so that the tree keeps the
# balance that flow/trim_delay.tcl and flow/balance_gates.tcl gave it.

set keep_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr keep_count
    }
  }
}
if {$keep_count == 0} {
  error "no cell drives a net of type CLOCK"
}
puts "clock cells kept out of the repairs: $keep_count"
