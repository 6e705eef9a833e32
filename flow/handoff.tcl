# ==============================================================================
# handoff.tcl : abstract, netlist and timing models of the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# A session with HANDOFF_CORNER (SS, TT or FF) writes that corner's timing
# model, and one without it the abstract and the netlist.
set handoff_dir $::env(HANDOFF_DIR)
set corner      [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

proc require_view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $path is missing or empty"
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text    [read $channel]
  close $channel
  return $text
}

# ==============================================================================
# Libraries
# ==============================================================================

# The SRAMs have a typical view only, which every corner reads. The abstract
# session reads the slow corner's, which tell logic cells from fill and taps.
set libraries [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF $::env(FAST_LIB_FILES)]

set library_corner [expr {$corner eq "" ? "SS" : $corner}]
if {![dict exists $libraries $library_corner]} {
  error "handoff: HANDOFF_CORNER is $corner, not one of [dict keys $libraries]"
}
foreach library [dict get $libraries $library_corner] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ==============================================================================
# Abstract and netlist
# ==============================================================================

if {$corner eq ""} {
  set lef_file [file join $handoff_dir rcmp.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  require_view $lef_file

  set lef_pins [regexp -all -line {^\s*PIN\s} [read_text $lef_file]]
  set ports    [llength [$block getBTerms]]
  if {$lef_pins != $ports} {
    error "handoff: $lef_file has $lef_pins pins, the block $ports ports"
  }

  # Fill, tap and decap cells have no function and no Liberty timing.
  set physical_only [find_physical_only_masters]
  set netlist_file  [file join $handoff_dir rcmp.v]
  write_verilog -remove_cells $physical_only $netlist_file
  require_view $netlist_file

  set left_in [regexp -all -line "^\\s*([join $physical_only |])\\s" [read_text $netlist_file]]
  if {$left_in} {
    error "handoff: $netlist_file still holds $left_in physical-only cells"
  }
  puts [format "handoff: %s with %d pins, %s without %d physical-only masters" \
    [file tail $lef_file] $lef_pins [file tail $netlist_file] [llength $physical_only]]
}

# ==============================================================================
# Timing model of one corner
# ==============================================================================

if {$corner ne ""} {
  # The model can count an input's driving cell into every arc, so the views
  # are written from a copy of the constraints without set_driving_cell. The
  # derates stay: the port checks hold the block's own clock and data paths,
  # which the top cannot derate through the model.
  set sdc_copy [file join $::env(OBJECTS_DIR) handoff rcmp_views.sdc]
  file mkdir [file dirname $sdc_copy]

  set kept    {}
  set dropped 0
  set text    [string map [list "\\\n" " "] [read_text $::env(HANDOFF_SDC)]]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "handoff: $::env(HANDOFF_SDC) sets a driving cell in a form this script does not strip"
  }
  set channel [open $sdc_copy w]
  puts $channel [join $kept "\n"]
  close $channel
  puts "handoff: $dropped commands of $::env(HANDOFF_SDC) left out of $sdc_copy"

  read_spef $::env(RESULTS_DIR)/6_final.spef

  set ::env(RCMP_CLOCK_TREE_BUILT) 1
  set ::clock_tree_built           1
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]

  # The model would count a source latency into its arcs.
  set_clock_latency -source 0 [all_clocks]

  set model_file [file join $handoff_dir rcmp_$corner.lib]
  write_timing_model -library_name rcmp_$corner -cell_name rcmp $model_file
  require_view $model_file

  set model [read_text $model_file]
  if {![regexp {cell\s*\(\s*"?rcmp"?\s*\)} $model]} {
    error "handoff: $model_file holds no cell rcmp"
  }
  set arcs [regexp -all {timing\s*\(\s*\)} $model]
  if {!$arcs} {
    error "handoff: $model_file holds no timing arc"
  }
  puts [format "handoff: %s with %d timing groups" [file tail $model_file] $arcs]
}
