# PATHS
set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/${design}_func.sdc"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
file mkdir $build

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# Views are the platform's, as sign-off reads them. The kit alone has the
# two-port macro.
proc view_path {master folder suffix} {
  global platform_dir sram_dir
  set path $platform_dir/$folder/$master$suffix
  expr {[file exists $path] ? $path : "$sram_dir/$folder/$master$suffix"}
}

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $bank_master $buffer_master] {
  read_liberty -corner slow [view_path $master lib _slow_1p08V_125C.lib]
  read_liberty -corner fast [view_path $master lib _fast_1p32V_m55C.lib]
}

# A stage that goes on from an earlier one names its database in resume.
if {[info exists resume]} {
  read_db $build/$resume.odb
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master [list $bank_master $buffer_master] {
    read_lef [view_path $master lef .lef]
  }
}

# WIRE RC
# Ohm and pF per micron, from the kit's flow correlation. Metal1 carries almost
# only pins and rails, so its capacitance is kept near zero.
foreach {layer resistance capacitance} {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3} {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN SETTINGS
set aspect_ratio 3.5
set start_utilization 0.52
set core_margin_x 4.80
set core_margin_y 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_halo 40.0                ;# keep-out on a macro's pin edge
set side_halo 10.0               ;# keep-out on its other edges
set channel_rows 48.0             ;# rows between the halos of a bank pair
set buffer_channel_rows 60.0      ;# rows between the halos of the buffer pair

# PLACEMENT AND ROUTING SETTINGS
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5   ;# clock nets above the registers
set south_density_limit 0.60
set place_density 0.58
set column_density 25            ;# percent, north columns during global placement
set channel_density 60           ;# percent, bank channels, half of it the fixed registers
set scan_chain_count 16
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists resume]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Instances of a master, by name.
proc masters_of {block master_name} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}

# Clock gates of register groups: every gate outside the bank array, whose
# bank and read clocks are built by hand.
proc is_register_gate {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match bank_array.* [$inst getName]]}
}

# Keep-out of a macro in database units: the pin halo on its pin edge (the
# bottom, or the top when mirrored) and the side halo elsewhere.
proc keepout_box {inst} {
  global pin_halo side_halo
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [expr {round($pin_halo * $units)}]
  set side [expr {round($side_halo * $units)}]
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "MX" ? $side : $pin}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin : $side}]
  list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]
}
