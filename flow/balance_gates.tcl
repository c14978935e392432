# Balance the gated branches of the clock tree
#
# The tree builder balances a clock gate's branch against the free registers
# only coarsely, and differently from one placement to the next: on the
# trial Q placement of run 7 the gated registers spread from 325.5 to
# 460.7 ps at SS, the free ones from 395.5 to 449.3 ps. Each round measures,
# at SS, the mean clock arrival of the registers below each clock gate of
# clk and puts one buffer ahead of the gate's clock pin where that mean is
# more than balance_tolerance ps earlier than the mean of all registers of
# clk. Late branches are left as they are.
#
# Needs the procs of flow/reports.tcl, the design loaded at both corners,
# the constraints read with the tree built and parasitics estimated.

set balance_tolerance 10.0
set balance_rounds 6
set balance_cell BUFx4f_ASAP7_75t_L
set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_cell]

# Clock gates of clk and the registers below each
set balance_gates [dict create]
foreach inst [$balance_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      set registers {}
      foreach pair [clocked_registers $gclk] {
        lappend registers [lindex $pair 0]
      }
      dict set balance_gates $inst $registers
    }
  }
}

set balance_added 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  worst_slack -max

  # Mean arrival of every clk register
  set sum 0.0
  set count 0
  set latency [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set times [rise_latency $pin]
    if {[dict exists $times clk slow]} {
      set time [dict get $times clk slow]
      dict set latency $inst $time
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]

  # Put a buffer ahead of each early gate
  set early 0
  set worst 0.0
  dict for {gate registers} $balance_gates {
    set times {}
    foreach register $registers {
      if {[dict exists $latency $register]} {
        lappend times [dict get $latency $register]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set gap [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $balance_tolerance} {
      # insert_buffer stops with a segmentation fault on this database, so
      # the buffer is made with odb: the gate's clock pin moves to a new net
      # that the buffer drives from the old one.
      set clock_pin [$gate findITerm CLK]
      set old_net [$clock_pin getNet]
      incr balance_added
      set buffer [odb::dbInst_create $balance_block $balance_master "gate_balance_$balance_added"]
      set new_net [odb::dbNet_create $balance_block "gate_balance_net_$balance_added"]
      $new_net setSigType CLOCK
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      $clock_pin connect $new_net
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm Y] connect $new_net
      incr early
    }
  }
  puts [format "gate balance round %d: register mean %.1f ps at SS, earliest gate branch %.1f ps before it, %d gates given a buffer" \
    $round $mean $worst $early]
  if {$early == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "gate balance: $balance_added buffers ahead of clock gates"
