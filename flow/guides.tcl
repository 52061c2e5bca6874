# Guide checks for the ECO passes, sourced by flow/eco_guides.tcl and flow/eco.tcl.
#
# The global router places a cell pin in the gcell of the pin's preferred
# access point when the database holds one, and in the gcell of its shape's
# middle when it does not (the router's pin search, as read in the global
# router of the OpenROAD version in use). The detailed router writes access
# points for every pin it routes. A pin that an ECO pass moves or resizes has
# no access point of its own until the next detailed route, so the pass's
# incremental global route judges it by its shape and keeps the net's guides
# when that gcell has not changed. In run 17 and in the clean rebuild of
# release 1.0, the first pass resized u_filter/_25148_ from INVx1 to INVx2
# and moved it one site west; its A pin's middle stayed east of the gcell
# edge at x = 79.80 um, so the net u_filter/_02315_ kept its guides, and the
# ECO's route then put the pin's access point west of that edge. The second
# pass read the access point, found that the guides reach two of the net's
# three pins, and stopped (RSZ-0074).

namespace eval guides {}

# The end of an incremental global route removes the detailed wires of
# every net in the block, not only of the nets that it routes again: on run
# 24's first-pass database 92,506 nets had wires before
# 'global_route -end_incremental' and none after it, while starting the
# incremental route, the estimate and pin access left them all. Run 24's
# ECO passes therefore routed the whole design again, as up to run 23.
# Around each end of an incremental route, the nets' wires are detached from
# them and attached again after it; a net that the route has given a wire of
# its own in the meantime keeps that one. Returns the pairs of net and wire.
proc guides::detach_wires {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held [list $net $wire]
    }
  }
  return $held
}

# Attaches the wires that guides::detach_wires held; returns how many.
proc guides::attach_wires {held} {
  set attached 0
  foreach pair $held {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
      incr attached
    }
  }
  return $attached
}

# Centre of the gcell that holds a point, as the global router computes it.
proc guides::gcell_centre {value origin size} {
  return [expr {$origin + (($value - $origin) / $size) * $size + $size / 2}]
}

# The gcell size and origin from the guides of the block's nets: every guide
# is a whole number of gcells.
proc guides::grid {block} {
  set size 0
  set xmin ""
  set ymin ""
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set w [$box dx]
      set h [$box dy]
      set small [expr {min($w, $h)}]
      if {$size == 0 || $small < $size} {
        set size $small
      }
      if {$xmin eq "" || [$box xMin] < $xmin} { set xmin [$box xMin] }
      if {$ymin eq "" || [$box yMin] < $ymin} { set ymin [$box yMin] }
    }
    if {$size > 0 && [incr seen] > 2000} {
      break
    }
  }
  if {$size == 0} {
    error "guides: the block has no guides"
  }
  # the origin is the lowest guide edge, moved down by whole gcells to the
  # die's lower left corner
  set die [$block getDieArea]
  set x0 [expr {$xmin - (($xmin - [$die xMin]) / $size) * $size}]
  set y0 [expr {$ymin - (($ymin - [$die yMin]) / $size) * $size}]
  return [list $size $x0 $y0]
}

# Each net's instance pins whose global-router position (access point, else
# shape middle) lies in no guide of the net on the pin's layer. Returns a
# list of {net iterm} pairs, one for each such pin.
proc guides::uncovered_pins {block} {
  lassign [guides::grid $block] size x0 y0
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set guides [$net getGuides]
    foreach iterm [$net getITerms] {
      set points {}
      set aps [$iterm getPrefAccessPoints]
      if {[llength $aps] > 0} {
        lassign [[$iterm getInst] getLocation] ix iy
        foreach ap $aps {
          lassign [$ap getPoint] apx apy
          lappend points [list [expr {$ix + $apx}] [expr {$iy + $apy}] [[$ap getLayer] getName]]
        }
      } else {
        set bbox [$iterm getBBox]
        lappend points [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] ""]
      }
      set covered 0
      foreach point $points {
        lassign $point px py layer
        set cx [guides::gcell_centre $px $x0 $size]
        set cy [guides::gcell_centre $py $y0 $size]
        foreach guide $guides {
          if {$layer ne "" && [[$guide getLayer] getName] ne $layer} {
            continue
          }
          set box [$guide getBox]
          if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
            set covered 1
            break
          }
        }
        if {$covered} {
          break
        }
      }
      if {!$covered} {
        lappend found [list $net $iterm]
      }
    }
  }
  return $found
}

# Routes again globally every net with a pin that its guides miss, so that
# the global routes that the repairs build their trees on reach every pin
# (RSZ-0074). The global router routes a net again in an incremental route
# only when the gcells of its pins differ from those it saw last, so one
# input pin of each such net is cut from it before the incremental route
# starts and joined again after: the router then sees a pin added and routes
# the net anew, with the pins' access points (one input pin where the net
# has one). In a session whose router
# holds no routes yet, load_routes is 1: an estimate then loads every net's
# guides into the router first, so that the incremental route ends with every
# net's route and writes every net's guides back. That estimate leaves the
# session's parasitics unusable for repairs (EST-0104 in a trial on run 17's
# first-pass database, runs/20), so a session that loads the routes here writes its
# database and ends (flow/eco_guides.tcl). Returns the pins missed before,
# the nets routed again and the pins still missed after.
proc guides::reroute_uncovered {block reports load_routes} {
  set found [guides::uncovered_pins $block]
  set nets [dict create]
  foreach pair $found {
    lassign $pair net iterm
    dict set nets [$net getName] $net
  }
  set cut {}
  dict for {name net} $nets {
    # an input pin where the net has one, else its driver (a net that only
    # a port reads)
    set pick ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pick $iterm
        break
      }
    }
    if {$pick eq ""} {
      set pick [lindex [$net getITerms] 0]
    }
    if {$pick eq ""} {
      error "guides: net $name has no instance pin to cut"
    }
    lappend cut [list $pick $net]
  }
  if {[llength $cut] > 0} {
    foreach pair $cut {
      lassign $pair iterm net
      $iterm disconnect
    }
    global_route -start_incremental
    if {$load_routes} {
      estimate_parasitics -global_routing
    }
    foreach pair $cut {
      lassign $pair iterm net
      $iterm connect $net
    }
    set held [guides::detach_wires $block]
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_guides.rpt
    guides::attach_wires $held
  }
  set left [guides::uncovered_pins $block]
  set handle [open $reports/guides.txt a]
  foreach pair $found {
    lassign $pair net iterm
    puts $handle "missed: [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach pair $left {
    lassign $pair net iterm
    puts $handle "still missed: [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  close $handle
  return [list [llength $found] [dict size $nets] [llength $left]]
}
