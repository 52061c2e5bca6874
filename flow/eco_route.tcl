# Detailed route of the ECO on the routed database. The router crashed on
# run 11's database when it kept the wires of the unchanged nets (a
# segmentation fault during its routing data preparation, in the repair's
# session and in a session of its own). Every signal and clock wire is
# therefore removed and the whole design is routed again on the guides of the
# ECO's incremental global route, which hold the unchanged nets' routes as
# they were and the new and changed nets' new ones (runs/12).
read_db $::env(INPUT_ODB)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires of $removed nets removed, guides kept"

set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "eco route: antenna violations, see $reports/eco_antennas.rpt"
}

write_db $::env(ODB)
