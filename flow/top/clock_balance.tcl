# ============================================================================
# clock_balance.tcl : late branches, early slice clock pins and far clock
#                     pins of the top's tree
# ============================================================================

# The tree builder hangs a far group of registers at the bottom of the tree
# and reaches it through a chain of wire buffers. In top_route_6 the
# distributor's skid and credit registers at the die's west end hung 257 um
# of clock wire (wire32863, wire32862) below a level-4 buffer at the die's
# centre and arrived 147 ps after the mean of the clk registers at SS; the
# worst setup path (-61.4 ps), the worst hold path at FF (-29.4 ps) and the
# port register skew (139.8 ps) all ended there. The same chains stand in
# the tree stage's estimate (+181 ps), so the stage can mend them.

# Arrival in ps of a pin at the slow corner
proc clock_balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock input and output terminals of a clock tree cell, or an empty list
proc clock_balance_terms {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  return {}
}

# The tree cell that drives a net, or NULL
proc clock_balance_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[llength [clock_balance_terms $inst]] == 0} {
    return NULL
  }
  return $inst
}

# STA pin of a database terminal
proc clock_balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each tree cell whose registers arrive, on their mean, more than the
# threshold (ps) after the mean of all registers of the clock is a late
# branch. The topmost late branch of each path (its parent's registers are
# on time) gets a feed buffer of its own from an earlier net of the same
# tree: the input net of the ancestor whose output arrival takes out most of
# the lateness. The feed stands beside that ancestor, or halfway to the
# branch when the branch lies more than 60 um away, so the earlier net takes
# one buffer input and a short wire.
#
# A first form joined the branch's input straight to the earlier net. At a
# threshold of 30 ps, in three passes, it loaded the upper nets so much
# that the registers more than 50 ps late grew from 156 to 275 while the
# latest fell from 122 to 83 ps, and setup after the tree's repair fell
# from -4.0 to -24.2 ps (top_cts_8). The count of fed branches is returned.
proc retap_late_branches {clock threshold cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # Registers of the clock and their ancestors in the tree
  set arrivals {}
  array set sum {}
  array set count {}
  array set parent {}
  array set tree_cell {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_balance_arrival $pin]
    lappend arrivals $arrival
    set inst [clock_balance_driver [$iterm getNet]]
    set child ""
    while {$inst ne "NULL"} {
      set name [$inst getName]
      if {![info exists sum($name)]} {
        set tree_cell($name) $inst
        set sum($name) 0.0
        set count($name) 0
      }
      set sum($name) [expr {$sum($name) + $arrival}]
      incr count($name)
      if {$child ne ""} {
        set parent($child) $name
      }
      set child $name
      set inst [clock_balance_driver [[lindex [clock_balance_terms $inst] 0] getNet]]
    }
  }
  set registers [llength $arrivals]
  if {$registers == 0} {
    utl::error FLW 911 "clock_balance.tcl: no registers of clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $registers}]
  utl::report [format "clock_balance.tcl: %d registers of %s, mean arrival %.1f ps" $registers $clock $mean]

  set fed 0
  foreach name [lsort [array names sum]] {
    set late [expr {$sum($name) / $count($name) - $mean}]
    if {$late <= $threshold} {
      continue
    }
    # Topmost late branch only
    if {[info exists parent($name)]} {
      set up $parent($name)
      if {$sum($up) / $count($up) - $mean > $threshold} {
        continue
      }
    }
    set inst $tree_cell($name)
    set input [lindex [clock_balance_terms $inst] 0]
    set here [clock_balance_arrival [clock_balance_pin $input]]
    # Ancestors: a feed beside one arrives about as that ancestor's output
    # does. The one that leaves the branch nearest the mean is taken, if it
    # mends at least 10 ps of the lateness.
    set best NULL
    set best_gain 0.0
    set best_error $late
    # A feed never reaches above a clock gate, whose input is not gated.
    set ancestor [clock_balance_driver [$input getNet]]
    while {$ancestor ne "NULL" && ![string match ICG* [[$ancestor getMaster] getName]]} {
      lassign [clock_balance_terms $ancestor] ancestor_input ancestor_output
      set gain [expr {$here - [clock_balance_arrival [clock_balance_pin $ancestor_output]]}]
      if {$gain > 2.0 * $late} {
        break
      }
      if {abs($late - $gain) < $best_error} {
        set best       $ancestor
        set best_gain  $gain
        set best_error [expr {abs($late - $gain)}]
      }
      set ancestor [clock_balance_driver [$ancestor_input getNet]]
    }
    if {$best eq "NULL" || $best_error > $late - 10.0} {
      utl::report [format "clock_balance.tcl: %s (%d registers, %.1f ps late) has no earlier tap" $name $count($name) $late]
      continue
    }
    set source_net [[lindex [clock_balance_terms $best] 0] getNet]
    lassign [$best getLocation] ax ay
    lassign [$inst getLocation] bx by
    if {abs($ax - $bx) + abs($ay - $by) > 60 * $dbu} {
      set ax [expr {($ax + $bx) / 2}]
      set ay [expr {($ay + $by) / 2}]
    }
    set feed_name ${prefix}_[incr fed]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $feed_name]
    [lindex [clock_balance_terms $feed] 0] connect $source_net
    set feed_net [odb::dbNet_create $block ${feed_name}_net]
    $feed_net setSigType CLOCK
    [lindex [clock_balance_terms $feed] 1] connect $feed_net
    set old_net [[$input getNet] getName]
    $input disconnect
    $input connect $feed_net
    $feed setLocation $ax $ay
    $feed setPlacementStatus PLACED
    utl::report [format "clock_balance.tcl: %s (%d registers, %.1f ps late) fed by %s from %s (input of %s) at %.1f %.1f, about %.1f ps earlier" \
                   $name $count($name) $late $feed_name [$source_net getName] [$best getName] \
                   [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}] $best_gain]
  }
  return $fed
}

# Slice clock pins that arrive more than the tolerance (ps) before the
# median of the eight get delay buffers in front of them, one at a time,
# until they are within it. In top_route_6 the slice clock pins arrived at
# 323 to 418 ps at SS; u_slice0, the earliest, started the worst hold paths
# at SS (into the result merge's FIFOs) and ended setup paths from the
# update router. Parasitics are estimated again after each buffer with
# the given option (-placement or -global_routing). The count of buffers is
# returned.
proc delay_early_slice_clocks {tolerance cell prefix parasitics} {
  set pins [get_pins u_slice*/clk]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_balance_arrival $pin]
  }
  set sorted [lsort -real $arrivals]
  set n [llength $sorted]
  set median [expr {([lindex $sorted [expr {($n - 1) / 2}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
  utl::report [format "clock_balance.tcl: slice clock pins %s ps, median %.1f ps" \
                 [join [lmap a $arrivals {format %.1f $a}] " "] $median]
  set buffers 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x0 y0
    set dbu [[ord::get_db_block] getDefUnits]
    for {set step 0} {$step < 8} {incr step} {
      set arrival [clock_balance_arrival $pin]
      if {$arrival >= $median - $tolerance} {
        break
      }
      # The buffer stands next to the slice's clock pin
      lassign [$iterm getAvgXY] ok px py
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -net $net -load_pins $name \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name ${prefix}_[incr buffers]
      estimate_parasitics $parasitics
    }
    utl::report [format "clock_balance.tcl: %s at %.1f ps" $name [clock_balance_arrival $pin]]
  }
  return $buffers
}
