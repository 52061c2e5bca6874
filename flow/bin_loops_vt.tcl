# SLVT for the cells of both bin loops of harissa_idec, ahead of the power grid
read_db $::env(INPUT_ODB)
source flow/bin_loops.tcl
bin_loops_to_slvt

# share of each flavour among the logic cells, against the SLVT limit
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    continue
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set report [format "SLVT share %.1f%% of %d cells after the bin loops, limit %s%%" $share $total $::env(SLVT_MAX_PCT)]
set handle [open $::env(REPORTS_DIR)/bin_loops_vt.txt w]
foreach flavour {L R SL} name {LVT RVT SLVT} {
  puts $handle [format "%-5s %7d %5.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $handle $report
close $handle
puts $report
if {$share > $::env(SLVT_MAX_PCT)} {
  error "bin loops: $report"
}

write_db $::env(ODB)
