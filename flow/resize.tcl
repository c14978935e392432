# Setup repair after placement

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Load the placed design and its constraints
source $::env(TWU_ROOT)/flow/libs.tcl
read_db $build/4_1_place.odb
read_sdc $::env(TWU_ROOT)/flow/twu_flow.sdc
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repair setup
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Measure the L and its cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners [[$block getCoreAreaPolygon] getPoints]
set core_box [$block getCoreArea]
set l_area 0.0
set inner_x 0
set inner_y 0
for {set i 0} {$i < [$corners size]} {incr i} {
  set a [$corners get $i]
  set b [$corners get [expr {($i + 1) % [$corners size]}]]
  set l_area [expr {$l_area + (double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]) / 2.0}]
  if {[$a getX] == [$core_box xMax]} {
    set inner_y [expr {max($inner_y, [$a getY])}]
  }
  if {[$a getY] == [$core_box yMax]} {
    set inner_x [expr {max($inner_x, [$a getX])}]
  }
}
set l_area [expr {abs($l_area) / $dbu / $dbu}]
set upper_area [expr {double($inner_x - [$core_box xMin]) * ([$core_box yMax] - $inner_y) / $dbu / $dbu}]
set counts [dict create cells 0 taps 0 flops 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set areas [dict create cells 0.0 taps 0.0 srams 0.0 upper 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas srams [expr {[dict get $areas srams] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[regexp {^BUF} $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
  if {[[$inst getBBox] yMin] >= $inner_y} {
    dict set areas upper [expr {[dict get $areas upper] + $area}]
  }
}

# Write the placement report
file mkdir $build/reports
set report [open $build/reports/4_place.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "L area:            %.1f um2" $l_area]
  puts $channel [format "utilisation:       %.1f%% (cells and SRAMs), %.1f%% with taps" \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas srams]) / $l_area}] \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas srams]) / $l_area}]]
  puts $channel [format "cell area:         %.1f um2, taps %.1f um2, SRAMs %.1f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas srams]]
  puts $channel [format "cells:             %d (%d flops, %d buffers), %d taps" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps]]
  puts $channel [format "Vt:                LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
  puts $channel [format "upper arm:         %.1f um2 of cells, %.1f%% of its area" [dict get $areas upper] \
    [expr {100.0 * [dict get $areas upper] / $upper_area}]]
  puts $channel [format "setup at SS:       WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/4_place_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $build/reports/4_place_worst.txt

write_db $build/4_place.odb

# Draw the placement
set picture $build/4_place.png
source $::env(TWU_ROOT)/flow/picture.tcl
