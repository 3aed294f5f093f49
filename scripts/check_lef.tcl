set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$build/views/$design.lef"}]
set def [expr {[info exists ::env(VIEW_DEF)] ? $::env(VIEW_DEF) : "$build/6_final.def"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set supply_layer TopMetal1

foreach path [list $lef $def] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# LAYOUT
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set path $platform_dir/lef/$master.lef
  if {![file exists $path]} {
    set path $sram_dir/lef/$master.lef
  }
  read_lef $path
}
read_def $def
set block [ord::get_db_block]

# ABSTRACT
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef has no macro $design"
}

set failures 0
proc check {ok message} {
  global failures
  puts "[expr {$ok ? "ok  " : "FAIL"}] $message"
  if {!$ok} {
    incr failures
  }
}
proc shapes {boxes dx dy} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
  }]
}

# SIZE
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_size [list [$die dx] [$die dy]]
set lef_size [list [$master getWidth] [$master getHeight]]
check [expr {$die_size eq $lef_size}] [format "size %.2f by %.2f um, die %.2f by %.2f um" \
  {*}[lmap value [concat $lef_size $die_size] {expr {$value / double($units)}}]]

# PINS
set missing {}
set moved {}
set supply_layers {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    lappend placed {*}[$bpin getBoxes]
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    lappend abstract {*}[$mpin getGeometry]
  }
  set expected [shapes $placed [$die xMin] [$die yMin]]
  if {$expected ne [shapes $abstract 0 0]} {
    lappend moved $name
  }
  set layers [lsort -unique [lmap shape $expected {lindex $shape 0}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
  } else {
    lappend signal_layers {*}$layers
  }
}
set extra [lmap mterm [$master getMTerms] {
  expr {[$block findBTerm [$mterm getName]] eq "NULL" ? [$mterm getName] : [continue]}
}]
set bterm_count [llength [$block getBTerms]]
set message "pins: $bterm_count in the DEF, [llength [$master getMTerms]] in the LEF"
if {[llength $missing]} {
  append message ", missing from the LEF: [lrange $missing 0 4]"
}
if {[llength $extra]} {
  append message ", not in the DEF: [lrange $extra 0 4]"
}
check [expr {![llength $missing] && ![llength $extra]}] $message
set message "pin shapes and layers equal the DEF's on [expr {$bterm_count - [llength $missing] - [llength $moved]}] of $bterm_count pins"
if {[llength $moved]} {
  append message ", differing: [lrange $moved 0 4]"
}
check [expr {![llength $moved] && $bterm_count > 0}] $message
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq [list $supply_layer]}] "supply pins on [join $supply_layers {, }], expected $supply_layer"
puts "info signal pins on [join [lsort -unique $signal_layers] {, }]"

# ROUTING LAYERS IN USE
# Layers named by the DEF's nets, special nets and pins, and by the masters'
# pins and obstructions.
set used {}
set file [open $def]
fconfigure $file -buffersize 1048576
set routing_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_names [$layer getName]
  }
}
set pattern "\\m([join $routing_names |])\\M"
set in_routing 0
while {[gets $file line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|PINS) } $line]} {
    set in_routing 1
  } elseif {[regexp {^END (NETS|SPECIALNETS|PINS)} $line]} {
    set in_routing 0
  } elseif {$in_routing} {
    foreach {match layer} [regexp -all -inline $pattern $line] {
      dict set used $layer 1
    }
  }
}
close $file
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[info exists seen([$cell getName])]} {
    continue
  }
  set seen([$cell getName]) 1
  set boxes [$cell getObstructions]
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set used [$layer getName] 1
    }
  }
}
set used [lsort [dict keys $used]]

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getName] 1
  }
}
set obstructed [lsort [dict keys $obstructed]]
set free [lmap layer $routing_names {expr {$layer in $used ? [continue] : $layer}}]
check [expr {$obstructed eq $used}] \
  "obstructions on [join $obstructed {, }]; routing layers in use [join $used {, }]; free [join $free {, }]"

if {$failures} {
  puts "$failures abstract checks failed for $lef"
  exit 1
}
puts "the abstract matches $def"
