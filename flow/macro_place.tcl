# ==============================================================================
# macro_place.tcl : plane store, line buffer and extent log placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro pins lie on M4 tracks when the origin is a multiple of the M4 pitch,
# or half a pitch off that in a mirrored-in-y (MX, R180) copy. The banks
# abut in pairs, so only the other macros start on a placement site.
set m4_pitch   [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Width and height of a master in microns
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macros of one master, sorted by the indexes in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ ""} [$inst getName]] $inst]
    }
  }
  lsort -dictionary -index 0 $found
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

proc block_placement {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# ==============================================================================
# Plane store
# ==============================================================================

# Half 0 is the north row and half 1 the south row, banks 0 to 15 from west
# to east, flush with the core's top and bottom rows. Bank 2k is mirrored
# (MY) and bank 2k+1 is not, so each pair turns its pins to one channel. The
# south row mirrors the north row about the spine, so bank b of both halves
# stands in one write column.
lassign [master_size fakeram7_256x32] bank_width bank_height
set bank_channel    6.0
set bank_row_left   $::env(RCMP_WEST_STRIP)
set bank_pair_width [expr {2 * $bank_width + $bank_channel}]

set north_y [snap [expr {$core_top - $bank_height}] $m4_pitch]
set south_y [expr {[snap $core_bottom $m4_pitch] + $m4_pitch / 2}]

foreach entry [macros_of fakeram7_256x32] {
  lassign $entry name inst
  regexp {g_half\[(\d+)\]\.g_bank\[(\d+)\]} $name -> half bank
  set pair [expr {$bank / 2}]
  set x [expr {$bank_row_left + $pair * $bank_pair_width + ($bank % 2) * ($bank_width + $bank_channel)}]
  if {$half == 0} {
    set y $north_y
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  } else {
    set y $south_y
    set orientation [expr {$bank % 2 ? "MX" : "R180"}]
  }
  place $inst $x $y $orientation
}

set bank_pairs [expr {[llength [macros_of fakeram7_256x32]] / 4}]
set bank_row_right [expr {$bank_row_left + $bank_pairs * $bank_pair_width}]

# Pin channels
# At 6 um the rows there are too short for taps, so they carry wires only.
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  set x1 [expr {$bank_row_left + $pair * $bank_pair_width + $bank_width}]
  set x2 [expr {$x1 + $bank_channel}]
  block_placement $x1 $north_y $x2 [expr {$north_y + $bank_height}]
  block_placement $x1 $south_y $x2 [expr {$south_y + $bank_height}]
}

# ==============================================================================
# Line buffers
# ==============================================================================

# A 2 x 2 block east of the bank rows, about the spine's middle. Pair 0
# (buffers 0 and 1) is the north row, pair 1 the south row. The west column
# is mirrored (MY), so all four face one channel between the columns, where
# the encoder's write bus and the repacker's read bus meet. The channel and
# the gap to the bank rows hold rows of at least 14 um inside the 2 um halos.
# The channel is 20 um wide, since the pins' wires leave it lengthwise.
lassign [master_size fakeram7_64x256] linebuf_width linebuf_height
set linebuf_gap     $::env(RCMP_LINEBUF_GAP)
set linebuf_channel 20.0

# Gap between the pairs
# It is the only way across the block below M6, so it is 80 M4 tracks
# (3.84 um) high, which holds no row inside the 2 um halos, and it lies
# midway between two of the power grid's horizontal M6 straps (every 10.8 um
# from 2.7 um above the core's bottom edge), so that no strap takes its
# tracks. The macros' clock pins sit at their top corners, so the south pair
# is mirrored in y (MX, R180) and no pin faces the gap.
set linebuf_pairs_gap [expr {80 * $m4_pitch}]
set m6_strap_pitch    10.8
set m6_strap_offset   2.7

set spine_middle [expr {($south_y + $bank_height + $north_y) / 2}]
set strap_below  [expr {$core_bottom + $m6_strap_offset + \
  floor(($spine_middle - $core_bottom - $m6_strap_offset) / $m6_strap_pitch) * $m6_strap_pitch}]
set linebuf_left [snap [expr {$bank_row_right + $linebuf_gap}] $site_width]
set linebuf_y    [snap [expr {$strap_below + $m6_strap_pitch / 2}] $m4_pitch]

foreach entry [macros_of fakeram7_64x256] {
  lassign $entry name inst
  regexp {\[(\d+)\]} $name -> index
  set pair [expr {$index / 2}]
  set x [expr {$linebuf_left + ($index % 2) * ($linebuf_width + $linebuf_channel)}]
  if {$pair == 0} {
    set y [expr {$linebuf_y + $linebuf_pairs_gap / 2}]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
  } else {
    set y [expr {$linebuf_y - $linebuf_pairs_gap / 2 - $linebuf_height - $m4_pitch / 2}]
    set orientation [expr {$index % 2 ? "MX" : "R180"}]
  }
  place $inst $x $y $orientation
}

# Channel between the columns
# About 520 pins stand on each macro's channel side, two M4 tracks apart,
# and their wires take all of the channel's tracks, so a soft blockage keeps
# the placer's cells out of it. Repair buffers may still go there.
set channel [block_placement [expr {$linebuf_left + $linebuf_width}] \
  [expr {$linebuf_y - $linebuf_pairs_gap / 2 - $linebuf_height}] \
  [expr {$linebuf_left + $linebuf_width + $linebuf_channel}] \
  [expr {$linebuf_y + $linebuf_pairs_gap / 2 + $linebuf_height}]]
$channel setSoft

# ==============================================================================
# Extent log
# ==============================================================================

# Side by side in the south-east corner, flush with the core's bottom and
# east edges, below the descriptor pins. The west one is mirrored (MY), so
# both turn their pins to a 4 um channel between them, which holds no row.
lassign [master_size fakeram7_64x28] log_width log_height
set log_channel 4.0
set log_y       [snap $core_bottom $m4_pitch]
set log_east_x  [snap [expr {$core_right - $log_width}] $site_width]
set log_west_x  [snap [expr {$log_east_x - $log_channel - $log_width}] $site_width]

foreach entry [macros_of fakeram7_64x28] orientation {MY R0} x [list $log_west_x $log_east_x] {
  place [lindex $entry 1] $x $log_y $orientation
}
block_placement [expr {$log_west_x + $log_width}] $log_y $log_east_x [expr {$log_y + $log_height}]
