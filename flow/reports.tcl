# Hold cells are counted by the name that hold repair gives them.
proc hold_share {block} {
  set units [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  format "hold cells %d, %.0f um2 of %.0f um2 standard cells, %.2f %% (limit 10 %%)" \
    $count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]
}

proc timing_summary {} {
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend lines [format "%-10s setup WNS %.3f ns, hold WNS %.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $lines
}
