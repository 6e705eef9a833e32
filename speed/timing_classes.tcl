# ==============================================================================
# timing_classes.tcl : failing endpoints of a routed design by class
# ==============================================================================

# CLASS_ODB and CLASS_SPEF give a routed database and its extracted wires,
# CLASS_SDC the constraints to time it against. Each failing endpoint of
# clk at the slow corner (setup) and the fast corner (hold) is put in one
# class, from its endpoint and startpoint, and the classes are written to
# CLASS_REPORT with their counts, worst slack and worst path.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "timing_classes: FAIL $message"
  exit 1
}

foreach name {CLASS_ODB CLASS_SPEF CLASS_SDC CLASS_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CLASS_ODB) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# The wires come first: the constraints count the port budgets from the
# mean clock arrival of the built tree.
read_db $::env(CLASS_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLASS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Classes
# ==============================================================================

# In order: the first rule that matches names the class. Ports come first,
# then the banks (an SRAM or bank register at the end is a write, at the
# start a read), then the units by the endpoint's register.
set class_rules {
  {ingest port}     {start ^ingest_}           {end ^ingest_}
  {egress port}     {start ^egress_}           {end ^egress_}
  {descriptor}      {start ^desc_}             {end ^desc_}
  {ring}            {start ^ring_}             {end ^ring_}
  {bank write}      {end ^u_store\.g_half}     {}
  {bank read}       {start ^u_store\.g_half}   {}
  {write crossbar}  {end ^u_store\.u_write_xbar} {}
  {read crossbar}   {end ^u_store\.u_read_xbar}  {}
  {ingest unit}     {end ^u_store\.(u_ingest|u_delta)} {}
  {store control}   {end ^u_store\.u_store_ctrl} {}
  {encoder}         {end ^u_encoder}           {}
  {egress FIFO}     {end ^u_repacker\.g_(fifo|head)} {}
  {repacker}        {end ^u_repacker}          {}
  {extent log}      {end ^u_extent_log}        {}
  {ring}            {end ^u_ring}              {}
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc path_class {start end} {
  foreach {name first second} $::class_rules {
    foreach rule [list $first $second] {
      if {$rule eq ""} {
        continue
      }
      lassign $rule side pattern
      set point [expr {$side eq "start" ? $start : $end}]
      if {[regexp $pattern $point]} {
        return $name
      }
    }
  }
  return other
}

# ==============================================================================
# Failing endpoints
# ==============================================================================

set report [open $::env(CLASS_REPORT) w]
puts $report "timing classes of $::env(CLASS_ODB)"
puts $report "constraints $::env(CLASS_SDC)"

foreach {side corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  array unset count
  array unset worst
  array unset example
  array unset endpoints
  foreach path $paths {
    set start [point_name [get_property $path startpoint]]
    set end   [point_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    incr count($class)
    regsub -all {\[[0-9]+\]} $end {[]} group
    dict incr endpoints($class) $group
    if {![info exists worst($class)] || $slack < $worst($class)} {
      set worst($class) $slack
      set example($class) "$start -> $end"
    }
  }
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  puts $report ""
  puts $report [format "%s at %s: %d failing endpoints" $label $corner [llength $paths]]
  puts $report [format "  %-16s %6s %9s  %s" class count worst "worst path"]
  foreach class [lsort [array names count]] {
    puts $report [format "  %-16s %6d %9.1f  %s" $class $count($class) $worst($class) $example($class)]
  }
  foreach class [lsort [array names endpoints]] {
    dict for {group number} $endpoints($class) {
      puts $report [format "    %-16s %5d  %s" $class $number $group]
    }
  }
}
close $report
puts "timing_classes: written $::env(CLASS_REPORT)"
