# Reads the routed SPEF, into the given scenes or all of them, and stops when
# a net with loads has no parasitics in it. Drivers without loads, such as the unused read port of an ingress
# buffer, are written without parasitics, so only loaded nets count.
proc read_routed_parasitics {spef {scenes {}}} {
  if {![file readable $spef]} {
    error "no routed parasitics at $spef"
  }
  if {[llength $scenes]} {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 4]"
  }
}
