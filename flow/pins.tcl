# ==============================================================================
# pins.tcl : port placement by interface and bit order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]

# The flow sources this file inside a procedure, so values that the
# procedures below share are global.
set ::die_width  [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# Pins are M4 on the west and east edges and M5 on the north and south
# edges, five tracks apart. place_pin moves each onto its nearest track.
set ::m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set ::m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set ::pin_step 5

# Bits of a bus, lowest first
proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Places pins in order along an edge, the first at the given track, in
# increasing x or y.
proc place_along {edge first_track pins} {
  global die_width die_height m4_pitch m5_pitch pin_step
  set track $first_track
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$track * $m4_pitch}]] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_width [expr {$track * $m4_pitch}]] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list [expr {$track * $m5_pitch}] 0] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list [expr {$track * $m5_pitch}] $die_height] -force_to_die_boundary }
    }
    incr track $pin_step
  }
}

# First track of a row of pins centred on a position in microns
proc centred_on {position count pitch} {
  global pin_step
  expr {round($position / $pitch - ($count - 1) * $pin_step / 2.0)}
}

# ==============================================================================
# West edge: ingest
# ==============================================================================

# The data pins follow the word lanes, word 0 at the south, so each lane's
# 32 bits lie together. The handshake, tag and line index sit between words
# 7 and 8, at the spine's west end.
set ingest_data    [bits ingest_data 512]
set ingest_control [concat ingest_valid ingest_ready [bits ingest_line 6] [bits ingest_tag 16]]
set ingest_pins    [concat [lrange $ingest_data 0 255] $ingest_control [lrange $ingest_data 256 511]]

place_along west [centred_on [expr {$::die_height / 2}] [llength $ingest_pins] $::m4_pitch] $ingest_pins

# ==============================================================================
# East edge: egress and descriptor
# ==============================================================================

# Egress data in bit order from south to north, with egress_ready in the
# middle of the data pins beside valid and last. The descriptor follows
# below, above the extent-log macros in the south-east corner.
set egress_data [bits egress_data 512]
set egress_pins [concat [lrange $egress_data 0 255] egress_valid egress_ready egress_last \
                        [lrange $egress_data 256 511]]
set desc_pins   [concat desc_valid [bits desc_data 64]]
set east_pins   [concat $desc_pins $egress_pins]

set east_top   [expr {$::die_height - 4.0}]
set east_first [expr {round($east_top / $::m4_pitch) - ([llength $east_pins] - 1) * $::pin_step}]
place_along east $east_first $east_pins

# ==============================================================================
# North edge: register ring
# ==============================================================================

# Over the east region, clear of the bank rows, where the ring node sits
set ring_pins [concat ring_clk ring_rst_n ring_in_valid ring_in_start [bits ring_in_data 16] \
                      ring_out_valid ring_out_start [bits ring_out_data 16]]
set ring_centre [expr {$::die_width - 60.0}]
place_along north [centred_on $ring_centre [llength $ring_pins] $::m5_pitch] $ring_pins

# ==============================================================================
# South edge: clock, reset and scan
# ==============================================================================

# clk in the middle of the edge, scan inputs to its west, scan outputs to
# its east
set south_pins [concat [bits scan_in 16] scan_en rst_n clk [bits scan_out 16]]
set clk_track  [expr {round($::die_width / 2 / $::m5_pitch)}]
place_along south [expr {$clk_track - 18 * $::pin_step}] $south_pins
