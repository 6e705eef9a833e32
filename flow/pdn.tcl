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

# The macros' supply pins are M4 stripes across their width, every 0.77 um.
# The core grid's thin M5 and sparse M6 leave a bank SRAM about two feeds a
# rail, and the first IR run read 17 mV at the banks and 75 mV at the
# extent log against a 14 mV limit. Over the banks and the extent log,
# denser straps carry the current down to every M4 pin. The core straps
# stop 1 um from a macro on every side. At the rows' 2 um in y, the rails
# of the row beside a bank row lost their vias over 20 um.
set halo $::env(MACRO_ROWS_HALO_X)

# Plane store
# A bank is 42 um high and meets five M8 straps of each rail.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 2.7  -offset 0.68
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

# Line buffers
# The funnel's wires cross the line-buffer block on M5 to M7, and dense
# straps there overflowed global routing. These macros keep the core grid
# over them, which read 8 mV of drop.
define_pdn_grid -name line_buffers -macro -cells {fakeram7_64x256} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid line_buffers -layers {M4 M5}

# Extent log
# At 6 um high a macro can miss one rail's M8 straps, so its own straps stop
# at M6 and join the core's M7 straps that cross it, one of each rail.
define_pdn_grid -name log_macros -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid log_macros -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid log_macros -layer M6 -width 0.288 -pitch 1.08 -offset 0.27
add_pdn_connect -grid log_macros -layers {M4 M5}
add_pdn_connect -grid log_macros -layers {M5 M6}
add_pdn_connect -grid log_macros -layers {M6 M7} -cut_pitch 0.078
