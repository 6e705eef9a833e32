# ==============================================================================
# handoff_common.tcl : procedures shared by hand-off writing and read-back
# ==============================================================================

# ==============================================================================
# Files
# ==============================================================================

proc fail {message} {
  error "handoff: $message"
}

proc require_view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text    [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# Lines of "key value"
proc read_counts {path} {
  set counts [dict create]
  foreach line [split [string trim [read_text $path]] "\n"] {
    dict set counts [lindex $line 0] [lindex $line 1]
  }
  return $counts
}

# ==============================================================================
# Timing
# ==============================================================================

# The SRAMs have a typical view only, which every corner reads.
proc read_corner_libraries {corner} {
  set libraries [dict create \
    SS $::env(SLOW_LIB_FILES) \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    FF $::env(FAST_LIB_FILES)]
  if {![dict exists $libraries $corner]} {
    fail "corner $corner is not one of [dict keys $libraries]"
  }
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
}

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "report_parasitic_annotation gave no count"
  }
  return $count
}

# Early and late arrival of the clock's rising edge at a register clock pin
proc clock_arrival {pin_name clock} {
  global arrival_cache
  if {[info exists arrival_cache($pin_name,$clock)]} {
    return $arrival_cache($pin_name,$clock)
  }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    fail "reference pin $pin_name matches [llength $pins] pins"
  }
  with_output_to_variable text {report_arrival -digits 6 $pins}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    fail "no rising $clock arrival at $pin_name"
  }
  set arrival_cache($pin_name,$clock) [list $early $late]
}

# {port {max SLACK min SLACK}} of every port, INF where no path is timed
proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack INF
      }
      dict set slacks [get_full_name $port] $side $slack
    }
  }
  return $slacks
}

proc write_slacks {path} {
  set lines {}
  dict for {port sides} [port_slacks] {
    lappend lines [list $port [dict get $sides max] [dict get $sides min]]
  }
  write_text $path [join $lines \n]
}

proc read_slacks {path} {
  set slacks [dict create]
  foreach line [split [string trim [read_text $path]] "\n"] {
    lassign $line port max min
    dict set slacks $port [dict create max $max min $min]
  }
  return $slacks
}

# ==============================================================================
# Port delays
# ==============================================================================

# A port delay of write_sdc, taken apart in an interpreter of its own:
# {value V clock C side max|min reference PIN ports {P...}}
set delay_parser [interp create]
$delay_parser eval {
  proc get_clocks {args} { lindex $args end }
  proc get_pins   {args} { lindex $args end }
  proc get_ports  {args} { lindex $args end }
  proc set_input_delay  {args} { delay_words {*}$args }
  proc set_output_delay {args} { delay_words {*}$args }
  proc delay_words {args} {
    set delay [dict create value "" clock "" side "" reference "" ports {}]
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock         { dict set delay clock [lindex $args [incr index]] }
        -reference_pin { dict set delay reference [lindex $args [incr index]] }
        -max - -min    { dict set delay side [string range $word 1 end] }
        -add_delay     {}
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "option $word"
          }
          lappend words $word
        }
      }
    }
    if {[llength $words] != 2 || [dict get $delay side] eq "" || [dict get $delay clock] eq ""} {
      error "not one value, one side, one clock and a port list"
    }
    dict set delay value [lindex $words 0]
    dict set delay ports [concat {*}[lindex $words 1]]
    return $delay
  }
}

proc parse_port_delay {line} {
  if {[catch {$::delay_parser eval $line} delay]} {
    fail "port delay in an unexpected form ($delay): $line"
  }
  return $delay
}

# One {direction port clock side value} a line
proc write_delays {path delays} {
  write_text $path [join $delays \n]
}

proc read_delays {path} {
  split [string trim [read_text $path]] "\n"
}

# ==============================================================================
# Hand-off SDC
# ==============================================================================

# Ports with the same delay share one command, eight names a line.
proc delay_commands {delays} {
  set groups [dict create]
  foreach delay $delays {
    lassign $delay direction port clock side value
    dict lappend groups [list $direction $clock $side [format %.4f $value]] $port
  }
  set lines {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key direction clock side value
    set ports [lsort -dictionary [dict get $groups $key]]
    set rows  {}
    for {set index 0} {$index < [llength $ports]} {incr index 8} {
      lappend rows [join [lrange $ports $index [expr {$index + 7}]] " "]
    }
    set command [format "%-16s %10s -clock \[get_clocks {%s}\] -%s" set_${direction}_delay $value $clock $side]
    lappend lines "$command \[get_ports {[join $rows " \\\n    "]}\]"
  }
  return $lines
}

# Words of a paragraph in comment lines of at most 78 characters
proc comment_lines {text} {
  set lines {}
  set line  "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
}

proc write_constraints {path mode corner commit sdc_source body delays} {
  set rule   "# [string repeat = 78]"
  set header [list $rule "# [file tail $path] : $mode mode constraints of rcmp at $corner" $rule ""]
  lappend header {*}[comment_lines "Written by flow/handoff.tcl from $sdc_source and the routed\
    layout of commit $commit, with its clock tree and parasitics at $corner. Every value is a\
    number (ps, fF), and nothing is sourced."] "#"
  lappend header {*}[comment_lines "The port budgets of $sdc_source count from a reference\
    register's clock arrival, near the mean of the block's registers. Here each port delay\
    counts from the clock edge at the clock port instead, so it holds the block's own\
    insertion delay at $corner, and only with this corner's libraries and parasitics do\
    these constraints time the block as $sdc_source does. Output delays also hold the\
    reconvergence credit that the reference register earned."]
  set clocks [list "" $rule "# Clocks, exceptions and environment" $rule ""]
  set ports  [list "" $rule "# Port delays against the clock ports" $rule "" {*}[delay_commands $delays]]
  write_text $path [join [concat $header $clocks [split [string trim $body] "\n"] $ports] "\n"]
}
