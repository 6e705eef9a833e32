# ==============================================================================
# clock_report.tcl : clock skew, insertion and SRAM offset by corner
# ==============================================================================

# TIMING_STAGE names the database, by default the final one. A register's
# latency is the midpoint of its early and late clock arrival, as the port
# budgets count it. Clock gates are no sinks, and the SRAMs are listed apart
# with their offset ahead of the registers that drive their inputs.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]

# Port registers must lie within PORT_SKEW_LIMIT of the mean arrival at all
# registers of their clock, from which the port budgets count, at every
# corner. PORT_SKEW_ALLOWED lists glob patterns of registers that are placed
# late on purpose; they are reported, not failed.
set port_skew_limit   [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 30.0}]
set port_skew_allowed [expr {[info exists ::env(PORT_SKEW_ALLOWED)] ? $::env(PORT_SKEW_ALLOWED) : ""}]

if {![info exists ::env(CORNERS)] || ![llength $::env(CORNERS)]} {
  puts "clock report: FAIL: CORNERS names no corner"
  exit 1
}
set corners $::env(CORNERS)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

switch -glob $stage {
  3_* - 4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    # Timing sees extracted wires only through SPEF, read for each corner.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    foreach corner $corners {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

# Latency of a clock pin's rising edge at a corner, or an empty string
proc latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc allowed {register} {
  foreach pattern $::port_skew_allowed {
    if {[string match $pattern $register]} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Sinks
# ==============================================================================

# Registers on port paths
# The constraints are the functional mode's, where scan_en is held low, so
# scan_in reaches no register.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set block [ord::get_db_block]
set flops {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $pin
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend flops $pin
  }
}

# ==============================================================================
# Report
# ==============================================================================

# Port registers with an arrival, by corner, and those off the window
set port_timed  {}
set port_faults {}

foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  foreach corner $corners {
    set times {}
    foreach pin $flops {
      set time [latency $pin $clock $corner]
      if {$time ne ""} {
        dict set times [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
    if {![dict size $times]} {
      puts "clock report: FAIL: no clock arrival of $clock read at corner $corner"
      exit 1
    }
    set values  [dict values $times]
    set average [mean $values]
    set low     [tcl::mathfunc::min {*}$values]
    set high    [tcl::mathfunc::max {*}$values]
    puts [format "%-8s %-4s registers %5d  insertion mean %6.1f  min %6.1f  max %6.1f  skew %5.1f (ps)" \
      $clock $corner [dict size $times] $average $low $high [expr {$high - $low}]]

    # Port registers against the mean of all registers
    set port_times [dict filter $times script {register time} { dict exists $port_registers $register }]
    if {[dict size $port_times]} {
      set port_mean $average
      set worst     [list 0.0 none]
      set late      [list 0.0 none]
      set exempt    0
      dict for {register time} $port_times {
        dict set port_timed $corner $register 1
        set gap [expr {$time - $port_mean}]
        if {[allowed $register]} {
          incr exempt
          if {abs($gap) >= abs([lindex $late 0])} {
            set late [list $gap $register]
          }
          continue
        }
        if {abs($gap) >= abs([lindex $worst 0])} {
          set worst [list $gap $register]
        }
        if {abs($gap) > $port_skew_limit} {
          lappend port_faults [list $gap $clock $corner $register]
        }
      }
      puts [format "%-8s %-4s port registers %4d  mean of all %6.1f  worst %+6.1f at %s (ps)" \
        $clock $corner [dict size $port_times] $port_mean {*}$worst]
      if {$exempt} {
        puts [format "%-8s %-4s allowed port registers %4d  worst %+6.1f at %s (ps)" \
          $clock $corner $exempt {*}$late]
      }
    }

    # SRAM offsets ahead of their input registers
    set offsets {}
    foreach pin $srams {
      set time [latency $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set sources {}
      foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $times $register]} {
          lappend sources [dict get $times $register]
        }
      }
      if {[llength $sources]} {
        lappend offsets [list [get_full_name $cell] $time [expr {[mean $sources] - $time}]]
      }
    }
    if {[llength $offsets]} {
      set ahead [lmap entry $offsets { lindex $entry 2 }]
      puts [format "%-8s %-4s SRAMs %d  offset ahead of input registers  min %6.1f  mean %6.1f  max %6.1f (ps)" \
        $clock $corner [llength $offsets] [tcl::mathfunc::min {*}$ahead] [mean $ahead] [tcl::mathfunc::max {*}$ahead]]
      foreach entry [lsort -index 0 $offsets] {
        puts [format "    %-60s insertion %6.1f  ahead %6.1f" {*}$entry]
      }
    }
  }
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# ==============================================================================
# Port register window
# ==============================================================================

# A port register without an arrival at some corner means a report that did
# not parse, so it fails as well.
set port_flops {}
foreach pin $flops {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_registers $register]} {
    lappend port_flops $register
  }
}
if {![llength $port_flops]} {
  puts "clock report: FAIL: no port register found"
  exit 1
}
foreach corner $corners {
  foreach register $port_flops {
    if {![dict exists $port_timed $corner $register]} {
      puts "clock report: FAIL: no clock arrival read for port register $register at corner $corner"
      exit 1
    }
  }
}

if {[llength $port_faults]} {
  set ranked [lsort -decreasing -index 0 -command {apply {{a b} {
    expr {abs($a) < abs($b) ? -1 : (abs($a) > abs($b) ? 1 : 0)}
  }}} $port_faults]
  foreach fault [lrange $ranked 0 9] {
    lassign $fault gap clock corner register
    puts [format "    %-8s %-4s %+6.1f  %s" $clock $corner $gap $register]
  }
  lassign [lindex $ranked 0] gap clock corner register
  puts [format "clock report: FAIL: %d port register arrivals outside %.1f ps of their clock's mean, worst %s at %+.1f ps (%s, %s)" \
    [llength $port_faults] $port_skew_limit $register $gap $clock $corner]
  exit 1
}
puts [format "clock report: PASS: %d port registers within %.1f ps of their clock's mean at %s" \
  [llength $port_flops] $port_skew_limit [join $corners " and "]]
