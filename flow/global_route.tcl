# Global route of harissa_idec on M2 to M7, congestion report and antenna check
source flow/corners.tcl
read_db $::env(INPUT_ODB)

# mirroring of the clock tree stage's placement, first after read_db (cts.tcl)
optimize_mirroring
check_placement -verbose
source $::env(PLATFORM_DIR)/setRC.tcl
# wire RC fitted to run 11's extraction (runs/11)
source flow/layer_rc.tcl
set_dont_use [split $::env(DONT_USE_CELLS)]
set reports $::env(REPORTS_DIR)

# The platform leaves a quarter of each gcell's tracks to the detailed router.
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set_global_routing_layer_adjustment $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) $::env(GRT_LAYER_ADJUSTMENT)

pin_access
global_route -guide_file $::env(GUIDE) -congestion_iterations 50 \
  -congestion_report_file $reports/congestion.rpt -verbose

# timing on the routes, with the budgets at the tree's mean arrival
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

set slack_report $reports/global_route_slack.rpt
file delete $slack_report
report_corner_slack $slack_report "after global route"

# Repair on the routes' parasitics, which are longer than placement's
# estimate. Moved and added cells are legalised and their nets routed again.
repair_design
repair_timing -setup -repair_tns $::env(REPAIR_SETUP_TNS_PCT) -max_passes $::env(REPAIR_SETUP_MAX_PASSES)
# the bin loops' cells back to SLVT after setup repair, ahead of hold repair
source flow/bin_loops.tcl
bin_loops_to_slvt
# Hold repair may use the kit's delay cells, which the blanket rule on
# fractional drives also bars. Each does the work of two or three BUFx2, and
# a trial on run 10's tree needed 2,537 buffers with them against 5,604
# (runs/10).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -setup_margin $::env(GRT_HOLD_SETUP_MARGIN_PS) -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -max_buffer_percent $::env(REPAIR_HOLD_MAX_BUFFER_PCT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack $slack_report "after repair on the routes"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/global_route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/global_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

# ASAP7's technology LEF has no antenna rules, so this check finds nothing
# to repair. It stays, so that a kit update with rules is not missed.
if {[check_antennas -report_file $reports/global_route_antennas.rpt]} {
  error "global route: antenna violations, see $reports/global_route_antennas.rpt"
}

write_db $::env(ODB)
