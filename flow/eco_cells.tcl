# Procedures of the ECO stages from the slew split on
#
# flow/eco.tcl holds the steps of the first three inline; making it use
# them changes both ECO rounds, which have not been run so.

# Note a cell's master, place and nets
# A pin swap or a split net changes a cell's nets and not its master or
# place, so the nets are compared too.
proc eco_cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Every cell's record, by name
proc eco_cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [eco_cell_record $inst]
  }
  return $records
}

# The cells made, resized or moved since the records were taken, which are
# to be legalised, and the names of the nets that changed on any cell
proc eco_changes {records} {
  set new_insts {}
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [eco_cell_record $inst]
    if {[dict exists $records $name]} {
      set before [dict get $records $name]
      dict unset records $name
      if {$before eq $now} {
        continue
      }
      # A cell that keeps its master and place keeps the wires of the pins
      # whose net is the same, its clock pin's among them
      if {[lrange $before 0 1] eq [lrange $now 0 1]} {
        set pins_before [lindex $before 2]
        set pins_now [lindex $now 2]
        foreach pin [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_now]]] {
          set old [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
          set new [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
          if {$old ne $new} {
            foreach net_name [list $old $new] {
              if {$net_name ne ""} {
                dict set nets $net_name 1
              }
            }
          }
        }
        continue
      }
      lappend new_insts $inst
      foreach {pin net_name} [lindex $before 2] {
        dict set nets $net_name 1
      }
    } else {
      lappend new_insts $inst
    }
    foreach {pin net_name} [lindex $now 2] {
      dict set nets $net_name 1
    }
  }
  dict for {name record} $records {
    foreach {pin net_name} [lindex $record 2] {
      dict set nets $net_name 1
    }
  }
  return [list $new_insts [dict keys $nets]]
}

# Read the pins over the slew limit
# Every line of the report is one of its header lines or a pin over the
# limit; any other line stops the stage.
proc eco_slew_misses {path} {
  report_check_types -max_slew -violators > $path
  set pins {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
              && ![regexp {^-+$} $line]} {
      close $report
      error "unparsed line in $path: $line"
    }
  }
  close $report
  return $pins
}
