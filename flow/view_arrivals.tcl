source flow/view_corner.tcl
set mode $::env(VIEW_MODE)
set sdc sdc/${design}_$mode.sdc
read_routed_block $sdc

# CLOCKS WITH PORT BUDGETS
# Every clock whose mean arrival the mode's SDC asks for.
set source [open $sdc]
set clocks [lsort -unique [regexp -all -inline {at_mean_arrival\s+\w+} [read $source]]]
close $source
if {![llength $clocks]} {
  error "$sdc asks for no mean clock arrival"
}

# ARRIVALS
# The SDC's budgets count from the register that at_mean_arrival picks as the
# reference. Its early and late clock arrivals, with the derates, are what
# the reference pin gives each port: late for a launch, early for a capture.
set target [open $figures/arrival_${mode}_$corner.txt w]
foreach {command clock} [join $clocks] {
  set edge [at_mean_arrival $clock]
  set pin [lindex $edge [expr {[lsearch $edge -reference_pin] + 1}]]
  if {$pin eq ""} {
    error "$clock has no reference register: is the tree built?"
  }
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $name:\n$text"
  }
  set mean [mean_clock_arrival $clock]

  # Against a reference pin the timer gives an output back the pessimism of
  # the clock path that its launching register shares with the reference.
  # A number can't carry that, so the smallest credit over every output
  # check on this clock is kept as a figure of its own.
  set credits {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_output_delay] && [get_name [$path_end target_clk]] eq $clock} {
        lappend credits [expr {abs([$path_end check_crpr]) * 1e9}]
      }
    }
  }
  if {![llength $credits]} {
    error "no output is timed against $clock"
  }
  set shared [tcl::mathfunc::min {*}$credits]
  set spread [expr {[tcl::mathfunc::max {*}$credits] - $shared}]

  puts $target [list $clock $corner $early $late $mean $shared $spread $name]
  puts [format "%s %s: reference %s, early %.4f late %.4f ns, mean of the registers %.4f ns" \
    $clock $corner $name $early $late $mean]
  puts [format "%s %s: shared clock path credit %.4f ns over %d output checks, spread %.4f ns" \
    $clock $corner $shared [llength $credits] $spread]
}
close $target
