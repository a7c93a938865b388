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

# Clock pins of the registers on the clock's port paths: those that an
# input port reaches and those that reach an output port. The scan and
# test ports are left out, since the flow's constraints leave scan_en free
# and every scan mux would pass it to every register. Sign-off holds
# each of them within a share of the period of their mean arrival (5% at
# ASAP7, 50 ps at 1 GHz).
proc port_register_pins {clock} {
  set names [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|scan_in.*)$} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set points [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]]
  foreach point $points {
    if {[catch {sta::sta_to_db_pin $point} iterm] || $iterm eq "NULL"} {
      continue
    }
    dict set names [[$iterm getInst] getName] 1
  }
  set block [ord::get_db_block]
  set pins {}
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [clock_balance_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Name of the clock gate that a clock net hangs below, or an empty string
proc clock_balance_gate {net} {
  set inst [clock_balance_driver $net]
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inst [clock_balance_driver [[lindex [clock_balance_terms $inst] 0] getNet]]
  }
  return ""
}

# 1 when a clock net hangs below a clock gate
proc clock_balance_gated {net} {
  set inst [clock_balance_driver $net]
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set inst [clock_balance_driver [[lindex [clock_balance_terms $inst] 0] getNet]]
  }
  return 0
}

# Port registers whose clock arrives more than the target (ps) from the
# mean of the clock's port registers are moved to a nearby leaf net of the
# same clock below the same clock gate (or below none, as the register),
# whose registers arrive nearest that mean, if it lies within the radius
# (um) of the register and takes out at least 10 ps. A leaf net takes at
# most a third of its own registers' count (four at least), since a probe
# on the global routes of top_route_11 put 74 registers on one leaf net
# without a limit. In top_route_11 the first form of this step kept every
# register below a clock gate where it was, and sign-off read two of the
# update router's gated return registers 56.6 ps after the mean. In
# top_route_8's sign-off, the port registers of clk spread 93.4 ps from
# their mean at SS, 47 of 2,348 beyond 50 ps, among them the distributor's
# skid register at the die's west end on a copy of its leaf buffer; the
# repair on the routed top does not move clock arrivals. Arrivals are read
# once, before any move, at the slow corner. The moved registers and the
# clock nets that they leave and join are returned as two lists of names.
# The leaf net's buffer must also lie within the radius of the register:
# in release_run_2 the repair on the global routes (radius 60 um, then
# measured to the leaf net's registers only) moved ten registers to leaf
# nets whose buffers stood 60 to 75 um away (clknet_leaf_44_clk_regs,
# grt_clock_12_net), and sign-off read their clock pins at up to 77.2 ps
# of slew at TT against 60 ps.
proc mend_port_skew {clock target radius} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ports [port_register_pins $clock]
  if {[llength $ports] == 0} {
    utl::error FLW 912 "clock_balance.tcl: no port registers of clock $clock"
  }
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set spread [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a - $mean)}}]]
  utl::report [format "clock_balance.tcl: %d port registers of %s, mean arrival %.1f ps, spread %.1f ps" \
                 [llength $ports] $clock $mean $spread]

  # Leaf nets of the clock below no gate: mean arrival and register places
  array set leaf_sum {}
  array set leaf_count {}
  array set leaf_places {}
  array set leaf_added {}
  array set leaf_gate {}
  array set leaf_driver {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {![info exists leaf_sum($name)]} {
      set driver [clock_balance_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set leaf_gate($name) [clock_balance_gate $net]
      set leaf_driver($name) [$driver getLocation]
      set leaf_sum($name) 0.0
      set leaf_count($name) 0
      set leaf_added($name) 0
      set leaf_places($name) {}
    }
    set leaf_sum($name) [expr {$leaf_sum($name) + [clock_balance_arrival $pin]}]
    incr leaf_count($name)
    lappend leaf_places($name) [[$iterm getInst] getLocation]
  }

  set moved {}
  set nets {}
  set kept 0
  foreach pin $ports arrival $arrivals {
    set error [expr {$arrival - $mean}]
    if {abs($error) <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set gate [clock_balance_gate $old_net]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($error) - 10.0}]
    foreach name [array names leaf_sum] {
      set leaf_error [expr {$leaf_sum($name) / $leaf_count($name) - $mean}]
      if {abs($leaf_error) >= $best_error || $name eq [$old_net getName] || $leaf_gate($name) ne $gate
          || $leaf_added($name) >= max(4, $leaf_count($name) / 3)} {
        continue
      }
      lassign $leaf_driver($name) lx ly
      if {abs($lx - $x) + abs($ly - $y) > $radius * $dbu} {
        continue
      }
      foreach place $leaf_places($name) {
        lassign $place px py
        if {abs($px - $x) + abs($py - $y) <= $radius * $dbu} {
          set best $name
          set best_error [expr {abs($leaf_error)}]
          break
        }
      }
    }
    if {$best eq ""} {
      utl::report [format "clock_balance.tcl: %s at %+.1f ps stays, no leaf net within %.0f um %sis nearer the mean" \
                     [get_full_name $pin] $error $radius [expr {$gate eq "" ? "" : "below $gate "}]]
      incr kept
      continue
    }
    set new_net [$block findNet $best]
    $iterm disconnect
    $iterm connect $new_net
    incr leaf_added($best)
    lappend moved [$inst getName]
    lappend nets [$old_net getName] $best
    utl::report [format "clock_balance.tcl: %s at %+.1f ps moved from %s to %s, whose registers arrive at %+.1f ps" \
                   [get_full_name $pin] $error [$old_net getName] $best \
                   [expr {$leaf_sum($best) / $leaf_count($best) - $mean}]]
  }
  utl::report "clock_balance.tcl: [llength $moved] port registers moved, $kept kept"
  return [list $moved [lsort -unique $nets]]
}

# Clock gates whose port registers all arrive early. A port register below
# a clock gate moves only to a leaf net below the same gate, so a gate whose
# whole tree is early keeps its registers early: in release_run_1's repair
# on the global routes, after the far clock pins' copies, the 160 port
# registers below the distributor's port 0 skid entry 1 gate
# (u_dist.g_port[0].u_skid.g_entry[1].u_entry_gate.u_icg) arrived about
# 64 ps before the mean of the port registers and stayed there. Each gate
# whose earliest port register lies more than the limit (ps) before that
# mean gets a chain of delay buffers in series at its clock input, beside
# the gate: as many as take its earliest port register within the limit at
# the step given (ps per buffer), and no more than keep its latest port
# register at most the limit after the mean. A first form inserted one buffer at a
# time before the far clock pins' copies and gained 18 to 22 ps per BUFx4f
# at SS, but the skid gate became early only with the copies. The buffers
# are made by odb, as the copies are, so the caller legalizes them and
# renews the routes and estimates. Arrivals are read once at the slow
# corner. The count of buffers is returned.
proc delay_early_gates {clock limit step cell prefix} {
  set block [ord::get_db_block]
  set ports [port_register_pins $clock]
  if {[llength $ports] == 0} {
    utl::error FLW 913 "clock_balance.tcl: no port registers of clock $clock"
  }
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  array set below {}
  foreach pin $ports arrival $arrivals {
    set gate [clock_balance_gate [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      lappend below($gate) $arrival
    }
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 914 "clock_balance.tcl: no cell $cell"
  }
  set buffers 0
  foreach gate [lsort [array names below]] {
    set first [expr {[tcl::mathfunc::min {*}$below($gate)] - $mean}]
    set last  [expr {[tcl::mathfunc::max {*}$below($gate)] - $mean}]
    if {$first >= -$limit} {
      continue
    }
    set count [expr {int(ceil((-$limit - $first) / $step))}]
    set count [expr {min($count, int(floor(($limit - $last) / $step)))}]
    if {$count <= 0} {
      utl::report [format "clock_balance.tcl: %s, %d port registers from %+.1f to %+.1f ps, no room for a delay buffer"                      $gate [llength $below($gate)] $first $last]
      continue
    }
    set inst [$block findInst $gate]
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    $clock_iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
      set name ${prefix}_[incr buffers]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $clock_iterm connect $net
    utl::report [format "clock_balance.tcl: %s, %d port registers from %+.1f to %+.1f ps against the mean of %.1f ps, %d delay buffers"                    $gate [llength $below($gate)] $first $last $mean $count]
  }
  utl::report "clock_balance.tcl: $buffers delay buffers at early clock gates"
  return $buffers
}
