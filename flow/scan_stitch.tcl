set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return {}
}

# clock domain: the clock port reached from the CLK pin through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} {
      return {}
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set input [single_input $source]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# a synchronizer's first stage takes its D from a register of another domain, through buffers at most
proc launching_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} {
      return {}
    }
    if {[[$source getMaster] isSequential]} {
      return $source
    }
    set input [single_input $source]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set scan_flops {}
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  dict set domains [$inst getName] [clock_domain [$inst findITerm CLK]]
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# flop list for the ordering
set flop_file $result_dir/scan_flops.txt
set out [open $flop_file w]
foreach box [list [$block getCoreArea]] {
  puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
# registers that launch into another domain
# A chain that ends on one makes its scan output a second reader of the crossing, which the sign-off's
# crossing check refuses, so these may neither start nor end a chain, like the first stages.
set crossing_sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set data [$inst findITerm D]
  if {![dict exists $domains $name] || $data eq "NULL"} {
    continue
  }
  set source [launching_register $data]
  if {$source ne "" && [dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne [dict get $domains $name]} {
    dict set crossing_sources [$source getName] 1
  }
}

set unclocked 0
foreach inst $scan_flops {
  set name [$inst getName]
  set domain [dict get $domains $name]
  if {$domain ni $clock_ports} {
    puts "scan: $name has no clock domain ($domain)"
    incr unclocked
    continue
  }
  set first_stage [string match $sync_first_stage_names $name]
  set source [launching_register [$inst findITerm D]]
  if {$source ne "" && [dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne $domain} {
    set first_stage 1
  }
  if {[dict exists $crossing_sources $name]} {
    set first_stage 1
  }
  set box [$inst getBBox]
  puts $out [format "flop %s %.3f %.3f %s %d" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $domain $first_stage]
}
close $out
if {$unclocked > 0} {
  error "scan: $unclocked scan flops have no clock domain"
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set chain_file $result_dir/chains.txt
exec python3 flow/scan_chains.py $flop_file $chain_file $chain_count >@ stdout 2>@ stderr

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [single_input $driver]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set stitched 0
set linked 0
set in [open $chain_file r]
while {[gets $in line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 0 || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    set index [lindex $words 1]
    set previous [port_net $block "scan_in\[$index\]"]
    incr stitched
    continue
  }
  if {[lindex $words 0] eq "end"} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
      drop_dead_drivers $old
    }
    $bterm connect $previous
    continue
  }
  set inst [$block findInst [lindex $words 0]]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [[$inst findITerm QN] getNet]
  incr linked
}
close $in
puts "scan: $stitched chains stitched over $linked flops"
