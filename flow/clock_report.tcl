# registers that reach a macro pin through logic alone
proc launch_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# {clock early late} of the rising edge at a pin, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# Insertion and skew of each clock over its registers and macro clock pins, clock gates left out,
# and the lead of each macro clock pin over its launch registers. Arrivals are midway between
# early and late, as sign-off takes them; the hold lead takes the early launch and the late macro edge.
proc clock_report {file} {
  set out [open $file w]
  set arrivals {}
  set macro_pins {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set macro_pins $inst {}
      continue
    }
    lappend sinks $pin
  }
  # the timer lists one clock pin of each macro, so the second pin of a fifo is found by its net
  dict for {inst unused} $macro_pins {
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_iterms $iterm
      }
    }
    dict set macro_pins $inst $clock_iterms
    foreach iterm $clock_iterms {
      lappend sinks [sta::find_pin [$iterm getName]]
    }
  }
  foreach pin $sinks {
    foreach corner {slow fast} {
      set arrival [rise_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival clock early late
      dict lappend arrivals "$clock $corner" [expr {($early + $late) / 2.0}]
    }
  }
  puts $out [format "%-6s %-5s %6s %9s %9s %9s %7s" clock corner sinks earliest mean latest skew]
  foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    foreach corner {slow fast} {
      set values [dict get $arrivals "$clock $corner"]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-6s %-5s %6d %9.1f %9.1f %9.1f %7.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
      puts $out $line
      puts "clocks: $line"
    }
  }

  puts $out ""
  puts $out [format "%-48s %-5s %9s %9s %9s %9s" "macro clock pin" corner macro launch lead "hold lead"]
  dict for {inst clock_iterms} $macro_pins {
    set clock_pins [lmap iterm $clock_iterms {sta::find_pin [$iterm getName]}]
    set launch {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ni $clock_iterms} {
        foreach register [launch_registers $iterm] {
          dict set launch [$register getName] [sta::find_pin [[$register findITerm CLK] getName]]
        }
      }
    }
    foreach pin $clock_pins {
      foreach corner {slow fast} {
        lassign [rise_arrival $pin $corner] clock macro_early macro_late
        set launch_mid {}
        set launch_early {}
        foreach register_pin [dict values $launch] {
          lassign [rise_arrival $register_pin $corner] register_clock early late
          if {$register_clock eq $clock} {
            lappend launch_mid [expr {($early + $late) / 2.0}]
            lappend launch_early $early
          }
        }
        set macro_mid [expr {($macro_early + $macro_late) / 2.0}]
        set earliest [tcl::mathfunc::min {*}$launch_mid]
        set line [format "%-48s %-5s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $corner $macro_mid $earliest \
          [expr {$earliest - $macro_mid}] [expr {[tcl::mathfunc::min {*}$launch_early] - $macro_late}]]
        puts $out $line
        if {$corner eq "fast"} {
          puts "clocks: $line"
        }
      }
    }
  }
  close $out
}
