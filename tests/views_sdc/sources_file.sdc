# A written constraint file that still calls the sign-off's arrival script
set_units -time ps -capacitance fF
create_clock -name clk -period 889.0000 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 300.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_dir/source_select[3]$_SDFFCE_PP0P_/CLK}] -max [get_ports {treq_ready}]
