add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, and an M7 to M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 repeats in less than the 8.36 um width of a record fifo, so that both nets cross every macro's M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the macros, so its straps are twice as far apart as M5's
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
# M6 and M8 both run horizontally, so M7 carries the mesh down
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches that keep the V6 and V8 arrays inside the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# A record fifo draws 1.2 mW through pins that the core's M5 straps cross once or twice, and the
# nearest M7 strap can stand 10 um off, so each macro gets dense M5 straps of its own and M7 straps
# down from the M8 mesh right above it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
