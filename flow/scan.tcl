# SCAN TRACING
# A flop's domain is the functional clock port found by walking back from its
# clock pin through buffers, gates and the clock mux. Inputs that only steer
# (mux select, gate enable, test enable) are not followed.
set clock_ports {core_clk rx_a_clk rx_b_clk}
set steering_pins {S S0 S1 GATE SCE}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net {depth 0}} {
  global clock_ports steering_pins
  if {$net eq "NULL" || $depth > 40} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      return [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $steering_pins} {
      continue
    }
    set source [clock_source [$iterm getNet] [expr {$depth + 1}]]
    if {$source ne ""} {
      return $source
    }
  }
  return ""
}

proc flop_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists domain_of_net($key)]} {
    set domain_of_net($key) [clock_source $net]
  }
  return $domain_of_net($key)
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

# Walks back from a pin through buffers and inverters to the cell or port that
# makes the value.
proc value_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [list port [lindex $ports 0]] : {}}]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# The first stage of a synchronizer takes its data from a flop of another
# domain or from an asynchronous reset port, or holds a constant as in a reset
# synchronizer. A few gates may stand between, as in a reset bypass.
set asynchronous_ports {rst_n rx_a_rst_n rx_b_rst_n}

proc is_first_stage {inst} {
  global asynchronous_ports
  set domain [flop_domain $inst]
  lassign [value_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [expr {[$source getName] in $asynchronous_ports}]
  }
  if {$kind ne "cell"} {
    return 1
  }
  if {[string match *tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[[$source getMaster] isBlock]} {
    return 0
  }
  set cells [list $source]
  for {set level 0} {$level < 3 && [llength $cells] < 50} {incr level} {
    set inputs {}
    foreach cell $cells {
      if {[$cell findITerm CLK] ne "NULL"} {
        if {[flop_domain $cell] ne $domain} {
          return 1
        }
        continue
      }
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          lassign [value_source $pin] kind next
          if {$kind eq "port" && [$next getName] in $asynchronous_ports} {
            return 1
          }
          if {$kind eq "cell" && ![[$next getMaster] isBlock]} {
            lappend inputs $next
          }
        }
      }
    }
    set cells $inputs
  }
  foreach cell $cells {
    if {[$cell findITerm CLK] ne "NULL" && [flop_domain $cell] ne $domain} {
      return 1
    }
  }
  return 0
}
