# Clock tree

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Load the design at both corners
source $::env(TWU_ROOT)/flow/corners.tcl
source $::env(TWU_ROOT)/flow/reports.tcl
read_db $build/4_place.odb
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
source $platform/setRC.tcl
source $::env(TWU_ROOT)/flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $build/reports

# Estimate clock wires on the M5 trunk
# The platform's clock estimate is 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# Move each clock gate to the centre of its registers
# The placer puts a gate beside the logic of its enable: on the placement of
# run 4, 69 of the 110 gates stood more than 15 um from the centre of their
# registers, up to 55 um, and they gathered with their branches' first tree
# buffers in the bins where the router's markers gathered (run 7). A gate at
# its registers' centre starts a short branch there; its enable wire grows
# instead.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr gates_moved
  }
}
detailed_placement
puts "clock gates moved to their registers' centre: $gates_moved"

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They join the register tree after it is built.
set sram_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_nets $inst [$pin getNet]
    $pin disconnect
  }
}
puts "SRAM clock pins taken off the tree: [dict size $sram_nets]"

# Build the tree
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
  -repair_clock_nets

# Find the register leaves below a clock net
proc register_leaves {net} {
  set leaves {}
  foreach pair [clocked_registers $net] {
    set leaf [lindex $pair 1]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the centre of a pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM on the nearest register leaf of its own clock
# A leaf takes one SRAM at most: in run 11 banks 6 and 7 shared one leaf, and
# its registers' clock slew reached 61.0 ps at TT, over sign-off's 60.
set sram_leaves {}
dict for {inst net} $sram_nets {
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best $net
  set best_distance -1
  foreach leaf [register_leaves $net] {
    if {$leaf in $sram_leaves} {
      continue
    }
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  lappend sram_leaves $best
  puts [format "SRAM %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Order the scan chains by clock leaf
source $::env(TWU_ROOT)/flow/scan_reorder.tcl

# Legalise the tree buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TWU_ROOT)/flow/twu_backend.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split the free tree's long leaf-feeding nets, balance the gated branches
# against the mean register arrival, then trim the free registers' delay
# chain against the balanced gated branches
# The trim used to come first. On run 23's tree with the split it then
# compared the free registers (414.7 ps at SS) with the gated ones before
# their balance (397.9 ps), took out a buffer of 15.4 ps, and the balance
# then raised the gated mean to 410.3 ps: every port register sat early,
# from -24.3 to -0.3 ps off the mean at SS, and the directory's paths into
# free registers, such as u_dir/read_set[9] to u_dir/source_select[34],
# missed by up to 8.0 ps after the tree stage's repair.
source $::env(TWU_ROOT)/flow/split_leaf_nets.tcl
source $::env(TWU_ROOT)/flow/balance_gates.tcl
source $::env(TWU_ROOT)/flow/trim_delay.tcl

# Record the tree
report_cts -out_file $build/reports/4_cts_tree.txt
set clock_stage 4_cts_before_repair
source $::env(TWU_ROOT)/scripts/clock_report.tcl
puts [format "before repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -scene slow -max] [worst_slack -scene fast -min]]

# Keep the tree's cells out of the repairs
source $::env(TWU_ROOT)/flow/clock_keep.tcl

# Repair slew and capacitance on the new loads
repair_design

# Repair setup, then hold, at both corners
# The hold margin covers part of the move from estimated to extracted
# wires; the routing stage repairs hold again on the global routes, and the
# ECO on the extracted wires, so 10 ps serve here. Setup is repaired on
# every failing endpoint: with the wire model of flow/rc.tcl the estimate
# here comes within 12 ps of the extraction on average (run 11's 400 worst
# endpoints), so these misses are real ones, and each one left here costs a
# detailed route more in the ECO.
repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
set clock_stage 4_cts
source $::env(TWU_ROOT)/scripts/clock_report.tcl
slack_summary $build/reports/4_cts.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_electrical.txt

write_db $build/4_cts.odb
