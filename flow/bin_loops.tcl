# Registers of the two bin loops, and the cells on the paths between them
#
# A loop register's next value depends on the bin under decode, and its
# output reaches the next bin within the same cycle. Each entry is a register
# of the RTL: a name matches its bits (name[3]) and the flop itself (name$...),
# and a name ending in * matches every flop below that prefix. Each entry must
# match a flop, so a register renamed in the RTL stops the flow here. The
# flops of the partition bool decoder take their names from wires of its
# compare tree, so that decoder is named as a whole.
set ::bin_loop_registers {
  token {
    u_token/u_bin_decoder.*
    u_token/bool_window
    u_token/bool_range_m1
    u_token/bool_count
    u_token/node
    u_token/pos
    u_token/category
    u_token/extra_index
    u_token/magnitude
    u_token/first_token
    u_token/block
    u_token/block_address
    u_token/block_set
    u_token/plane_type
    u_token/left_flags
    u_token/above_flags
    u_token/current_set
    u_token/current_tag
  }
  mode {
    u_parser/u_partition_bool_decoder.*
    u_parser/mode_prob
    u_parser/u_mode_parser.node
    u_parser/u_mode_parser.symbol
    u_parser/u_mode_parser.sub_block
    u_parser/u_mode_parser.running
    u_parser/u_mode_parser.handoff
    u_parser/u_mode_parser.left_modes
    u_parser/u_mode_parser.above_modes
  }
}

# flops of one loop, as dbInst
proc bin_loop_flops {block loop} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops [string map {\\ {}} [$inst getName]] $inst
  }
  set found {}
  foreach entry [dict get $::bin_loop_registers $loop] {
    set hits 0
    foreach {name inst} $flops {
      if {[string index $entry end] eq "*"} {
        set match [string equal -length [expr {[string length $entry] - 1}] $entry $name]
      } else {
        set match [expr {[string equal $entry $name] || [string first "$entry\[" $name] == 0 || [string first "$entry\$" $name] == 0}]
      }
      if {$match} {
        dict set found [$inst getName] $inst
        incr hits
      }
    }
    if {$hits == 0} {
      error "bin loops: $entry of the $loop loop matches no flop"
    }
  }
  return [dict values $found]
}

# Cells that end the trace: flops, clock gates and SRAMs
proc bin_loop_stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Cells on a path from a loop flop to a loop flop's D, the flops included.
# Scan and clock pins are left out, so shift paths and the tree are not.
proc bin_loop_cells {block loop} {
  set flops [bin_loop_flops $block $loop]
  set ends {}
  foreach flop $flops {
    dict set ends [$flop getName] 1
  }

  # forward from the flops' outputs
  set ahead {}
  set queue $flops
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[bin_loop_stops $cell] || [dict exists $ahead [$cell getName]]} {
            continue
          }
          dict set ahead [$cell getName] 1
          lappend next $cell
        }
      }
    }
    set queue $next
  }

  # back from the flops' D pins, through cells reached forward only
  set cells {}
  foreach flop $flops {
    dict set cells [$flop getName] $flop
  }
  set queue {}
  foreach flop $flops {
    lappend queue [[$flop findITerm D] getNet]
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set name [$cell getName]
        if {![dict exists $ahead $name] || [dict exists $cells $name]} {
          continue
        }
        dict set cells $name $cell
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set queue $next
  }
  return [dict values $cells]
}

# Every loop cell to its SLVT twin of the same footprint. Hold buffers keep
# their flavour, because the hold repair after them counts on their delay.
# Returns the number of cells swapped.
proc bin_loops_to_slvt {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dont_use [split $::env(DONT_USE_CELLS)]
  set swapped 0
  foreach loop [dict keys $::bin_loop_registers] {
    set cells [bin_loop_cells $block $loop]
    set changed 0
    foreach inst $cells {
      if {[string match hold* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
        error "bin loops: [$inst getName] is a $name, of no known flavour"
      }
      if {$flavour eq "SL"} {
        continue
      }
      set twin_name ${stem}SL
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        error "bin loops: no SLVT twin $twin_name for [$inst getName]"
      }
      foreach pattern $dont_use {
        if {[string match $pattern $twin_name] && ![string match $pattern $name]} {
          error "bin loops: $twin_name is a cell to avoid ($pattern)"
        }
      }
      if {![$inst swapMaster $twin]} {
        error "bin loops: [$inst getName] did not take $twin_name"
      }
      incr changed
    }
    puts [format "bin loops: %s loop, %d cells, %d swapped to SLVT" $loop [llength $cells] $changed]
    incr swapped $changed
  }
  return $swapped
}
