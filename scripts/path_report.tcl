# Worst setup path at the slow corner to each group of registers in
# PATH_ENDS (patterns of register names, separated by spaces), on the routed
# database with its maximum-RC parasitics, in the flow's timing.
set resume 6_route
source flow/setup.tcl
source scripts/routed_parasitics.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
read_routed_parasitics $build/6_route_max.spef slow

foreach pattern $::env(PATH_ENDS) {
  set ends [get_pins -quiet $pattern/D]
  if {![llength $ends]} {
    error "no register data pin matches $pattern"
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -scene slow -group_path_count 1] 0]
  set points [llength [$path points]]
  puts [format "path %s: slack %.3f ns from %s to %s, %d pins" $pattern [expr {[$path slack] * 1e9}] \
    [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]] $points]
  report_checks -to $ends -path_delay max -scene slow -digits 3 -fields {fanout cap}
}
