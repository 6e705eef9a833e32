# ==============================================================================
# scan_enable_report.tcl : scan_en paths in shift mode by corner
# ==============================================================================

# The shift constraints give scan_en the 3 ns input budget of the clk ports.
# This report reads them on the routed database and lists, at each corner,
# the scan flop and clock gate pins that scan_en reaches, the insertion
# delay of its buffer tree from the port to those pins, and the worst setup
# and hold slack of its paths. A pin that scan_en reaches without a timed
# path, or a negative slack, fails the report.
set stage         [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]
set shift_sdc     $::env(SHIFT_SDC)
set report_file   [expr {[info exists ::env(SCAN_ENABLE_FILE)] ? $::env(SCAN_ENABLE_FILE) : "$::env(REPORTS_DIR)/scan_enable.rst"}]
set layout_commit [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]
set corners       $::env(CORNERS)

proc fail {message} {
  puts "scan enable report: FAIL: $message"
  exit 1
}

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

set ::env(RCMP_CLOCK_TREE_BUILT) 1
set ::clock_tree_built           1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) ${stage}_scan_enable.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ==============================================================================
# Endpoints
# ==============================================================================

# Every timing endpoint in the fan-out of scan_en, by the kind of cell
set port [get_ports scan_en]
if {[llength $port] != 1} {
  fail "no port scan_en"
}
set endpoints [get_fanout -from $port -endpoints_only -flat]
if {![llength $endpoints]} {
  fail "scan_en reaches no endpoint"
}

set kinds [dict create]
foreach pin $endpoints {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name   [get_property $pin lib_pin_name]
  if {[string match SDF* $master] && $name eq "SE"} {
    set kind "scan flop SE"
  } elseif {[string match ICG* $master]} {
    set kind "clock gate $name"
  } else {
    set kind "$master $name"
  }
  dict lappend kinds $kind $pin
}

# ==============================================================================
# Arrival and slack at each corner
# ==============================================================================

# Latest and earliest arrival of a pin from scan_en, or an empty list
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
  }
  return {}
}

# Worst slack and endpoint of the paths from scan_en for each capture clock,
# as {clock slack endpoint}
proc worst {corner delay} {
  with_output_to_variable text {report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner \
    -format end -digits 3 -group_path_count 1}
  set found {}
  set group ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(max|min)_delay/(setup|hold) group (\S+)$} $line -> - - group]} {
      continue
    }
    if {[regexp {^(\S+)(\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint - slack]} {
      if {$group eq ""} {
        fail "a $delay path at $corner without its group: $line"
      }
      lappend found [list $group $slack $endpoint]
    }
  }
  return $found
}

set rows     {}
set slacks   [dict create]
set failures {}
foreach corner $corners {
  # The port's own arrival is its input delay on the reference register's
  # clock arrival, so the tree's insertion is the difference.
  set origin [arrival $port $corner]
  if {![llength $origin]} {
    fail "no arrival of scan_en read at corner $corner"
  }
  lassign $origin port_early port_late

  dict for {kind pins} $kinds {
    set earliest {}
    set latest   {}
    foreach pin $pins {
      set times [arrival $pin $corner]
      if {![llength $times]} {
        lappend failures "[get_full_name $pin] has no arrival from scan_en at $corner"
        continue
      }
      lassign $times early late
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest   [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    if {$earliest ne ""} {
      lappend rows [list $corner $kind [llength $pins] [expr {$earliest - $port_early}] [expr {$latest - $port_late}] $latest]
    }
  }

  foreach delay {max min} {
    set results [worst $corner $delay]
    if {![llength $results]} {
      lappend failures "no timed $delay path from scan_en at $corner"
      continue
    }
    dict set slacks $corner $delay $results
    foreach result $results {
      lassign $result group slack endpoint
      if {$slack < 0} {
        lappend failures "$delay slack $slack ps at $endpoint ($group, $corner)"
      }
    }
  }
}

# ==============================================================================
# Report
# ==============================================================================

set lines {}
lappend lines "scan_en in shift mode"
lappend lines "====================="
lappend lines ""
lappend lines "Routed layout of commit $layout_commit, stage $stage, with [file tail $shift_sdc]."
lappend lines "Times in ps. The insertion delay runs from the port to the pins, and the"
lappend lines "latest arrival counts from the clk edge at the clock port."
lappend lines ""
set rule "======  ====================  =====  =========  =========  ========"
lappend lines $rule
lappend lines [format "%-6s  %-20s  %5s  %9s  %9s  %8s" Corner Pins Count "Insertion" "Insertion" Latest]
lappend lines [format "%-6s  %-20s  %5s  %9s  %9s  %8s" "" "" "" min max arrival]
lappend lines $rule
foreach row $rows {
  lappend lines [format "%-6s  %-20s  %5d  %9.1f  %9.1f  %8.1f" {*}$row]
}
lappend lines $rule
lappend lines ""
set rule "======  ======  ========  =========  ================================================================"
lappend lines $rule
lappend lines [format "%-6s  %-6s  %-8s  %9s  %s" Corner Check Capture Slack "Worst endpoint"]
lappend lines $rule
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    if {[dict exists $slacks $corner $delay]} {
      foreach result [dict get $slacks $corner $delay] {
        lassign $result group slack endpoint
        lappend lines [format "%-6s  %-6s  %-8s  %+9.1f  %s" $corner $check $group $slack $endpoint]
      }
    }
  }
}
lappend lines $rule

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "scan enable report: $failure"
  }
  fail "[llength $failures] problems"
}
puts "scan enable report: PASS"
