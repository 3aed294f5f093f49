# SETTINGS
set design gse_dedup
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build [setting BUILD build/$design]
set design_json [setting DESIGN_JSON design.json]
set sdc_file [setting SYNTH_SDC sdc/${design}_func.sdc]
set carriers [setting CARRIERS ""]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $build

set_thread_count [setting SYNTH_THREADS 6]

# LIBRARIES
# The cell library comes first because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Latches, scan flops and clock gates appear only where the RTL or the scan
# swap places them. Delay cells are left to hold repair.
set_dont_use {
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_lgcp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdf*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd*
  sg13g2_dfrbp_2
}

# SOURCES
set handle [open $design_json]
set description [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
  error "$design_json names no RTL files"
}
set sources [lmap {match name} [regexp -all -inline {"([^"]+)"} $file_list] { set name }]

set parameters {}
if {$carriers ne ""} {
  lappend parameters -parameter CARRIERS=$carriers
}

# A configuration of the block sets its sizes by the defines of its design
# description, as the testbench and sign-off read them.
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $description -> define_list]} {
  foreach {match define} [regexp -all -inline {"([^"]+)"} $define_list] {
    lappend parameters -define $define
  }
}
# Values that the language leaves open are fixed at the reading, so that the
# word-level record of the RTL and the netlist agree on them.
read_rtl -top $design {*}$parameters -ignore_assertions -undefined fixed {*}$sources

# REGISTERS
# Every register keeps its name and polarity, so that the sign-off check of the
# netlist against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS KEPT FOR THE PROOF
# KEEP_UNITS names modules that keep the ports of the text, for a netlist
# that only the unit-by-unit equivalence proof reads. The layout always
# takes the flat netlist.
set units [setting KEEP_UNITS ""]
if {$units ne ""} {
  set_keep_hierarchy -ports $units
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
if {$units eq ""} {
  file delete -force $build/synth_stages
  synthesize -stages $build/synth_stages -words $build/synth_words.v
} else {
  synthesize
}

write_netlist $build/synth.v

# REPORTS
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_check_types > $build/synth_electrical.txt
report_self_check > $build/synth_self_check.txt

# SIZE WITHOUT BUFFERS
# Placement removes the buffer trees of synthesis and builds its own, so the
# size of the netlist is counted without them, as sign-off counts it.
set handle [open $build/synth_cells.txt]
set usage [read $handle]
close $handle
array set count {all 0 macros 0 buffers 0 ties 0 flops 0}
array set area {all 0.0 macros 0.0 buffers 0.0 ties 0.0 flops 0.0}
foreach line [split $usage \n] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+((?:sg13g2|RM)_\S+)\s*$} $line -> number cell_area cell]} {
    continue
  }
  set kind [switch -glob $cell {
    RM_* { list macros }
    sg13g2_buf_* { list buffers }
    sg13g2_tie* { list ties }
    sg13g2_dfrbp* { list flops }
    default { list other }
  }]
  foreach key [list all $kind] {
    if {[info exists count($key)]} {
      incr count($key) $number
      set area($key) [expr {$area($key) + $cell_area}]
    }
  }
}
set logic_cells [expr {$count(all) - $count(macros) - $count(buffers) - $count(ties)}]
set logic_area [expr {$area(all) - $area(macros) - $area(buffers) - $area(ties)}]
set handle [open $build/synth_summary.txt w]
puts $handle [format "cells without buffers and ties  %7d" $logic_cells]
puts $handle [format "standard-cell area without them %10.0f um2" $logic_area]
puts $handle [format "flops                           %7d  %10.0f um2" $count(flops) $area(flops)]
puts $handle [format "buffers                         %7d  %10.0f um2" $count(buffers) $area(buffers)]
puts $handle [format "macros                          %7d  %10.0f um2" $count(macros) $area(macros)]
puts $handle [format "all cells                       %7d  %10.0f um2" $count(all) $area(all)]
close $handle
