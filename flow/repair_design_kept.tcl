# repair_design beside the clock cells that flow/clock_keep.tcl keeps
#
# flow/clock_keep.tcl marks every cell that drives a clock net dont_touch.
# The clock gates among them also take signal nets, at their enable and test
# enable pins. When repair_design buffers such a net ahead of part of its
# loads and a clock gate's pin is among them, it stops with RSZ-3006 instead
# of leaving that load out. Run 25's routing stage stopped so on the global
# routes, on a net of the scan_en tree that fed 44 scan flops' SE pins and
# the SE pins of 12 of the directory's set clock gates 30 um away.
#
# repair_design skips every net that a clock pin drives, so it never
# resizes or buffers a cell of the tree for the tree's own nets; freeing the
# cells that have a signal net at an input only lets it buffer those signal
# nets ahead of them. They are kept again before anything else runs.

proc repair_design_kept {args} {
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend freed $inst
        break
      }
    }
  }
  foreach inst $freed {
    $inst setDoNotTouch 0
  }
  puts "clock cells with a signal input, free during repair_design: [llength $freed]"
  catch {repair_design {*}$args} message options
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  return -options $options $message
}
