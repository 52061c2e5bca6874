# Timing ECO of harissa_idec on the routed database: repair on extracted
# parasitics at the slow, typical and fast corners, then legalise and route
# globally what changed; flow/eco_route.tcl routes it in detail
source flow/corners.tcl
read_db $::env(INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# wire RC fitted to run 11's extraction (runs/11)
source flow/layer_rc.tcl
set_dont_use [split $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
source flow/guides.tcl

# The routed database's extraction, made as sign-off makes it (one rule set
# read at every corner) by flow/eco_guides.tcl; the nets that it routes
# again globally keep their detailed wires, which the extraction reads.
set spef $::env(SPEF)
foreach corner $::flow_corners {
  read_spef -corner $corner $spef
}

# The SDC sets the port budgets against the registers' mean clock arrival,
# measured when it is read, so it is read after the extraction, as the final
# stage and sign-off read it. Read before it (up to 098cda5), the arrivals
# had no wire parasitics: on run 14's first-pass ECO database the final
# stage read -8.1 ps of hold at SS at the scan_in[0] register, where the
# second pass, reading the SDC first, saw +12.7 ps at worst (runs/14).
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]

# flow/eco_guides.tcl starts this report in the session before this one
set slack_report $reports/eco_slack.rpt
report_corner_slack $slack_report "routed, extracted, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Nets that the repairs add or change have no extracted parasitics. With
# only the extraction loaded, the repairs judged them by wire-load models
# (EST-0027): run 12's ECO resized an HB4 hold cell to a BUFx2 (-8.4 ps of
# hold at FF) and left a new 206 um net at 402.8 ps of slew. Here the repairs
# run inside an incremental global route, every net is first estimated from
# its global route, and the extraction is then read over that: each net that
# the router drew keeps its extracted parasitics, and each net that a repair
# adds or changes is routed globally again and estimated from that route.
# The incremental route also keeps the guides, and with them the wire
# topology, of every net that the ECO leaves alone: a whole new global route
# after the repairs (run 13, and a trial on run 12's route) moved clock and
# SRAM nets, and the trial's repairs, +0.4 ps of setup and +10.0 ps of hold
# at FF on their estimate, read -36.8 ps and -16.2 ps after it. An estimate
# from placement stopped the incremental route (GRT-0703) in two trials
# (runs/14).
# A net whose guides miss one of its pins stops the repairs (RSZ-0074 in
# run 17's second pass and in the clean rebuild of release 1.0): such nets
# were routed again globally in a session of their own before this one
# (flow/eco_guides.tcl).
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::flow_corners {
  read_spef -corner $corner $spef
}
report_corner_slack $slack_report "extraction read over the global-route estimate (equal to the line above)"

# Clock-pin slew
# Sign-off bounds the flops' clock-pin slew at 60 ps at TT. Run 17 read 59.4
# ps there (62.8 ps at SS) on the 14 flops of one BUFx12 leaf net of the loop
# filter's lane-0 gate, which spans 41.4 um by its pins: its buffer sits at
# the net's east end, 25 um from the farthest flop, and every other flop's
# clock pin read under 54 ps at SS. The clock tree stage's rule for long
# nets did not reach it at 40 um, since the net spans less than that between
# cell centres (runs/21). A leaf buffer whose flops read more than 54 ps at
# SS on the extraction moves to the centre of its loads here; legalisation
# places it, and its two nets are routed again with the ECO's other changes.
set clock_slew_aim_ps 54
set moved_clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} {
    continue
  }
  set worst 0.0
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max_rise])}]
    }
  }
  if {$loads == 0 || $worst <= $clock_slew_aim_ps} {
    continue
  }
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  $buffer setLocation [expr {$sum_x / $loads - [$box getDX] / 2}] [expr {$sum_y / $loads - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  lappend moved_clock_buffers [format "%s (%.1f ps)" [$buffer getName] $worst]
}
set handle [open $slack_report a]
puts $handle "clock buffers moved to the centre of their loads: [llength $moved_clock_buffers] [join $moved_clock_buffers {, }]"
close $handle

# Repair: slew and capacitance first, then setup at the slow corner, then
# hold with a margin, which the typical and fast corners both see. The
# slew margin covers detailed routes longer than their global ones on the nets that
# the repairs change.
set eco_slew_margin_pct 15
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
# Setup is repaired to a margin, since the ECO's route costs its paths some
# setup: run 11's ECO, repaired to +0.004 ps on this estimate and routed
# again, read -10.8 ps on its extraction (runs/12). Up to run 23 the route
# drew every net anew (flow/eco_route.tcl): on run 17, 14,299 of the 32,418 nets over
# 0.5 fF that the ECO left alone changed their extracted capacitance by more
# than 5% (from -24.5% to +25.5% between the 1st and 99th percentiles), and
# the worst path lost 5.8 ps from the pass's estimate to its extraction in
# run 17 and 17.6 ps in run 18 (runs/20). At 15 ps run 18's first pass ended
# at -6.5 ps; the margin is 30 ps, which covers both.
set eco_setup_margin_ps 30
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns $::env(REPAIR_SETUP_TNS_PCT) -max_passes $::env(REPAIR_SETUP_MAX_PASSES)
# the bin loops' cells back to SLVT after setup repair, ahead of hold repair
source flow/bin_loops.tcl
bin_loops_to_slvt
# Hold repair may use the kit's delay cells, which the blanket rule on
# fractional drives also bars. Each does the work of two or three BUFx2, and
# a trial on run 10's tree needed 2,537 buffers with them against 5,604
# (runs/10).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(REPAIR_HOLD_MAX_BUFFER_PCT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
# Delay cells that hold repair puts on long wires can break the slew limit:
# two of them at tile-store write-data pins did after run 11's ECO (347 and
# 360 ps). Slew is repaired once more, and hold again for what that undid.
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(REPAIR_HOLD_MAX_BUFFER_PCT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
report_corner_slack $slack_report "after the repairs, changed nets estimated from placement"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt

# The load that the pass's estimate gives each net that it added in front
# of an SRAM pin, for comparison with the routed extraction: run 22's first
# pass lost 33.3 ps on such nets (runs/22).
set handle [open $reports/eco_macro_nets.rpt w]
puts $handle "nets that the pass added, driving an SRAM pin, as the pass estimated them at SS before legalisation"
close $handle
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set to_macro 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set to_macro 1
      }
    }
    if {$to_macro} {
      # a diagnostic report: a name that report_net can't take is written
      # down, and the pass goes on
      if {[catch {report_net -scene slow -digits 2 [$net getName] >> $reports/eco_macro_nets.rpt} message]} {
        set handle [open $reports/eco_macro_nets.rpt a]
        puts $handle "[$net getName]: not reported ($message)"
        close $handle
      }
    }
  }
}

# Only new, resized and moved cells move in legalisation: every other cell
# is locked in place for it. A moved cell is the clock buffer of the step
# above, set at the centre of its loads off the site grid; locked by its
# master alone, it stayed there and check_placement stopped run 22's first
# pass (DPL-0006, DPL-0033). Cells that are not placed (the taps and fixed
# cells) are neither locked nor counted.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed_cells
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set handle [open $slack_report a]
puts $handle "ECO: $changed_cells cells added, resized or moved, $removed removed"
close $handle

# Nets whose pins were added, resized or moved lose their wires and are
# routed again globally here.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $slack_report a]
puts $handle "ECO: [dict size $changed_nets] nets routed again"
close $handle
# With the routed nets' guides loaded for the estimate, the incremental route
# of the changed nets ended with congestion (GRT-0116) in the trial on run
# 12's route; the congestion report names the regions, and the detailed
# route, which must end with no violation, settles them.
# The global router places a pin by its access point, and new, resized and
# moved cells have none of their own until the detailed router's pin access
# gives them one: without it, a pin was placed by its shape's middle, a
# resized inverter whose pin moved across a gcell edge kept its net's old
# guides, and the second pass stopped on that net (flow/guides.tcl). Pin
# access therefore runs before the incremental route ends, and any net whose
# guides still miss a pin's access point is routed again.
# The nets that the pass left alone keep their detailed wires through the
# end of the incremental route (guides::detach_wires), so that its detailed
# route draws only the nets that the pass changed (flow/eco_route.tcl).
pin_access
set held [guides::detach_wires $block]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
lassign [guides::reroute_uncovered $block $reports 0] missed rerouted left
set attached [guides::attach_wires $held]
set handle [open $slack_report a]
puts $handle "guides at the end: $missed pins missed by their nets' guides, $rerouted nets routed again globally, $left pins missed after"
puts $handle "ECO: $attached nets keep their detailed wires"
close $handle

# The detailed router runs in a session of its own (flow/eco_route.tcl):
# started in this one, after the repair and the incremental global route, it
# crashed while loading its guides (run 11).
write_db $::env(ODB)
