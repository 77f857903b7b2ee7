# Hold buffers of a layout by class (DATABASE=build/srp_tile/6_final.odb openroad -exit -no_init)

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# What drives a net, through buffers: port, register, memory or logic
proc source_kind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return memory
    }
    if {[is_register $inst]} {
      return register
    }
    if {![is_buffer $inst]} {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  error "buffer chain of over 64 cells at [$net getName]"
}

# What a net feeds, through single-load buffers: scan input, port, memory or data input
proc sink_kind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return port
      }
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return data
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return memory
    }
    if {[is_register $inst]} {
      return [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "data"}]
    }
    if {![is_buffer $inst]} {
      return data
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "buffer chain of over 64 cells at [$net getName]"
}

array set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set source [source_kind [[$inst findITerm A] getNet]]
  set sink [sink_kind [[$inst findITerm Y] getNet]]
  if {$source eq "port"} {
    set class "partition input"
  } elseif {$sink eq "port"} {
    set class "partition output"
  } elseif {$source eq "memory" || $sink eq "memory"} {
    set class memory
  } elseif {$sink eq "scan"} {
    set class "scan hop"
  } else {
    set class functional
  }
  incr counts($class)
  incr total
}

puts [format "%-18s %8s" class buffers]
foreach class {"scan hop" "partition input" "partition output" memory functional} {
  puts [format "%-18s %8d" $class [expr {[info exists counts($class)] ? $counts($class) : 0}]]
}
puts [format "%-18s %8d of %d cells" total $total [llength [$block getInsts]]]
