# Resolved constraints of one mode

set build $::env(TWU_BUILD)
set mode $::env(VIEWS_MODE)
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
set views $build/views
set output $views/twu_$mode.sdc
set_thread_count 4

# Load the layout at both corners with each corner's own extraction
# The script then picks for each clock the register that lies nearest the
# mean arrival at both corners, so one file serves both. The SPEF is read
# ahead of the constraints, as sign-off reads it.
source $::env(TWU_ROOT)/flow/corners.tcl
puts "views: $mode constraints on [file tail $database]"
read_db $database
if {$parasitics eq "extract"} {
  read_spef -corner slow $views/twu_slow.spef
  read_spef -corner fast $views/twu_fast.spef
  set ::clock_tree_built 1
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Read the mode as sign-off does
read_sdc $::env(TWU_ROOT)/constraints/twu_$mode.sdc

# Note each reference register against the mean
set references {}
foreach clock {clk pclk} {
  set pins [array names ::clock_arrival::chosen $clock,*]
  if {[llength $pins] == 0} {
    lappend references "$clock counts from its edge at the clock port"
    continue
  }
  set name [lindex [split [lindex $pins 0] ,] 1]
  set pin $::clock_arrival::chosen([lindex $pins 0])
  lassign [::clock_arrival::measure $clock] - arrivals means
  set line "$clock from $name,"
  dict for {corner time} [dict get $arrivals $pin] {
    append line [format " %s %.1f ps (mean %.1f ps)" $corner \
      [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
  }
  lappend references $line
  puts "views: $line"
}

# Write the constraints
write_sdc -no_timestamp -digits 4 $output.body
set channel [open $output.body]
set body [read $channel]
close $channel
file delete $output.body

# Drop repeated one-line commands
# The SRAM's view is read once for each corner, so its derates come twice.
set kept {}
set seen {}
foreach line [split $body \n] {
  if {[regexp {^set_\S+ .*[^\\]$} $line] && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend kept $line
}
set body [join $kept \n]

# Refuse anything left unresolved (scripts/views_sdc_refuse.tcl)
source $::env(TWU_ROOT)/scripts/views_sdc_refuse.tcl
set unresolved [views_unresolved $body]
if {[llength $unresolved] > 0} {
  error "views: the written constraints still call or read, at line [join $unresolved {, line }]"
}

# Add the header and the closing line
set lines [list \
  "# twu constraints, $mode mode" \
  "#" \
  "# Written by scripts/views_sdc.tcl with write_sdc from constraints/twu_$mode.sdc," \
  "# read on [file tail $database] at the slow and fast corners. Times in ps, capacitances" \
  "# in fF. Port budgets count from the clock arrival at one register of each clock" \
  "# (-reference_pin), chosen nearest the mean at both corners:"]
foreach line $references {
  lappend lines "#   $line"
}
lappend lines \
  "# The SRAM derate of 10% stands in for its missing slow and fast views (an estimate)." \
  "set_units -time ps -capacitance fF" \
  ""
set channel [open $output w]
puts $channel [join $lines "\n"]
puts -nonewline $channel $body
puts $channel "# End of the twu $mode constraints"
close $channel
puts "views: wrote twu_$mode.sdc, [llength [split $body \n]] lines"
