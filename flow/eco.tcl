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
source $::env(TWU_ROOT)/flow/rc.tcl
# Scan flops may change size and threshold voltage here, as in the routing
# stage (flow/route.tcl).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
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

# Print slack at both corners, and the slew and capacitance misses
proc report_corners {label} {
  set slack [dict create setup [worst_slack -scene slow -max] hold [worst_slack -scene fast -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast; %d slew and %d capacitance misses" \
    $label [dict get $slack setup] [total_negative_slack -scene slow -max] \
    [dict get $slack hold] [total_negative_slack -scene fast -min] [dict get $slack slew] [dict get $slack cap]]
  return $slack
}

# Measure the routed design
set before [report_corners "routed"]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/reports/5_eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/reports/5_eco_hold_before.txt

# Nets on the router markers that the routed design was left with
# The routing stage's router can end with markers that its last iterations
# no longer change: in run 25 the same 22 stood after its iterations 7 and 8,
# in the directory's set clock gates and logic and on two fill_tdata pins.
# The ECO routes those nets again with the changed ones, whatever the
# timing. The report is the one that the router of the database read here
# wrote (for the second round, the first round's, which the Makefile copies
# in).
set marker_report $build/reports/5_route_drc.rpt
if {![file exists $marker_report]} {
  error "no router report $marker_report for the routed design"
}
set marker_nets [dict create]
set drc [open $marker_report]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "router marker on net $net_name, which the routed design does not have"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set marker_nets $net_name 1
      }
    }
  }
}
close $drc
set route_markers [router_markers $marker_report]
puts "ECO: the routed design has $route_markers router markers on [dict size $marker_nets] signal and clock nets"

# Keep the routed design when nothing fails
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before cap] == 0 && $route_markers == 0} {
  puts "no setup, hold, slew, capacitance miss or router marker, so the ECO changes nothing"
  file copy -force $marker_report $build/reports/5_eco_drc.rpt
  set report [open $build/reports/5_eco.txt w]
  puts $report [format "routed:         setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, no change" \
    [dict get $before setup] [dict get $before hold]]
  close $report
  file copy -force $build/5_route.odb $build/5_eco.odb
  file copy -force $build/5_route.spef $build/5_eco.spef
  exit
}

# Note every cell's master, place and nets
# A pin swap or a split net changes a cell's nets and not its master or
# place, so the nets are compared too.
proc cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_record $inst]
}

# Keep the clock network as the tree stage built it
# The repair changed no clock net in run 11 (2,274 cells with and without
# this), so this only guards the tree against later repairs.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "ECO: $clock_nets clock nets kept as they are"

# Repair on the extracted wires
# The resizer times the unchanged nets on the SPEF, and estimates only the
# nets that it changes. On run 8's routed database this read exactly the
# whole sign-off run's slack, where the global routes' estimate did not.
global_route -start_incremental
source $::env(TWU_ROOT)/flow/repair_design_kept.tcl
repair_design_kept -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
report_corners "after repair, estimated"

# Legalise the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_record $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check the placement without the padding
# flow/padding.tcl leaves the cells in the SRAM channels unpadded by where
# they stand when it is read. The routing stage's legalisation moved some
# across a channel's edge, so on run 21's routed database, before any ECO
# change, seven cells failed the padding check (DPL-0033). Padding only
# spaces pins for the router, and the new cells were legalised with it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Drop the wires of every net on a new, changed, moved or removed cell
# Both the nets that such a cell had and the ones it has now are routed
# again, so that a net that lost a pin loses the wire to it too.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_record $inst]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
    dict unset cells $name
    continue
  }
  incr changed
  foreach {pin net_name} [lindex $now 2] {
    dict set nets $net_name 1
  }
}
# The cells left in the record are the changed and the removed ones
dict for {name record} $cells {
  foreach {pin net_name} [lindex $record 2] {
    dict set nets $net_name 1
  }
}
# The clock input nets, from each clock port to the tree's first buffer,
# are routed again too. In run 11 the ECO's router stopped in its fourth
# iteration with DRT-0206, a broken connection on net clk, which no repair
# had changed; the wires that the routing stage left on it were kept until
# then.
foreach port {clk pclk} {
  dict set nets [[[$block findBTerm $port] getNet] getName] 1
}

# Route again every kept wire that ends on a worker edge over its own pin
# The router's first pass over a routed design opens every worker, seven
# gcells wide at offsets of 0, 2 and 5 gcells, and takes a kept wire that
# ends on the worker's edge over a pin as a connection to that pin. Where
# none of the pin's access points lies inside that worker it stops with
# DRT-1231, as it did in run 14 on the M2 rail of u_out/skid[76]'s SE pin,
# cut at x = 199.5 um. Only M1 and M2 ends count, since the pins lie there.
set gcell_x [[$block getGCellGrid] getGridX]
set gcell_y [[$block getGCellGrid] getGridY]
set edges_x [dict create]
set edges_y [dict create]
foreach {coords edges} [list $gcell_x edges_x $gcell_y edges_y] {
  for {set i 0} {$i < [llength $coords]} {incr i} {
    if {[expr {$i % 7}] in {0 2 5}} {
      dict set $edges [lindex $coords $i] 1
    }
  }
}
set edge_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set hit 0
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE && !$hit} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT) && $layer in {M1 M2}} {
      lassign [$decoder getPoint] x y
      if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
        foreach box $pin_boxes {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set hit 1
          }
        }
      }
    }
  }
  if {$hit} {
    dict set nets [$net getName] 1
    incr edge_nets
  }
}
puts "ECO: $edge_nets nets with a kept wire ending on a worker edge over a pin"
dict for {net_name one} $marker_nets {
  dict set nets $net_name 1
}

set rerouted 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed cells new, resized, moved or reconnected, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion_repair.rpt
# The legalised and repaired design is kept, so that a failed route can be
# run again without the repair.
write_db $build/5_eco_placed.odb
if {[catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
  error "the ECO route stopped ($message); the design before it is in 5_eco_placed.odb"
}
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
set clock_stage 5_eco
source $::env(TWU_ROOT)/scripts/clock_report.tcl
set report [open $build/reports/5_eco.txt w]
foreach channel [list stdout $report] {
  foreach {label slack} [list before $before after $after] {
    puts $channel [format "%-15s setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew and %d capacitance misses" \
      "$label:" [dict get $slack setup] [dict get $slack hold] [dict get $slack slew] [dict get $slack cap]]
  }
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
