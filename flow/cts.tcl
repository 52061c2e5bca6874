# Clock tree of harissa_idec, then setup and hold repair at the slow and fast corners
source flow/corners.tcl
read_db $::env(INPUT_ODB)

# Mirroring of the placement's cells. optimize_mirroring takes cells from
# nets of equal wire length in an order that follows the nets' addresses in
# memory, so after other commands in the same process two runs on one
# database mirrored different cells (four of 33,067 in two builds of
# ea5a251, and 4 results in 7 runs at 7 threads, 3 at one thread with the
# environment changed; runs/26). Run first after read_db it gave one result
# in 7 of 7 runs at 1 and 7 threads, so each stage that needs it runs it
# there, on the previous stage's detailed placement.
optimize_mirroring
read_sdc $::env(FUNC_SDC)
source flow/flow_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
# wire RC fitted to run 11's extraction (runs/11)
source flow/layer_rc.tcl
set_dont_use [split $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# The platform estimates clock wires at the mean of all layers, 51 ohm/um,
# where the tree runs on M5 at 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the flops that feed them, which costs hold buffers at every SRAM
# input. Their clock pins leave the net here and join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# Tree. The builder would balance light branches with dummy loads, cells
# that serve no function, so it is told not to.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The builder's clock-net repair puts long-wire buffers (max_length*) on
# the trunk where the net runs long, not where their loads are. In run 27
# one at (126, 114) um drove two leaf buffers and two flops as far as
# (154, 20) um: the flops read 80.7 ps of clock-pin slew at TT and the
# leaf's port registers 68.3 ps after the clock's mean at SS. Each one moves
# to the centre of its loads.
foreach inst [$block getInsts] {
  if {![string match max_length* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] moved to the centre of its $loads loads"
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of its own branch, so it is clocked
# at the depth of the flops around it. A leaf buffer is one that drives
# flops: on the ungated trunk the buffers that drive clock gates sit 250 ps
# earlier.
proc leaf_buffers {root buffers} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffers} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set drives_flop 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          set drives_flop 1
        }
      }
      if {$drives_flop} {
        lappend leaves $inst
      }
      lappend queue $out
    }
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set count 0
foreach entry $macro_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set source $root
  set best_distance -1
  foreach leaf [leaf_buffers $root $::env(CTS_BUFFERS)] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set source [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  set name "macro_clkbuf_$count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$source getName]"
  incr count
}
# The builder leaves a few flops on branch buffers whose nets span the die
# (the reset synchronisers, isolated control flops), where the wire alone
# slows the clock edge past 60 ps at the typical corner. On a net that spans
# more than CLOCK_NET_SPAN_UM, the flops are cut by median into groups of at
# most CLOCK_GROUP_SPAN_UM, and each group gets a leaf buffer at its centre.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_span {points limit} {
  if {[llength $points] < 2 || [span_of $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_by_span [lrange $points 0 [expr {$half - 1}]] $limit] [split_by_span [lrange $points $half end] $limit]]
}

set dbu [$block getDbUnitsPerMicron]
set net_span [expr {$::env(CLOCK_NET_SPAN_UM) * $dbu}]
set group_span [expr {$::env(CLOCK_GROUP_SPAN_UM) * $dbu}]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set count 0
set split_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] getName] ni $::env(CTS_BUFFERS)} {
    continue
  }
  set points [list [list $driver {*}[centre_of $driver_inst]]]
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [list $iterm {*}[centre_of [$iterm getInst]]]
    lappend points $point
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $point
    }
  }
  if {[llength $flops] == 0 || [span_of $points] <= $net_span} {
    continue
  }
  foreach group [split_by_span $flops $group_span] {
    set name "far_clkbuf_$count"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $group] flops of [$net getName] moved to $name"
    incr count
  }
  lappend split_nets $net
}

# A branch buffer left driving only the new leaf buffers adds a level under
# its flops. On the fabric clock, whose tree no later step centres, that
# level alone put the 24 flops of the south stream registers 40 ps after the
# clock's mean at SS in run 25, the latest of the domain, so there the new
# buffers take the branch buffer's input and it goes. The core clock's trims
# below are set on its tree as built and keep it.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

foreach net $split_nets {
  if {[clock_port_of $net] ne "clk_fabric"} {
    continue
  }
  set loads {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    if {![string match far_clkbuf_* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {$others} {
    continue
  }
  set branch [[$net getFirstOutput] getInst]
  set upstream [[$branch findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  puts "cts: [$branch getName] removed, its [llength $loads] leaf buffers fed from [$upstream getName]"
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $net
}
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register-tree delay chain
# The builder pads the tree of each clock's ungated registers with a chain
# of delay buffers, sized by its own estimate of the gated branches. In run
# 15 that put the core's port registers, all of them on that tree, up to
# 105 ps after the mean arrival of all the core's registers at SS, where
# sign-off allows 62.5 ps. Buffers leave the chain from its end while that
# brings the middle of the tree's arrival range nearer the clock's mean.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mid_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

proc tree_clock_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
        lappend queue [$output getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc trim_register_chains {block} {
  set register_trees 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_regs_\d+_(\w+)$} [$inst getName] -> clock]} {
      continue
    }
    incr register_trees
    set tree_pins [tree_clock_pins [[$inst findITerm Y] getNet]]
    set clock_pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set removed 0
    while 1 {
      set input [$inst findITerm A]
      set chain_net [$input getNet]
      set driver [$chain_net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$chain_net getITerms]] != 2} {
        break
      }
      set delay_buffer [$driver getInst]
      set stage [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise] - [get_property [get_pins [$delay_buffer getName]/A] arrival_max_rise]}]
      set excess [expr {[mid_arrival $tree_pins] - [mean_arrival $clock_pins]}]
      if {$excess <= $stage / 2} {
        break
      }
      set upstream [[$delay_buffer findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $chain_net
      estimate_parasitics -placement
      incr removed
      puts [format "cts: %s, %d registers centred %.1f ps after the clock's mean; delay buffer of %.1f ps removed" $clock [llength $tree_pins] $excess $stage]
    }
    puts [format "cts: %s, %d delay buffers removed, %d registers now centred %.1f ps from the clock's mean" $clock $removed [llength $tree_pins] [expr {[mid_arrival $tree_pins] - [mean_arrival $clock_pins]}]]
  }
  if {$register_trees == 0} {
    error "cts: no tree of ungated registers found (clkbuf_regs_*)"
  }
}
trim_register_chains $block

# Gate groups
# The builder also sets the arrival of each clock gate's flops from its own
# estimate. On run 17's tree the middle of each gate's flops lay from 57 ps
# before to 53 ps after the core clock's mean at SS, and the same gates lay
# within about 10 ps of those offsets on the final extraction, where they
# made the insertion range of 313.5 to 493.8 ps and the skew of 180.3 ps
# (runs/17). The late gates are mostly those of the token decoder's
# coefficient FIFO, the transform's assembly rows and the alpha rows, whose
# clock inputs sit one buffer deeper than their peers; the early ones are
# copies of the loop filter's, the transform's and the packer's gates.
# Each gate whose flops are centred more than half a stage after the mean
# takes its clock one buffer higher in the tree (the buffer goes when it
# drives nothing else), and each gate centred more than half a stage before
# it gets a buffer of its own ahead of its clock input. Rounds repeat until
# no gate moves, at most four times. Judged at global route on run 17's
# placement (runs/21), the core clock's flops spanned 388.9 to 486.5 ps at
# SS against 368.8 to 499.2 without it, setup after repair read -13.5 ps
# against -46.9, and the hold buffers of the tree and the global route
# numbered 1,983 against 1,992.
proc gate_groups {block} {
  set owner [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      dict set owner [get_full_name $pin] [get_name $clock]
    }
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [tree_clock_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} {
      continue
    }
    set name [get_full_name [lindex $pins 0]]
    if {![dict exists $owner $name]} {
      continue
    }
    lappend groups [list $inst [dict get $owner $name] $pins]
  }
  return $groups
}

proc clock_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(CTS_BUFFERS) || [string match delaybuf_* [$inst getName]]}]
}

set gate_trim_rounds 4
set gate_buffer_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set gate_buffers 0
set groups [gate_groups $block]
for {set round 1} {$round <= $gate_trim_rounds} {incr round} {
  set means [dict create]
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_arrival [all_registers -clock $clock -clock_pins -edge_triggered]]
  }
  set raised 0
  set lowered 0
  set worst 0.0
  foreach group $groups {
    lassign $group gate clock pins
    set excess [expr {[mid_arrival $pins] - [dict get $means $clock]}]
    set clock_input [$gate findITerm CLK]
    set net [$clock_input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      continue
    }
    set driver_inst [$driver getInst]
    set stage [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - [get_property [get_pins [$driver_inst getName]/A] arrival_max_rise]}]
    if {abs($excess) > abs($worst)} {
      set worst $excess
    }
    if {$excess > $stage / 2} {
      set upstream [[$driver_inst findITerm A] getNet]
      if {[llength [$upstream getBTerms]] > 0} {
        continue
      }
      $clock_input disconnect
      $clock_input connect $upstream
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
      }
      incr raised
    } elseif {-$excess > $stage / 2} {
      set name "gate_clkbuf_$gate_buffers"
      set buffer [odb::dbInst_create $block $gate_buffer_master $name]
      set buffer_net [odb::dbNet_create $block "${name}_clk"]
      $buffer_net setSigType CLOCK
      $clock_input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $clock_input connect $buffer_net
      lassign [centre_of $gate] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr gate_buffers
      incr lowered
    }
  }
  puts [format "cts: gate round %d: %d gates raised one buffer, %d given a buffer; worst gate centred %+.1f ps from its clock's mean before it" $round $raised $lowered $worst]
  if {$raised + $lowered == 0} {
    break
  }
  estimate_parasitics -placement
}
# the ungated registers follow the clock's new mean
trim_register_chains $block

set slack_report $reports/cts_slack.rpt
file delete $slack_report
report_corner_slack $slack_report "after the tree"
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $reports/cts_latency_$corner.rpt
  report_clock_skew -scenes $corner > $reports/cts_skew_$corner.rpt
}

# timing repair: setup at the slow corner, then hold at both with margin
repair_timing -setup -repair_tns $::env(REPAIR_SETUP_TNS_PCT) -max_passes $::env(REPAIR_SETUP_MAX_PASSES)
report_corner_slack $slack_report "after setup repair"
# Setup repair splits and resizes loads, and can leave a net over its slew
# limit, so electrical repair runs again ahead of hold repair.
repair_design
# the bin loops' cells back to SLVT after setup and electrical repair, ahead of hold repair
source flow/bin_loops.tcl
bin_loops_to_slvt
# Hold repair may use the kit's delay cells, which the blanket rule on
# fractional drives also bars. Each does the work of two or three BUFx2, and
# a trial on run 10's tree needed 2,537 buffers with them against 5,604
# (runs/10).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -setup_margin $::env(CTS_HOLD_SETUP_MARGIN_PS) -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -max_buffer_percent $::env(REPAIR_HOLD_MAX_BUFFER_PCT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
report_corner_slack $slack_report "after hold repair"

# detailed placement; mirroring follows at the start of global route
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_corner_slack $slack_report "after detailed placement"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_$corner.rpt
}
utl::redirectStringBegin
report_design_area
set area [utl::redirectStringEnd]
set handle [open $slack_report a]
puts -nonewline $handle $area
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(ODB)
