# Timing ECO on the routed design

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the design at both corners, with the tree built
source $::env(TWU_ROOT)/flow/corners.tcl
source $::env(TWU_ROOT)/flow/reports.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $::env(TWU_ROOT)/flow/padding.tcl
source $::env(TWU_ROOT)/flow/route_settings.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# Read the extracted wires into each corner
# The kit has one set of extraction rules, so both corners read one SPEF.
# Extraction drops the router's patches, so this session only extracts
# once the database is written.
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

# Print slack at both corners
proc report_corners {label} {
  set slack [dict create setup [worst_slack -scene slow -max] hold [worst_slack -scene fast -min]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast" $label \
    [dict get $slack setup] [total_negative_slack -scene slow -max] \
    [dict get $slack hold] [total_negative_slack -scene fast -min]]
  return $slack
}

# Measure the routed design
set before [report_corners "routed"]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_hold_before.txt

# Keep the routed design when nothing fails
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0} {
  puts "no setup or hold miss, so the ECO changes nothing"
  set report [open $build/reports/5_eco.txt w]
  puts $report [format "routed:         setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, no change" \
    [dict get $before setup] [dict get $before hold]]
  close $report
  file copy -force $build/5_route.odb $build/5_eco.odb
  file copy -force $build/5_route.spef $build/5_eco.spef
  exit
}

# Note every cell's master and place
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Route globally again for the repair's wire estimates
# The resizer reads its estimates from the global routes, and the guides
# stored with the routed design are not complete enough for it (RSZ-0074).
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_eco_congestion.rpt
estimate_parasitics -global_routing
set estimate [report_corners "global route estimate"]

# Repair setup, then hold
# Each margin grows by what the estimate shows over the extracted slack.
set setup_margin [expr {5 + max(0.0, [dict get $estimate setup] - [dict get $before setup])}]
set hold_margin [expr {8 + max(0.0, [dict get $estimate hold] - [dict get $before hold])}]
puts [format "repair margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]
global_route -start_incremental
# Every violating endpoint is repaired, by sizing and threshold swaps only:
# a new buffer on the routed design needs a place and a route of its own.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalise the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the wires of every net on a changed cell
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion_repair.rpt
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  write_db $build/5_eco_failed.odb
  error "unrouted nets left after the ECO route"
}

# Count router markers and antennas
set markers [router_markers $build/reports/5_eco_drc.rpt]
set antennas [check_antennas -report_file $build/reports/5_eco_antenna.txt]

write_db $build/5_eco.odb

# Measure again on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef
set after [report_corners "after the ECO"]
set report [open $build/reports/5_eco.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "before:         setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
    [dict get $before setup] [dict get $before hold]]
  puts $channel [format "after:          setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
    [dict get $after setup] [dict get $after hold]]
  puts $channel "changed cells:  $changed"
  puts $channel "router markers: $markers"
  puts $channel "antenna nets:   $antennas"
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_hold.txt

if {$markers > 0 || $antennas > 0} {
  puts "WARNING: the ECO route left $markers markers and $antennas antenna nets"
}
