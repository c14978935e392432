# Scan chain order by clock leaf
#
# Runs once the clock tree is built. Each chain keeps its flops, its first
# flop and its last flop; the flops between are put in order by the clock
# leaf net that drives them, so that most links join two flops on one leaf.
# Flops on one leaf are clocked within a few picoseconds of each other, and
# on the run 5 tree such a link met hold at FF by 22 ps or more without a
# buffer, where 2,103 of 7,383 links between different leaves needed one.
# Leaves follow each other nearest first, and the flops within a leaf
# likewise, starting from where the chain stands.

set block [ord::get_db_block]

# Find the output pin on a net
proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find what drives a scan input: a flop, a port, through buffers only
# Returns {flop INST}, {port NAME} or {}; lappends the buffers passed to
# the variable named by buffers_var.
proc reorder_source {net buffers_var} {
  upvar $buffers_var buffers
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan input net [$net getName] is driven by $master, not a buffer"
    }
  }
  return {}
}

# Distance between two points in database units
proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops nearest first, from a point
proc reorder_nearest {flops from locations} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set i 0
    foreach inst $left {
      set distance [reorder_distance $from [dict get $locations $inst]]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set inst [lindex $left $best]
    lappend order $inst
    set from [dict get $locations $inst]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Trace the chains from the scan inputs
set next [dict create]
set heads [dict create]
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
  set source [reorder_source $si_net chain_buffers]
  lassign $source kind what
  if {$kind eq "flop"} {
    dict set next $what $inst
  } elseif {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $what -> index]} {
    dict set heads $index $inst
  } else {
    error "scan input of [$inst getName] comes from '$source'"
  }
}
if {[dict size $heads] != 8} {
  error "found [dict size $heads] chain heads, not 8"
}

set leaf_links_before 0
set leaf_links_after 0
set total_flops 0
foreach index [lsort -integer [dict keys $heads]] {
  set chain [list [dict get $heads $index]]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
    if {[llength $chain] > 20000} {
      error "chain $index does not end"
    }
  }
  incr total_flops [llength $chain]
  set first [lindex $chain 0]
  set last [lindex $chain end]

  # Group the flops between the ends by their clock leaf net
  set locations [dict create]
  set groups [dict create]
  set leaf [dict create]
  foreach inst $chain {
    set net [[$inst findITerm CLK] getNet]
    dict set leaf $inst [$net getName]
    dict set locations $inst [$inst getLocation]
  }
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[dict get $leaf [lindex $chain $i]] eq [dict get $leaf [lindex $chain [expr {$i - 1}]]]} {
      incr leaf_links_before
    }
  }
  foreach inst [lrange $chain 1 end-1] {
    dict lappend groups [dict get $leaf $inst] $inst
  }

  # The first flop's leaf comes first, the last flop's leaf last
  set first_leaf [dict get $leaf $first]
  set last_leaf [dict get $leaf $last]
  set order [list $first]
  set from [dict get $locations $first]
  set pending [dict keys $groups]
  if {$first_leaf in $pending} {
    set members [reorder_nearest [dict get $groups $first_leaf] $from $locations]
    lappend order {*}$members
    set from [dict get $locations [lindex $order end]]
    set pending [lsearch -all -inline -not -exact $pending $first_leaf]
  }
  set tail_leaf {}
  if {$last_leaf in $pending && [llength $pending] > 1} {
    set tail_leaf $last_leaf
    set pending [lsearch -all -inline -not -exact $pending $last_leaf]
  }
  while {[llength $pending] > 0} {
    set best {}
    set best_distance -1
    foreach name $pending {
      foreach inst [dict get $groups $name] {
        set distance [reorder_distance $from [dict get $locations $inst]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    lappend order {*}[reorder_nearest [dict get $groups $best] $from $locations]
    set from [dict get $locations [lindex $order end]]
    set pending [lsearch -all -inline -not -exact $pending $best]
  }
  if {$tail_leaf ne {}} {
    lappend order {*}[reorder_nearest [dict get $groups $tail_leaf] $from $locations]
  }
  lappend order $last
  if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
    error "chain $index: the new order holds [llength $order] flops, the old [llength $chain]"
  }

  # Stitch the flops after the first in the new order
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set inst [lindex $order $i]
    set qn [$previous findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $qn connect $net
    }
    [$inst findITerm SI] connect $net
    if {[dict get $leaf $inst] eq [dict get $leaf $previous]} {
      incr leaf_links_after
    }
  }
  set groups_count [llength [lsort -unique [dict values $leaf]]]
  puts [format "chain %d: %5d flops on %3d clock leaves, first %s, last %s" $index \
    [llength $order] $groups_count [$first getName] [$last getName]]
}
puts "links within one clock leaf: $leaf_links_before before, $leaf_links_after after, of [expr {$total_flops - 8}]"

# Remove the buffers that drove only scan inputs and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $chain_buffers] {
    set out [[$inst findITerm Y] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      set chain_buffers [lsearch -all -inline -not -exact $chain_buffers $inst]
      incr removed
      set again 1
    }
  }
}
puts "buffers left without loads and removed: $removed"
