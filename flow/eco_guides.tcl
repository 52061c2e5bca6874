# Guides of the routed database ahead of an ECO pass: every net whose guides
# miss one of its pins is routed again globally (flow/guides.tcl), so that
# the pass's repairs can build their trees on the global routes. A net that
# its guides cover keeps them as they are.
source flow/corners.tcl
read_db $::env(INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
source flow/guides.tcl

file delete $reports/guides.txt
lassign [guides::reroute_uncovered $block $reports 1] missed rerouted left
set handle [open $reports/eco_slack.rpt w]
puts $handle "guides at the start: $missed pins missed by their nets' guides, $rerouted nets routed again globally, $left pins missed after"
close $handle
if {$left > 0} {
  error "eco guides: $left pins are still missed by their nets' guides, see $reports/guides.txt"
}
# The database is written before the extraction: the extractor orders each
# net's wire for its own use and writes it back without the router's patch
# shapes (on run 24's route, the wire of actx_addr[0] went from 37 to 17
# entries), and the detailed router, given such wires to keep in a trial on
# run 24's route, wrote 17,746 'pin not visited' errors and crashed
# (runs/24).
write_db $::env(ODB)

# Extraction of the routed wires, as sign-off makes it (one rule set read at
# every corner), for the ECO pass that follows. The nets routed again
# globally above keep their detailed wires (guides::detach_wires).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
