# Port registers of the lane

# Cells that pass a value on unchanged or inverted
proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc is_register {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

# Registers whose D pin a net reaches through buffers and inverters
proc registers_after {net} {
  set found {}
  set seen [dict create [$net getName] 1]
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set found [$inst getName] $inst
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[[$output getMTerm] getIoType] ne "OUTPUT" || $next eq "NULL"} continue
          if {[dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend front $next
        }
      }
    }
  }
  return $found
}

# The register that drives a net through buffers and inverters, if any
proc register_before {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} { return [list [$inst getName] $inst] }
    if {![is_buffer $master]} { return {} }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
    set net [$input getNet]
  }
  error "net [$net getName] is driven through more than 64 buffers"
}

# Registers behind the input ports and ahead of the output ports
# Returns {input {name inst ...} output {name inst ...}}. The clock's own source ports are left out.
proc port_registers {block clock_ports} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
      set inputs [dict merge $inputs [registers_after $net]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set found [register_before $net]
      if {[llength $found]} {
        dict set outputs {*}$found
      }
    }
  }
  return [dict create input $inputs output $outputs]
}
