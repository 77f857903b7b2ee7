# Registers at a level's ports

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers whose D an input port reaches through repeaters, or through one
# gate whose only load is that register
proc input_registers {net} {
  set registers {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net gates]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
        continue
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {[is_repeater $inst]} {
        lappend nets $next $gates
      } elseif {$gates == 0 && [llength [$next getITerms]] == 2} {
        lappend nets $next 1
      }
    }
  }
  return $registers
}

# The register that drives an output port through repeaters
proc output_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return ""
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register and pin pairs, inputs first. Clock, reset, scan and test ports
# are left out, since they reach many registers.
proc port_register_pairs {block} {
  set port_registers {}
  set claimed {}
  foreach direction {INPUT OUTPUT} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL" \
          || [regexp {^(clk|rst|rst_n|scan_|test_mode|bist_mode|tile_id)} $name]} {
        continue
      }
      if {$direction eq "INPUT"} {
        set registers [input_registers [$bterm getNet]]
      } else {
        set registers [output_register [$bterm getNet]]
      }
      foreach inst $registers {
        if {$inst ne "" && $inst ni $claimed} {
          lappend claimed $inst
          lappend port_registers [list $inst {*}[pin_center $bterm]]
        }
      }
    }
  }
  return $port_registers
}
