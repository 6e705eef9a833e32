# ==============================================================================
# scan_stitch.tcl : scan chains by location and scan enable tree
# ==============================================================================

set block [ord::get_db_block]

set clk_chains  15
set ring_chain  15
set port_buffer BUFx4_ASAP7_75t_R

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Net on a flop's QN, made if the output is unused
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# ==============================================================================
# Flops by clock domain
# ==============================================================================

set clk_flops  {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  switch [clock_port [$inst findITerm CLK]] {
    clk      { lappend clk_flops  [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]] }
    ring_clk { lappend ring_flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]] }
    default  { utl::error FLW 911 "[$inst getName] is clocked by neither clk nor ring_clk." }
  }
}

# ==============================================================================
# Chain order
# ==============================================================================

# A chain runs up the west half of its area and back down the east half, so
# it starts and ends at the south edge, where the scan pins are. Each half is
# walked in bands of eight rows, alternating from west to east. Inside a band
# the flops of one clock gate follow each other: a scan input is a short
# wire from the flop before it, so its hold check takes the skew between the
# two flops' clock branches, which is smallest under one gate.
set ::band_height [expr {8 * 0.27}]

proc serpentine {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y gate
    set band [expr {int(floor($y / $::band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $gate $along $inst]
  }
  set sorted [lsort -real -index 0 [lsort -index 1 [lsort -real -index 2 $keyed]]]
  lmap entry $sorted { lindex $entry 3 }
}

proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]
}

# The first stage of a synchroniser must not drive a scan output, so a chain
# that would end on one ends on an earlier flop instead.
proc first_stage {inst} {
  regexp {(sync\.first|reset_sync\.stage\[0\])} [string map {\\ ""} [$inst getName]]
}

proc end_clear_of_synchronisers {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 912 "A scan chain holds only synchroniser first stages."
  }
  set keep [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $keep]
}

# Equal shares of the clk flops in stripes from west to east
set chains {}
set by_x   [lsort -real -index 1 $clk_flops]
set count  [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [end_clear_of_synchronisers [chain_order [lrange $by_x $first $last]]]
}
lappend chains [end_clear_of_synchronisers [chain_order $ring_flops]]

# ==============================================================================
# Stitching
# ==============================================================================

# scan_in[i] and scan_out[i] each get a buffer at the pin. The constant that
# drives scan_out[i] in the netlist is removed.
proc port_centre {bterm} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$bterm getBBox]
  set core  [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc stitch {chain_index chain port_buffer} {
  set block [ord::get_db_block]

  # Input pin to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set in_net  [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain_index\]"]
    $scan_in connect $in_net
  }
  lassign [port_centre $scan_in] x y
  set buffer [new_buffer $port_buffer "scan_in_buffer_$chain_index" $x $y]
  set net [new_net "scan_in_buffered_$chain_index"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net

  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst "scan_chain_${chain_index}_$position"]
    incr position
  }

  # Last flop to the output pin
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net  [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  lassign [port_centre $scan_out] x y
  set buffer  [new_buffer $port_buffer "scan_out_buffer_$chain_index" $x $y]
  set out_net [new_net "scan_out\[$chain_index\]"]
  $scan_out connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  stitch $chain [lindex $chains $chain] $port_buffer
}

# ==============================================================================
# Chain list for the shift simulation
# ==============================================================================

# Each flop stores its scan input, which is the QN of the flop before it, so
# the value at position k is scan_in inverted k times, and scan_out is scan_in
# inverted by the chain's length.
file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
set listing [open $::env(SCAN_CHAINS_FILE) w]
puts $listing "# chain CHAIN CLOCK LENGTH INVERSION (1: scan_out is scan_in inverted)"
puts $listing "# CHAIN POSITION INVERSION (1: the flop holds scan_in inverted) INSTANCE, from scan_in to scan_out"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set cells [lindex $chains $chain]
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set length [llength $cells]
  puts $listing "chain $chain $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $cells {
    puts $listing "$chain $position [expr {$position % 2}] [string map {\\ ""} [$inst getName]]"
    incr position
  }
}
close $listing

# ==============================================================================
# Scan enable tree
# ==============================================================================

# The enable reaches every scan flop and clock gate. Its loads are cut along
# the longer side of their box until each group has at most leaf_loads pins,
# each group gets a buffer at its centre, and the buffers are grouped the
# same way, level by level, up to the pin's own net. Leaf buffers are
# BUFx6f: with BUFx4, groups spread over the FIFO reached 346 ps of slew at
# sign-off's SS corner, over the 320 ps limit, while the flow read less.
set leaf_loads   32
set branch_loads 12

set scan_enable [$block findBTerm scan_en]
set enable_net  [$scan_enable getNet]

# Loads behind the buffers and inverter pairs that earlier repairs put on the
# pin's net
set loads   {}
set pending [list $enable_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer   [regexp {^(BUF|HB)} $master]
    set inverter [regexp {^(INV|CKINV)} $master]
    if {$buffer || $inverter} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        lappend pending $out [expr {$inverted ^ $inverter}]
      }
      continue
    }
    if {$inverted} {
      utl::error FLW 915 "[$inst getName] takes the scan enable inverted."
    }
    lappend loads $iterm
  }
  if {$net ne $enable_net} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Groups of at most size entries, from {item x y} entries
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut    [expr {[llength $sorted] * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
         [split_groups [lrange $sorted $cut end] $size]
}

set entries [lmap iterm $loads { concat [list $iterm] [centre [$iterm getInst]] }]
set level 0
set size  $leaf_loads
set cell  BUFx6f_ASAP7_75t_R
while {[llength $entries] > $branch_loads} {
  set next {}
  set index 0
  foreach group [split_groups $entries $size] {
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [new_buffer $cell "scan_enable_buffer_${level}_$index" $x $y]
    set net    [new_net "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  utl::info FLW 913 "Scan enable level $level: [llength $next] buffers."
  set entries $next
  set size    $branch_loads
  set cell    BUFx8_ASAP7_75t_R
  incr level
}
foreach entry $entries {
  set iterm [lindex $entry 0]
  $iterm disconnect
  $iterm connect $enable_net
}

# Tree cells are kept as built by the repairs.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
global_connect

utl::info FLW 914 "Scan chains: [join [lmap chain $chains { llength $chain }] { }] flops, [llength $loads] scan enable loads."
