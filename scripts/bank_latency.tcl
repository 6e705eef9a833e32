# ==============================================================================
# bank_latency.tcl : write and read cycles and slack of each bank
# ==============================================================================

# Cycles are counted on the routed netlist as clk edges between registers,
# the SRAM edge included. For each pin the count is the shortest chain of
# registers back to the ingest registers, or on to the plane registers, so a
# side path through a longer control pipeline does not raise it. The write
# walk stays out of the read issue and the read walk out of the write
# pipeline, since the SRAM's address and enable serve both.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]

# BANK_INSTANCE is a regular expression whose two groups give half and bank.
set bank_instance {^u_store\.g_half\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.}
if {[info exists ::env(BANK_INSTANCE)]} {
  set bank_instance $::env(BANK_INSTANCE)
}

set write_cycles    6
set read_cycles     7
set stage_limit     16
set ingest_ports    {ingest_valid ingest_data* ingest_tag* ingest_line*}
set request_pattern {^u_store\.u_store_ctrl\.request_}
set plane_pattern   {^u_store\.u_read_xbar\.plane_data\[}
set write_scope     {^u_store\.(u_ingest\.|u_delta\.|u_write_xbar\.|g_half\[)}
set read_scope      {^u_store\.(u_store_ctrl\.|u_read_xbar\.|g_half\[)}
set table_file      [expr {[info exists ::env(BANK_LATENCY_FILE)] ? $::env(BANK_LATENCY_FILE) : "$::env(REPORTS_DIR)/bank_latency.rst"}]
set layout_commit   [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]

proc fail {message} {
  puts "bank latency: FAIL: $message"
  exit 1
}

# ==============================================================================
# Design and parasitics
# ==============================================================================

# The final stage's SPEF, extracted by the flow, is read for both corners.
set spef $::env(RESULTS_DIR)/$stage.spef
foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.sdc $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ==============================================================================
# Register graph
# ==============================================================================

# Data inputs only: the scan input and scan enable would add the chain's
# order to the count.
proc is_data_pin {pin} {
  expr {[get_property $pin lib_pin_name] ni {CLK clk SI SE}}
}

# Register names map to their cells, since a name with brackets read back
# as a pattern would match other registers.
proc cell_name {pin} {
  global cell_object
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set cell_object($name) $cell
  return $name
}

# Registers that start a path to these pins; ports are left out
proc sources_of_pins {pins} {
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] >= 0} {
      dict set found [cell_name $start] 1
    }
  }
  dict keys $found
}

# Registers whose data input ends a path from these pins
proc sinks_of_pins {pins} {
  set found {}
  foreach end [get_fanout -from $pins -endpoints_only -flat] {
    if {[string first / [get_full_name $end]] >= 0 && [is_data_pin $end]} {
      dict set found [cell_name $end] 1
    }
  }
  dict keys $found
}

proc sources {register} {
  global source_cache cell_object
  if {![info exists source_cache($register)]} {
    set pins {}
    foreach pin [get_pins -of_objects $cell_object($register) -filter "direction == input"] {
      if {[is_data_pin $pin]} {
        lappend pins $pin
      }
    }
    set source_cache($register) [sources_of_pins $pins]
  }
  return $source_cache($register)
}

proc sinks {register} {
  global sink_cache cell_object
  if {![info exists sink_cache($register)]} {
    set pins [get_pins -of_objects $cell_object($register) -filter "direction == output"]
    set sink_cache($register) [sinks_of_pins $pins]
  }
  return $sink_cache($register)
}

# Breadth-first walk from the registers of the first stage, inside the
# scope, until a register of the target set is met; the stage number then,
# or "" if none is met. The registers met on the way are kept in
# last_chain, nearest first.
proc stages_to {first targets step scope} {
  global stage_limit last_chain
  set last_chain {}
  set frontier [lsearch -all -inline -regexp $first $scope]
  set parent {}
  foreach register $frontier {
    dict set parent $register ""
  }
  for {set count 1} {$count <= $stage_limit && [llength $frontier]} {incr count} {
    foreach register $frontier {
      if {[dict exists $targets $register]} {
        set last_chain {}
        for {set link $register} {$link ne ""} {set link [dict get $parent $link]} {
          set last_chain [linsert $last_chain 0 $link]
        }
        return $count
      }
    }
    set next {}
    foreach register $frontier {
      foreach neighbour [$step $register] {
        if {![dict exists $parent $neighbour] && [regexp $scope $neighbour]} {
          dict set parent $neighbour $register
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  return ""
}

# ==============================================================================
# Start and end registers
# ==============================================================================

# Ingest registers: every register that takes an ingest input port
set ingest_registers {}
foreach end [get_fanout -from [get_ports $ingest_ports] -endpoints_only -flat] {
  if {[string first / [get_full_name $end]] < 0} {
    continue
  }
  set register [cell_name $end]
  if {[is_data_pin $end] && ![string match ICG* [get_property $cell_object($register) ref_name]]} {
    dict set ingest_registers $register 1
  }
}

set request_registers {}
set plane_registers   {}
set banks             {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp $request_pattern $name]} {
    dict set request_registers $name 1
  } elseif {[regexp $plane_pattern $name]} {
    dict set plane_registers $name 1
  } elseif {[regexp $bank_instance $name -> half bank]} {
    dict lappend banks [list $half $bank] $cell
  }
}

set macro_count [llength [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]]
puts [format "ingest registers %d  request registers %d  plane registers %d  banks %d  bank SRAMs %d" \
  [dict size $ingest_registers] [dict size $request_registers] [dict size $plane_registers] \
  [dict size $banks] $macro_count]

if {![dict size $ingest_registers] || ![dict size $request_registers] || ![dict size $plane_registers]} {
  fail "ingest, read request or plane registers not found"
}
if {![dict size $banks] || [dict size $banks] != $macro_count} {
  fail "[dict size $banks] banks match '$bank_instance', against $macro_count bank SRAMs"
}

# ==============================================================================
# Cycles and slack by bank
# ==============================================================================

proc spread {counts} {
  if {"" in $counts || ![llength $counts]} {
    return [list "" ""]
  }
  list [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]
}

# Worst slack of the functional paths that end at a data input or clock
# gate enable of the bank, or start at one of its registers or its SRAM;
# "" when there are none. Paths into scan inputs are left out, since they
# time the chain order and not the bank.
proc worst_slack {cells registers side corner} {
  set endpoints {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[is_data_pin $pin]} {
        lappend endpoints $pin
      }
    }
  }
  set worst ""
  set paths [concat \
    [find_timing_paths -to $endpoints -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] \
    [find_timing_paths -from $registers -path_delay $side -corner $corner -group_path_count 10000 -endpoint_path_count 1]]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0 && ![is_data_pin $endpoint]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The first chain of each kind of SRAM pin is printed, in clk edge order,
# so that the count can be followed register by register.
set shown {}
proc example {kind pin chain first_edge} {
  global shown last_chain
  if {[dict exists $shown $kind] || ![llength $last_chain]} {
    return
  }
  dict set shown $kind 1
  puts "$kind: chain to $pin"
  set edge $first_edge
  foreach register $chain {
    puts [format "  edge %d  %s" $edge $register]
    incr edge
  }
}

proc cycles {low high} {
  if {$low eq ""} {
    return "none"
  }
  expr {$low == $high ? $low : "$low to $high"}
}

set rows   {}
set faults {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $banks]]] {
  lassign $key half bank
  set cells [dict get $banks $key]
  set sram  ""
  foreach cell $cells {
    if {[get_property $cell ref_name] eq "fakeram7_256x32"} {
      set sram $cell
    }
  }
  if {$sram eq ""} {
    fail "bank $half.$bank has no SRAM"
  }
  set sram_name [get_full_name $sram]
  set registers {}
  foreach cell $cells {
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend registers $cell
    }
  }

  # Write: data, address and both enables back to the ingest registers
  set counts {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(wd_in|addr_in|we_in|ce_in)} $name -> kind]} {
      lappend counts [stages_to [sources_of_pins $pin] $ingest_registers sources $write_scope]
      example "write $kind" $name [concat [lreverse $last_chain] $sram_name] 0
    }
  }
  lassign [spread $counts] write_low write_high

  # Read: request to the SRAM's address and enable, which the SRAM edge
  # ends, then its data on to the plane registers
  set counts {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(addr_in|ce_in)} $name -> kind]} {
      lappend counts [stages_to [sources_of_pins $pin] $request_registers sources $read_scope]
      example "read $kind" $name [concat [lreverse $last_chain] $sram_name] 0
    }
  }
  lassign [spread $counts] request_low request_high
  set counts {}
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    set name [get_property $pin lib_pin_name]
    lappend counts [stages_to [sinks_of_pins $pin] $plane_registers sinks $read_scope]
    if {$request_low ne ""} {
      example "read rd_out" $name [concat $sram_name $last_chain] $request_low
    }
  }
  lassign [spread $counts] data_low data_high
  if {$request_low eq "" || $data_low eq ""} {
    set read_low  ""
    set read_high ""
  } else {
    set read_low  [expr {$request_low + $data_low}]
    set read_high [expr {$request_high + $data_high}]
  }

  set setup [worst_slack $cells $registers max slow]
  set hold  [worst_slack $cells $registers min fast]

  if {$write_low eq "" || $read_low eq "" || $setup eq "" || $hold eq ""} {
    lappend faults "bank $half.$bank: a write, read or timed path is missing"
    lappend rows [list $half $bank $write_low $write_high $read_low $read_high $setup $hold]
    continue
  }
  if {$write_low != $write_cycles || $write_high != $write_cycles} {
    lappend faults "bank $half.$bank: write takes [cycles $write_low $write_high] cycles"
  }
  if {$read_low != $read_cycles || $read_high != $read_cycles} {
    lappend faults "bank $half.$bank: read takes [cycles $read_low $read_high] cycles"
  }
  lappend rows [list $half $bank $write_low $write_high $read_low $read_high $setup $hold]
}

# ==============================================================================
# Table
# ==============================================================================

proc slack {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

set rule   "====  ====  ============  ===========  ======================  ====================="
set header "Half  Bank  Write cycles  Read cycles  Setup slack, slow (ps)  Hold slack, fast (ps)"
set lines  [list $rule $header $rule]
foreach row $rows {
  lassign $row half bank write_low write_high read_low read_high setup hold
  lappend lines [format "%-4s  %-4s  %-12s  %-11s  %-22s  %s" $half $bank \
    [cycles $write_low $write_high] [cycles $read_low $read_high] [slack $setup] [slack $hold]]
}
lappend lines $rule

# The table in a page of its own, with its generator named
set title  "rcmp per-bank latency"
set banner "   [string repeat = 74]"
set page [list .. $banner "   bank_latency.rst : write and read cycles and slack of each bank" $banner "" \
  [string repeat = [string length $title]] $title [string repeat = [string length $title]] "" \
  "This page is generated by scripts/bank_latency.tcl from the routed database of the layout of\
 commit $layout_commit, with its extracted parasitics, and is written again by\
 ``make handoff-tables``." "" \
  "A write counts the clk edges from the ingest register that accepts a line to the SRAM edge\
 that writes its fragment. A read counts them from the read request register to the plane\
 register that takes the de-skewed data, the SRAM edge included. The specification gives every\
 bank $write_cycles write and $read_cycles read cycles (section 4). The slack columns give the worst setup slack\
 at SS and the worst hold slack at FF of the functional paths into and out of each bank, in\
 ps. The SRAMs have a typical-only timing model with a 10% derate, so the slack of paths\
 through them is an estimate." "" \
  "The following table gives the figures of all [llength $rows] banks." "" {*}$lines ""]

set channel [open $table_file w]
puts $channel [join $page \n]
close $channel
puts [join $lines \n]
puts "table written to $table_file"

if {[llength $faults]} {
  fail "[llength $faults] of [llength $rows] banks off $write_cycles write and $read_cycles read cycles\n  [join $faults "\n  "]"
}
puts "bank latency: PASS: [llength $rows] banks at $write_cycles write and $read_cycles read cycles"
