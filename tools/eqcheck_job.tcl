# Usage: tclsh tools/eqcheck_job.tcl DIR TOP THREADS BUDGET KIND GOLDEN CANDIDATE STAGES LIBERTY...
# KIND is "reference" for the RTL as written by the reference command (GOLDEN
# is then DIR/in/ref.v, already in place), "words" for the RTL as synthesis
# read it, or "netlist". STAGES is the synthesis stages folder, or "-".
lassign $argv folder top threads budget kind golden candidate stages
set libraries [lrange $argv 8 end]
file mkdir $folder/in

# NETLISTS WITHOUT SCAN OUTPUTS
# The chain ends exist only in the layout, so scan_out becomes an inner wire.
proc copy_without_scan_out {netlist copy top} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
    error "$netlist has no module $top"
  }
  set ports [split [string range $text {*}$header] ","]
  set kept [lsearch -all -inline -not -regexp $ports {^\s*scan_out\s*$}]
  set text [string replace $text {*}$header [join $kept ","]]
  if {[regexp {\n\s*wire\s+\[15:0\]\s+scan_out\s*;} $text]} {
    regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $text "" text
  } elseif {![regsub {\n(\s*)output(\s+\[15:0\]\s+scan_out\s*;)} $text "\n\\1wire\\2" text]} {
    error "$netlist declares no scan_out output"
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
}

copy_without_scan_out $candidate $folder/in/net.v $top
if {$kind eq "reference"} {
  set golden_input {['in/ref.v', 'in/ref.v.boxes']}
  set candidate_input {['in/net.v', 'in/ref.v.boxes']}
} else {
  copy_without_scan_out $golden $folder/in/golden.v $top
  set golden_input 'in/golden.v'
  set candidate_input 'in/net.v'
}

file delete -force $folder/in/stages
if {$stages ne "-"} {
  file copy $stages $folder/in/stages
}

# JOB
# Against the written RTL, registers go free, because synthesis drops those
# that nothing reads, and rst_n is held for three clocks, because the rx port
# flops have no reset. The RTL as synthesis read it names each flop as the
# netlist does, so registers pair by name there, as between two netlists.
set quoted [lmap library $libraries { format '%s' [file normalize $library] }]
set lines [list \
  "input_paths:" \
  "  - $golden_input" \
  "  - $candidate_input" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[[join $quoted {, }]\]"]
switch $kind {
  reference {
    lappend lines "mode: replace" "golden_x: free" "coarse_cells: true" \
      "reset: {rst_n: 0}" "reset_cycles: 3" "unset_registers: chosen_after_reset"
  }
  words { lappend lines "registers: paired" "coarse_cells: words" }
  netlist { lappend lines "registers: paired" }
  default { error "unknown golden kind $kind" }
}
lappend lines \
  "clock: \['core_clk', 'rx_a_clk', 'rx_b_clk', 'scan_clk'\]" \
  "control_rule: off" \
  "constants: {scan_en: 0, scan_mode: 0}"
if {$stages ne "-"} {
  lappend lines "hints: \['in/stages'\]"
}
lappend lines \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: report.json" \
  "log_file: eqcheck.log"
set handle [open $folder/job.yaml w]
puts $handle [join $lines \n]
close $handle
