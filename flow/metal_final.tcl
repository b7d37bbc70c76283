source flow/settings.tcl
stage_hook metal_final
load_views
set change_dir [setting CHANGE_DIR]
read_def $change_dir/spliced.def
load_timing
set block [ord::get_db_block]

# The layout is read back from its DEF, which holds no dont_touch, so the spares, revision cells and
# their nets get theirs again, as the flow set them. The spare flops keep none, as before.
set in [open $change_dir/spares.txt r]
while {[gets $in line] >= 0} {
  set words [split $line]
  set kind [lindex $words 0]
  if {$kind eq "group"} {
    continue
  }
  set name [lindex $words [expr {$kind eq "revision" ? 2 : 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "final: $name is gone"
  }
  if {$kind eq "flop"} {
    continue
  }
  $inst setDoNotTouch 1
  if {$kind in {tie revision}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
close $in

# the spares that the change took keep their places and masters, and no longer count as spares
set faults {}
set in [open $change_dir/used_spares.txt r]
while {[gets $in line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || (![string match SDF* $master] && ![$inst isFixed])} {
    lappend faults "$name is not the fixed $master that it was"
    continue
  }
  if {![string match SDF* $master]} {
    $inst setDoNotTouch 1
  }
}
close $in
if {[llength $faults]} {
  error "final: [join $faults {; }]"
}
check_placement -verbose
check_spares $change_dir/spares.txt

write_db $change_dir/final.odb
write_def $change_dir/final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells [concat $tap_master $fillers] $change_dir/final.v
