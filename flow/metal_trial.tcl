source flow/settings.tcl
stage_hook metal_trial
load_views
read_db [setting TRIAL_START]
load_timing
set trial_dir [setting TRIAL_DIR]
file mkdir $trial_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set log [open $trial_dir/changes.txt w]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells and nets of the revision bits and the spares carry dont_touch, which also bars these edits,
# so it is taken off around them and put back.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      dict set ::held_nets [$held getName] [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch [dict get $::held_nets [$held getName]]
      lappend ::touched $held
    }
  }
  puts $::log [format "%-50s %-4s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] \
    [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

global_route -start_incremental

# revision: minor release 0x02 to 0x03, bit 16 of CONFIG from its tie-low cell to its tie-high neighbour
set bit u_ahb_slave.g_release\[0\].u_bit
set tie_high [$block findInst $bit.tie_high]
set tie_low [$block findInst $bit.tie_low]
set value_net [[$tie_low findITerm L] getNet]
set open_net [[$tie_high findITerm H] getNet]
if {$open_net eq "NULL"} {
  set open_net [new_net trial_revision_open]
}
reconnect $tie_low L $open_net
reconnect $tie_high H $value_net

# a spare flop on a clock leaf, with a spare inverter from a live net into its data
# The nearest functional flop gives the leaf net of its domain and, at its output, the live net.
set spare_flop ""
set best ""
set spare_pattern [setting TRIAL_SPARE_FLOP spare*]
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [inst_center $inst] x y
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[string match spare* [$other getName]] || ![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set clock_term [$other findITerm CLK]
    set output_term [$other findITerm QN]
    if {$clock_term eq "NULL" || $output_term eq "NULL" || [$clock_term getNet] eq "NULL" || [$output_term getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spare_flop $inst
      set neighbour $other
    }
  }
  break
}
if {$spare_flop eq ""} {
  error "trial: no spare flop found"
}
set group [join [lrange [split [$spare_flop getName] _] 0 end-1] _]
set spare_gate [$block findInst ${group}_inv0]
if {$spare_gate eq "NULL"} {
  error "trial: no inverter in spare group $group"
}
set leaf_net [[$neighbour findITerm CLK] getNet]
set live_net [[$neighbour findITerm QN] getNet]
set data_net [new_net trial_spare_data]
reconnect $spare_flop CLK $leaf_net
reconnect $spare_gate A $live_net
reconnect $spare_gate Y $data_net
reconnect $spare_flop D $data_net
puts $log [format "spare flop %s beside %s (%.1f um), leaf net %s, live net %s" [$spare_flop getName] \
  [$neighbour getName] [expr {double($best) / $dbu}] [$leaf_net getName] [$live_net getName]]

# only the touched nets lose their wires
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts $log "nets with new wires: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $log "  $name"
}
close $log

global_route -end_incremental
detailed_route -output_drc $trial_dir/drc.rpt -verbose 1
global_connect

write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells [concat $tap_master $fillers] $trial_dir/trial.v
