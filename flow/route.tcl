# Routing

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the design at both corners, with the tree built
source $::env(TWU_ROOT)/flow/corners.tcl
source $::env(TWU_ROOT)/flow/reports.tcl
# TWU_DETAIL_ONLY starts from the global routes of an earlier run
set detail_only [info exists ::env(TWU_DETAIL_ONLY)]
read_db [expr {$detail_only ? "$build/5_1_global_route.odb" : "$build/4_cts.odb"}]
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
# Scan flops may change size and threshold voltage here (SDFH cells share
# pins and function; SDFL clocks on the other edge and stays barred). On run
# 20's repaired global routes the failing paths started at SDFHx1 flops
# driving long wires, and one more setup repair with SDFH allowed took setup
# from -26.9 ps, TNS -1.22 ns to +10.1 ps, TNS 0 (155 threshold swaps, 20
# resizes, 3 buffers), hold then -4.7 ps at FF.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
source $::env(TWU_ROOT)/flow/padding.tcl
file mkdir $build/reports

source $::env(TWU_ROOT)/flow/route_settings.tcl

# M2 carries the rails and the cells' pin access, where the router's markers
# gathered in run 6, so the global router leaves it half its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

# Report timing at both corners
proc report_corners {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast" $label \
    [worst_slack -scene slow -max] [total_negative_slack -scene slow -max] \
    [worst_slack -scene fast -min] [total_negative_slack -scene fast -min]]
}

if {!$detail_only} {

# Legalise again with the padding of flow/padding.tcl
detailed_placement
check_placement -verbose

# Keep the vertical layers one track pitch off the notch's inner vertical edge
# In run 11 the router took pix_tdata[29] up the last M5 track beside the
# notch (x = 144.204 um, 0.068 um from it) and dropped to M4 there, and the
# via's M4 enclosure stood 0.061 um from the notch's obstruction: the one
# router marker left after twenty iterations and after the ECO. A strip of
# 0.1 um on M3, M5 and M7 along that edge leaves the last track free; the
# pins on the edge (M4, 0.192 um deep) keep two M5 tracks for their vias.
set block [ord::get_db_block]
set die_box [$block getDieArea]
set corner {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [$point getX]
  set y [$point getY]
  if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
    set corner [list $x $y]
  }
}
if {$corner eq {}} {
  error "the die outline has no inner corner"
}
lassign $corner notch_x notch_y
set dbu [$block getDbUnitsPerMicron]
set guard [expr {round(0.1 * $dbu)}]
foreach layer {M3 M5 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$notch_x - $guard}] $notch_y $notch_x [$die_box yMax]
}
puts [format "notch edge guard: x %.3f to %.3f um, y %.3f um up, on M3, M5 and M7" \
  [expr {double($notch_x - $guard) / $dbu}] [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Route globally
# global_route stops with an error while any overflow is left.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# Keep the tree's cells out of the repairs
source $::env(TWU_ROOT)/flow/clock_keep.tcl

# Repair setup on the global routes, twice
# The global routes' estimate reads close to the extraction (run 11: TNS
# -11.17 ns against -11.39 ns extracted), and in run 19 setup fell from
# -29.1 ps at the tree to -163.6 ps, TNS -51.66 ns here, mostly on gates and
# flops that drive wires the routes made longer. Each round repairs on the
# global routes' parasitics, legalises, and routes again only the nets of
# new and changed cells, keeping the other routes. Routing every net again
# after each round instead moved unchanged nets too: -95.2 ps, TNS -4.44 ns
# after the first round and -159.6 ps, TNS -8.69 ns after the second (run
# 19). Detailed routing then takes the repaired netlist, and the ECO on the
# extracted wires has less to change and to route again.
foreach round {1 2} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_congestion_setup_$round.rpt
  estimate_parasitics -global_routing
  report_corners "setup repair round $round"
}

# Repair slew and hold on the global routes
# Only the nets of moved and new cells are routed again.
source $::env(TWU_ROOT)/flow/repair_design_kept.tcl
repair_design_kept
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners "after repair"

# Repair antennas on the global routes
# The ASAP7 technology LEF has no antenna rules, so this normally finds
# nothing. The kit has no diode cell either, so a repair would stop the stage.
if {[check_antennas -report_file $build/reports/5_antenna_global.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}
write_db $build/5_1_global_route.odb
if {[info exists ::env(TWU_GLOBAL_ONLY)]} {
  puts "stopping after global routing (TWU_GLOBAL_ONLY)"
  exit
}
}

# Route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -drc_report_iter_step 1 -droute_end_iter $route_iterations -verbose 1

# Check antennas on the wires
set antennas [check_antennas -report_file $build/reports/5_antenna.txt]
if {![design_is_routed]} {
  write_db $build/5_route_failed.odb
  error "unrouted nets left after detailed routing"
}

# Count router markers
set markers [router_markers $build/reports/5_route_drc.rpt]
report_design_area
write_db $build/5_route.odb

# Extract the wires and read them into each corner
# Extraction drops the router's patches, so it comes after the database is
# written. The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_corners "detailed route"

# Clock arrival at the port registers on the extraction
# Port skew binds at FF, where wire delay counts most (run 23).
set clock_stage 5_route
source $::env(TWU_ROOT)/scripts/clock_report.tcl

# Write the routing report
set report [open $build/reports/5_route.txt w]
foreach channel [list stdout $report] {
  puts $channel "router markers:    $markers"
  puts $channel "antenna nets:      $antennas"
  puts $channel [format "setup at slow:     WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -scene slow -max] [total_negative_slack -scene slow -max]]
  puts $channel [format "hold at fast:      WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -scene fast -min] [total_negative_slack -scene fast -min]]
}
close $report

if {$markers > 0 || $antennas > 0} {
  puts "WARNING: detailed routing left $markers markers and $antennas antenna nets"
}
