# Usage: tclsh tools/eqcheck_unit.tcl NETLIST REFERENCE OUTPUT TOP UNIT
# Writes the hierarchical netlist with every kept module but UNIT turned into
# the black box that the reference has at the same instance, so that both
# sides of a unit's proof hold the same boxes.
lassign $argv netlist reference output top unit

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

# Start and end of a module in the text.
proc module_span {text name} {
  set start [string first "\nmodule $name\(" "\n$text"]
  if {$start < 0} {
    error "no module $name"
  }
  set end [string first "endmodule" $text $start]
  return [list $start [expr {$end + [string length endmodule] - 1}]]
}

# Instance name to module name, for the instances of a module.
proc instances {text name} {
  set body [string range $text {*}[module_span $text $name]]
  set found {}
  foreach {line cell instance} [regexp -all -line -inline {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $body] {
    dict set found $instance $cell
  }
  return $found
}

# BOXES OF THE REFERENCE
set box_names [regexp -all -inline {\nmodule\s+(\S+?)\(} "\n[read_file $reference.boxes]"]
set boxes {}
dict for {instance cell} [instances [read_file $reference] $top] {
  if {$cell in $box_names} {
    dict set boxes $instance $cell
  }
}

# NETLIST WITH THE OTHER UNITS AS BOXES
# Modules that a synthesis built for several sets of parameters carry a
# suffix (gd_mover__7dc53898), and the reference names its boxes otherwise,
# so boxes are matched by instance.
set text [read_file $netlist]
set dropped {}
dict for {instance cell} [instances $text $top] {
  if {![dict exists $boxes $instance]} {
    continue
  }
  if {[regsub {__[0-9a-f]+$} $cell ""] eq $unit} {
    error "$instance of $unit is a black box of $reference"
  }
  set span [module_span $text $top]
  set body [string range $text {*}$span]
  set pattern "^(\\s+)\\\\?[string map {$ \\$} $cell](\\s+\\\\?[string map {[ \\[ ] \\] . \\.} $instance]\\s+\\()$"
  if {![regsub -line $pattern $body "\\1[dict get $boxes $instance]\\2" body]} {
    error "no instance $instance in $netlist"
  }
  set text [string replace $text {*}$span $body]
  lappend dropped $cell
}
foreach cell [lsort -unique $dropped] {
  set text [string replace $text {*}[module_span $text $cell] ""]
}
if {![string match "*\nmodule $unit*" "\n$text"]} {
  error "$netlist keeps no module $unit"
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "$unit: [dict size $boxes] black boxes, [llength [lsort -unique $dropped]] modules taken out"
