# Detailed route of an ECO pass on the routed database. The pass
# (flow/eco.tcl) removed the wires of every net whose pins it added, resized
# or moved, and routed those nets globally again; every other net keeps its
# wires. The router treats a net with wires as routed in its first three
# iterations and routes only the nets without; from the fourth it may rip up
# any net next to a violation that is left.
#
# Up to run 23 this stage removed every signal and clock wire and routed the
# whole design again on the pass's guides, since the router had crashed on
# run 11's database with the unchanged nets' wires kept (runs/11). That
# route changed the extraction of nets that the pass never touched: run 23's
# second pass changed 163 nets and lost 21.6 ps of setup and 6.6 ps of hold
# from its estimate to its route (runs/23).
#
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the pass did not touch. flow/eco_route.sh then names that pin in
# ECO_ROUTE_CLEAR and starts this stage again; the nets of the named pins
# lose their wires too. ECO_ROUTE_CLEAR = all removes every wire, as the
# stage did up to run 23.
read_db $::env(INPUT_ODB)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc clear_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set clear [string trim $::env(ECO_ROUTE_CLEAR)]
set cleared 0
if {$clear eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr cleared [clear_wire $net]
    }
  }
  puts "eco route: wires of $cleared nets removed (ECO_ROUTE_CLEAR = all), guides kept"
} else {
  foreach pin $clear {
    # a pin as the router names it: instance name, a slash, terminal name;
    # read as a Tcl list, the name loses the backslashes that the database
    # keeps before brackets
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$slash < 1 || $inst eq "NULL"} {
      error "eco route: no instance for the pin $pin in ECO_ROUTE_CLEAR"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on the pin $pin in ECO_ROUTE_CLEAR"
    }
    incr cleared [clear_wire [$iterm getNet]]
  }
  puts "eco route: wires of $cleared nets removed for the pins in ECO_ROUTE_CLEAR ([llength $clear])"
}

set kept 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr kept
  }
}
set handle [open $reports/eco_route_nets.txt w]
puts $handle "nets with wires kept: $kept; nets to route: $unrouted; ECO_ROUTE_CLEAR: [expr {$clear eq {} ? {none} : $clear}]"
close $handle
puts "eco route: $kept nets keep their wires, $unrouted nets to route"

set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "eco route: antenna violations, see $reports/eco_antennas.rpt"
}

write_db $::env(ODB)
