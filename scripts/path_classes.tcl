# Worst setup path to every failing end at the slow corner, one line each,
# for scripts/path_classes.py. STAGE is place (ideal clocks, placement
# estimate), grt (after the tree, global routes) or route (extracted).
set stage $::env(STAGE)
set resume [dict get {place 4_place grt 5_cts route 6_route} $stage]
source flow/setup.tcl

# PARASITICS
if {$stage eq "place"} {
  set ::clock_tree_built 0
  read_sdc $sdc_file
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  source scripts/routed_parasitics.tcl
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_routed_parasitics $build/6_route_max.spef slow
}

# FAILING ENDS
set slack_limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set out [open $::env(PATH_TABLE) w]
puts $out [join {slack role start start_master end end_pin levels cell_ns net_ns launch_ns capture_ns margin_ns} \t]
set ends [find_timing_paths -path_delay max -scene slow -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path_end $ends {
  set points [$path_end points]
  set cell 0.0
  set net 0.0
  set levels 0
  set previous ""
  foreach point $points {
    if {$previous ne ""} {
      set step [expr {[$point arrival] - [$previous arrival]}]
      if {[[$point pin] is_driver]} {
        set cell [expr {$cell + $step}]
        incr levels
      } else {
        set net [expr {$net + $step}]
      }
    }
    set previous $point
  }
  set first [[lindex $points 0] pin]
  set last [$path_end pin]
  set start_inst [$first instance]
  set start_name [expr {$start_inst eq "NULL" || $start_inst eq "" ? [get_full_name $first] : [get_full_name $start_inst]}]
  set start_master [expr {$start_inst eq "NULL" || $start_inst eq "" ? "port" : [get_property $start_inst ref_name]}]
  set end_inst [$last instance]
  set end_name [expr {$end_inst eq "NULL" || $end_inst eq "" ? [get_full_name $last] : [get_full_name $end_inst]}]
  puts $out [join [list [format %.3f [expr {[$path_end slack] * 1e9}]] [$path_end check_role] $start_name $start_master \
    $end_name [get_full_name $last] [expr {$levels - 1}] [format %.3f [expr {$cell * 1e9}]] [format %.3f [expr {$net * 1e9}]] \
    [format %.3f [expr {[[lindex $points 0] arrival] * 1e9}]] [format %.3f [expr {[$path_end target_clk_delay] * 1e9}]] \
    [format %.3f [expr {[$path_end margin] * 1e9}]]] \t]
}
close $out
puts "[llength $ends] ends at or below $slack_limit ns written to $::env(PATH_TABLE)"
