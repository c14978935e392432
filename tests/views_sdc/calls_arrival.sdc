# A written constraint file that still calls the arrival procedures and reads a variable
set_units -time ps -capacitance fF
set_input_delay 300.0000 {*}[at_mean_arrival clk] -max [get_ports {treq_ready}]
set_output_delay [expr {[mean_clock_arrival clk] + 10}] -clock [get_clocks {clk}] [get_ports {pix_tvalid}]
set_load $::env(PORT_LOAD) [get_ports {pix_tdata[0]}]
