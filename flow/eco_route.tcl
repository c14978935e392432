# Placement and routing procedures of the ECO stages that follow the second
# ECO round
#
# flow/eco.tcl holds the same steps inline; it is an input of both ECO
# rounds, whose content stamps a change of it would void.

# Legalise the given new cells around every other cell, which stay in place
# flow/padding.tcl spaces the pins for the router during legalisation only.
proc eco_legalise {new_insts} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $new_insts {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  global_connect
}

# Names of the nets with a kept wire that ends on a worker edge over a pin
# The router's first pass over a routed design opens every worker, seven
# gcells wide at offsets of 0, 2 and 5 gcells, and takes a kept wire that
# ends on the worker's edge over a pin as a connection to that pin. Where
# none of the pin's access points lies inside that worker it stops with
# DRT-1231 (run 14). Only M1 and M2 ends count, since the pins lie there.
# Nets named in skip are left out.
proc eco_edge_nets {skip} {
  set block [ord::get_db_block]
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
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND}} {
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
      lappend found [$net getName]
    }
  }
  return $found
}

# Route the named nets again, with the clock input nets and the nets that
# eco_edge_nets finds, then extract the whole design into both corners
# Writes NAME.odb, NAME_placed.odb (before detailed routing), NAME.spef and
# the router's reports/NAME_drc.rpt in build, and returns a dict of the
# router markers and antenna nets left.
proc eco_route {build name net_names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net_name $net_names {
    dict set nets $net_name 1
  }
  # In run 11 the ECO's router stopped with DRT-0206 on net clk, which no
  # repair had changed; the clock input nets are routed again every time.
  foreach port {clk pclk} {
    dict set nets [[[$block findBTerm $port] getNet] getName] 1
  }
  set edge_nets [eco_edge_nets $nets]
  puts "$name: [llength $edge_nets] nets with a kept wire ending on a worker edge over a pin"
  foreach net_name $edge_nets {
    dict set nets $net_name 1
  }
  set rerouted 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "$name: no net $net_name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$name: $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $build/reports/${name}_congestion.rpt
  write_db $build/${name}_placed.odb
  if {[catch {detailed_route -output_drc $build/reports/${name}_drc.rpt -droute_end_iter $::route_iterations -verbose 1} message]} {
    error "$name: the route stopped ($message); the design before it is in ${name}_placed.odb"
  }
  if {![design_is_routed]} {
    write_db $build/${name}_failed.odb
    error "$name: unrouted nets left after the route"
  }
  set markers [router_markers $build/reports/${name}_drc.rpt]
  set antennas [check_antennas -report_file $build/reports/${name}_antenna.txt]
  write_db $build/$name.odb

  # Extraction drops the router's patches, so it runs after the write
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
  return [dict create markers $markers antennas $antennas rerouted $rerouted]
}
