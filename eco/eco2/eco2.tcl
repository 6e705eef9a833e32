# ==============================================================================
# eco2.tcl : metal-only ECO 2 wired from release 1.2's spares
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
set dbu   [$block getDbUnitsPerMicron]

file mkdir $::env(ECO_REPORT_DIR)
set changes [open $::env(ECO_REPORT_DIR)/changes.txt w]

# Cells of the start design, with their places and masters, against which
# the script checks at the end that nothing but wiring changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Slack of the start design, for the record
eco2_extract
set start_setup [sta::format_time [sta::worst_slack_cmd max] 2]
set start_hold  [sta::format_time [sta::worst_slack_cmd min] 2]

global_route -start_incremental
set touched [dict create]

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

proc median_point {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 980 "The start design has no cell $name."
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 981 "The start design has no net $name."
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 982 "Net $name exists already."
  }
  odb::dbNet_create $block $name
}

# A pin leaves its old net, tie or logic, and joins another. Every such
# move is written down with both nets. The spare groups' tie nets are held
# with dont_touch, which is lifted for the move alone.
proc attach {iterm net} {
  global touched changes
  set old [$iterm getNet]
  set old_name none
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set touched $old_name 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set touched [$net getName] 1
  puts $changes [format "pin    %-34s %-28s -> %s" [pin_name $iterm] $old_name [$net getName]]
}

# ==============================================================================
# Spare groups
# ==============================================================================

# Spare cells are named spare_GROUP_CELL. A group's place is the centre of
# its cells.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group cell]} {
    dict set groups $group cells $cell $inst
  }
}
foreach group [dict keys $groups] {
  dict set groups $group place [median_point [dict values [dict get $groups $group cells]]]
}
utl::info FLW 983 "[dict size $groups] spare groups in the start design."

# A spare is free while every input is on its group's tie-low net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set used [dict create]

# The nearest group to a place that still has every cell of a list free
proc nearest_group {place cells} {
  global groups used
  set best  {}
  set least 1e18
  foreach group [dict keys $groups] {
    set free 1
    foreach cell $cells {
      set inst [dict get $groups $group cells $cell]
      if {[dict exists $used [$inst getName]] || ![spare_free $inst]} {
        set free 0
      }
    }
    set reach [distance [dict get $groups $group place] $place]
    if {$free && $reach < $least} {
      set least $reach
      set best  $group
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "No spare group has $cells free."
  }
  return $best
}

proc take_spare {group cell} {
  global groups used changes dbu
  set inst [dict get $groups $group cells $cell]
  dict set used [$inst getName] 1

  # Spares are held with dont_touch, which also bars new connections.
  $inst setDoNotTouch 0
  lassign [centre $inst] x y
  puts $changes [format "spare  %-34s %-22s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $inst
}

# ==============================================================================
# Ring node
# ==============================================================================

# The ring node's registers give the place near which the spares are taken.
set node_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_ring.u_node.*} [$inst getName]]} {
    lappend node_cells $inst
  }
}
set node_place [median_point $node_cells]
utl::info FLW 985 [format "Ring node: %d registers around %.2f %.2f um." [llength $node_cells] \
  [expr {double([lindex $node_place 0]) / $dbu}] [expr {double([lindex $node_place 1]) / $dbu}]]

# ==============================================================================
# Address decode
# ==============================================================================

# REVISION is read where the packet address is 0x1F. The register outputs
# are inverted (QN), and the start design already has a0 nand a1 and the
# upper nibble's match a4 and not a5, a6, a7 as nets of its read mux.
set address_2_n [find_net _010837_]
set address_3_n [find_net _010838_]
set low_pair_n  [find_net _025540_]
set upper_match [find_net _025917_]
foreach {net driver} [list $address_2_n {u_ring.u_node.packet_address[2]$_DFFE_PP_/QN} \
                           $address_3_n {u_ring.u_node.packet_address[3]$_DFFE_PP_/QN} \
                           $low_pair_n  _055972_/Y \
                           $upper_match _056349_/Y] {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [pin_name $iterm] eq $driver} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 986 "Net [$net getName] is not driven by $driver."
  }
}

set decode_group [nearest_group $node_place {nor ao22 inverter_0 nand}]
utl::info FLW 987 "Address decode in spare group $decode_group."

# The tie-high cells stay unused: a cell that is wired from nothing at the
# start reads as a new cell to a netlist compare.
set address_23 [new_net eco2_address_23]
set nor [take_spare $decode_group nor]
attach [$nor findITerm A] $address_2_n
attach [$nor findITerm B] $address_3_n
attach [$nor findITerm Y] $address_23

# AO22 with B1 and B2 left tied low is an AND.
set upper_23 [new_net eco2_upper_23]
set ao22 [take_spare $decode_group ao22]
attach [$ao22 findITerm A1] $address_23
attach [$ao22 findITerm A2] $upper_match
attach [$ao22 findITerm Y]  $upper_23

set low_pair [new_net eco2_low_pair]
set inverter [take_spare $decode_group inverter_0]
attach [$inverter findITerm A] $low_pair_n
attach [$inverter findITerm Y] $low_pair

set revision_hit_n [new_net eco2_revision_hit_n]
set nand [take_spare $decode_group nand]
attach [$nand findITerm A] $low_pair
attach [$nand findITerm B] $upper_23
attach [$nand findITerm Y] $revision_hit_n

# ==============================================================================
# Read data
# ==============================================================================

# 0x0103 has bits 8, 1 and 0 set. In each bit's read mux the value of the
# addressed register passes through a net that is low for those bits where
# the mux's default (zero) lies. That net is cut at one pin and ANDed with
# the inverted match, which makes the bit read one at 0x1F and leaves every
# other address alone. Nets that stay on M1 to M3 were taken, so that their
# reroute keeps off the frozen masks.
set taps {
  0 _056376_    E _025943_
  1 _056394_    A _025961_
  8 eco1_056916 A eco1_net_026165
}

# Ways to build the AND from a group: an AO22 with B1 and B2 tied low, or
# one of the NAND forms (OAI21 with A2 tied low, AOI21 with B tied low)
# followed by an inverter. Pins are {output first second}.
set and_forms {
  {ao22}                  {Y A1 A2}
  {nand inverter_0}       {Y A B}
  {nand inverter_1}       {Y A B}
  {oai inverter_0}        {Y A1 B}
  {oai inverter_1}        {Y A1 B}
  {aoi inverter_0}        {Y A1 A2}
  {aoi inverter_1}        {Y A1 A2}
}

# The nearest group that can build the AND, and the form with the fewest
# cells there
proc and_group {place} {
  global groups used and_forms
  set best {}
  set least 1e18
  foreach group [lsort -integer [dict keys $groups]] {
    set reach [distance [dict get $groups $group place] $place]
    foreach {cells pins} $and_forms {
      set free 1
      foreach cell $cells {
        set inst [dict get $groups $group cells $cell]
        if {[dict exists $used [$inst getName]] || ![spare_free $inst]} {
          set free 0
        }
      }
      if {$free && ($reach < $least || ($reach == $least && [llength $cells] < [llength [lindex $best 1]]))} {
        set least $reach
        set best  [list $group $cells $pins]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "No spare group can build an AND."
  }
  return $best
}

foreach {bit gate pin old} $taps {
  set iterm [[find_inst $gate] findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $old} {
    utl::error FLW 988 "Pin $gate/$pin of bit $bit is not on net $old."
  }
  lassign [and_group [centre [find_inst $gate]]] group cells pins
  lassign $pins output first second
  set net [new_net eco2_read_$bit]
  set gate_cell [take_spare $group [lindex $cells 0]]
  attach [$gate_cell findITerm $first]  [find_net $old]
  attach [$gate_cell findITerm $second] $revision_hit_n
  if {[llength $cells] == 1} {
    attach [$gate_cell findITerm $output] $net
  } else {
    set inverted [new_net eco2_read_${bit}_n]
    attach [$gate_cell findITerm $output] $inverted
    set inverter [take_spare $group [lindex $cells 1]]
    attach [$inverter findITerm A] $inverted
    attach [$inverter findITerm Y] $net
  }
  attach $iterm $net
  utl::info FLW 989 "Bit $bit of REVISION through spare group $group: $cells."
}

# The spares taken are held again, as every spare was.
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}

# ==============================================================================
# Routing
# ==============================================================================

# Only the nets that the edits touched lose their wires, and they are routed
# again on the lower layers alone, so that the upper masks keep every shape.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
  puts $changes [format "net    %s" $name]
}
utl::info FLW 990 "[llength $rerouted] nets to route again."

eco2_lower_layers $rerouted $::env(ECO_ROUTE_LAYERS)

# The router moves neighbours of the new wires to make room, and a first
# run took three of them up to new vias on V4 to V6. Every other signal net
# is marked special while the router runs, which holds its wires as they
# stand.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
utl::info FLW 998 "[llength $held] nets held as special while the edit is routed."

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1
set left [eco2_close_route $::env(ECO_REPORT_DIR)/route_drc.rpt 3]
utl::info FLW 991 "$left routing violations left after detailed routing."
foreach net $held {
  $net clearSpecial
}

# With every net regular again, the router's own check sees the new wires
# beside the held ones.
set left [eco2_check_route $::env(ECO_REPORT_DIR)/route_check.rpt]
if {$left > 0} {
  utl::error FLW 999 "$left routing violations with every net regular; see route_check.rpt."
}
utl::info FLW 999 "No routing violation with every net regular."

# ==============================================================================
# Checks of the edit
# ==============================================================================

# Every cell keeps its master, place and orientation.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::error FLW 992 "Cell $name is new."
  }
  if {[dict get $start_cells $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    utl::warn FLW 993 "Cell $name changed its master or place."
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 994 "$moved cells changed; the edit must leave every cell as it was."
}

# Slew, load and slack of the changed nets on extracted wires
eco2_extract
set timing $::env(ECO_REPORT_DIR)/net_timing.rpt
file delete $timing
foreach net $rerouted {
  set name [$net getName]
  if {[string match spare_*_low $name]} {
    continue
  }
  foreach delay {max min} {
    report_checks -through [get_nets [escaped $name]] -path_delay $delay -fields {slew cap} -digits 1 >> $timing
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORT_DIR)/electrical.rpt
utl::info FLW 996 "Worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps, $start_setup ps at the start."
utl::info FLW 997 "Worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps, $start_hold ps at the start."

# ==============================================================================
# Results
# ==============================================================================

# A group's members are written last joined first, and that order differs
# between builds of release 1.2. Sorted by name, the DEF comes out the same
# from every build.
foreach group [$block getGroups] {
  set members [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} [$group getInsts]]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}

close $changes
write_db $::env(ECO_RESULT_ODB)
write_sdc -no_timestamp $::env(ECO_RESULT_SDC)
write_def $::env(ECO_RESULT_DEF)
