# Commands that must not stand in written constraints
#
# write_sdc resolves the project's constraints, so the file that integration
# reads must call no script and read no variable: no source command, no
# at_mean_arrival or mean_clock_arrival call and no $:: variable. A name
# may hold any of these words: in the shift mode of one build the reference
# register was u_dir/source_select[3], so the word alone must not refuse the
# file. Only a command at command position counts: at the start of a line or
# after ; or [, followed by a space, ] or ; or the line's end, inside braces
# too, since expr reads braced words. A backslash-quoted character, such as a
# name's escaped bracket, starts no command. Comment lines are skipped.
#
# views_unresolved BODY returns one entry for each line that still holds such
# a command or variable: "LINE NUMBER: WORD".

proc views_unresolved {body} {
  set found {}
  set number 0
  foreach line [split $body \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    # Take out backslash-quoted characters, as in a name's escaped brackets
    regsub -all {\\.} $line {_} bare
    foreach word {source at_mean_arrival mean_clock_arrival} {
      if {[regexp "(^|\[;\[\])\\s*${word}(\\s|\\\]|;|\$)" $bare]} {
        lappend found "$number: $word"
      }
    }
    if {[regexp {\$::} $bare]} {
      lappend found "$number: \$::"
    }
  }
  return $found
}
