# ==============================================================================
# scan_swap.tcl : every flip-flop replaced by its scan twin
# ==============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage, with SE on scan_en
# and SI left open until the chains are stitched. No flop has an asynchronous
# reset, so every one has a twin. Placement then times the scan mux.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size vt]} {
    continue
  }
  set name  [$flop getName]
  set twin  [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $twin rename $name
  incr swapped
}

# Exceptions on the old flops' pins were dropped with them. The constraints
# are read again, so that they bind to the twins, which carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
utl::info FLW 901 "Scan swap: $swapped flip-flops replaced, $left without a scan twin left."
if {$left > 0} {
  utl::error FLW 902 "$left sequential cells have no scan twin."
}
