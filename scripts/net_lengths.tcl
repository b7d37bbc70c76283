read_db $::env(NET_LENGTHS_DB)
set block [ord::get_db_block]
set out [open $::env(NET_LENGTHS_REPORT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $out "[$net getName] $length [llength [$net getITerms]]"
}
close $out
