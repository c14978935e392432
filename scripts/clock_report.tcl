# Clock arrival at the port registers

# Bring arrivals up to date
worst_slack -max

# Sort register clock pins from SRAM clock pins
set register_pins [dict create]
set macro_pins [dict create]
set db_insts [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set db_insts $name $inst
  if {[[$inst getMaster] isBlock]} {
    dict set macro_pins $name $pin
  } else {
    dict set register_pins $name $pin
  }
}

# Find the registers on port paths
# Scan and reset ports are left out, because they have no budget against
# the clock mean in the functional mode.
proc register_name {pin} {
  if {[catch {get_full_name [$pin instance]} name]} {
    return ""
  }
  return $name
}
set port_pins {}
foreach port [all_inputs -no_clocks] {
  if {[regexp {^(scan_|rst_n$|presetn$)} [get_full_name $port]]} {
    continue
  }
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    set name [register_name $endpoint]
    if {[dict exists $register_pins $name]} {
      lappend port_pins [dict get $register_pins $name]
    }
  }
}
foreach port [all_outputs] {
  if {[regexp {^scan_} [get_full_name $port]]} {
    continue
  }
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set name [register_name $start]
    if {[dict exists $register_pins $name]} {
      lappend port_pins [dict get $register_pins $name]
    }
  }
}
set port_pins [lsort -unique $port_pins]

# Tell whether a clock pin sits behind a clock gate
proc behind_gate {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Gather latencies by clock and corner
set port_latency [dict create]
foreach pin $port_pins {
  dict for {clock corners} [rise_latency $pin] {
    dict for {corner time} $corners {
      dict lappend port_latency [list $clock $corner] $time
    }
  }
}
set all_latency [dict create]
set gated_latency [dict create]
set free_latency [dict create]
dict for {name pin} $register_pins {
  set gated [behind_gate [[dict get $db_insts $name] findITerm CLK]]
  dict for {clock corners} [rise_latency $pin] {
    dict for {corner time} $corners {
      dict lappend all_latency [list $clock $corner] $time
      if {$gated} {
        dict lappend gated_latency [list $clock $corner] $time
      } else {
        dict lappend free_latency [list $clock $corner] $time
      }
    }
  }
}

# Write the report
file mkdir $::env(TWU_BUILD)/reports
set report [open $::env(TWU_BUILD)/reports/${clock_stage}_clock.txt w]
foreach channel [list stdout $report] {
  puts $channel "clock arrival at the registers, $clock_stage (ps, midway between early and late)"
  puts $channel [format "%-6s %-5s %-10s %6s %8s %8s %8s %8s %9s" clock corner registers count \
    mean min max spread "off mean"]
  foreach key [lsort [dict keys $all_latency]] {
    foreach group {all gated free ports} latency [list $all_latency $gated_latency $free_latency $port_latency] {
      if {![dict exists $latency $key]} {
        continue
      }
      set times [dict get $latency $key]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-6s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" {*}$key $group \
        [llength $times] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    }
  }

  # Compare each SRAM with the registers of its clock
  dict for {name pin} $macro_pins {
    dict for {clock corners} [rise_latency $pin] {
      dict for {corner time} $corners {
        set times [dict get $all_latency [list $clock $corner]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "SRAM %-28s %-6s %-5s %8.1f ps, %+6.1f ps from the register mean" \
          $name $clock $corner $time [expr {$time - $mean}]]
      }
    }
  }
}
close $report
