# PATHS
set design gse_dedup
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set corner $::env(VIEW_CORNER)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $build/views
file mkdir $views

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ONE CORNER
# Each timing view is written in a session with only its own corner loaded,
# because with several loaded the fast view takes the slow clock-to-output.
set cell_suffix [dict get {slow _slow_1p08V_125C.lib fast _fast_1p32V_m40C.lib} $corner]
set macro_suffix [dict get {slow _slow_1p08V_125C.lib fast _fast_1p32V_m55C.lib} $corner]
set spef [dict get {slow max fast min} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell$cell_suffix
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set path $platform_dir/lib/$master$macro_suffix
  if {![file exists $path]} {
    set path $sram_dir/lib/$master$macro_suffix
  }
  read_liberty $path
}
read_db $build/6_final.odb

# CONSTRAINTS
# The port driving cells are left out, because the timing view would count
# the driver's delay into every arc.
set source [open sdc/${design}_func.sdc]
set target [open $views/${design}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
read_spef $build/6_route_$spef.spef

# VIEWS
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
}
