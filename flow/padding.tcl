# Cell padding for legalisation in the routing and ECO stages
#
# One site on each side of every cell. In runs 6 and 7 the detailed router
# left most of its markers on M2 (end-of-line keep-out, shorts, spacing)
# where the M2 segments that reach the M1 pins of abutting small cells meet:
# 11,179 of the 13,430 markers after the second iteration of run 7 lay in
# y = 40 to 70 um, in bins of the directory and the collector with 3,100 to
# 3,700 pins per 100 um2 and at most one flop. Padding keeps a gap between those pins.
# It is set only once the tree is built: counted in global placement it
# grew global routing by 28% and cost 37 ps of setup at the tree, and a tree
# built on a padded placement came out 135 ps wide at SS (run 7). Both
# stages that legalise after the tree set the same padding, so that cells
# placed by the first stay legal.
set_placement_padding -global -left 1 -right 1

# Leave the scan flops unpadded
# Their pins are few for their width, and the router's markers gathered at the
# small cells' M1 pins. On run 12's placement, with the bank and fill
# registers packed into the SRAM channels, legalisation with every cell padded
# failed on six directory flops there (DPL-0036); with the flops unpadded it
# placed every cell.
set padding_flops {}
foreach padding_lib [[ord::get_db] getLibs] {
  foreach padding_master [$padding_lib getMasters] {
    if {[string match SDFH* [$padding_master getName]]} {
      lappend padding_flops [$padding_master getName]
    }
  }
}
set_placement_padding -masters $padding_flops -left 0 -right 0

# Leave the cells in the SRAM channels unpadded
# Each 10 um channel between a pair of SRAMs holds that pair's bank and fill
# registers beside the fill pins. On the routability-driven placement of the
# revised RTL, legalisation with the other cells padded failed on ten fill
# buffer flops and two gates in the channels (DPL-0036): the gates' padding
# took the room the flops needed. A channel spans the gap between two SRAMs
# that face each other, up to the top of the lower one.
set padding_block [ord::get_db_block]
set padding_macros {}
foreach padding_inst [$padding_block getInsts] {
  if {[[$padding_inst getMaster] isBlock]} {
    set padding_box [$padding_inst getBBox]
    lappend padding_macros [list [$padding_box xMin] [$padding_box yMin] [$padding_box xMax] [$padding_box yMax]]
  }
}
set padding_macros [lsort -integer -index 0 $padding_macros]
set padding_gap [expr {12 * [$padding_block getDbUnitsPerMicron]}]
set padding_channels {}
foreach padding_left [lrange $padding_macros 0 end-1] padding_right [lrange $padding_macros 1 end] {
  lassign $padding_left -> left_y0 left_x1 left_y1
  lassign $padding_right right_x0 right_y0 -> right_y1
  if {$right_x0 > $left_x1 && $right_x0 - $left_x1 < $padding_gap} {
    lappend padding_channels [list $left_x1 [expr {max($left_y0, $right_y0)}] $right_x0 [expr {min($left_y1, $right_y1)}]]
  }
}
set padding_channel_cells {}
foreach padding_inst [$padding_block getInsts] {
  if {[[$padding_inst getMaster] isBlock] || ![$padding_inst isPlaced]} {
    continue
  }
  set padding_box [$padding_inst getBBox]
  set padding_x [expr {([$padding_box xMin] + [$padding_box xMax]) / 2}]
  set padding_y [expr {([$padding_box yMin] + [$padding_box yMax]) / 2}]
  foreach padding_channel $padding_channels {
    lassign $padding_channel x0 y0 x1 y1
    if {$padding_x >= $x0 && $padding_x <= $x1 && $padding_y >= $y0 && $padding_y <= $y1} {
      lappend padding_channel_cells [sta::find_instance [$padding_inst getName]]
      break
    }
  }
}
if {[llength $padding_channels] == 0} {
  error "no SRAM channel found for the padding"
}
set_placement_padding -instances $padding_channel_cells -left 0 -right 0
puts "padding: [llength $padding_channel_cells] cells in [llength $padding_channels] SRAM channels left unpadded"
