# Threshold swaps on the routed design

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the hold repair's design at both corners, with the tree built
source $::env(TWU_ROOT)/flow/corners.tcl
read_db $build/5_eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
source $::env(TWU_ROOT)/flow/eco_cells.tcl
read_spef -corner slow $build/5_eco_hold.spef
read_spef -corner fast $build/5_eco_hold.spef
set block [ord::get_db_block]
file mkdir $build/reports

# Check that two masters have the same size and pin shapes
# The kit's threshold flavours share one layout but for the implant, so a
# swap keeps every routed wire on its pin.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc same_layout {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

proc report_slack {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" $label \
    [worst_slack -scene slow -max] [total_negative_slack -scene slow -max] [worst_slack -scene fast -min]]
}
report_slack "hold repair"

# Swap the driver of each net with a load over the slew limit to SLVT
# After the slew split of run 25 five loads of one net, driven by a BUFx12f
# of RVT, stayed at up to 327.2 ps; a trial swap of the driver took them
# to 318.9 ps. A driver that has no SLVT twin of the same layout stays.
set slew_swaps {}
foreach pin_name [eco_slew_misses $build/reports/5_eco_vt_slew_before.txt] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
  if {$driver eq ""} {
    continue
  }
  set db_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
    continue
  }
  set name [[$db_inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set fast_master [[ord::get_db] findMaster ${stem}SL]
  if {$fast_master eq "NULL" || ![same_layout [$db_inst getMaster] $fast_master]} {
    continue
  }
  replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */${stem}SL] 0]
  lappend slew_swaps "[$db_inst getName] $name ${stem}SL"
}
puts "slew driver swaps: [llength $slew_swaps]; [sta::max_slew_violation_count] slew misses left"

# Swap the LVT and RVT cells of each failing path to SLVT
# The repairs of both ECO rounds estimated the changed nets before they were
# routed, and left u_dir/stage[0] at -1.5 ps on the new extraction (run 21).
# A swap changes no wire, so the extraction stays valid but for pin loads.
set margin 3.0
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set db_inst [$block findInst [get_full_name $inst]]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
        continue
      }
      set master [$db_inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
      }
      set fast_master [[ord::get_db] findMaster ${stem}SL]
      if {$fast_master eq "NULL" || ![same_layout $master $fast_master]} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
      lappend swapped "[get_full_name $inst] $name ${stem}SL"
      incr changed
    }
  }
  report_slack "swap round $round, $changed cells"
  if {$changed == 0} {
    break
  }
}

# Stop on a hold miss that the swaps made
set hold [worst_slack -scene fast -min]
set setup [worst_slack -scene slow -max]
set report [open $build/reports/5_eco_vt.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "threshold swaps: %d cells; setup WNS %.1f ps at slow, hold WNS %.1f ps at fast; %d slew misses" \
    [llength $swapped] $setup $hold [sta::max_slew_violation_count]]
  puts $channel "slew driver swaps: [llength $slew_swaps]"
  foreach line $slew_swaps {
    puts $channel "  $line"
  }
  puts $channel "path swaps: [llength $swapped]"
  foreach line $swapped {
    puts $channel "  $line"
  }
}
close $report
if {$hold < 0} {
  error "the threshold swaps left hold at $hold ps"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_vt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_vt_hold.txt
write_db $build/5_eco_vt.odb
