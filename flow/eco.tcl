set resume start
source flow/setup.tcl
source flow/reports.tcl
source $build/eco_patch.tcl
set eco_prefix $::env(ECO_PREFIX)

# MODES
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_mode shift
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
read_sdc -mode shift sdc/${design}_shift.sdc
set_mode func

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports
set summary {}

# START
# The fill of the routed block goes, so that the patch finds free sites. Every
# start cell is recorded with its master and place for the frozen figures.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# REGISTER NETS
# Nets are looked up before any pin moves, so that an old data net is the
# one that 1.0 computes.
proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no net on $pin"
  }
  return $iterm
}

set touched_nets [dict create]
set source_net [dict create]
foreach connection $patch_pins {
  lassign $connection cell pin role register
  switch $role {
    q { set net [[register_pin $register Q] getNet] }
    d { set net [[register_pin $register D] getNet] }
    default { continue }
  }
  dict set source_net "$role $register" $net
  dict set touched_nets [$net getName] 1
}

# PATCH CELLS
set patch_nets [dict create]
foreach output $patch_outputs {
  lassign $output name
  dict set patch_nets $name [odb::dbNet_create $block $name]
}
foreach connection $patch_pins {
  lassign $connection cell pin role name
  if {$role eq "net" && ![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
}

set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
}

foreach connection $patch_pins {
  lassign $connection cell pin role name
  set iterm [[$block findInst $cell] findITerm $pin]
  if {$role eq "net"} {
    $iterm connect [dict get $patch_nets $name]
  } else {
    $iterm connect [dict get $source_net "$role $name"]
  }
}

# REGISTER PINS THAT THE PATCH DRIVES
# A rewired data pin leaves its old net, which now feeds the patch alone.
set point_signal ""
foreach output $patch_outputs {
  lassign $output name role register
  if {$role eq "point"} {
    set point_signal [dict get $patch_nets $name]
    continue
  }
  set iterm [register_pin $register D]
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $patch_nets $name]
}

# POINT GATES
# Each root net of a slot mask of 1.0 (passed or freed by the skip) gets a
# gate that sets the mask when the chosen carrier has an ahead counter, and
# every load of the root moves behind that gate. A root of inverted sense is
# cleared instead.
set handle [open $build/eco_points.tsv]
set point_rows [lsearch -all -inline -not -glob [split [string trim [read $handle]] \n] "#*"]
close $handle
if {$point_signal eq "" || [llength $point_rows] == 0} {
  error "the patch has no point signal or no point roots"
}
set point_index 0
foreach row $point_rows {
  lassign [split $row \t] point polarity root
  set root_net [$block findNet $root]
  if {$root_net eq "NULL"} {
    error "no root net $root for $point"
  }
  set name ${eco_prefix}point_$point_index
  set gate_net [odb::dbNet_create $block ${name}_out]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$polarity eq "+"} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] $name]
    [$gate findITerm A] connect $root_net
    [$gate findITerm B] connect $point_signal
    [$gate findITerm X] connect $gate_net
  } else {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] $name]
    [$gate findITerm A] connect $point_signal
    [$gate findITerm B_N] connect $root_net
    [$gate findITerm Y] connect $gate_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gate_net
  }
  lappend new_cells $gate
  dict set patch_nets ${name}_out $gate_net
  dict set touched_nets $root 1
  incr point_index
}

dict for {name net} $patch_nets {
  dict set touched_nets $name 1
}
global_connect

# INITIAL PLACES
# Each new cell starts at the mean place of the cells of the layout that its
# nets reach, and a cell between patch cells alone at the mean of its
# neighbours.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set place [dict create]
foreach inst $new_cells {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match ${eco_prefix}* [[$other getInst] getName]]} {
        continue
      }
      lassign [pin_center $other] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count} {
    dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}] 1]
  }
}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    if {[dict exists $place [$inst getName]] && [lindex [dict get $place [$inst getName]] 2]} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $place $other_name]} {
          lassign [dict get $place $other_name] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}] 0]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    error "patch cell [$inst getName] reaches no register"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Start cells are locked, so that only the patch cells move to free sites.
proc hold_start_cells {start_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}
proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set held [hold_start_cells $start_cells]
detailed_placement
check_placement
release_cells $held

set displacement 0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
}
lappend summary "patch: [llength $new_cells] cells, [dict size $touched_nets] nets, $point_index point gates, largest legalization move [format %.1f [expr {$displacement / 1000.0}]] um"
puts [lindex $summary end]

# ROUTES OF THE CHANGED NETS
proc reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
reroute [dict keys $touched_nets]
global_route -end_incremental

# CORNER PARASITICS
# As in the routing stage: sign-off's nominal extraction with the capacitance
# 12 % up at the slow corner and 12 % down at the fast one.
proc scale_spef {source targets} {
  set in [open $source]
  fconfigure $in -buffersize 1048576
  set outs {}
  foreach {target factor} $targets {
    set out [open $target w]
    fconfigure $out -buffersize 1048576
    lappend outs $out $factor
  }
  set in_cap 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      set in_cap [expr {$keyword eq "*CAP"}]
      if {$keyword eq "*D_NET"} {
        lassign [split $line] keyword name total
        foreach {out factor} $outs {
          puts $out "*D_NET $name [expr {$total * $factor}]"
        }
        continue
      }
    } elseif {$in_cap && $line ne ""} {
      set cut [string last " " $line]
      set head [string range $line 0 $cut]
      set value [string range $line $cut+1 end]
      foreach {out factor} $outs {
        puts $out "$head[expr {$value * $factor}]"
      }
      continue
    }
    foreach {out factor} $outs {
      puts $out $line
    }
  }
  close $in
  foreach {out factor} $outs {
    close $out
  }
}

# DETAILED ROUTE
proc route_and_extract {label} {
  global build platform_dir block summary
  set drc_report $build/reports/eco_route_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match "*violation type:*" $line]} {
        incr violations
      }
    }
    close $file
  }
  write_db $build/6_route.odb

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_route.spef
  scale_spef $build/6_route.spef [list $build/6_route_max.spef 1.12 $build/6_route_min.spef 0.88]
  foreach {scene spef} {slow max shift_slow max fast min shift_fast min} {
    read_spef -corner $scene $build/6_route_$spef.spef
  }
  lappend summary "$label: router violations $violations, extracted" {*}[timing_summary] [hold_share $block]
  puts [join [lrange $summary end-5 end] \n]
}

route_and_extract "patch routed"

# REPAIR ROUNDS
# The margins of the routing stage of 1.0: setup under 0.1 ns, hold under
# 0.1 ns, and pins within 5 % of their slew and capacitance limits. The
# patch's long nets to the carriers need buffers that only extracted wires
# show, so rounds repeat, up to three, while a margin is still short.
proc shortfalls {} {
  set short {}
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -max -scene $scene] < 0.1} {
      lappend short setup
    }
    if {[sta::worst_slack -min -scene $scene] < 0.1} {
      lappend short hold
    }
  }
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $electrical \n] {
    if {[string match "*VIOLATED*" $line] && ![string match "*.macro/*" $line]} {
      lappend short design
    }
  }
  lsort -unique $short
}

# Start cells keep their masters in these rounds, so repairs size and buffer
# the patch's own cells and nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach round {1 2 3} {
  set short [shortfalls]
  if {$short eq ""} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  if {"setup" in $short} {
    repair_timing -setup -setup_margin 0.1
  }
  if {"hold" in $short} {
    repair_timing -hold -hold_margin 0.1
  }
  set held [hold_start_cells $start_cells]
  detailed_placement
  check_placement
  release_cells $held
  global_route -end_incremental
  route_and_extract "repair round $round ([join $short {, }])"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# FROZEN FIGURES
# Start cells that are gone, resized or moved, and cells that are new.
set added 0
set seen [dict create]
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  dict set seen $name 1
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - [dict size $seen]}]
lappend summary "cells added $added, removed $removed, resized $resized, moved $moved (fill left out)"

with_output_to_variable area { report_design_area }
lappend summary $area
set report [open $build/reports/eco.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

write_verilog $build/6_route.v
check_antennas -report_file $build/reports/eco_antennas.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $build/reports/eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $build/reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_timing.rpt
