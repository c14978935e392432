# Flow constraints

# Read the functional constraints. TWU_ROOT is exported by flow/config.mk,
# because ORFS reads a copy of this file from its results folder.
source $::env(TWU_ROOT)/constraints/twu_func.sdc

# Free scan_en, so that the flow also repairs hold on shift paths.
unset_case_analysis [get_ports scan_en]

# Time scan_en from clk alone. The clocks have no common period in this
# mode, so scan_en into the pclk domain is left to the shift mode, where both
# run at 10 ns.
unset_input_delay -clock pclk [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Leave scan_en setup to the shift mode, as the backend constraints do
# Neither sign-off mode times it at the core clock: the functional mode holds
# scan_en at 0, and the shift mode runs both clocks at 10 ns. Timed against
# its functional budget, scan enables were 9,102 of the 9,377 setup misses
# after the placement's repair with the wire model of flow/rc.tcl (a trial of
# run 12), and the repair spent itself on them. Hold from scan_en is still
# repaired.
set_false_path -setup -from [get_ports scan_en]
