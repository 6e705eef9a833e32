# ==============================================================================
# handoff.tcl : abstract, netlists, parasitics, models and constraints
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# HANDOFF_STEP picks the session's work. Every step starts from the final
# routed database, and each corner and mode has a session of its own.
#   views        abstract, both netlists, parasitics and the read-back counts
#   model        timing model of HANDOFF_CORNER
#   constraints  port slacks of the mode's own SDC and its first resolution
#   resolve      the hand-off SDC, with the residual of each port taken out
set step        $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    [file join $::env(OBJECTS_DIR) handoff]
set corner      [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "SS"}]
set mode        [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set commit      [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]
set sdc_source  [expr {[info exists ::env(HANDOFF_SDC)] ? "sdc/[file tail $::env(HANDOFF_SDC)]" : ""}]
file mkdir $work_dir

source [file join [file dirname [info script]] handoff_common.tcl]

# ==============================================================================
# Libraries and design
# ==============================================================================

read_corner_libraries $corner
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# ==============================================================================
# Abstract, netlists and parasitics
# ==============================================================================

if {$step eq "views"} {
  set lef_file [file join $handoff_dir rcmp.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  require_view $lef_file

  # Fill, tap and decap cells have no function and no Liberty timing.
  set physical_only [find_physical_only_masters]
  set netlist_file  [file join $handoff_dir rcmp.v]
  set physical_file [file join $handoff_dir rcmp_physical.v]
  write_verilog -remove_cells $physical_only $netlist_file
  write_verilog $physical_file
  require_view $netlist_file
  require_view $physical_file

  # The kit has one set of extraction rules, so every corner's SPEF is a
  # copy of one extraction.
  set corners   $::env(HANDOFF_CORNERS)
  set spef_file [file join $handoff_dir rcmp_[lindex $corners 0].spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  require_view $spef_file
  foreach other [lrange $corners 1 end] {
    file copy -force $spef_file [file join $handoff_dir rcmp_$other.spef]
  }

  # Counts for the read-back
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set physical_instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
      incr physical_instances
    }
  }
  set wired_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired_nets
    }
  }
  set die [$block getDieArea]
  set counts [dict create \
    ports              [llength [$block getBTerms]] \
    signal_ports       $signal_ports \
    instances          [llength [$block getInsts]] \
    physical_instances $physical_instances \
    logic_instances    [expr {[llength [$block getInsts]] - $physical_instances}] \
    wired_nets         $wired_nets \
    die_width          [ord::dbu_to_microns [$die dx]] \
    die_height         [ord::dbu_to_microns [$die dy]]]
  write_text [file join $work_dir counts.txt] [join [lmap {key value} $counts {format "%-20s %s" $key $value}] \n]
  puts "handoff: [file tail $lef_file], [file tail $netlist_file] without [llength $physical_only] physical-only masters, [file tail $physical_file], SPEF for $corners"
  puts "handoff: $counts"
}

# ==============================================================================
# Timing model of one corner
# ==============================================================================

if {$step eq "model"} {
  set spef_file [file join $handoff_dir rcmp_$corner.spef]
  read_spef $spef_file
  write_text [file join $work_dir annotation_$corner.txt] [unannotated_drivers]

  # The model counts an input's driving cell into every arc, so the view is
  # written from a copy of the constraints without set_driving_cell. The
  # derates stay: the port checks hold the block's own clock and data paths,
  # which the top cannot derate through the model.
  set sdc_copy [file join $work_dir rcmp_views.sdc]
  set kept     {}
  set dropped  0
  foreach line [split [string map [list "\\\n" " "] [read_text $::env(HANDOFF_SDC)]] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    fail "$::env(HANDOFF_SDC) sets a driving cell in a form this script does not strip"
  }
  write_text $sdc_copy [join $kept "\n"]
  puts "handoff: $dropped commands of $::env(HANDOFF_SDC) left out of $sdc_copy"

  set ::env(RCMP_CLOCK_TREE_BUILT) 1
  set ::clock_tree_built           1
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]

  # The model would count a source latency into its arcs.
  set_clock_latency -source 0 [all_clocks]

  set model_file [file join $work_dir rcmp_$corner.lib]
  write_timing_model -library_name rcmp_$corner -cell_name rcmp $model_file
  require_view $model_file

  # Header note ahead of the library group
  set note [list \
    "/*" \
    " * rcmp timing model at $corner, functional mode, written by flow/handoff.tcl" \
    " * from the routed layout of commit $commit, with its extracted parasitics." \
    " * The SRAM arcs (fakeram7_256x32, fakeram7_64x256, fakeram7_64x28) come from" \
    " * typical-only models and carry the constraints' 10% derate (early 0.90," \
    " * late 1.10) at every corner, so they are estimates." \
    " */"]
  set model [read_text $model_file]
  if {![regexp {cell\s*\(\s*"?rcmp"?\s*\)} $model]} {
    fail "$model_file holds no cell rcmp"
  }
  set arcs [regexp -all {timing\s*\(\s*\)} $model]
  if {!$arcs} {
    fail "$model_file holds no timing arc"
  }
  write_text [file join $handoff_dir rcmp_$corner.lib] "[join $note \n]\n$model"
  puts [format "handoff: rcmp_%s.lib with %d timing groups" $corner $arcs]
}

# ==============================================================================
# Constraints: the mode's own SDC
# ==============================================================================

# The mode's SDC counts the port budgets from a reference register's clock
# arrival, which the sign-off command's SDC procedures find. Its slack at
# every port is kept for the read-back, and every other command is taken as
# write_sdc gives it.
# Each port delay is then resolved to a number against the clock edge at
# the clock port: an input's budget plus the reference register's late
# (max) or early (min) arrival, an output's budget less its early (max) or
# late (min) arrival.
if {$step eq "constraints"} {
  read_spef [file join $handoff_dir rcmp_$corner.spef]

  set ::env(RCMP_CLOCK_TREE_BUILT) 1
  set ::clock_tree_built           1
  read_sdc $::env(HANDOFF_SDC)

  write_slacks [file join $work_dir rcmp_${mode}_$corner.slacks]

  set written [file join $work_dir rcmp_${mode}_$corner.written.sdc]
  write_sdc -digits 6 $written

  # Port delays out, every other command kept
  set body   {}
  set delays {}
  foreach line [split [string map [list "\\\n" " "] [read_text $written]] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    regsub -all {\s+} [string trim $line] " " line
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
      lappend body $line
      continue
    }
    set delay [parse_port_delay $line]
    set side  [dict get $delay side]
    set clock [dict get $delay clock]
    set value [dict get $delay value]
    set reference [dict get $delay reference]
    if {$reference ne ""} {
      lassign [clock_arrival $reference $clock] early late
      switch $direction,$side {
        input,max  { set value [expr {$value + $late}] }
        input,min  { set value [expr {$value + $early}] }
        output,max { set value [expr {$value - $early}] }
        output,min { set value [expr {$value - $late}] }
      }
    }
    foreach port [dict get $delay ports] {
      lappend delays [list $direction $port $clock $side $value]
    }
  }
  if {![llength $delays]} {
    fail "$written holds no port delay"
  }
  write_text [file join $work_dir rcmp_${mode}_$corner.body.sdc] [join $body \n]
  write_delays [file join $work_dir rcmp_${mode}_$corner.delays] $delays
  write_constraints [file join $work_dir rcmp_${mode}_$corner.first.sdc] $mode $corner $commit \
    $sdc_source [join $body \n] $delays
  puts "handoff: [llength $delays] port delays of $mode at $corner resolved against the clock ports"
}

# ==============================================================================
# Constraints: hand-off SDC
# ==============================================================================

# A fresh session reads the first resolution. Where a port's slack differs
# from the mode's own, the port delay moves by the difference: the plain
# delay has no reconvergence credit between the port's registers and the
# reference register, which the reference pin earned.
if {$step eq "resolve"} {
  read_spef [file join $handoff_dir rcmp_$corner.spef]
  read_sdc [file join $work_dir rcmp_${mode}_$corner.first.sdc]

  set original [read_slacks [file join $work_dir rcmp_${mode}_$corner.slacks]]
  set plain    [port_slacks]
  set moved    0
  set largest  0.0
  set delays   {}
  set seen     [dict create]
  foreach delay [read_delays [file join $work_dir rcmp_${mode}_$corner.delays]] {
    lassign $delay direction port clock side value
    if {[dict exists $seen $port,$side]} {
      fail "$port has more than one $side delay, so its slack cannot tell them apart"
    }
    dict set seen $port,$side 1
    set before [dict get $original $port $side]
    set after  [dict get $plain $port $side]
    if {$before ne "INF" && $after ne "INF"} {
      set residual [expr {$after - $before}]
      if {abs($residual) >= 0.0001} {
        set value   [expr {$side eq "max" ? $value + $residual : $value - $residual}]
        set largest [expr {max($largest, abs($residual))}]
        incr moved
      }
    }
    lappend delays [list $direction $port $clock $side $value]
  }

  set sdc_file [file join $handoff_dir rcmp_${mode}_$corner.sdc]
  write_constraints $sdc_file $mode $corner $commit $sdc_source \
    [read_text [file join $work_dir rcmp_${mode}_$corner.body.sdc]] $delays
  require_view $sdc_file
  puts [format "handoff: %s with %d port delays, %d moved by up to %.3f ps" \
    [file tail $sdc_file] [llength $delays] $moved $largest]
}
