# Usage: tclsh tools/eqcheck_gating_job.tcl DIR TOP THREADS BUDGET CLOCKS RESETS LIBERTY...
# Writes DIR/job.yaml for the reference DIR/in/ref.v against the netlist
# DIR/in/net.v. CLOCKS and RESETS are lists of port names, each reset active low.
lassign $argv folder top threads budget clocks resets
set libraries [lrange $argv 6 end]

set quoted [lmap library $libraries { format '%s' [file normalize $library] }]
set clock_list [lmap clock $clocks { format '%s' $clock }]
set reset_map [lmap reset $resets { format {%s: 0} $reset }]

# Registers go free, because the clock gates of one side have no partner on
# the other. Both sides start from the reset.
set lines [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[[join $quoted {, }]\]" \
  "mode: reset" \
  "reset: {[join $reset_map {, }]}" \
  "reset_cycles: 2" \
  "coarse_cells: true" \
  "golden_x: free" \
  "clock: \[[join $clock_list {, }]\]"]

# With several clocks the guard against pulses on clocks and resets is off,
# so glitches and crossings go unchecked.
if {[llength $clocks] > 1} {
  lappend lines "control_rule: off"
}
lappend lines \
  "constants: {scan_en: 0}" \
  "hints: \['in/stages'\]" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: report.json" \
  "log_file: eqcheck.log"

set handle [open $folder/job.yaml w]
puts $handle [join $lines \n]
close $handle
