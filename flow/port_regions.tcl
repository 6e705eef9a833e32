# ==============================================================================
# port_regions.tcl : egress output register beside its pins
# ==============================================================================

# The egress output register drives the pins on the east edge directly, and
# its 433 ps output budget leaves about 100 ps for the wire to the pin.
# Left free, the placer pulls these flops 100 um west toward the head
# entries that feed them, and the head entries then sit 100 um from the
# output register. A region along the east edge, as high as the egress
# pins, holds the output register and both head entries within 14 um of
# the pins, so the long wire is the FIFO's, which has a whole cycle. Other
# cells may share the region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set egress_pins {}
foreach bterm [$block getBTerms] {
  if {[string match egress_* [$bterm getName]]} {
    lappend egress_pins [$bterm getBBox]
  }
}
set pins_bottom [tcl::mathfunc::min {*}[lmap box $egress_pins { $box yMin }]]
set pins_top    [tcl::mathfunc::max {*}[lmap box $egress_pins { $box yMax }]]

set region_width 14.0
set region [odb::dbRegion_create $block egress_output_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {[$core xMax] - round($region_width * $dbu)}] [expr {max([$core yMin], $pins_bottom - round(2.0 * $dbu))}] \
  [$core xMax] [expr {min([$core yMax], $pins_top + round(2.0 * $dbu))}]
set group [odb::dbGroup_create $region egress_output_group]

# Output register, its clock gate and the two head entries
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_repacker\.(egress_(data|valid|last)|output_(valid|last)|take_(slot|toggle)|accept_toggle|close_toggle)(\\?\[|\$)} $name]
      || [string match u_repacker.u_output_gate.* $name]
      || [string match u_repacker.g_head*.* $name]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 930 "Egress output region: $members cells within [format %.1f $region_width] um of the east edge."
if {$members < 516} {
  utl::error FLW 931 "Egress output region holds $members cells, fewer than the 516 flops of the output register."
}
