# Picture of the free registers' clock tree
#
# Writes $picture (PNG) from the loaded and timed database: the outline and
# the SRAMs, a line from each leaf-feeding driver of the free registers'
# tree (clk_regs) to each leaf buffer that it drives, and each leaf buffer
# as a square coloured by its output's clock arrival at FF against the mean
# arrival of all registers of clk: blue 20 ps or more early, white on the
# mean, red 20 ps or more late. Port registers are black dots.
#
# Needs the procs of flow/reports.tcl, net_driver of flow/cts.tcl, and
# $port_pins and $all_latency of scripts/clock_report.tcl. It takes the
# procedures of flow/split_leaf_nets.tcl, which it does not run.

set tp_channel [open $::env(TWU_ROOT)/flow/split_leaf_nets.tcl]
set tp_command ""
foreach line [split [read $tp_channel] \n] {
  append tp_command $line \n
  if {[info complete $tp_command]} {
    if {[string match "proc *" $tp_command]} {
      eval $tp_command
    }
    set tp_command ""
  }
}
close $tp_channel

set tp_block [ord::get_db_block]
set tp_dbu [$tp_block getDbUnitsPerMicron]
set tp_die [$tp_block getDieArea]
set tp_w [expr {double([$tp_die xMax]) / $tp_dbu}]
set tp_h [expr {double([$tp_die yMax]) / $tp_dbu}]
set tp_times [dict get $all_latency {clk fast}]
set tp_mean [expr {[tcl::mathop::+ {*}$tp_times] / [llength $tp_times]}]

proc tp_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tp_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tp_dbu}]]
}

# Blue to white to red over -20 to +20 ps
proc tp_colour {offset} {
  set t [expr {max(-1.0, min(1.0, $offset / 20.0))}]
  if {$t < 0} {
    set r [expr {round(255 * (1 + $t))}]
    return [format "#%02x%02xff" $r $r]
  }
  set g [expr {round(255 * (1 - $t))}]
  return [format "#ff%02x%02x" $g $g]
}

set svg [open $picture.svg w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {round($tp_w * 4)}]\" height=\"[expr {round($tp_h * 4)}]\" viewBox=\"0 0 $tp_w $tp_h\">"
puts $svg "<rect x=\"0\" y=\"0\" width=\"$tp_w\" height=\"$tp_h\" fill=\"#ffffff\"/>"
puts $svg "<g transform=\"matrix(1 0 0 -1 0 $tp_h)\">"
set tp_path {}
set tp_corners [[$tp_block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$tp_corners size]} {incr i} {
  set point [$tp_corners get $i]
  lappend tp_path "[expr {double([$point getX]) / $tp_dbu}],[expr {double([$point getY]) / $tp_dbu}]"
}
puts $svg "<polygon points=\"[join $tp_path { }]\" fill=\"#f4f4f4\" stroke=\"#000000\" stroke-width=\"0.3\"/>"
foreach inst [$tp_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $svg [format "<rect x=\"%.2f\" y=\"%.2f\" width=\"%.2f\" height=\"%.2f\" fill=\"#b0b0b0\"/>" \
      [expr {double([$box xMin]) / $tp_dbu}] [expr {double([$box yMin]) / $tp_dbu}] \
      [expr {double([$box getDX]) / $tp_dbu}] [expr {double([$box getDY]) / $tp_dbu}]]
  }
}

# Port registers
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [tp_centre $inst] x y
  puts $svg [format "<circle cx=\"%.2f\" cy=\"%.2f\" r=\"0.35\" fill=\"#000000\"/>" $x $y]
}

# Feeders, their wires to the leaves, and the leaves
set tp_root [[[$tp_block findInst clkbuf_regs_0_clk] findITerm Y] getNet]
set tp_leaves 0
foreach feeder [split_leaf_feeders $tp_root] {
  lassign $feeder net leaves
  lassign [tp_centre [[net_driver $net] getInst]] dx dy
  foreach leaf $leaves {
    lassign [tp_centre $leaf] x y
    puts $svg [format "<line x1=\"%.2f\" y1=\"%.2f\" x2=\"%.2f\" y2=\"%.2f\" stroke=\"#404040\" stroke-width=\"0.25\"/>" $dx $dy $x $y]
  }
  puts $svg [format "<rect x=\"%.2f\" y=\"%.2f\" width=\"2.4\" height=\"2.4\" fill=\"#000000\"/>" [expr {$dx - 1.2}] [expr {$dy - 1.2}]]
  foreach leaf $leaves {
    lassign [tp_centre $leaf] x y
    set times [rise_latency [get_pins [$leaf getName]/Y]]
    set colour [tp_colour [expr {[dict get $times clk fast] - $tp_mean}]]
    puts $svg [format "<rect x=\"%.2f\" y=\"%.2f\" width=\"2.0\" height=\"2.0\" fill=\"%s\" stroke=\"#000000\" stroke-width=\"0.15\"/>" \
      [expr {$x - 1.0}] [expr {$y - 1.0}] $colour]
    incr tp_leaves
  }
}
puts $svg "</g>"
puts $svg "</svg>"
close $svg
exec magick $picture.svg $picture
file delete $picture.svg
puts "wrote $picture: $tp_leaves leaf buffers of the free registers' tree"
