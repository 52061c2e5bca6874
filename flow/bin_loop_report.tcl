# Placed delay of each bin loop at SS against its 1,050 ps target
#
# For each loop of flow/bin_loops.tcl, the longest register-to-register path
# between its registers: data arrival at the D pin less the clock's arrival
# at the launch flop, and the path's setup slack, in the functional mode with
# scan_en held low. A placed database is timed on placement's estimate with
# ideal clocks, a routed one on its SPEF with the tree propagated, and one
# with a tree but no SPEF (LOOP_TREE=1) on placement's estimate with the tree
# propagated. The target is reported, not enforced: the script fails only
# when it cannot time a loop.
#   LOOP_ODB     database to time
#   LOOP_SPEF    its extracted parasitics, or empty for placement's estimate
#   LOOP_REPORT  report file
foreach name {LOOP_ODB LOOP_REPORT LIB_FILES MACRO_LIB_FILES FUNC_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "bin loop report: $name is not set"
  }
}
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
foreach file [concat $::env(LOOP_ODB) $spef] {
  if {![file exists $file]} {
    error "bin loop report: $file does not exist"
  }
}
set target_ps 1050.0

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(LOOP_ODB)
set block [ord::get_db_block]
set tree [expr {$spef ne "" || ([info exists ::env(LOOP_TREE)] && $::env(LOOP_TREE) eq "1")}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree} {
  set_propagated_clock [all_clocks]
  append parasitics ", clocks propagated"
} else {
  append parasitics ", ideal clocks"
}
source flow/bin_loops.tcl

# Slack orders the paths; with a propagated tree the longest data path can
# sit behind a few others into the same endpoint, so several are read.
proc loop_paths {flops} {
  set clocks [lmap flop $flops {sta::find_pin [$flop getName]/CLK}]
  set data [lmap flop $flops {sta::find_pin [$flop getName]/D}]
  return [find_timing_paths -path_delay max -from $clocks -to $data \
    -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack]
}

# Launch clock arrival at each flop's clock pin, in ps, from the expanded
# clock path of a report: a pin's own arrival property also holds data that
# reaches it, and a path end gives only the clock's source latency. The
# arrivals are read before the loop's paths are searched, because any later
# search frees them.
proc launch_arrivals {flops} {
  set arrivals {}
  foreach flop $flops {
    set pin [sta::find_pin [$flop getName]/CLK]
    set name [get_full_name $pin]
    utl::redirectStringBegin
    report_checks -path_delay max -from $pin -format full_clock_expanded -digits 3
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      set edge [lsearch -exact $fields "^"]
      if {$edge > 0 && [lindex $fields $edge+1] eq $name} {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [lindex $fields $edge-1]
        break
      }
    }
  }
  return $arrivals
}

# data arrival, from seconds to ps, less the launch flop's clock arrival
proc path_delay {path arrivals} {
  set flop [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  return [expr {[$path data_arrival_time] * 1e12 - [dict get $arrivals $flop]}]
}

# the part of a path's delay that is wire, from each driver to the next input
proc wire_delay {path} {
  set wire 0.0
  set previous {}
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne {} && [get_property [get_property $point pin] direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $wire
}

set handle [open $::env(LOOP_REPORT) w]
puts $handle "Bin loops of [file tail $::env(LOOP_ODB)] at SS, $parasitics; target $target_ps ps register to register"
puts $handle ""
puts $handle [format "%-6s %6s %6s %9s %8s %9s %6s  %s" loop flops paths delay_ps wire_ps slack_ps over "longest path"]
set details {}
foreach loop [dict keys $::bin_loop_registers] {
  set flops [bin_loop_flops $block $loop]
  set arrivals [launch_arrivals $flops]
  set paths [loop_paths $flops]
  if {[llength $paths] == 0} {
    close $handle
    error "bin loop report: no timed path between the $loop loop's registers"
  }
  set worst {}
  set worst_delay -1e9
  set worst_slack 1e9
  set over {}
  foreach path $paths {
    set delay [path_delay $path $arrivals]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {$delay > $target_ps} {
      dict set over $end 1
    }
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst $path
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $handle [format "%-6s %6d %6d %9.1f %8.1f %9.1f %6d  %s -> %s" $loop [llength $flops] [llength $paths] \
    $worst_delay [wire_delay $worst] $worst_slack [dict size $over] $start $end]
  lappend details $loop $start $end
  puts [format "bin loop report: %s loop %.1f ps against %.0f (%s), setup slack %.1f ps" $loop $worst_delay $target_ps \
    [expr {$worst_delay <= $target_ps ? "met" : "missed"}] $worst_slack]
}
puts $handle ""
puts $handle "delay: data arrival less the launch clock's arrival, with the SDC's derates; wire: its part on nets;"
puts $handle "slack: worst setup slack of the loop's paths; over: endpoints with a path longer than the target"

# the longest path of each loop in full
foreach {loop start end} $details {
  puts $handle ""
  puts $handle "$loop loop, longest path"
  close $handle
  report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $::env(LOOP_REPORT)
  set handle [open $::env(LOOP_REPORT) a]
}
close $handle
