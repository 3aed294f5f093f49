# PATHS
set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/${design}_func.sdc"}]
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
file mkdir $build

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $bank_master $buffer_master] {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# A stage that goes on from an earlier one names its database in resume.
if {[info exists resume]} {
  read_db $build/$resume.odb
} else {
  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach master [list $bank_master $buffer_master] {
    read_lef $sram_dir/lef/$master.lef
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
set macro_halo 40.0
set channel_rows 40.0

# PLACEMENT AND ROUTING SETTINGS
set signal_layers Metal2-Metal5
set south_density_limit 0.60
set place_density 0.55
set scan_chain_count 16
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists resume]} {
  set_routing_layers -signal $signal_layers
}
