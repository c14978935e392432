# Trim the delay chain ahead of the free registers' tree
#
# The tree builder takes the clock gates of clk as macro sinks and builds the
# free registers a tree of their own, clk_regs, which it then delays by a
# chain of buffers to match its estimate of the gated branches. The chain
# came out long: at the tree of run 11 the free registers' mean clock arrival
# at SS was 19.2 ps later than the gated registers' (461.4 against 442.2 ps),
# and 19.0 ps in the final stage (434.0 against 415.0 ps). Every port
# register is a free one, so the port registers sat 12.3 ps after the mean of
# all registers, and sign-off's port skew missed by 3.8 ps on 7 of them.
#
# Each buffer of the chain is taken out while the free registers stay later
# than the gated ones by more than half a chain buffer's delay. It runs after
# flow/balance_gates.tcl has buffered the early gated branches, so that it
# compares the free registers with the gated ones as they are balanced.
#
# Needs the procs of flow/reports.tcl and net_driver of flow/cts.tcl, the
# design loaded at both corners, the constraints read with the tree built
# and parasitics estimated.

set trim_block [ord::get_db_block]

# Find the chain of delay buffers that drives the free registers' tree root
set trim_root [$trim_block findInst clkbuf_regs_0_clk]
if {$trim_root eq "NULL"} {
  error "the tree has no free register root clkbuf_regs_0_clk"
}
set trim_free_net [[$trim_root findITerm Y] getNet]
set trim_chain {}
set trim_net [[$trim_root findITerm A] getNet]
while {1} {
  set trim_pin [net_driver $trim_net]
  if {$trim_pin eq "NULL"} {
    break
  }
  set driver [$trim_pin getInst]
  if {![string match delaybuf_* [$driver getName]]} {
    break
  }
  set trim_chain [linsert $trim_chain 0 $driver]
  set trim_net [[$driver findITerm A] getNet]
}

# Mean clock arrival at SS of the free and of the gated registers of clk
proc trim_means {free_net} {
  worst_slack -max
  set free [dict create]
  foreach pair [clocked_registers $free_net] {
    dict set free [lindex $pair 0] 1
  }
  set sums [dict create free 0.0 gated 0.0]
  set counts [dict create free 0 gated 0]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set times [rise_latency $pin]
    if {![dict exists $times clk slow]} {
      continue
    }
    set group [expr {[dict exists $free $inst] ? "free" : "gated"}]
    dict set sums $group [expr {[dict get $sums $group] + [dict get $times clk slow]}]
    dict incr counts $group
  }
  if {[dict get $counts free] == 0 || [dict get $counts gated] == 0} {
    error "no free or no gated register of clk found"
  }
  return [list [expr {[dict get $sums free] / [dict get $counts free]}] \
    [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

# Delay of one chain buffer at SS, from its input pin to its output pin
proc trim_buffer_delay {inst} {
  set in [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set a [rise_latency [lindex $in 0]]
  set b [rise_latency [lindex $out 0]]
  return [expr {[dict get $b clk slow] - [dict get $a clk slow]}]
}

lassign [trim_means $trim_free_net] trim_free trim_gated
puts [format "delay chain: %d buffers; free registers %.1f ps, gated %.1f ps at SS" \
  [llength $trim_chain] $trim_free $trim_gated]
set trim_removed 0
while {[llength $trim_chain] > 0} {
  set buffer [lindex $trim_chain end]
  set delay [trim_buffer_delay $buffer]
  if {$trim_free - $trim_gated <= $delay / 2.0} {
    break
  }
  # Move the buffer's loads to its input net and take the buffer out
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  set trim_chain [lrange $trim_chain 0 end-1]
  incr trim_removed
  estimate_parasitics -placement
  lassign [trim_means $trim_free_net] trim_free trim_gated
  puts [format "delay chain: took out a buffer of %.1f ps; free registers %.1f ps, gated %.1f ps at SS" \
    $delay $trim_free $trim_gated]
}
puts "delay chain: $trim_removed buffers taken out, [llength $trim_chain] left"
