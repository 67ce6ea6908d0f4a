# Clock arrivals at sinks and the registers that they are compared with

# Arrival of the rising clock edge at a pin, midway between early and late
# as sign-off takes it, by clock
proc clock_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc clock_arrival {pin scene} {
  lindex [dict values [clock_arrivals $pin $scene]] 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# Loads of a net other than buffers and inverters, followed through these
proc loads_through_buffers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$depth < 4 && [$master isCore] && [llength [signal_inputs $inst]] == 1 && ![is_register $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# Registers that take an SRAM's read data, through buffers alone
proc read_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads_through_buffers [$iterm getNet]] {
      set inst [$load getInst]
      if {[is_register $inst] && [[$load getMTerm] getName] eq "D"} { lappend registers $inst }
    }
  }
  return [lsort -unique $registers]
}

# Registers on the paths of the ports that match a pattern: forward from
# inputs and backward from outputs, through logic only
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_after [$bterm getNet]]
    } else {
      lappend registers {*}[registers_before [$bterm getNet]]
    }
  }
  return [lsort -unique $registers]
}

proc registers_after {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[[$inst getMaster] isCore]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc registers_before {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[[$inst getMaster] isCore]} {
          foreach input [signal_inputs $inst] {
            if {[$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_pin {inst} {
  sta::find_pin "[$inst getName]/CLK"
}
