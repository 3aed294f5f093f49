source flow/view_corner.tcl

# CONSTRAINTS
# The port driving cells are left out, because the timing view would count
# the driver's delay into every arc.
set source [open sdc/${design}_func.sdc]
set target [open $figures/${design}_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_routed_block $figures/${design}_views_$corner.sdc

# VIEWS
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
}
