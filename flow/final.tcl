set resume 6_route
source flow/setup.tcl

set block [ord::get_db_block]

# FILL
# Plain fill cells only, because the kit's decap cells break its Metal1
# spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# SUPPLIES
global_connect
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
write_def $build/6_final.def
write_verilog $build/6_final.v
