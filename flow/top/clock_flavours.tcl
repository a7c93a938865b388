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

# ----------------------------------------------------------------------------
# Judged swaps
# ----------------------------------------------------------------------------
# mend_port_skew_flavours swaps a cell only when every register below it
# is late (or early) by more than the floor. On release_run_2's routed top
# that left the update router's return 1 pin registers 48 to 51 ps after
# the mean at SS (57.8 ps at sign-off): their gate tree also serves
# registers 9 ps after the mean, so no cell on their path qualified. A
# probe on sign-off's own state of that top found that three of those
# cells one flavour faster (the gate and two buffers under it) took them
# 23.6 ps earlier, with setup unchanged and hold better. A threshold swap
# keeps every wire, so the extraction stays valid and each swap can be
# judged exactly: the procedures below try a swap, read the timing again,
# and keep it only when it does what it is for and no slack gets worse.

# Worst slack and total negative slack, setup at the slow corner and hold
# at both
proc judged_slacks {} {
  return [list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
               [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
               [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min]]
}

# 1 when no slack got worse: a worst slack below the margin may not fall,
# one above it may not fall below it, and no total negative slack may grow
# by more than 0.5 ps
proc judged_no_worse {before after margin} {
  foreach {worst0 total0} $before {worst1 total1} $after {
    if {$worst1 < min($worst0, $margin) - 0.05 || $total1 < $total0 - 0.5} {
      return 0
    }
  }
  return 1
}

# Mean arrival of the port registers, their largest distance from it, and
# the pin and signed distance of the register furthest from it, read on
# the latest arrival (SS with the late derate) and on the earliest (FF with
# the early derate), whichever spreads wider. Sign-off judges the spread at
# each corner: release_run_5's top met it at SS and missed it at TT and FF
# (54.3 ps at FF, u_dist.g_port[0].u_skid.valid_pin_q late), which the
# latest arrival alone did not show.
proc judged_port_spread {ports} {
  return [judged_far_registers $ports {} -1.0 1]
}

# Clock cells on the clock paths of the slices, which never change
proc judged_slice_clock_cells {} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach cell [clock_flavour_path $iterm] {
      dict set keep [$cell getName] 1
    }
  }
  return $keep
}

# Port register skew: while port registers lie beyond the target from the
# mean, the cells on the clock path of the one furthest from it (of those
# not yet given up), from its own buffer up, are tried one flavour faster
# (late) or slower (early). A swap stays when the largest distance from the
# mean among the registers not given up falls by at least 0.5 ps and no
# slack gets worse (judged_no_worse, with the margin); the first that stays
# ends the walk. A register whose path offers no such swap is given up, and
# the next is tried, up to max_swaps swaps, until 25 in a row have been
# given up (on release_run_2's top, 294 were given up, 289 of them after
# the last swap). Returns the count of swaps.
proc judged_port_skew_swaps {clock target margin max_swaps} {
  set ports [port_register_pins $clock]
  set keep [judged_slice_clock_cells]
  set tried [dict create]
  set given_up [dict create]
  set swaps 0
  set in_a_row 0
  while {$swaps < $max_swaps && $in_a_row < 25} {
    lassign [judged_far_registers $ports $given_up $target] mean spread worst error
    if {$worst eq ""} {
      break
    }
    set step [expr {$error > 0 ? 1 : -1}]
    set kept 0
    foreach cell [clock_flavour_path [sta::sta_to_db_pin $worst]] {
      set key [$cell getName]
      if {[dict exists $keep $key] || [dict exists $tried $key,$step]} {
        continue
      }
      set target_cell [clock_flavour_step $cell $step]
      set old_cell [slow_lib_cell [[$cell getMaster] getName]]
      if {$target_cell eq "" || $old_cell eq ""} {
        continue
      }
      dict set tried $key,$step 1
      set before [judged_slacks]
      set sta_inst [get_cells $key]
      replace_cell $sta_inst $target_cell
      lassign [judged_far_registers $ports $given_up 0.0] mean_now spread_now
      set after [judged_slacks]
      if {$spread_now <= $spread - 0.5 && [judged_no_worse $before $after $margin]} {
        utl::report [format "clock_flavours.tcl: judged, %s to %s for %s at %+.1f ps, largest distance %.1f to %.1f ps, setup %.2f, hold %.2f ps at fast, %.2f ps at slow" \
                       $key [get_name $target_cell] [get_full_name $worst] $error $spread $spread_now \
                       [lindex $after 0] [lindex $after 2] [lindex $after 4]]
        incr swaps
        set kept 1
        set in_a_row 0
        break
      }
      replace_cell $sta_inst $old_cell
    }
    if {!$kept} {
      utl::report [format "clock_flavours.tcl: judged, %s at %+.1f ps given up, no swap on its path narrows the spread" \
                     [get_full_name $worst] $error]
      dict set given_up [get_full_name $worst] 1
      incr in_a_row
    }
  }
  lassign [judged_port_spread $ports] mean spread worst error
  utl::report [format "clock_flavours.tcl: judged, %d swaps, %d port registers, mean %.1f ps, spread %.1f ps, furthest %s at %+.1f ps, %d given up" \
                 $swaps [llength $ports] $mean $spread [get_full_name $worst] $error [dict size $given_up]]
  return $swaps
}

# Mean of the port registers, and of those not given up the largest
# distance from it and the register furthest from it with its signed
# distance, or an empty pin when none lies beyond the target (with
# keep_worst, the furthest register in any case), on the latest or the
# earliest arrival, whichever spreads wider
proc judged_far_registers {ports given_up target {keep_worst 0}} {
  set result {0.0 -1.0 "" 0.0}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $ports {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set spread 0.0
    set worst ""
    set error 0.0
    foreach pin $ports arrival $arrivals {
      set distance [expr {abs($arrival - $mean)}]
      if {$distance > $spread && ![dict exists $given_up [get_full_name $pin]]} {
        set spread $distance
        set worst $pin
        set error [expr {$arrival - $mean}]
      }
    }
    if {$spread > [lindex $result 1]} {
      set result [list $mean $spread $worst $error]
    }
  }
  if {!$keep_worst && [lindex $result 1] <= $target} {
    lset result 2 ""
  }
  return $result
}

# Clock gate enables: a gate whose enable misses setup at the slow corner
# by more than minus the margin tries the fastest flavour (ICG SL: 27 ps
# less setup time than R on u_res_merge.g_port[0].u_port_gate.u_icg in
# release_run_2), then the cells on its clock path, from the buffer that
# drives it up, one flavour slower, which delays the gate and its
# registers. A swap stays when the enable's slack grows by at least 0.5 ps,
# no other slack gets worse (the enable's own setup aside: the worst setup
# may not fall below the enable's slack before the swap) and the port
# register spread stays within the target or does not grow.
proc judged_gate_enables {clock margin target} {
  set ports [port_register_pins $clock]
  set keep [judged_slice_clock_cells]
  set swaps 0
  foreach pin [get_pins -hierarchical */ENA] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cells [list $gate]
    lappend cells {*}[clock_flavour_path [$gate findITerm CLK]]
    foreach cell $cells {
      set slack [get_property $pin slack_max]
      if {$slack >= $margin} {
        break
      }
      set key [$cell getName]
      if {[dict exists $keep $key]} {
        continue
      }
      set step [expr {$cell eq $gate ? 2 : -1}]
      set target_cell [clock_flavour_step $cell $step]
      if {$target_cell eq "" && $step == 2} {
        set target_cell [clock_flavour_step $cell 1]
      }
      set old_cell [slow_lib_cell [[$cell getMaster] getName]]
      if {$target_cell eq "" || $old_cell eq ""} {
        continue
      }
      lassign [judged_port_spread $ports] mean spread
      set before [judged_slacks]
      set sta_inst [get_cells $key]
      replace_cell $sta_inst $target_cell
      set now [get_property $pin slack_max]
      lassign [judged_port_spread $ports] mean_now spread_now
      set after [judged_slacks]
      if {$now >= $slack + 0.5 && [judged_no_worse $before $after $margin]
          && ($spread_now <= $target || $spread_now <= $spread)} {
        utl::report [format "clock_flavours.tcl: judged, gate %s enable %.2f to %.2f ps by %s to %s, port spread %.1f ps" \
                       [$gate getName] $slack $now $key [get_name $target_cell] $spread_now]
        incr swaps
      } else {
        replace_cell $sta_inst $old_cell
      }
    }
  }
  return $swaps
}

# Register clock pins over the slew threshold (ps, slow corner): the buffer
# that drives them tries the fastest flavour; the swap stays when their
# worst slew falls and no slack gets worse.
proc judged_clock_slew_swaps {threshold margin} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $threshold} {
      continue
    }
    set driver [clock_balance_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      dict lappend drivers [$driver getName] $pin
    }
  }
  set swaps 0
  dict for {key pins} $drivers {
    set cell [[ord::get_db_block] findInst $key]
    set target_cell [clock_flavour_step $cell 2]
    if {$target_cell eq ""} {
      set target_cell [clock_flavour_step $cell 1]
    }
    set old_cell [slow_lib_cell [[$cell getMaster] getName]]
    if {$target_cell eq "" || $old_cell eq ""} {
      continue
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set before [judged_slacks]
    set sta_inst [get_cells $key]
    replace_cell $sta_inst $target_cell
    set now [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$now < $slew - 0.5 && [judged_no_worse $before [judged_slacks] $margin]} {
      utl::report [format "clock_flavours.tcl: judged, %s to %s, clock slew of its %d slow pins %.1f to %.1f ps" \
                     $key [get_name $target_cell] [llength $pins] $slew $now]
      incr swaps
    } else {
      replace_cell $sta_inst $old_cell
    }
  }
  return $swaps
}

# Hold where no data cell can be slower: the cells on the capture clock
# path of each register that misses hold at FF or SS, its own buffer and
# the levels above it up to the given count, are tried one flavour faster,
# so that its clock comes earlier. On release_run_5's swapped top the worst hold at FF (-6.69 ps, u_slice1's
# req_credit[1] into u_dist.g_port[1].g_credit[1].returned_q) ran through
# five hold buffers and a gate already in the slowest flavour, and its
# capture clock through a leaf buffer in the slowest flavour. A swap stays
# when the register's worst hold slack rises by at least 0.5 ps, no slack
# gets worse (judged_no_worse, with the margin) and the port registers'
# largest distance from their mean stays within the target or grows by at
# most 0.5 ps (the leaf buffer of that register one flavour faster took
# its hold to +5.26 ps and the spread from 47.19 to 47.26 ps in a probe);
# the first that stays ends the walk of that register. A swap judged
# good is judged again on the extraction read again (read_extraction in
# flow/top/eco_swap.tcl), since a replaced cell can leave the timing of its
# nets off until then, and the extraction is read again after each undone
# swap. Up to max_swaps swaps; returns their count.
#
# 1 when a tried swap does what it is for and breaks nothing
proc judged_hold_swap_good {pin slack ports spread before target margin} {
  set now [get_property $pin slack_min]
  lassign [judged_port_spread $ports] mean_now spread_now
  return [expr {$now >= $slack + 0.5 && $spread_now <= max($target, $spread + 0.5)
                && [judged_no_worse $before [judged_slacks] $margin]}]
}
proc judged_hold_clock_swaps {clock target margin max_swaps levels} {
  set ports [port_register_pins $clock]
  set keep [judged_slice_clock_cells]
  set tried [dict create]
  set swaps 0
  set endpoints {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 \
                        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      set clk_iterm [$inst findITerm CLK]
      if {$clk_iterm eq "NULL" || [$clk_iterm getNet] eq "NULL"} {
        continue
      }
      lappend endpoints [list [get_full_name $pin] $clk_iterm]
    }
  }
  foreach endpoint [lsort -unique -index 0 $endpoints] {
    if {$swaps >= $max_swaps} {
      break
    }
    lassign $endpoint name clk_iterm
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack >= 0.0} {
      continue
    }
    foreach cell [lrange [clock_flavour_path $clk_iterm] 0 [expr {$levels - 1}]] {
      set key [$cell getName]
      if {[dict exists $keep $key] || [dict exists $tried $key]} {
        continue
      }
      set target_cell [clock_flavour_step $cell 1]
      set old_cell [slow_lib_cell [[$cell getMaster] getName]]
      if {$target_cell eq "" || $old_cell eq ""} {
        continue
      }
      dict set tried $key 1
      lassign [judged_port_spread $ports] mean spread
      set before [judged_slacks]
      set sta_inst [get_cells $key]
      replace_cell $sta_inst $target_cell
      set good [judged_hold_swap_good $pin $slack $ports $spread $before $target $margin]
      if {$good} {
        # Judged once more on the extraction read again
        read_extraction
        set good [judged_hold_swap_good $pin $slack $ports $spread $before $target $margin]
      }
      if {$good} {
        set after [judged_slacks]
        utl::report [format "clock_flavours.tcl: judged, %s to %s for hold at %s, %.2f to %.2f ps, setup %.2f, hold %.2f ps at fast, %.2f ps at slow" \
                       $key [get_name $target_cell] $name $slack [get_property $pin slack_min] \
                       [lindex $after 0] [lindex $after 2] [lindex $after 4]]
        incr swaps
        break
      }
      replace_cell $sta_inst $old_cell
      read_extraction
    }
  }
  return $swaps
}
