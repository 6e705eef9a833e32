# ==============================================================================
# clock_report.tcl : clock skew, insertion and SRAM offset by corner
# ==============================================================================

# TIMING_STAGE names the database, by default the final one. A register's
# latency is the midpoint of its early and late clock arrival, as the port
# budgets count it. Clock gates are no sinks, and the SRAMs are listed apart
# with their offset ahead of the registers that drive their inputs.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]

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
    foreach corner {slow fast} {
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

# ==============================================================================
# Sinks
# ==============================================================================

# Registers on port paths
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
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

foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  foreach corner {slow fast} {
    set times {}
    foreach pin $flops {
      set time [latency $pin $clock $corner]
      if {$time ne ""} {
        dict set times [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
    if {![dict size $times]} {
      continue
    }
    set values  [dict values $times]
    set average [mean $values]
    set low     [tcl::mathfunc::min {*}$values]
    set high    [tcl::mathfunc::max {*}$values]

    set port_gap 0.0
    dict for {register time} $times {
      if {[dict exists $port_registers $register]} {
        set port_gap [expr {max($port_gap, abs($time - $average))}]
      }
    }
    puts [format "%-8s %-4s registers %5d  insertion mean %6.1f  min %6.1f  max %6.1f  skew %5.1f  port registers within %5.1f of the mean (ps)" \
      $clock $corner [dict size $times] $average $low $high [expr {$high - $low}] $port_gap]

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
