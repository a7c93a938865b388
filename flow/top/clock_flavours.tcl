# ============================================================================
# clock_flavours.tcl : port register skew by clock cell flavours
# ============================================================================

# In top_route_12's own extraction after routing, the update counters' port
# registers (u_regs.u_cnt_applied) arrived 50.6 to 53.1 ps after the mean of
# the clk port registers at SS, against sign-off's 50 ps: their clock gate
# hangs behind a delay buffer of the tree builder. A threshold swap keeps a
# cell's layout, so the clock cells that serve only late registers can move
# to a faster flavour, and those that serve only early ones to a slower one,
# without a wire moving.
#
# Each register clock pin of the clock (clock gates and slices left out) is
# walked up to the clock source, and every clock cell on the way records the
# earliest and the latest arrival, relative to the port registers' mean, of
# the registers below it. A cell on the path of a slice clock pin never
# changes. A cell on the path of a port register more than the target (ps)
# late, all of whose registers arrive more than the floor (ps) after the
# mean, moves one flavour faster; the same holds the other way for early
# registers. The procedure runs up to the given number of rounds, reads the
# arrivals again after each, and returns the count of swaps.

proc clock_flavour_path {iterm} {
  set cells {}
  set inst [clock_balance_driver [$iterm getNet]]
  while {$inst ne "NULL"} {
    lappend cells $inst
    set input [lindex [clock_balance_terms $inst] 0]
    if {$input eq ""} {
      break
    }
    set inst [clock_balance_driver [$input getNet]]
  }
  return $cells
}

proc clock_flavour_step {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch {_R _L _SL} $flavour] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return [slow_lib_cell $stem[lindex {_R _L _SL} $index]]
}

proc mend_port_skew_flavours {clock target floor rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ports [port_register_pins $clock]
    set port_names [dict create]
    foreach pin $ports {
      dict set port_names [get_full_name $pin] 1
    }
    set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set spread [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a - $mean)}}]]
    utl::report [format "clock_flavours.tcl: round %d, %d port registers of %s, mean %.1f ps, spread %.1f ps" \
                   $round [llength $ports] $clock $mean $spread]
    if {$spread <= $target} {
      break
    }

    # Earliest and latest register below each clock cell, cells above the
    # slices, and the cells on the paths of the late and early port registers
    array unset low
    array unset high
    array unset keep
    set late_cells [dict create]
    set early_cells [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set error [expr {[clock_balance_arrival $pin] - $mean}]
      set name [get_full_name $pin]
      foreach cell [clock_flavour_path $iterm] {
        set key [$cell getName]
        if {![info exists low($key)] || $error < $low($key)} {
          set low($key) $error
        }
        if {![info exists high($key)] || $error > $high($key)} {
          set high($key) $error
        }
        if {[dict exists $port_names $name] && $error > $target} {
          dict set late_cells $key $cell
        }
        if {[dict exists $port_names $name] && $error < -$target} {
          dict set early_cells $key $cell
        }
      }
    }
    foreach iterm [concat {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [list [$inst findITerm clk]] : {}}}]] {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach cell [clock_flavour_path $iterm] {
        set keep([$cell getName]) 1
      }
    }

    set changed 0
    foreach {cells step} [list $late_cells 1 $early_cells -1] {
      dict for {key cell} $cells {
        if {[info exists keep($key)]} {
          continue
        }
        if {$step > 0 && $low($key) <= $floor} {
          continue
        }
        if {$step < 0 && $high($key) >= -$floor} {
          continue
        }
        set target_cell [clock_flavour_step $cell $step]
        if {$target_cell eq ""} {
          continue
        }
        set sta_inst [get_cells [$cell getName]]
        utl::report [format "clock_flavours.tcl: %s %s to %s, registers below from %+.1f to %+.1f ps" \
                       $key [[$cell getMaster] getName] [get_name $target_cell] $low($key) $high($key)]
        replace_cell $sta_inst $target_cell
        incr changed
      }
    }
    incr swaps $changed
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}
