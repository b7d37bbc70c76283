set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net on port scan_en"
}

# swap each plain flop for its scan twin, keeping name and connections
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[$master isSequential]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$suffix] ${name}.scan_twin]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  # until stitching, SI shares the D net: no input floats, and no tie net with thousands of loads pulls on the placer
  [$twin findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins"
dict for {name count} $kept {
  puts "scan: $count $name kept"
}

set gates 0
set gates_off_enable 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr gates_off_enable
    }
  }
}
puts "scan: $gates clock gates, $gates_off_enable of them with SE not on scan_en"
global_connect
