# A resolved constraint file whose reference register holds the word source
# (the shift mode's reference of one build) and other words in names
set_units -time ps -capacitance fF
create_clock -name clk -period 889.0000 [get_ports {clk}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_dir/source_select[3]$_SDFFCE_PP0P_/CLK}] -max [get_ports {treq_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins u_dir/source_select\[3\]\$_SDFFCE_PP0P_/CLK] -min [get_ports {treq_ready}]
set_false_path -from [get_pins {u_x/mean_clock_arrival_q/CLK}] -to [get_pins {u_y/at_mean_arrival/D}]
set_load 1.5000 [get_ports {source}]
# source /opt/signoff/sdc.tcl stood here before it was resolved
