# Split the nets whose far loads are over the slew limits on the extraction
#
# repair_design in both ECO rounds estimates a net's wire as a Steiner tree
# of the placement model. Where the router took long detours, the extracted
# slew at a net's far loads is higher than that estimate, and repair_design
# leaves the net as it is: on the second round's extraction of run 25, 46
# load pins of five directory nets, each with 27 to 37 loads and a driver of
# BUFx5 to BUFx12f, were at up to 349.1 ps against the 320 ps limit, and
# repair_design on that extraction buffered one of the five nets and left
# 44 misses. The ECO rounds keep the clock nets as the tree stage built
# them, and on the same layout 14 clock pins of four leaf nets of the
# directory's set clocks were at up to 70.4 ps against the 60 ps limit at
# TT (sign-off of run 25's first final layout).
#
# This stage moves the loads of each such signal net whose extracted slew
# is over split_slew to a new buffer placed at their centre, and the loads
# of each such clock leaf net whose slew is over clock_split_slew to a copy
# of the net's buffer, driven from the same net and placed at their centre.
# It legalises the new cells around the cells that stay in place, routes
# the changed nets again and extracts the design. The threshold swaps of
# flow/eco_vt.tcl follow it.

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the second ECO round's design at both corners, with the tree built
source $::env(TWU_ROOT)/flow/corners.tcl
source $::env(TWU_ROOT)/flow/reports.tcl
source $::env(TWU_ROOT)/flow/eco_route.tcl
source $::env(TWU_ROOT)/flow/eco_cells.tcl
read_db $build/5_eco2.odb
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
source $::env(TWU_ROOT)/flow/padding.tcl
source $::env(TWU_ROOT)/flow/route_settings.tcl
set block [ord::get_db_block]
file mkdir $build/reports
read_spef -corner slow $build/eco2/5_eco.spef
read_spef -corner fast $build/eco2/5_eco.spef

# Loads over this slew move to the new buffer, in ps; the limit is 320 ps
set split_slew 240.0
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
# The clock pins' limit is 60 ps at TT. This flow loads the SS and FF
# corners only, and a pin's slew is higher at SS, so clock pins are judged
# at SS against the same 60 ps.
set clock_limit 60.0
set clock_split_slew 50.0

proc report_slack {label} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast; %d slew misses" $label \
    [worst_slack -scene slow -max] [total_negative_slack -scene slow -max] [worst_slack -scene fast -min] \
    [sta::max_slew_violation_count]]
  puts $line
  return $line
}

set before [report_slack "second ECO round"]
set miss_pins [eco_slew_misses $build/reports/5_eco_slew_before.txt]
if {[llength $miss_pins] != [sta::max_slew_violation_count]} {
  error "[llength $miss_pins] pins in the slew report, [sta::max_slew_violation_count] slew misses counted"
}

# The nets of the pins over the limit
# A miss at a driver or on a net that this stage may not change stops it,
# since a split cannot mend it.
set split_nets [dict create]
foreach pin_name $miss_pins {
  # The report prints a bus bit's brackets bare, which the database escapes
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "slew miss at $pin_name, which is not a cell's input"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    error "slew miss at $pin_name on net [$net getName], which is not a free signal net"
  }
  dict set split_nets [$net getName] 1
}

# Clock leaf nets with a clock pin over the limit
# Only a net that a buffer drives from another clock net can be split so.
proc clock_slews {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend pins [list $iterm [get_property [get_pins [$iterm getName]] slew_max]]
      }
    }
  }
  return $pins
}
set clock_split_nets [dict create]
set clock_over 0
foreach pin [clock_slews] {
  lassign $pin iterm slew
  if {$slew > $clock_limit} {
    incr clock_over
    dict set clock_split_nets [[$iterm getNet] getName] 1
  }
}
set clock_line "clock pins over $clock_limit ps at SS: $clock_over, on [dict size $clock_split_nets] nets"
puts $clock_line

if {[dict size $split_nets] == 0 && [dict size $clock_split_nets] == 0} {
  puts "no pin over the slew limits, so the stage changes nothing"
  set report [open $build/reports/5_eco_slew.txt w]
  puts $report "$before\n$clock_line\nno change"
  close $report
  file copy -force $build/5_eco2.odb $build/5_eco_slew.odb
  file copy -force $build/eco2/5_eco.spef $build/5_eco_slew.spef
  exit
}

global_route -start_incremental

# Make a buffer centred on the given pins, for the legaliser to place
proc new_buffer {master name iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move each net's far loads to a buffer at their centre
# Every net's far loads are chosen before any net changes.
set far_loads [dict create]
dict for {net_name one} $split_nets {
  set net [$block findNet $net_name]
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[get_property [get_pins [$iterm getName]] slew_max] > $split_slew} {
      lappend far $iterm
    }
  }
  if {[llength $far] == $loads} {
    error "every load of net $net_name is over $split_slew ps, so a split would not shorten it"
  }
  dict set far_loads $net_name [list $far $loads]
}
set buffers {}
set changed_nets {}
set split_lines {}
set count 0
dict for {net_name record} $far_loads {
  lassign $record far loads
  set net [$block findNet $net_name]
  incr count
  set buffer [new_buffer $split_master "slew_split_$count" $far]
  set new_net [odb::dbNet_create $block "slew_split_net_$count"]
  lassign [$buffer getLocation] x y
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lappend buffers $buffer
  lappend changed_nets $net_name [$new_net getName]
  lappend split_lines [format "  %s: %d of %d loads to slew_split_%d at (%.2f, %.2f) um" \
    $net_name [llength $far] $loads $count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Move each clock net's far loads to a copy of its buffer at their centre
set clock_far [dict create]
dict for {net_name one} $clock_split_nets {
  set net [$block findNet $net_name]
  set driver "NULL"
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[get_property [get_pins [$iterm getName]] slew_max] > $clock_split_slew} {
        lappend far $iterm
      }
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
      || [[[[$driver getInst] findITerm A] getNet] getSigType] ne "CLOCK"} {
    error "clock net $net_name is not driven by a buffer on another clock net"
  }
  if {[llength $far] == $loads} {
    error "every load of clock net $net_name is over $clock_split_slew ps, so a split would not shorten it"
  }
  dict set clock_far $net_name [list $driver $far $loads]
}
set count 0
set clock_buffers {}
dict for {net_name record} $clock_far {
  lassign $record driver far loads
  set net [$block findNet $net_name]
  set master [[$driver getInst] getMaster]
  set parent [[[$driver getInst] findITerm A] getNet]
  incr count
  set buffer [new_buffer $master "clock_split_$count" $far]
  set new_net [odb::dbNet_create $block "clock_split_net_$count"]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  lassign [$buffer getLocation] x y
  # The ECO rounds keep every clock net dont_touch; the split frees the two
  # nets that it changes, and keeps them and the new net again after it.
  set kept [list [$net isDoNotTouch] [$parent isDoNotTouch]]
  $net setDoNotTouch 0
  $parent setDoNotTouch 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $new_net
  $net setDoNotTouch [lindex $kept 0]
  $parent setDoNotTouch [lindex $kept 1]
  $new_net setDoNotTouch [lindex $kept 0]
  lappend buffers $buffer
  lappend clock_buffers $buffer
  lappend changed_nets $net_name [$new_net getName] [$parent getName]
  lappend split_lines [format "  %s: %d of %d clock pins to clock_split_%d (%s) at (%.2f, %.2f) um" \
    $net_name [llength $far] $loads $count [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach line $split_lines {
  puts $line
}

# The copies of clock buffers are kept like the tree's cells once global_connect,
# which skips a dont_touch cell, has joined them to the supply
eco_legalise $buffers
foreach buffer $clock_buffers {
  $buffer setDoNotTouch 1
}
set result [eco_route $build 5_eco_slew $changed_nets]
set after [report_slack "after the split, extracted"]
set miss_after [eco_slew_misses $build/reports/5_eco_slew_after.txt]
set clock_after 0
set clock_worst 0.0
foreach pin [clock_slews] {
  set clock_worst [expr {max($clock_worst, [lindex $pin 1])}]
  if {[lindex $pin 1] > $clock_limit} {
    incr clock_after
  }
}
set clock_after_line [format "clock pins over %.0f ps at SS after the split: %d, worst %.1f ps" $clock_limit $clock_after $clock_worst]

set report [open $build/reports/5_eco_slew.txt w]
foreach channel [list stdout $report] {
  puts $channel $before
  puts $channel $clock_line
  puts $channel "split nets: [dict size $split_nets] signal, [dict size $clock_split_nets] clock"
  foreach line $split_lines {
    puts $channel $line
  }
  puts $channel $after
  puts $channel $clock_after_line
  puts $channel "router markers: [dict get $result markers]"
  puts $channel "antenna nets:   [dict get $result antennas]"
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_slew_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_slew_hold.txt
if {[dict get $result markers] > 0 || [dict get $result antennas] > 0 || [llength $miss_after] > 0 || $clock_after > 0} {
  puts "WARNING: the split left [dict get $result markers] markers, [dict get $result antennas] antenna nets, [llength $miss_after] slew misses and $clock_after clock pins over $clock_limit ps"
}
