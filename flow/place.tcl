# Placement

set build $::env(TWU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Load the design and its constraints
source $::env(TWU_ROOT)/flow/libs.tcl
read_db $build/3_scan.odb
read_sdc $::env(TWU_ROOT)/flow/twu_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffer the ports
buffer_ports

# Place globally, timing-driven, from the floorplan's seed locations
# The density is 0.60 because at 0.70 the directory's read logic packed 13
# bins of 10 um with over 2,000 signal pins each, where the router's markers
# gathered (runs 7 to 9). At 0.60 none is left (run 10, trial J), at a cost
# of 15 ps at the tree.
global_placement -timing_driven -density 0.60 -skip_initial_place

# Stitch the scan chains by location
source $::env(TWU_ROOT)/flow/scan_chains.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
write_db $build/4_1_place.odb
