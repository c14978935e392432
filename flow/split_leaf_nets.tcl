# Split the free registers' long leaf-feeding nets
#
# The tree builder drives the leaf buffers of the free registers' tree
# (clk_regs) from its fourth level, one net to a group of leaves. In the
# bottom-left corner of the L, where the tile request's port registers stand
# by their pins, one such net reached 16 leaf buffers from (56, 40) to
# (13, 16) um: at the tree of release 1.0's flow rebuilt from an empty
# folder (run 23), the input of its farthest leaf buffer saw the edge
# 37.5 ps after its nearest at FF (212.2 against 249.7 ps). The wire does
# not shrink with the cells at FF, so the port registers below those leaves
# sat +30 ps from the mean of all registers at FF, against +25 at SS, and a
# rebuild routed and extracted read 46.3 ps at FF against sign-off's 44.45
# (u_dir/treq_addr[16]). Four more nets of the free tree spread their
# leaves' inputs over 15 to 25 ps.
#
# Each round measures, at FF, when the edge reaches the input of each leaf
# buffer below each net of the free tree. Where the latest comes more than
# split_spread ps after the earliest, a copy of the net's driver is placed
# at the centre of the late half of those leaf buffers, fed from the
# driver's own input net, and the late half moves to its output. Both halves
# then have a shorter wire and a lighter load, and the tree keeps its number
# of levels.
#
# Needs the procs of flow/reports.tcl, net_driver of flow/cts.tcl, the design
# loaded at both corners, the constraints read with the tree built and
# parasitics estimated. Runs ahead of flow/trim_delay.tcl, which balances the
# free registers' mean against the gated ones' again.

set split_spread 12.0
set split_rounds 2
set split_block [ord::get_db_block]

# Tell whether a cell drives nothing: the tree builder hangs such cells on
# some nets as loads (clkload*), to balance them
proc split_is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Tell whether a buffer drives registers, a clock gate or an SRAM directly,
# loads aside
proc split_is_leaf {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && ![split_is_dummy $sink] && ![string match BUF* [[$sink getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of the free tree whose sinks are all buffers, loads aside, and two or
# more of them leaves
proc split_leaf_feeders {root_net} {
  set feeders {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaves {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[split_is_dummy $inst]} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set all_buffers 0
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[split_is_leaf $inst]} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
    if {$all_buffers && [llength $leaves] >= 2} {
      lappend feeders [list $net $leaves]
    }
  }
  return $feeders
}

# Clock arrival at FF at a buffer's input pin
proc split_input_arrival {inst} {
  set pin [get_pins [$inst getName]/A]
  set times [rise_latency $pin]
  if {![dict exists $times clk fast]} {
    error "no clk arrival at FF on [$inst getName]/A"
  }
  return [dict get $times clk fast]
}

set split_root [$split_block findInst clkbuf_regs_0_clk]
if {$split_root eq "NULL"} {
  error "the tree has no free register root clkbuf_regs_0_clk"
}
set split_root_net [[$split_root findITerm Y] getNet]
set split_added 0
for {set round 1} {$round <= $split_rounds} {incr round} {
  worst_slack -max
  set split_now 0
  set widest 0.0
  foreach feeder [split_leaf_feeders $split_root_net] {
    lassign $feeder net leaves
    set arrivals {}
    foreach leaf $leaves {
      lappend arrivals [list $leaf [split_input_arrival $leaf]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set early [lindex $arrivals 0 1]
    set late [lindex $arrivals end 1]
    set spread [expr {$late - $early}]
    set widest [expr {max($widest, $spread)}]
    if {$spread <= $split_spread || [llength $leaves] < 4} {
      continue
    }

    # The late half: every leaf whose input sees the edge past the midpoint
    set moved {}
    foreach pair $arrivals {
      if {[lindex $pair 1] > $early + $spread / 2.0} {
        lappend moved [lindex $pair 0]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach leaf $moved {
      lassign [$leaf getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }

    # Copy the driver at their centre and move them to its output
    set driver [[net_driver $net] getInst]
    incr split_added
    set copy [odb::dbInst_create $split_block [$driver getMaster] "clk_split_$split_added"]
    set copy_net [odb::dbNet_create $split_block "clk_split_net_$split_added"]
    $copy_net setSigType CLOCK
    $copy setLocation [expr {round($sum_x / [llength $moved])}] [expr {round($sum_y / [llength $moved])}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach leaf $moved {
      set pin [$leaf findITerm A]
      $pin disconnect
      $pin connect $copy_net
    }
    puts [format "split round %d: %s drove %d leaf buffers over %.1f ps at FF; %d late ones moved to %s" \
      $round [$net getName] [llength $leaves] $spread [llength $moved] [$copy getName]]
    incr split_now
  }
  puts [format "split round %d: widest leaf arrival spread %.1f ps at FF, %d nets split" $round $widest $split_now]
  if {$split_now == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "split: $split_added copies of leaf-feeding drivers in the free registers' tree"
