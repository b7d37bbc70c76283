source flow/settings.tcl
stage_hook metal_change
load_views
read_db [setting CHANGE_START]
set change_dir [setting CHANGE_DIR]
file mkdir $change_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $change_dir/changes.txt w]
set used_spares {}
set rerouted {}
set branches {}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc one_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "change: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}

proc driver {net {port_ok 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {$port_ok && [llength [$net getBTerms]]} {
    return NULL
  }
  error "change: [$net getName] has no driving cell"
}

proc expect {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "change: $what is [$inst getName] ($master), not $pattern"
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the cell behind a chain of buffers and inverters, with the number of inversions on the way
proc source_of {net} {
  set inversions 0
  while 1 {
    set inst [driver $net 1]
    if {$inst eq "NULL"} {
      return [list port:[$net getName] $inversions]
    }
    if {![is_repeater $inst]} {
      return [list $inst $inversions]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# the net of the repeater tree from net with the wanted polarity whose nearest load lies closest to inst
proc nearest_copy {net inversions inst} {
  set best ""
  set best_distance ""
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {$parity % 2 == $inversions % 2} {
        set d [distance $load $inst]
        if {$best eq "" || $d < $best_distance} {
          set best $current
          set best_distance $d
        }
      }
      if {[is_repeater $load]} {
        lappend queue [list [output_net $load] [expr {$parity + [is_inverter $load]}]]
      }
    }
  }
  if {$best eq ""} {
    error "change: no copy of [$net getName] with the wanted polarity"
  }
  return $best
}

proc note {text} {
  puts $::log $text
}

proc held_off {object} {
  set state [$object isDoNotTouch]
  $object setDoNotTouch 0
  return $state
}

# dont_touch on the spares and revision cells bars these edits, so it is lifted around each one
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set inst_state [held_off $inst]
  set states {}
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      dict set states [$held getName] [held_off $held]
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_state
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch [dict get $states [$held getName]]
    }
  }
 if {[string match spare_* [$inst getName]]} {
    dict set ::used_spares [$inst getName] [[$inst getMaster] getName]
  }
  note [format "connect %-44s %-3s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
  return $old
}

# a net that loses a pin, and every new net, is routed again whole
proc reroute {net} {
  lappend ::rerouted $net
}

# a net that only gains a pin keeps its wires and gets a branch from one of its nearest pins
proc branch {net inst pin} {
  set near {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend near [list [distance [$iterm getInst] $inst] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set choices {}
  foreach item [lrange [lsort -integer -index 0 $near] 0 3] {
    lappend choices [lrange $item 1 2]
  }
  lappend ::branches [list $net $inst $pin $choices]
}

proc join_net {net inst pin} {
  set old [reconnect $inst $pin $net]
  if {$old ne "NULL"} {
    reroute $old
  }
  branch $net $inst $pin
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "change: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  reroute $net
  return $net
}

# trace state and read path, found from the registers
set frozen [one_inst {u_trace_merge.frozen$*}]
set frozen_clock [pin_net $frozen CLK]
lassign [source_of $frozen_clock] clock_root clock_inversions
if {![string match port:* $clock_root]} {
  error "change: the frozen register's clock comes from [$clock_root getName] ([[$clock_root getMaster] getName]), not through buffers from a clock port, so a clock gate's enable may need the term too"
}
note "frozen register [$frozen getName] on [$frozen_clock getName], buffered from [string range $clock_root 5 end] with no clock gate"

set next_gate [driver [pin_net $frozen D]]
expect $next_gate OA21* "frozen's next-state gate"
set drain_net [pin_net $next_gate A2]
set reset_n_net [pin_net $next_gate B]

set read_register [one_inst {u_trace_merge.reg_rdata\[2\]$*}]
set read_gate [driver [pin_net $read_register D]]
expect $read_gate OAI22* "read bit 2's next-state gate"
if {[pin_net $read_gate A2] ne [pin_net $read_register QN]} {
  error "change: [$read_gate getName] A2 is not read bit 2's own value"
}
set value_n_net [pin_net $read_gate B1]

# control write, select and idle read, from the enable register's load logic
set enable [one_inst {u_trace_merge.enable$*}]
set load_gate [driver [pin_net $enable D]]
expect $load_gate AO33* "enable's load gate"
set write_n_net [pin_net $load_gate A2]
set write_net [pin_net $load_gate B2]
set write_inverter [driver $write_net]
expect $write_inverter INV* "the control write's inverter"
if {[pin_net $write_inverter A] ne $write_n_net} {
  error "change: [$write_net getName] is not the inverse of [$write_n_net getName]"
}
set write_register [one_inst {u_memory_bridge.reg_write$*}]
set request_register [one_inst {u_memory_decoder.block_req\[6\]$*}]
set decode_gate [driver $write_n_net]
expect $decode_gate OR3* "the control write's decode"
set select_n_net ""
foreach pin {A B C} {
  lassign [source_of [pin_net $decode_gate $pin]] origin inversions
  if {$origin ne $write_register && $origin ne $request_register} {
    set select_n_net [pin_net $decode_gate $pin]
  }
}
set select_inverter [driver $select_n_net]
expect $select_inverter INV* "the control select's inverter"
set select_net [pin_net $select_inverter A]

set read_done [one_inst {u_trace_merge.bank_read_done$*}]
set idle_net ""
foreach iterm [[pin_net $read_done QN] getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AND2* [[$gate getMaster] getName]]} {
    continue
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  lassign [source_of [pin_net $gate $other]] origin inversions
  if {$origin eq $write_register && $inversions % 2 == 0} {
    if {$idle_net ne ""} {
      error "change: more than one gate gives a cycle with no bank read and no write"
    }
    set idle_net [output_net $gate]
  }
}
if {$idle_net eq ""} {
  error "change: no gate gives a cycle with no bank read and no write"
}

# wrapped after restart, as the wrapped register's own next state takes it
set wrapped [one_inst {u_trace_merge.wrapped$*}]
set restart [one_inst {u_trace_merge.restart$*}]
set wrap_open_n_net ""
foreach iterm [[pin_net $wrapped QN] getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match OR2* [[$gate getMaster] getName]]} {
    continue
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  lassign [source_of [pin_net $gate $other]] origin inversions
  if {$origin eq $restart && $inversions % 2 == 1} {
    set wrap_open_n_net [output_net $gate]
  }
}
if {$wrap_open_n_net eq ""} {
  error "change: no gate gives restart or not wrapped"
}

# spare group nearest to the frozen register, and its cells
set spare_flop ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop0$} [$inst getName]]} {
    if {$spare_flop eq "" || [distance $inst $frozen] < [distance $spare_flop $frozen]} {
      set spare_flop $inst
    }
  }
}
set group [string range [$spare_flop getName] 0 end-6]
foreach cell {ao0 nor0 nor1 nand0 oai0 aoi0 inv0 inv1 tie} {
  set spare($cell) [$block findInst ${group}_$cell]
  if {$spare($cell) eq "NULL"} {
    error "change: spare group $group has no $cell"
  }
}
set tie_net [pin_net $spare(tie) L]
note [format "spare group %s, flop %s at %.2f um from the frozen register" $group [$spare_flop getName] \
  [expr {double([distance $spare_flop $frozen]) / $dbu}]]

# copies of the reset and of write data bit 2 near the group
lassign [source_of $reset_n_net] reset_root reset_inversions
set reset_net [nearest_copy [output_net $reset_root] [expr {$reset_inversions + 1}] $spare_flop]
set data_register [one_inst {u_memory_bridge.reg_wdata\[2\]$*}]
set data_n_net [nearest_copy [pin_net $data_register QN] 0 $spare_flop]

# two chain links on one ungated mclk leaf, the first driving the second's scan input, nearest the spare flop
set chain_file [open [setting CHANGE_START_CHAINS]]
set previous ""
set best_pair ""
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || [string match "chain *" $line] || $line eq "end"} {
    set previous ""
    continue
  }
  set link [$block findInst [string map {\\ ""} [string trim $line]]]
  if {$link eq "NULL"} {
    error "change: chain link [string trim $line] is not in the layout"
  }
  if {$previous ne ""} {
    set leaf [pin_net $link CLK]
    if {[pin_net $previous CLK] eq $leaf && [string match clknet_leaf_*_mclk [$leaf getName]] \
        && [pin_net $link SI] eq [pin_net $previous QN]} {
      set d [expr {[distance $previous $spare_flop] + [distance $link $spare_flop]}]
      if {$best_pair eq "" || $d < [lindex $best_pair 2]} {
        set best_pair [list $previous $link $d]
      }
    }
  }
  set previous $link
}
close $chain_file
lassign $best_pair link_before link_after
set leaf_net [pin_net $link_after CLK]
set scan_enable_net [pin_net $link_after SE]
note "chain links [$link_before getName] -> [$link_after getName] on [$leaf_net getName]"

foreach {what net} [list "control write" $write_net "control write, inverted" $write_n_net "control select" $select_net \
    "no bank read, no write" $idle_net "reset" $reset_net "write data bit 2, inverted" $data_n_net \
    "restart or not wrapped" $wrap_open_n_net "drain input of frozen's next state" $drain_net \
    "read bit 2's next value, inverted" $value_n_net] {
  note [format "%-36s %s" $what [$net getName]]
}

# freeze at wrap register: its own load selection and synchronous reset
set bit_n [new_net eco_freeze_at_wrap_n]
set load [new_net eco_freeze_at_wrap_load]
set next [new_net eco_freeze_at_wrap_next]
foreach {cell pin} [list $spare(ao0) A1 $spare(ao0) A2 $spare(ao0) B1 $spare(nor0) A] \
    net [list $write_net $data_n_net $write_n_net $reset_net] {
  join_net $net $cell $pin
}
reconnect $spare(ao0) B2 $bit_n
reconnect $spare(ao0) Y $load
reconnect $spare(nor0) B $load
reconnect $spare(nor0) Y $next
reconnect $spare_flop D $next
reconnect $spare_flop QN $bit_n
join_net $leaf_net $spare_flop CLK
join_net $scan_enable_net $spare_flop SE

# the flop joins its chain between the two links
set link_net [reconnect $link_after SI $bit_n]
reroute $link_net
reconnect $spare_flop SI $link_net

# read: bit 2 of the control register's value, ahead of the read data register
set read_select_n [new_net eco_control_read_n]
set read_bit_n [new_net eco_read_bit2_n]
set read_value_n [new_net eco_read_value2_n]
join_net $select_net $spare(nand0) A
join_net $idle_net $spare(nand0) B
reconnect $spare(nand0) Y $read_select_n
reconnect $spare(oai0) A1 $bit_n
reconnect $spare(oai0) A2 $read_select_n
reconnect $spare(oai0) B1 $value_n_net
reconnect $spare(oai0) B2 $value_n_net
reconnect $spare(oai0) Y $read_bit_n
reconnect $spare(inv0) A $read_bit_n
reconnect $spare(inv0) Y $read_value_n
reconnect $read_gate B1 $read_value_n
reroute $value_n_net

# freeze: wrapped after restart and the bit, ORed into the drain input of frozen's next state
set wrap_freeze [new_net eco_wrap_freeze]
set drain_n [new_net eco_drain_or_wrap_n]
set drain [new_net eco_drain_or_wrap]
reconnect $spare(nor1) A $bit_n
join_net $wrap_open_n_net $spare(nor1) B
reconnect $spare(nor1) Y $wrap_freeze
reconnect $spare(aoi0) A1 $drain_net
reconnect $spare(aoi0) A2 $drain_net
reconnect $spare(aoi0) B1 $wrap_freeze
reconnect $spare(aoi0) B2 $wrap_freeze
reconnect $spare(aoi0) Y $drain_n
reconnect $spare(inv1) A $drain_n
reconnect $spare(inv1) Y $drain
reconnect $next_gate A2 $drain
reroute $drain_net
reroute $tie_net

# revision: minor release 0x02 to 0x03, the reader of CONFIG bit 16 from its tie-low cell to its
# tie-high neighbour, so that each tie keeps the net named after its value
set bit u_ahb_slave.g_release\[0\].u_bit
set tie_high [$block findInst $bit.tie_high]
set tie_low [$block findInst $bit.tie_low]
set low_net [pin_net $tie_low L]
set high_net [pin_net $tie_high H]
set readers {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend readers [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
if {[llength $readers] != 1} {
  error "change: revision bit 16 has [llength $readers] readers on its tie-low cell"
}
foreach reader $readers {
  reconnect {*}$reader $high_net
}
reroute $low_net
reroute $high_net

# Synthesis took the rest of the tie-low bit's product term for don't-cares, since the term was 0
# (net3931 in release 2.2 beside the CONFIG select). The select is the input that a tie-high bit's
# reader shares with it, and every other input of the term goes to the tie-high net too.
lassign [lindex $readers 0] reader_gate reader_pin
set term [string index $reader_pin 0]
set high_reader ""
foreach other [$block getInsts] {
  if {[regexp {^u_ahb_slave\.g_release\\?\[([0-9]+)\\?\]\.u_bit\.tie_high$} [$other getName] -> index] && $index > 0} {
    foreach iterm [[pin_net $other H] getITerms] {
      if {[$iterm isInputSignal]} {
        set high_reader $iterm
      }
    }
    if {$high_reader ne ""} {
      break
    }
  }
}
if {$high_reader eq ""} {
  error "change: no revision bit is read from its tie-high cell"
}
set high_gate [$high_reader getInst]
set high_term [string index [[$high_reader getMTerm] getName] 0]
set select_nets {}
foreach iterm [$high_gate getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && [string index $pin 0] eq $high_term && $iterm ne $high_reader} {
    lappend select_nets [$iterm getNet]
  }
}
foreach iterm [$reader_gate getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || [string index $pin 0] ne $term || $pin eq $reader_pin} {
    continue
  }
  if {[lsearch -exact $select_nets [$iterm getNet]] < 0} {
    reroute [reconnect $reader_gate $pin $high_net]
  }
}

# nets routed again whole lose their wires here; branches keep theirs
set rerouted [lsort -unique $rerouted]
set reroute_file [open $change_dir/reroute.txt w]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $reroute_file [$net getName]
}
close $reroute_file
set branch_file [open $change_dir/branches.txt w]
foreach item $branches {
  lassign $item net inst pin choices
  if {[lsearch -exact $rerouted $net] < 0} {
    puts $branch_file [list [$net getName] [$inst getName] $pin $choices]
  }
}
close $branch_file
note "nets routed again: [llength $rerouted], branches: [llength $branches]"
close $log

# the chain list of the changed layout: the spare flop between its two links, the chain one longer
set in [open [setting CHANGE_START_CHAINS] r]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set before [string map {\\ ""} [$link_before getName]]
set after [string map {\\ ""} [$link_after getName]]
set out {}
set header -1
set inserted 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match "chain *" $line]} {
    set header [llength $out]
  }
  lappend out $line
  if {[string map {\\ ""} [string trim $line]] eq $before
      && [string map {\\ ""} [string trim [lindex $lines [expr {$index + 1}]]]] eq $after} {
    lappend out [$spare_flop getName]
    lset out $header [lreplace [lindex $out $header] end end [expr {[lindex $out $header end] + 1}]]
    incr inserted
  }
}
if {$inserted != 1} {
  error "change: the links [$link_before getName] and [$link_after getName] follow each other $inserted times"
}
set chain_out [open $change_dir/chains.txt w]
puts $chain_out [join $out "\n"]
close $chain_out

# the spare list of the changed layout: the taken cells apart, and revision bit 0 now driven high
set in [open [setting CHANGE_START_SPARES] r]
set out [open $change_dir/spares.txt w]
set used_out [open $change_dir/used_spares.txt w]
while {[gets $in line] >= 0} {
  set words [split $line]
  set name [lindex $words 1]
  if {[lindex $words 0] in {gate flop tie} && [dict exists $used_spares $name]} {
    puts $used_out [list $name [lindex $words 2]]
    continue
  }
  if {[lindex $words 0] eq "revision" && [lindex $words 1] == 0} {
    set role [expr {[lindex $words end] eq "drives" ? "open" : "drives"}]
    set line [join [lreplace $words end end $role]]
  }
  puts $out $line
}
close $in
close $out
close $used_out

write_db $change_dir/connected.odb
write_def $change_dir/connected.def
