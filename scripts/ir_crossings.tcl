set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set out_dir $build/ir_crossings
file delete -force $out_dir
file mkdir $out_dir

# SETTINGS
# The hub's straps and the target power come from make, so a run without them
# stops here instead of taking a default.
proc setting {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) < 0} {
    error "$name is not set to a number"
  }
  return $::env($name)
}
set strap_pitch [setting HUB_STRAP_PITCH]
set strap_width [setting HUB_STRAP_WIDTH]
set strap_offset [setting HUB_STRAP_OFFSET]
set target_mw [setting IR_POWER_MW]
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
set supply 1.2
if {$strap_pitch <= $strap_width} {
  error "strap pitch $strap_pitch um leaves no room for $strap_width um straps"
}

# TYPICAL LIBRARIES
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set view $platform_dir/lib/${master}_typ_1p20V_25C.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
  read_liberty $view
}

foreach input [list $build/6_final.odb $build/6_route.spef] {
  if {![file readable $input]} {
    error "no $input"
  }
}
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SHEET AND VIA RESISTANCE
# The flow's set_layer_rc leaves its timing correlation values in the
# database, a tenth of the kit's via resistance and ten times its Metal1 sheet
# resistance. The grid is solved with the technology LEF's own values.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
if {![file readable $tech_lef]} {
  error "no $tech_lef"
}
set file [open $tech_lef]
set layer ""
set resistances {}
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\M} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}
close $file
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
  if {![dict exists $resistances $name]} {
    error "$tech_lef gives no resistance for $name"
  }
}
dict for {name ohms} $resistances {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
  }
}
puts "info  resistances from the technology LEF: $resistances"

set ::clock_tree_built 1
read_sdc sdc/${design}_func.sdc
source scripts/routed_parasitics.tcl
read_routed_parasitics $build/6_route.spef

# POWER
# Each instance draws its power of the level's sign-off run at the workload
# (power/instances.tsv of that run), so that a gated register or clock branch
# draws what its enable lets it. A vectorless estimate clocks every gated
# branch, which put the gated block at 167 mW with no data activity at all.
# A few antenna cells have a slightly negative internal power, which counts as
# none. The instances must add up to the level's sign-off power within 2%.
set instance_file $::env(IR_INSTANCE_POWER)
if {![file exists $instance_file]} {
  error "no instance power $instance_file: run the level's sign-off first"
}
set file [open $instance_file]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] 5] ne "total_w"} {
  error "$instance_file: unexpected header '$header'"
}
set power_mw 0.0
set instances 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![string is double -strict $watts]} {
    error "$instance_file: no power in '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$instance_file: no instance $name in the database"
  }
  set watts [expr {max(0.0, $watts)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set power_mw [expr {$power_mw + 1e3 * $watts}]
  incr instances
}
close $file
puts [format "info  power %.1f mW of %d instances from %s, target %.1f mW" $power_mw $instances $instance_file $target_mw]
if {abs($power_mw - $target_mw) > 0.02 * $target_mw} {
  error [format "power %.1f mW is not within 2%% of %.1f mW" $power_mw $target_mw]
}

# CROSSINGS
# Each TopMetal1 strap of a net is fed where a hub strap of the same net
# crosses it. VDD straps are centred at the offset plus whole pitches, VSS
# straps half a pitch above them, and a strap must lie wholly on the block's.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failures 0
set toml [open $out_dir/sources.toml w]
puts $toml "\[power\]"
foreach {net_name first} [list VDD $strap_offset VSS [expr {$strap_offset + $strap_pitch / 2.0}]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    error "$net_name has no TopMetal1 straps"
  }

  set crossings {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    for {set y $first} {$y + $strap_width / 2.0 <= $top} {set y [expr {$y + $strap_pitch}]} {
      if {$y - $strap_width / 2.0 >= $bottom} {
        lappend crossings [list $x $y]
      }
    }
  }
  if {![llength $crossings]} {
    error "no hub strap crosses the $net_name straps"
  }

  set vsrc $out_dir/$net_name.vsrc
  set file [open $vsrc w]
  set entries {}
  foreach crossing $crossings {
    lassign $crossing x y
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $strap_width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    lappend entries [format {["TopMetal1", %.3f, %.3f]} $x $y]
  }
  close $file
  puts $toml "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"

  # STATIC DROP
  set voltages $out_dir/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages
  if {![file readable $voltages]} {
    error "no voltages written for $net_name"
  }
  set file [open $voltages]
  gets $file
  set worst -1.0
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
    incr pins
  }
  close $file
  if {!$pins} {
    error "no pin voltages for $net_name"
  }

  set worst_pct [expr {100.0 * $worst / $supply}]
  set result [expr {$worst_pct <= $limit_pct ? "ok  " : "FAIL"}]
  puts [format "%s  %s worst drop %.2f mV, %.3f%% of %.1f V (limit %.1f%%), at %s, fed at %d crossings" \
    $result $net_name [expr {$worst * 1e3}] $worst_pct $supply $limit_pct $where [llength $crossings]]
  if {$result eq "FAIL"} {
    incr failures
  }
}
close $toml

if {$failures} {
  puts "IR FAIL  $failures of 2 rails over $limit_pct% with hub straps at a $strap_pitch um pitch"
  exit 1
}
puts "IR PASS  both rails within $limit_pct% with hub straps at a $strap_pitch um pitch"
