# ==============================================================================
# handoff_check.tcl : hand-off views read back in a fresh session
# ==============================================================================

# HANDOFF_CHECK picks the views that this session reads back.
#   abstract     rcmp.lef and the timing model of each corner
#   netlist      rcmp.v with each corner's SPEF
#   physical     rcmp_physical.v
#   constraints  the hand-off SDC of HANDOFF_MODE at HANDOFF_CORNER
# Each compares what it reads with the counts and slacks that the writing
# sessions took from the routed database, and ends in an error on a miss.
set check       $::env(HANDOFF_CHECK)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    [file join $::env(OBJECTS_DIR) handoff]
set corners     $::env(HANDOFF_CORNERS)

source [file join [file dirname [info script]] handoff_common.tcl]

set counts  [read_counts [file join $work_dir counts.txt]]
set results {}

proc compare {what found expected} {
  global results
  if {$found != $expected} {
    fail "$what: read back $found, the routed database has $expected"
  }
  lappend results "$what $found"
}

proc read_cell_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# ==============================================================================
# Abstract and timing models
# ==============================================================================

if {$check eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef [file join $handoff_dir rcmp.lef]
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster rcmp]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "rcmp.lef holds no macro rcmp"
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  compare "rcmp.lef pins"        [llength [$master getMTerms]] [dict get $counts ports]
  compare "rcmp.lef signal pins" $signal_pins [dict get $counts signal_ports]
  compare "rcmp.lef width um"    [ord::dbu_to_microns [$master getWidth]] [dict get $counts die_width]
  compare "rcmp.lef height um"   [ord::dbu_to_microns [$master getHeight]] [dict get $counts die_height]

  define_corners {*}$corners
  foreach corner $corners {
    set model [file join $handoff_dir rcmp_$corner.lib]
    read_liberty -corner $corner $model
    if {[llength [get_lib_cells -quiet rcmp_$corner/rcmp]] != 1} {
      fail "$model holds no cell rcmp in library rcmp_$corner"
    }
    set pins 0
    foreach pin [get_lib_pins -quiet rcmp_$corner/rcmp/*] {
      if {[get_property $pin direction] in {input output}} {
        incr pins
      }
    }
    compare "rcmp_$corner.lib pins" $pins [dict get $counts signal_ports]
  }

  # The abstract and the models placed as one block of a top
  set top_file [file join $work_dir model_top.v]
  write_text $top_file "module rcmp_model_top ();\n  rcmp u_rcmp ();\nendmodule"
  read_verilog $top_file
  link_design rcmp_model_top
  set arcs [llength [get_timing_edges -of_objects [get_cells u_rcmp]]]
  if {!$arcs} {
    fail "the block linked from rcmp.lef and its models has no timing arc"
  }
  lappend results "rcmp.lef with the models linked as one block, $arcs timing arcs"
}

# ==============================================================================
# Netlists and parasitics
# ==============================================================================

if {$check eq "netlist"} {
  read_corner_libraries [lindex $corners 0]
  read_cell_lefs
  read_verilog [file join $handoff_dir rcmp.v]
  link_design rcmp
  compare "rcmp.v instances" [llength [get_cells *]] [dict get $counts logic_instances]
  compare "rcmp.v ports"     [llength [get_ports *]] [dict get $counts signal_ports]

  # Each SPEF holds every routed net, and annotates the netlist as the
  # routed database was annotated.
  foreach corner $corners {
    set spef_file [file join $handoff_dir rcmp_$corner.spef]
    set channel   [open $spef_file r]
    set nets      0
    while {[gets $channel line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr nets
      }
    }
    close $channel
    compare "rcmp_$corner.spef nets" $nets [dict get $counts wired_nets]
    read_spef $spef_file
    compare "rcmp_$corner.spef unannotated drivers" [unannotated_drivers] \
      [string trim [read_text [file join $work_dir annotation_$corner.txt]]]
  }
}

if {$check eq "physical"} {
  read_corner_libraries [lindex $corners 0]
  read_cell_lefs
  read_verilog [file join $handoff_dir rcmp_physical.v]
  link_design rcmp
  compare "rcmp_physical.v instances" [llength [get_cells *]] [dict get $counts instances]
  compare "rcmp_physical.v ports"     [llength [get_ports *]] [dict get $counts signal_ports]
}

# ==============================================================================
# Constraints
# ==============================================================================

# The session has none of the sign-off command's SDC procedures: the SDC
# must read alone, and afterwards none of them may exist.
if {$check eq "constraints"} {
  set corner   $::env(HANDOFF_CORNER)
  set mode     $::env(HANDOFF_MODE)
  set sdc_file [file join $handoff_dir rcmp_${mode}_$corner.sdc]
  set tolerance 1.0

  set text [read_text $sdc_file]
  foreach pattern {{(^|[\s;\[])source\s} {at_mean_arrival} {mean_clock_arrival} {clock_tree_built} {env\(} {-reference_pin}} {
    if {[regexp -line -- $pattern $text]} {
      fail "[file tail $sdc_file] holds '$pattern'"
    }
  }

  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef [file join $handoff_dir rcmp_$corner.spef]
  read_sdc $sdc_file
  foreach command {at_mean_arrival mean_clock_arrival ::clock_arrival::measure ::clock_arrival::sinks} {
    if {[llength [info commands $command]]} {
      fail "$command exists after [file tail $sdc_file] was read"
    }
  }

  set original [read_slacks [file join $work_dir rcmp_${mode}_$corner.slacks]]
  set handed   [port_slacks]
  set worst    0.0
  set timed    0
  set faults   {}
  dict for {port sides} $original {
    foreach side {max min} {
      set before [dict get $sides $side]
      if {![dict exists $handed $port]} {
        lappend faults "$port is missing"
        continue
      }
      set after [dict get $handed $port $side]
      if {$before eq "INF" || $after eq "INF"} {
        if {$before ne $after} {
          lappend faults "$port $side slack $after, against $before"
        }
        continue
      }
      incr timed
      set difference [expr {abs($after - $before)}]
      set worst      [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        lappend faults [format "%s %s slack %.3f ps, against %.3f ps" $port $side $after $before]
      }
    }
  }
  if {[dict size $handed] != [dict size $original]} {
    lappend faults "[dict size $handed] ports, against [dict size $original]"
  }
  if {[llength $faults]} {
    fail "[file tail $sdc_file]: [llength $faults] port slacks off the original constraints by more than $tolerance ps, for example [join [lrange $faults 0 4] {; }]"
  }
  lappend results [format "%s port slacks against %s: %d ports, %d timed sides, largest difference %.4f ps (limit %.0f ps)" \
    [file tail $sdc_file] sdc/rcmp_$mode.sdc [dict size $handed] $timed $worst $tolerance]
}

# ==============================================================================
# Result
# ==============================================================================

set name [expr {$check eq "constraints" ? "constraints_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)" : $check}]
write_text [file join $work_dir readback_$name.txt] [join $results \n]
foreach result $results {
  puts "handoff read-back: $result"
}
