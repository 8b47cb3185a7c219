# ============================================================================
# views_sdc.tcl : reason comment on every timing exception
# ============================================================================

# An exception counts as explained when the comment block that heads its
# group of lines ends right above it, or when a comment follows it at once.
# Its continuation lines belong to it.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path
                set_case_analysis set_disable_timing set_clock_groups}

if {![llength $argv]} {
  puts "views_sdc: no SDC named"
  exit 2
}

set missing 0
set count   0

foreach path $argv {
  if {![file readable $path]} {
    puts "views_sdc: $path cannot be read"
    exit 2
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  # Line kinds
  set kind {}
  set continued 0
  foreach line $lines {
    set text [string trim $line]
    if {$continued} {
      lappend kind continuation
    } elseif {$text eq ""} {
      lappend kind blank
    } elseif {[string index $text 0] eq "#"} {
      lappend kind comment
    } elseif {[lindex [split $text] 0] in $exceptions} {
      lappend kind exception
    } else {
      lappend kind command
    }
    set continued [expr {[string index $text end] eq "\\"}]
  }

  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[lindex $kind $index] ne "exception"} {
      continue
    }
    incr count

    set above $index
    while {$above > 0 && [lindex $kind [expr {$above - 1}]] in {exception continuation}} {
      incr above -1
    }
    set below [expr {$index + 1}]
    while {[lindex $kind $below] eq "continuation"} {
      incr below
    }

    set command [lindex [split [string trim [lindex $lines $index]]] 0]
    set place   "$path:[expr {$index + 1}]"
    if {($above > 0 && [lindex $kind [expr {$above - 1}]] eq "comment")
        || [lindex $kind $below] eq "comment"} {
      puts "reason     $place $command"
    } else {
      puts "NO REASON  $place $command"
      incr missing
    }
  }
}

puts "views_sdc: $count exceptions in [llength $argv] files, $missing without a reason"
exit [expr {$missing ? 1 : 0}]
