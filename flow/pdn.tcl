# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M9 bump straps
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
# M5 runs across the spine and feeds the macros' M4 pins. M6 is sparse,
# because the spine's horizontal buses run on M4 and M6.
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# Power mesh
# M9 is thin, so its straps run under the bumps, one bump column every 40 um
# on each rail: VDD at x = 20 + 40k and VSS at x = 40 + 40k (die
# coordinates), each under a 16 um landing pad. The deck allows M9 no wider
# than 2 um, so each pad sits on four 1.8 um straps at a 4 um pitch. The
# grid generator left out every second strap at gaps of 1.7 um and less.
# Strap offsets count from the core edge to the strap's centre.
set bump_pitch     40.0
set m9_width       1.8
set m9_pitch       4.0
set m9_straps      4
set first_vdd_bump 20.0

add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 1.0
for {set strap 0} {$strap < $m9_straps} {incr strap} {
  set centre [expr {$first_vdd_bump + $m9_pitch * ($strap - ($m9_straps - 1) / 2.0)}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -offset [expr {$centre - $core_left}] -starts_with POWER
}

# Vias
# Above M6 the default via arrays break the cut spacing rules, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grid
# ==============================================================================

# The macros' supply pins are M4 stripes across their width, joined to the
# M5 straps that pass over them. The halo is the rows' distance to macros.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
