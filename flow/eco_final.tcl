source flow/setup.tcl
source flow/reports.tcl

# FINAL LAYOUT
# The DEF of the metal-only change holds every cell of the release, fill
# included, so it only needs its supplies checked before it is written out.
read_def $build/6_final.def
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
write_db $build/6_final.odb
write_verilog $build/6_final.v

# MODES
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

# EXTRACTION
# The same extraction as the release's route stage, with the maximum and
# minimum corners scaled from it by 1.12 and 0.88.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
foreach {suffix factor} {max 1.12 min 0.88} {
  set in [open $build/6_route.spef]
  set out [open $build/6_route_$suffix.spef w]
  set in_cap 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      set in_cap [expr {$keyword eq "*CAP"}]
      if {$keyword eq "*D_NET"} {
        lassign [split $line] keyword name total
        puts $out "*D_NET $name [expr {$total * $factor}]"
        continue
      }
    } elseif {$in_cap && $line ne ""} {
      set cut [string last " " $line]
      puts $out "[string range $line 0 $cut][expr {[string range $line $cut+1 end] * $factor}]"
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}
foreach {scene spef} {slow max shift_slow max fast min shift_fast min} {
  read_spef -corner $scene $build/6_route_$spef.spef
}

# REPORTS
set antenna_report $build/reports/eco_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set report [open $build/reports/eco.rpt w]
puts $report "antenna violations: $antenna_nets nets"
foreach line [timing_summary] {
  puts $report $line
}
puts $report [hold_share $block]
set patch_pins [get_nets $::env(ECO_PREFIX)*]
foreach scene {slow fast} kind {max min} {
  set path [lindex [find_timing_paths -through $patch_pins -path_delay $kind -scene $scene -group_path_count 1] 0]
  puts $report [format "worst %s path through the patch at %s: slack %.3f ns, %s to %s" $kind $scene \
    [expr {[$path slack] * 1e9}] [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
}
close $report
report_checks -through $patch_pins -path_delay max -scene slow -digits 3 -fields {fanout cap slew}
report_checks -through $patch_pins -path_delay min -scene fast -digits 3
puts [read [open $build/reports/eco.rpt]]
