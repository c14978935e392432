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
