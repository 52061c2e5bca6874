# Placement of harissa_idec after the scan chains: port buffers, electrical repair, detailed placement
read_db $::env(INPUT_ODB)
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Constraints. A name in the SDC that matches nothing is only a warning to
# OpenSTA, so the output of read_sdc is caught and searched for one.
utl::redirectStringBegin
set code [catch {read_sdc $::env(FUNC_SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$code} {
  error "place: read_sdc failed: $message"
}
if {[regexp -line {^.*(not found|matches nothing|no match).*$} $sdc_log line]} {
  error "place: a constraint matches nothing: $line"
}

# Every endpoint timed, every register clocked, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "place: the constraints leave paths untimed"
}

# Every macro on an allowed master, fixed and inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set allowed [split $::env(MACRO_MASTERS)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] ni $allowed} {
    error "place: [$inst getName] is a [$master getName], which is not an allowed SRAM"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: [$inst getName] lies outside the core"
  }
}

source flow/flow_constraints.tcl

# parasitics estimate and cells to avoid
source $::env(PLATFORM_DIR)/setRC.tcl
# wire RC fitted to run 11's extraction (runs/11)
source flow/layer_rc.tcl
set_dont_use [split $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# port buffers and electrical repair
# Setup repair waits for the clock tree, where the port budgets move to the
# mean clock arrival.
estimate_parasitics -placement
buffer_ports -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
repair_design

# Synthesis leaves one tie cell for each constant of a unit, and the top's
# drives 258 tile-store inputs. Ties next to their loads take its place.
foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -max_fanout 8 $library/$cell/$port
}

# Repair resizes and buffers in any flavour, so the bin loops' cells go back
# to SLVT before legalisation.
source flow/bin_loops.tcl
bin_loops_to_slvt

# Detailed placement. Mirroring waits for the clock tree stage, which runs
# it first after reading the database (see there).
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
utl::redirectStringBegin
report_design_area
set area [utl::redirectStringEnd]
set handle [open $reports/place_slack.rpt a]
puts -nonewline $handle $area
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(ODB)
