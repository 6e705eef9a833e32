# ==============================================================================
# eco1.tcl : functional ECO 1 on the routed release design
# ==============================================================================

# ==============================================================================
# Start design
# ==============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_STEPS_TCL)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

file mkdir $::env(ECO_REPORT_DIR)
set changes [open $::env(ECO_REPORT_DIR)/changes.txt w]

# The router takes note of every net that the edits touch from here on.
global_route -start_incremental
set touched [dict create]

# ==============================================================================
# Spare cells
# ==============================================================================

# Spare groups take their free sites first, ahead of the new cells, and are
# routed with them.
set spares [file join [file dirname [info script]] spares.tcl]
if {[file exists $spares]} {
  source $spares
  place_spare_groups
}

# Cells of the start design, spares included, against which the edits are
# told apart
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ==============================================================================
# Helpers
# ==============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names of the design keep the brackets of a bus escaped, as the netlist
# reader stored them.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

# Place of a net's source: its driver, or its port
proc source_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# The copy of a net nearest to a place, through the buffers that repair, the
# port buffers or the scan enable tree put on it
proc nearest_copy {net place} {
  set best  $net
  set start [source_place $net]
  set least [expr {$start eq "" ? 1e18 : [distance $start $place]}]

  # An input port feeds logic only through its port buffer.
  if {[llength [$net getBTerms]]} {
    set least 1e18
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 400} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getBTerms]] || [$out getSigType] eq "CLOCK"} {
        continue
      }
      set reach [distance [centre $inst] $place]
      if {$reach < $least} {
        set least $reach
        set best  $out
      }
      lappend pending $out
    }
  }
  return $best
}

proc new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "Cannot create $name of $master."
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc attach {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Timing on extracted wires where the start design's routes still stand, and
# on placement estimates for the nets that the edits touched or made
proc mixed_parasitics {} {
  global start_nets touched
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched $name] && [$net getWire] ne "NULL"} {
      lappend kept $name
    }
  }
  set spef $::env(ECO_REPORT_DIR)/start_wires.spef
  eco_extract_open
  write_spef -nets [get_nets $kept] $spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Only the new cells and the buffers that repair adds may change: every cell
# of the start design is held with dont_touch, and so is every net that the
# edits left alone. A net that gained new loads can still take buffers, so
# that an existing driver gets help with them. What the flow itself held
# stays held. Filler cells are left free, since repair on routed wires takes
# some out for its cells.
proc hold_start_design {} {
  global start_cells touched
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# ==============================================================================
# Patch records
# ==============================================================================

# eco_diff.py lists the new registers, clock gates and cells of the changed
# cones, the source of every input pin, the endpoints whose cone changed and
# the old cells that only removed logic used.
set records [dict create]
set patch [open $::env(ECO_PATCH_FILE)]
while {[gets $patch line] >= 0} {
  dict lappend records [lindex $line 0] [lrange $line 1 end]
}
close $patch
foreach kind {register gate cell pin endpoint remove reclock} {
  if {![dict exists $records $kind]} {
    dict set records $kind {}
  }
}
utl::info FLW 951 "Patch: [llength [dict get $records register]] registers,\
  [llength [dict get $records gate]] clock gates, [llength [dict get $records cell]] cells,\
  [llength [dict get $records endpoint]] endpoints, [llength [dict get $records remove]] cells to remove."
if {[llength [dict get $records reclock]]} {
  utl::error FLW 952 "[llength [dict get $records reclock]] registers change clock, which this script does not do."
}

# ==============================================================================
# New cells
# ==============================================================================

# Registers become scan flops of the same size and threshold voltage, as the
# floorplan's swap makes them.
set new_cells {}
set clock_of  [dict create]
foreach record [dict get $records register] {
  lassign $record name master kind source_kind source
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    utl::error FLW 953 "$name is a $master, which has no scan twin."
  }
  set inst [new_inst SDFHx${size}_ASAP7_75t_$vt [escaped $name]]
  lappend new_cells $inst
  dict set clock_of $name [list $source_kind $source]
  attach [$inst findITerm QN] [net_named eco1_q_[llength $new_cells]]
}
foreach record [dict get $records gate] {
  lassign $record name master kind source_kind source
  lappend new_cells [new_inst $master [escaped $name]]
  dict set clock_of $name [list $source_kind $source]
}
foreach record [dict get $records cell] {
  lassign $record name master
  lappend new_cells [new_inst $master $name]
}

# Outputs of the new cells, and the input pins with their sources. A
# constant gets a tie cell of its own beside its pin.
set sinks {}
set ties 0
foreach record [dict get $records pin] {
  lassign $record name pin kind net
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm isOutputSignal]} {
    attach $iterm [net_named $net]
  } else {
    lappend sinks [list $iterm [lrange $record 2 end]]
  }
}
foreach record [dict get $records endpoint] {
  lassign $record kind name pin
  set source [lrange $record 3 end]
  if {$kind eq "output"} {
    # The port's own buffer takes the new cone.
    set driver [driver_of [[$block findBTerm $name] getNet]]
    lappend sinks [list [[$driver getInst] findITerm A] $source]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 955 "Endpoint $name is not in the design."
    }
    lappend sinks [list [$inst findITerm $pin] $source]
  }
}
set resolved {}
foreach sink $sinks {
  lassign $sink iterm source
  lassign $source kind name pin
  switch $kind {
    constant {
      set tie [new_inst [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] eco1_tie_$ties]
      set net [net_named eco1_tie_$ties]
      attach [$tie findITerm [expr {$name ? "H" : "L"}]] $net
      lappend new_cells $tie
      incr ties
    }
    new  { set net [net_named $name] }
    net  { set net [find_net $name] }
    port { set net [[$block findBTerm $name] getNet] }
    default {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 956 "No net for [pin_name $iterm] from $source."
  }
  lappend resolved [list $iterm $net $kind]
}
utl::info FLW 954 "[llength $new_cells] cells created, $ties of them tie cells."

# Constraints of the new registers
read_sdc $::env(ECO_SDC)

# ==============================================================================
# Places of the new cells
# ==============================================================================

# A new cell aims at the median of what it connects to: an existing net at
# its source, an existing endpoint at its cell, and a new cell at that
# cell's own aim, refined over a few rounds. The median, unlike the mean,
# keeps a cell beside most of its connections when one of them is far away
# (the status event pulses come from the west strip).
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors [dict create]
set links   [dict create]
foreach entry $resolved {
  lassign $entry iterm net kind
  set load [$iterm getInst]
  set driver [driver_of $net]
  set load_new   [dict exists $is_new [$load getName]]
  set driver_new [expr {$driver ne "NULL" && [dict exists $is_new [[$driver getInst] getName]]}]
  if {$load_new && $driver_new} {
    dict lappend links [$load getName] [[$driver getInst] getName]
    dict lappend links [[$driver getInst] getName] [$load getName]
  } elseif {$load_new && [source_place $net] ne ""} {
    dict lappend anchors [$load getName] [source_place $net]
  } elseif {$driver_new} {
    dict lappend anchors [[$driver getInst] getName] [centre $load]
  }
}

proc median_point {points} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set half [expr {[llength $points] / 2}]
  if {[llength $points] % 2} {
    return [list [lindex $xs $half] [lindex $ys $half]]
  }
  set low [expr {$half - 1}]
  list [expr {([lindex $xs $low] + [lindex $xs $half]) / 2}] [expr {([lindex $ys $low] + [lindex $ys $half]) / 2}]
}

# Leaf nets are the nets on the clock pins of the existing flops. Each is
# known by its source, a clock port or a clock gate (with the copies that the
# tree stage made of it), and by its polarity.
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources [$net getName]]} {
    return [dict get $clock_sources [$net getName]]
  }
  set source {}
  set inverted 0
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list port [$bterm getName] $inverted]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_copy\d+$} [$inst getName] {} gate
      set source [list gate $gate $inverted]
      break
    }
    if {[regexp {^(CKINV|INV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set current [[$inst findITerm A] getNet]
  }
  dict set clock_sources [$net getName] $source
  return $source
}

set clock_sources [dict create]
set leaves [dict create]
set flop_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $flop_clocks [$net getName]]} {
    continue
  }
  set source [clock_source $net]
  dict set flop_clocks [$net getName] $source
  if {$source ne "" && [lindex $source 2] == 0} {
    dict lappend leaves [lrange $source 0 1] $net
  }
}

# Clock port of each clock gate, for the flops behind a gate
proc gate_domain {name} {
  global clock_of
  if {[dict exists $clock_of $name]} {
    lassign [dict get $clock_of $name] kind source
    return [expr {$kind eq "port" ? $source : [gate_domain $source]}]
  }
  set inst [[ord::get_db_block] findInst $name]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  return [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : [gate_domain [lindex $source 1]]}]
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set aim [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  dict set aim $name [median_point [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : [list $middle]}]]
}

# A new flop or clock gate is also drawn, leaf_weight times, to the leaf of
# its own clock nearest to its first aim. The clk tree covers the die, so
# there this changes little, but ring_clk has leaves only beside the ring
# node: without the pull, ring_clk flops of the clear mirror went to the
# middle of the spine, 100 um from any of its leaves, and arrived 30 to
# 40 ps after the other ring_clk flops.
set leaf_weight 3
foreach record [concat [dict get $records register] [dict get $records gate]] {
  set name [[$block findInst [lindex $record 0]] getName]
  set domain [gate_domain [lindex $record 0]]
  set best  ""
  set least 1e18
  foreach net [dict get $leaves [list port $domain]] {
    set place [source_place $net]
    set reach [distance $place [dict get $aim $name]]
    if {$reach < $least} {
      set least $reach
      set best  $place
    }
  }
  for {set copy 0} {$copy < $leaf_weight} {incr copy} {
    dict lappend anchors $name $best
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $links $name]} {
      foreach other [dict get $links $name] {
        lappend points [dict get $aim $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $aim $name]
      continue
    }
    dict set next $name [median_point $points]
  }
  set aim $next
}

# An aim inside a macro or a placement blockage (the line buffers' pin
# channel among them) moves to the nearest point outside it, so that new
# cells do not land in the channel, whose tracks the pin wires fill.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
                           [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc outside_keepouts {place} {
  global keepouts
  lassign $place x y
  for {set step 0} {$step < 8} {incr step} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $choices] 0] reach x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  list $x $y
}
dict for {name place} $aim {
  dict set aim $name [outside_keepouts $place]
}

# ==============================================================================
# Connections
# ==============================================================================

# An input port whose only buffer is an inverter, as repair left some ring
# inputs, gets a buffer of its own for the new loads, placed at that
# inverter, so that no new cell hangs on the port itself.
set port_buffers [dict create]
proc port_buffer {net} {
  global port_buffers changes
  set name [$net getName]
  if {![dict exists $port_buffers $name]} {
    set index  [dict size $port_buffers]
    set buffer [new_inst BUFx2_ASAP7_75t_R eco1_port_buffer_$index]
    set first  [[lindex [loads_of $net] 0] getInst]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    attach [$buffer findITerm A] $net
    set copy [net_named eco1_port_net_$index]
    attach [$buffer findITerm Y] $copy
    puts $changes "port buffer eco1_port_buffer_$index on $name"
    dict set port_buffers $name $copy
  }
  return [dict get $port_buffers $name]
}

# Each pin takes the nearest buffered copy of its existing source. The scan
# enable is taken from the nearest leaf of its own tree.
foreach entry $resolved {
  lassign $entry iterm net kind
  set load [$iterm getInst]
  set place [expr {[dict exists $aim [$load getName]] ? [dict get $aim [$load getName]] : [centre $load]}]
  if {$kind in {net register port macro}} {
    set net [nearest_copy $net $place]
  }
  set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
  if {[llength $inputs]} {
    set net [port_buffer $net]
  }
  attach $iterm $net
  if {![dict exists $is_new [$load getName]]} {
    puts $changes "endpoint [pin_name $iterm]: now on [$net getName]"
  }
}

# ==============================================================================
# Logic that nothing uses any more
# ==============================================================================

# A cell whose outputs drive nothing is removed, and the cells behind it are
# looked at in turn. Registers, clock gates, macros, taps and new cells stay
# unless the patch names them. A removed register leaves its scan chain,
# whose next flop then takes its scan input.
proc removable {inst} {
  global is_new
  set master [$inst getMaster]
  if {[dict exists $is_new [$inst getName]] || [$master isBlock] || [$master isFiller]
      || [regexp {^(SDFH|DFF|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

proc sweep {nets reason} {
  global changes touched
  set block [ord::get_db_block]
  set removed 0
  set pending {}
  foreach net $nets {
    lappend pending [$net getName] $reason
  }
  while {[llength $pending]} {
    set pending [lassign $pending name why]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![removable [$driver getInst]]} {
      continue
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      puts $changes "removed [$inst getName] [[$inst getMaster] getName]: drove only $name, $why"
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach input $inputs {
        dict set touched [$input getName] 1
        lappend pending [$input getName] $why
      }
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
  return $removed
}

# Nets that lost a load
set swept 0
foreach {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![string match eco1_* $name]} {
    incr swept [sweep [list $net] "old cone of a changed endpoint"]
  }
}

foreach record [dict get $records remove] {
  lassign $record name master reason
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  set scan_in NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_in $net
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      lappend inputs $net
    }
  }
  set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "QN"}]] getNet]
  if {$output ne "NULL"} {
    foreach iterm [loads_of $output] {
      if {$scan_in eq "NULL"} {
        utl::error FLW 957 "$name still drives [pin_name $iterm]."
      }
      attach $iterm $scan_in
    }
    odb::dbNet_destroy $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts $changes "removed $name [[$inst getMaster] getName]: $reason"
  odb::dbInst_destroy $inst
  incr swept
  incr swept [sweep $inputs "cone of the removed $name"]
}
utl::info FLW 958 "$swept cells removed."

# ==============================================================================
# Room for the new cells
# ==============================================================================

# Filler cells are taken out of a window around each place that a cell aims
# at, until the window holds twice the area of the cells aimed into it.
# Cells whose aims share a bin share its window. Places are {x y area} in
# database units.
proc make_room {places} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bin_size   [expr {5 * $dbu}]
  set window_max [expr {20 * $dbu}]
  set bins [dict create]
  foreach place $places {
    lassign $place x y area
    dict incr bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $area
  }

  # Fillers by bin, those under a placement blockage left out
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      set blocked 0
      foreach area $blockages {
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set box [$inst getBBox]
      set key [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]]
      dict lappend fillers $key [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set removed 0
  dict for {key area} $bins {
    lassign $key column row
    set x [expr {($column + 0.5) * $bin_size}]
    set y [expr {($row + 0.5) * $bin_size}]
    for {set half [expr {$bin_size / 2}]} {$half <= $window_max} {incr half [expr {$bin_size / 2}]} {
      set room 0
      set inside {}
      set reach [expr {$half / $bin_size + 1}]
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {![dict exists $fillers [list $i $j]]} {
            continue
          }
          foreach entry [dict get $fillers [list $i $j]] {
            lassign $entry inst x0 y0 x1 y1
            if {$x1 > $x - $half && $x0 < $x + $half && $y1 > $y - $half && $y0 < $y + $half} {
              lappend inside [list $i $j] $entry
              incr room [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
          }
        }
      }
      if {$room >= 2 * $area} {
        break
      }
    }
    foreach {bin entry} $inside {
      odb::dbInst_destroy [lindex $entry 0]
      set rest [dict get $fillers $bin]
      set index [lsearch -exact $rest $entry]
      dict set fillers $bin [lreplace $rest $index $index]
      incr removed
    }
  }
  utl::info FLW 959 "$removed filler cells removed around [dict size $bins] bins of new cells."
}

# Only the given cells move onto legal sites; every other placed cell is
# locked around the legalizer and set back to PLACED after it.
proc legalize {moving} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $moving {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

make_room [lmap inst $new_cells {
  set master [$inst getMaster]
  concat [dict get $aim [$inst getName]] [expr {[$master getWidth] * [$master getHeight]}]
}]
set placement_density 0.9

# ==============================================================================
# Placement
# ==============================================================================

# New cells start at their aim, and the placer spreads them by wire length
# and timing into the room made for them, with every other cell locked and
# held. Its timing-driven passes may buffer and size the new logic. Then
# the new cells find free sites. On the aims alone, the legalizer scattered
# the cells of one counter over the free sites around them, and its worst
# path missed by 66 ps on estimated wires, against 33 ps after the placer.
foreach inst $new_cells {
  lassign [dict get $aim [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held [hold_start_design]
mixed_parasitics
global_placement -incremental -timing_driven -density $placement_density
release $held
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    dict set is_new [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
make_room [lmap inst $new_cells {
  set master [$inst getMaster]
  concat [centre $inst] [expr {[$master getWidth] * [$master getHeight]}]
}]
legalize $new_cells

# ==============================================================================
# Clocks of the new flops and gates
# ==============================================================================

# Arrival at each leaf, the mean over its flops, and the target arrival of
# each clock, both at the slow corner: the median over the clock's flops.
# A target at three quarters of the spread left the worst new path 24 ps
# worse after routing.
set leaf_target_share 0.5
mixed_parasitics
set leaf_arrival [dict create]
set domain_arrivals [dict create]
dict for {key nets} $leaves {
  foreach net $nets {
    set arrivals {}
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      }
    }
    dict set leaf_arrival [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set domain [expr {[lindex $key 0] eq "port" ? [lindex $key 1] : [gate_domain [lindex $key 1]]}]
    dict lappend domain_arrivals $domain {*}$arrivals
  }
}
dict for {domain arrivals} $domain_arrivals {
  set sorted [lsort -real $arrivals]
  dict set domain_arrivals $domain [lindex $sorted [expr {int([llength $sorted] * $leaf_target_share)}]]
}

# A new flop takes a leaf of its own source that still has room: a leaf
# takes at most a third of its own sinks again as new flops (at least
# three), so that no leaf slows down much against the others. Among the
# leaves within leaf_reach of the nearest one, it takes the one whose
# arrival is nearest to the middle arrival of its clock. In a first trial
# the nearest leaf alone put new flops of one counter on leaves 53 ps
# apart, which their setup paths lost.
set leaf_reach 15.0

proc choose_leaf {key place domain} {
  global leaves leaf_room leaf_arrival domain_arrivals leaf_reach dbu
  if {![dict exists $leaves $key]} {
    utl::error FLW 961 "No clock leaf comes from $key."
  }
  set candidates {}
  foreach net [dict get $leaves $key] {
    set name [$net getName]
    if {![dict exists $leaf_room $name]} {
      dict set leaf_room $name [expr {max(3, [llength [loads_of $net]] / 3)}]
    }
    if {[dict get $leaf_room $name] > 0} {
      lappend candidates [list $net [distance [source_place $net] $place]]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 967 "The clock leaves of $key have no room left."
  }
  set candidates [lsort -real -index 1 $candidates]
  set limit  [expr {[lindex $candidates 0 1] + $leaf_reach * $dbu}]
  set target [dict get $domain_arrivals $domain]
  set best   [lindex $candidates 0 0]
  set least  1e18
  foreach entry $candidates {
    lassign $entry net reach
    if {$reach > $limit} {
      break
    }
    set offset [expr {abs([dict get $leaf_arrival [$net getName]] - $target)}]
    if {$offset < $least} {
      set least $offset
      set best  $net
    }
  }
  dict incr leaf_room [$best getName] -1
  return $best
}
set leaf_room [dict create]

# Gates first, so that their flops find their clock net
set domain_of [dict create]
foreach record [concat [dict get $records gate] [dict get $records register]] {
  set name [lindex $record 0]
  set inst [$block findInst $name]
  lassign [dict get $clock_of $name] kind source
  if {$kind eq "gate" && [dict exists $clock_of $source]} {
    set net [net_named eco1_gclk_[string map {. _ [ _ ] _ $ _} $source]]
    [[$block findInst $source] findITerm GCLK] connect $net
    $net setSigType CLOCK
  } else {
    set domain [expr {$kind eq "port" ? $source : [gate_domain $source]}]
    set net [choose_leaf [list $kind $source] [centre $inst] $domain]
  }
  attach [$inst findITerm CLK] $net
  dict set domain_of $name [expr {$kind eq "port" ? $source : [gate_domain $source]}]
  puts $changes "clock [pin_name [$inst findITerm CLK]]: [$net getName], [dict get $domain_of $name] domain"
}

# ==============================================================================
# Scan chains
# ==============================================================================

# A chain is traced from its scan input through flops and the buffers and
# inverters between them. Each entry holds a flop and whether it holds the
# scan input inverted.
set chain_count 16
set ring_chain  15

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  set entries {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set pending [list $net $inverted]
    set seen [dict create]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current parity]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list $entries $parity]
        }
      }
      foreach iterm [loads_of $current] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next [list $inst $parity]
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$parity : $parity}]
        }
      }
    }
    if {$next eq ""} {
      utl::error FLW 962 "Scan chain $index breaks after [llength $entries] flops."
    }
    lassign $next inst inverted
    lappend entries [list $inst $inverted]
    set net [[$inst findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
}

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend chains [lindex [trace_chain $index] 0]
}

# A new flop enters the nearest chain of its domain just ahead of the
# nearest flop there, and takes that flop's scan input. So no chain gains a
# new last flop, and none can end on a synchroniser's first stage.
foreach record [dict get $records register] {
  set name [lindex $record 0]
  set inst [$block findInst $name]
  set place [centre $inst]
  set domain [dict get $domain_of $name]
  set range [expr {$domain eq "ring_clk" ? [list $ring_chain $ring_chain] : [list 0 [expr {$ring_chain - 1}]]}]
  set best ""
  set least 1e18
  for {set index [lindex $range 0]} {$index <= [lindex $range 1]} {incr index} {
    set position 0
    foreach entry [lindex $chains $index] {
      set reach [distance [centre [lindex $entry 0]] $place]
      if {$reach < $least} {
        set least $reach
        set best [list $index $position [lindex $entry 0]]
      }
      incr position
    }
  }
  lassign $best index position next
  attach [$inst findITerm SI] [[$next findITerm SI] getNet]
  attach [$next findITerm SI] [[$inst findITerm QN] getNet]
  attach [$inst findITerm SE] [nearest_copy [[$block findBTerm scan_en] getNet] $place]
  lset chains $index [linsert [lindex $chains $index] $position [list $inst 0]]
  puts $changes [format "scan %s: chain %d ahead of %s, %.1f um away" $name $index \
    [string map {\\ ""} [$next getName]] [expr {$least / double($dbu)}]]
}

# Chain list for the shift simulation, traced again
file mkdir [file dirname $::env(ECO_CHAINS_FILE)]
set listing [open $::env(ECO_CHAINS_FILE) w]
puts $listing "# chain CHAIN CLOCK LENGTH INVERSION (1: scan_out is scan_in inverted)"
puts $listing "# CHAIN POSITION INVERSION (1: the flop holds scan_in inverted) INSTANCE, from scan_in to scan_out"
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] entries inversion
  set clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  puts $listing "chain $index $clock [llength $entries] $inversion"
  set position 0
  foreach entry $entries {
    puts $listing "$index $position [lindex $entry 1] [string map {\\ ""} [[lindex $entry 0] getName]]"
    incr position
  }
  utl::info FLW 963 "Scan chain $index: [llength $entries] flops."
}
close $listing

# ==============================================================================
# Clock arrival of the new flops
# ==============================================================================

# Each new flop's clock arrival must lie inside the spread of the existing
# flops of its clock, late arrivals at the slow corner and early ones at the
# fast corner.
mixed_parasitics
set spread [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} {
    continue
  }
  set source [dict get $flop_clocks [[[$inst findITerm CLK] getNet] getName]]
  if {$source eq ""} {
    continue
  }
  set domain [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : [gate_domain [lindex $source 1]]}]
  set pin [get_pins [$inst getName]/CLK]
  dict lappend spread $domain [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set outside 0
dict for {domain arrivals} $spread {
  set late  [lsort -real [lmap entry $arrivals { lindex $entry 0 }]]
  set early [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
  dict set spread $domain [list [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
  utl::info FLW 964 [format "%s flops: slow %.1f to %.1f ps, fast %.1f to %.1f ps" $domain {*}[dict get $spread $domain]]
}
set worst_excess 0.0
foreach record [dict get $records register] {
  set name [lindex $record 0]
  set pin [get_pins $name/CLK]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lassign [dict get $spread [dict get $domain_of $name]] late_low late_high early_low early_high
  set excess [expr {max($late - $late_high, $late_low - $late, $early - $early_high, $early_low - $early, 0.0)}]
  if {$excess > 0} {
    incr outside
    set worst_excess [expr {max($worst_excess, $excess)}]
  }
  puts $changes [format "arrival %s: slow %.1f ps, fast %.1f ps%s" $name $late $early \
    [expr {$excess > 0 ? [format ", %.1f ps outside the spread" $excess] : ""}]]
}
utl::info FLW 965 [format "%d new flops, %d with a clock arrival outside their clock's spread, by %.1f ps at most." \
  [llength [dict get $records register]] $outside $worst_excess]

# ==============================================================================
# Timing repair
# ==============================================================================

# Repair puts its buffers where they serve, mostly on sites that fill still
# takes, so legalizing them costs time again (60 ps in a first trial). A
# second round repairs from the legal places.
set repair_setup_margin 10.0
set repair_rounds       2
for {set round 0} {$round < $repair_rounds} {incr round} {
  set held [hold_start_design]
  mixed_parasitics
  repair_design
  eco_repair_new_logic $repair_setup_margin $::env(HOLD_SLACK_MARGIN)
  release $held

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  make_room [lmap inst $added {
    set master [$inst getMaster]
    concat [centre $inst] [expr {[$master getWidth] * [$master getHeight]}]
  }]
  legalize $added
}
mixed_parasitics
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    utl::info FLW 969 [format "After repair, %s %s: worst slack %.1f ps (new wires estimated)" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack]]
  }
}
utl::info FLW 970 "[llength $added] cells added in all, [llength [dict get $records cell]] of them from the patch."

# ==============================================================================
# Routing
# ==============================================================================

# The wires of every net whose pins changed or moved are taken out, and the
# global routes of the edits are updated before detailed routing.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 966 "$rerouted nets to route again."

# The router and the repair after it move neighbours to make room, and
# dont_touch does not stop that (38 start cells moved in a first run), so
# every cell of the start design stays locked until the fill is in.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1

# A route that leaves violations goes on from its wires, a few times at most.
set route_rounds 3
set left [eco_close_route $::env(ECO_REPORT_DIR)/route_drc.rpt $route_rounds]
utl::info FLW 968 "$left routing violations left after detailed routing."

# ==============================================================================
# Timing repair on extracted wires
# ==============================================================================

# The same cells and nets are held as before routing; the margins are those
# of the flow's own repair after routing.
set routed_setup_margin 5.0
set routed_hold_margin  2.0
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set held [hold_start_design]
eco_repair_routed $routed_setup_margin $routed_hold_margin
release $held

# Antenna violations on the new wires get diodes or jumpers, and the router
# goes over them again.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORT_DIR)/antennas.log

# ==============================================================================
# Fill and results
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

close $changes
write_db $::env(ECO_RESULT_ODB)
write_sdc -no_timestamp $::env(ECO_RESULT_SDC)
write_def $::env(ECO_RESULT_DEF)
