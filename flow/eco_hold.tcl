# Repair the hold misses that the slew split left, and route the repair
#
# The slew split (flow/eco_slew.tcl) routes again the set-clock nets that
# feed its copies of clock buffers. On run 25's build that made two of the
# directory's set clocks up to 19.2 ps later at FF, and three scan inputs
# clocked by them missed hold by up to 6.3 ps on the split's extraction.
# The threshold swaps that follow cannot slow a path, so this stage
# buffers the failing paths with repair_timing on the extraction, legalises
# the new cells around the others, routes the changed nets again and
# extracts the design.

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the split stage's design at both corners, with the tree built
source $::env(TWU_ROOT)/flow/corners.tcl
source $::env(TWU_ROOT)/flow/reports.tcl
source $::env(TWU_ROOT)/flow/eco_route.tcl
source $::env(TWU_ROOT)/flow/eco_cells.tcl
read_db $build/5_eco_slew.odb
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
source $::env(TWU_ROOT)/flow/padding.tcl
source $::env(TWU_ROOT)/flow/route_settings.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# Unchanged nets read the extraction, and the placement model estimates the
# nets that the repair makes or changes
# Without an estimate the resizer gives a changed net no wire (EST-0027).
# read_spef after the estimate annotates every net that it holds, which on
# run 25's routed database read the same slack as read_spef alone.
estimate_parasitics -placement
read_spef -corner slow $build/5_eco_slew.spef
read_spef -corner fast $build/5_eco_slew.spef

proc report_slack {label} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast; %d slew misses" \
    $label [worst_slack -scene slow -max] [total_negative_slack -scene slow -max] \
    [worst_slack -scene fast -min] [total_negative_slack -scene fast -min] [sta::max_slew_violation_count]]
  puts $line
  return $line
}
set before [report_slack "slew split"]
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_hold_before.txt

if {[worst_slack -scene fast -min] >= 0} {
  puts "no hold miss, so the stage changes nothing"
  set report [open $build/reports/5_eco_hold.txt w]
  puts $report "$before\nno hold miss, no change"
  close $report
  file copy -force $build/5_eco_slew.odb $build/5_eco_hold.odb
  file copy -force $build/5_eco_slew.spef $build/5_eco_hold.spef
  exit
}

# Buffer the paths that miss hold or come within hold_margin of it
# repair_timing leaves setup no worse while it repairs hold; the threshold
# swaps after this stage meet it.
set hold_margin 3
set records [eco_cell_records]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
set estimated [report_slack "after the hold repair, estimated"]
lassign [eco_changes $records] new_insts changed_nets
puts "hold repair: [llength $new_insts] new, resized or moved cells, [llength $changed_nets] nets to route again"

eco_legalise $new_insts
set result [eco_route $build 5_eco_hold $changed_nets]
set after [report_slack "after the hold repair, extracted"]

set report [open $build/reports/5_eco_hold.txt w]
foreach channel [list stdout $report] {
  puts $channel $before
  puts $channel $estimated
  puts $channel "new, resized or moved cells: [llength $new_insts]"
  puts $channel $after
  puts $channel "router markers: [dict get $result markers]"
  puts $channel "antenna nets:   [dict get $result antennas]"
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_hold_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_hold_hold.txt
if {[dict get $result markers] > 0 || [dict get $result antennas] > 0 || [worst_slack -scene fast -min] < 0} {
  puts "WARNING: the hold repair left [dict get $result markers] markers, [dict get $result antennas] antenna nets and hold at [format %.1f [worst_slack -scene fast -min]] ps"
}
