# Timing of the first ECO pass's routed database on its extraction, read as
# flow/eco.tcl reads it, with a verdict for the second pass: "clean" when
# setup and hold are met at every corner and no pin breaks a slew,
# capacitance or fanout limit, "repair" otherwise
source flow/corners.tcl
read_db $::env(INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

# extraction as sign-off does it, one rule set read at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $reports/eco_check.spef
write_spef $spef
foreach corner $::flow_corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

set slack_report $reports/eco_check_slack.rpt
file delete $slack_report
report_corner_slack $slack_report "first ECO pass, routed and extracted"
set electrical $reports/eco_check_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical

set failures {}
foreach corner $::flow_corners {
  foreach side {max min} name {setup hold} {
    set worst [sta::worst_slack -$side -scene $corner]
    if {$worst < 0} {
      lappend failures [format "%s %s %.1f ps" $corner $name $worst]
    }
  }
}
# report_check_types writes nothing when no pin is over a limit
if {[file size $electrical] > 0} {
  lappend failures "slew, capacitance or fanout, see $electrical"
}

set handle [open $reports/eco_check.txt w]
if {[llength $failures] == 0} {
  puts $handle "clean"
} else {
  puts $handle "repair: [join $failures {; }]"
}
close $handle
file delete $spef
