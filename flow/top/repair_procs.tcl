# ============================================================================
# repair_procs.tcl : procedures of the top's repair stages
# ============================================================================

# Worst slack at each corner and the count of slew misses, for the log
proc report_state {label} {
  utl::report [format "%s: setup %.2f ps at slow, hold %.2f ps at fast, %.2f ps at slow, %d slew misses" \
    $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min] [sta::max_slew_violation_count]]
}

# A few registers sit up to 130 um from the leaf buffer that the tree gave
# them (three distributor registers at 180.7 ps of clock slew at TT in
# top_route_3, against 60 ps). Every clock pin whose slew exceeds the
# threshold (ps, worst corner), or which lies more than the distance (um)
# from its driver, is split off. The distance rule stands because the
# estimate misreads such wires: in top_route_5 a register 110 um from its
# leaf buffer read 68 ps at SS on the global routes and 123 ps in sign-off's
# extraction.
#
# In top_route_6 each such pin got a buffer in series halfway along the leaf
# wire, which added its delay: the 78 registers behind those buffers arrived
# up to 143 ps after the clk registers' mean at SS, and the update router's
# return registers among them started setup misses of up to 17 ps into the
# slices. top_route_8 gave each such pin a copy of its driver (a buffer),
# fed from the driver's input net and placed at the pin: 69 of its 78
# copies were of the update router's gated trees' level-3 buffers, up to 7
# of one buffer, and each loaded the buffer's input net with a BUFx12f
# input and a wire of 45 um or more, so the whole gated tree came about
# 30 ps later and the copies' registers 39 ps after the mean (setup
# -97.6 ps, hold -23.7 ps at FF in sign-off).
#
# In top_route_11 the far pins of one buffer shared one copy of it placed
# beside the buffer, so that its input net took one buffer input and no
# added wire. The long wire then hung on the copy's output, on M4 and M5
# at about 20 ohm/um: sign-off read 61 register clock pins over 60 ps at
# TT, all on 13 such copies (grt_clock_4 drove seven registers 95 um away
# through 29.3 fF, 115 ps at the pins at SS; grt_clock_16 one register
# 136 um away, 159.5 ps). Now the copy stands on the line from the buffer
# to the centre of its far pins, halfway or nearer the pins, so that at
# most TOP_CLOCK_COPY_REACH um (45) are left between it and that centre:
# the register pins see a short wire, and the input net carries the rest
# of the distance, where the copy's single input takes the slow edge. A
# buffer whose loads are all far keeps those of one side and moves the
# same way towards them; far pins on its other side get a copy. A pin
# behind any other driver (a clock gate) keeps a buffer in series halfway
# to it. New cells are named with the prefix, and new and moved cells are
# legalized by the caller. The count of new and moved cells is returned.
# With buffers_only, pins behind other drivers are left and no buffer
# moves: the ECO on the routed top (flow/top/eco_fix.tcl) keeps its
# extraction, which the buffer in series would replace by a placement
# estimate, and routes again only the nets of its new cells.
set ::far_clock_copies {}
# The mean location of the cells of clock pins
proc far_pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc split_far_clock_pins {threshold distance prefix {buffers_only 0}} {
  set fixes 0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set net    [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set sink   [[sta::sta_to_db_pin $pin] getInst]
    set source [[sta::sta_to_db_pin $driver] getInst]
    if {$buffers_only && ![string match BUF* [[$source getMaster] getName]]} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    lassign [$source getLocation] source_x source_y
    set far [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y) > $distance * $dbu}]
    if {!$far && [get_property $pin slew_max] < $threshold} {
      continue
    }
    # Far pins on the two sides of their buffer get a copy each: a probe on
    # top_route_11's placement found the six far pins of one buffer (the
    # update router's g_return[1] pin tree) with their centre on the
    # buffer itself
    dict lappend groups [list [$source getName] [expr {$sink_x < $source_x ? "west" : "east"}]] $pin
  }
  set far_count [dict create]
  dict for {key pins} $groups {
    dict incr far_count [lindex $key 0] [llength $pins]
  }
  dict for {key pins} $groups {
    set source_name [lindex $key 0]
    set source [$block findInst $source_name]
    lassign [$source getLocation] source_x source_y
    set master [$source getMaster]
    set loads 0
    foreach iterm [[[$source findITerm Y] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {[string match BUF* [$master getName]] && $loads == [dict get $far_count $source_name]
        && ![dict exists $far_count keeps,$source_name]} {
      # A buffer whose loads are all far keeps those of one side, so that
      # it is never left without a load, and moves itself along the line
      # to their centre as a copy would stand, so that its input net
      # carries the distance. release_run_4's sign-off read 13 register
      # clock pins at up to 63.1 ps at TT against 60 ps, all behind two
      # such buffers of the update router's g_return[2] trees that had kept
      # seven and six pins 65 to 70 um away.
      dict set far_count keeps,$source_name 1
      if {$buffers_only} {
        # The ECO on the routed top routes again only its new cells' nets
        utl::report "repair_procs.tcl: $source_name keeps its [llength $pins] far pins, since all its loads are far"
        continue
      }
      lassign [far_pins_centre $pins] centre_x centre_y
      set length [expr {hypot($centre_x - $source_x, $centre_y - $source_y)}]
      set share 0.0
      if {$length > 0} {
        set share [expr {max(0.5, 1.0 - $::env(TOP_CLOCK_COPY_REACH) * $dbu / $length)}]
      }
      set new_x [expr {int($source_x + $share * ($centre_x - $source_x))}]
      set new_y [expr {int($source_y + $share * ($centre_y - $source_y))}]
      $source setLocation $new_x $new_y
      $source setPlacementStatus PLACED
      incr fixes
      utl::report [format "repair_procs.tcl: %s keeps its %d far pins, since all its loads are far, and moves to (%.1f, %.1f) um, %.0f%% of the %.1f um to their centre" \
        $source_name [llength $pins] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] \
        [expr {100.0 * $share}] [expr {$length / $dbu}]]
    } elseif {[string match BUF* [$master getName]]} {
      set name ${prefix}_[incr fixes]
      set copy [odb::dbInst_create $block $master $name]
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [far_pins_centre $pins] centre_x centre_y
      set length [expr {hypot($centre_x - $source_x, $centre_y - $source_y)}]
      set share 0.0
      if {$length > 0} {
        set share [expr {max(0.5, 1.0 - $::env(TOP_CLOCK_COPY_REACH) * $dbu / $length)}]
      }
      set copy_x [expr {int($source_x + $share * ($centre_x - $source_x))}]
      set copy_y [expr {int($source_y + $share * ($centre_y - $source_y))}]
      $copy setLocation $copy_x $copy_y
      $copy setPlacementStatus PLACED
      lappend ::far_clock_copies $name $source_name
      utl::report [format "repair_procs.tcl: copy %s of %s at (%.1f, %.1f) um, %.0f%% of the %.1f um to its pins' centre, for %d pins: %s" \
        $name $source_name [expr {$copy_x / double($dbu)}] [expr {$copy_y / double($dbu)}] \
        [expr {100.0 * $share}] [expr {$length / $dbu}] [llength $pins] [join [lmap pin $pins {get_full_name $pin}] " "]]
    } else {
      foreach pin $pins {
        set name ${prefix}_[incr fixes]
        set sink [[sta::sta_to_db_pin $pin] getInst]
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {($sink_x + $source_x) / 2.0 / $dbu}]
        set y [expr {($sink_y + $source_y) / 2.0 / $dbu}]
        estimate_parasitics -placement
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins [get_full_name $pin] -location [list $x $y] -buffer_name $name
        utl::report "repair_procs.tcl: buffer $name at $x $y for [get_full_name $pin]"
      }
    }
  }
  return $fixes
}

# Copies made by split_far_clock_pins whose registers have all been moved
# to other leaf nets (mend_port_skew in flow/top/clock_balance.tcl) are
# removed with their nets: in top_route_12's first repair on the global
# routes the three registers of grt_clock_13 moved to its sibling copy and
# left it without a load. The count of removed copies is returned.
proc remove_idle_clock_copies {} {
  set block [ord::get_db_block]
  set kept {}
  set removed 0
  foreach {copy_name source_name} $::far_clock_copies {
    set copy [$block findInst $copy_name]
    set net [[$copy findITerm Y] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} {
      lappend kept $copy_name $source_name
      continue
    }
    utl::report "repair_procs.tcl: copy $copy_name of $source_name has no load left and is removed"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    incr removed
  }
  set ::far_clock_copies $kept
  return $removed
}

# Clock arrivals at SS of the registers on each copy made by
# split_far_clock_pins and of those left on the copied buffer, against the
# mean of all registers of the clock, for the log
proc far_clock_range {inst mean} {
  set arrivals {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend arrivals [expr {[get_property [clock_balance_pin $iterm] arrival_max_rise] - $mean}]
    }
  }
  if {[llength $arrivals] == 0} {
    return "no registers"
  }
  return [format "%d registers from %+.1f to %+.1f ps" [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc report_far_clock_copies {clock} {
  set all {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $all] == 0} {
    utl::error FLW 903 "repair_procs.tcl: no register of clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set block [ord::get_db_block]
  foreach {copy_name source_name} $::far_clock_copies {
    set copy   [$block findInst $copy_name]
    set source [$block findInst $source_name]
    utl::report [format "repair_procs.tcl: %s at SS against the %s mean of %.1f ps: copy %s; %s %s" \
      $copy_name $clock $mean [far_clock_range $copy $mean] $source_name [far_clock_range $source $mean]]
  }
}

# Nets of the pins that miss the slew limit, read from the slew report
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 901 "repair_procs.tcl: slew report line not understood: $line"
    }
    # The database escapes the brackets of instance names, not of ports
    set block [ord::get_db_block]
    set slash [string last "/" $name]
    set inst_name [string map {"\[" "\\\[" "\]" "\\\]"} [string range $name 0 [expr {$slash - 1}]]]
    set inst  [$block findInst $inst_name]
    if {$slash > 0 && $inst ne "NULL"} {
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    lappend nets [$net getName]
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $nets] == 0} {
    utl::error FLW 902 "repair_procs.tcl: [sta::max_slew_violation_count] slew misses but no violating pin read from the report"
  }
  return [lsort -unique $nets]
}

# Register clock pins over the slew threshold (ps, slow corner) that lie
# more than reach um from their buffer join a nearby leaf net instead: one
# whose buffer stands within reach um of the register, below the same
# clock gate (or none), whose own pins are under the threshold less 10 ps,
# and whose registers' mean arrival lies within window ps of the pin's
# arrival; of those, the one nearest in arrival. On release_run_2's routed
# top the slow pins were the far pins of two leaf buffers 60 to 70 um away
# (clkbuf_leaf_44_clk_regs, 91.1 ps at SS), registers that the repair on
# the global routes had moved to those nets by their distance to the nets'
# registers, not to their buffers. A copy of the buffer (split_far_clock_pins)
# would carry the same distance on its input net; a nearby buffer carries
# none. Each join is reported; the joins are returned as a list of
# instance, old net and new net names.
proc rejoin_slow_clock_pins {threshold reach window} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # Leaf nets: buffer place, gate, mean arrival and worst pin slew
  array set leaf_sum {}
  array set leaf_count {}
  array set leaf_slew {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {![info exists leaf_sum($name)]} {
      set leaf_sum($name) 0.0
      set leaf_count($name) 0
      set leaf_slew($name) 0.0
    }
    set leaf_sum($name) [expr {$leaf_sum($name) + [clock_balance_arrival $pin]}]
    incr leaf_count($name)
    set leaf_slew($name) [expr {max($leaf_slew($name), [get_property $pin slew_max])}]
  }
  set joins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set old_net [$iterm getNet]
    set driver [clock_balance_driver $old_net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $reach * $dbu} {
      continue
    }
    set gate [clock_balance_gate $old_net]
    set arrival [clock_balance_arrival $pin]
    set best ""
    set best_gap $window
    foreach name [array names leaf_sum] {
      if {$name eq [$old_net getName] || $leaf_slew($name) > $threshold - 10.0} {
        continue
      }
      set gap [expr {abs($leaf_sum($name) / $leaf_count($name) - $arrival)}]
      if {$gap >= $best_gap} {
        continue
      }
      set net [$block findNet $name]
      set leaf_driver [clock_balance_driver $net]
      if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        continue
      }
      lassign [$leaf_driver getLocation] lx ly
      if {abs($x - $lx) + abs($y - $ly) > $reach * $dbu || [clock_balance_gate $net] ne $gate} {
        continue
      }
      set best $name
      set best_gap $gap
    }
    if {$best eq ""} {
      utl::report [format "repair_procs.tcl: clock pin %s at %.1f ps stays on %s, no leaf buffer within %.0f um arrives within %.0f ps" \
                     [get_full_name $pin] $slew [$old_net getName] $reach $window]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr leaf_count($best)
    lappend joins [list [$inst getName] [$old_net getName] $best]
    utl::report [format "repair_procs.tcl: clock pin %s at %.1f ps moved from %s to %s, whose registers arrive %.1f ps from it" \
                   [get_full_name $pin] $slew [$old_net getName] $best $best_gap]
  }
  return $joins
}

# Joins of rejoin_slow_clock_pins undone: each register's clock pin goes
# back to its old net
proc undo_clock_joins {joins} {
  set block [ord::get_db_block]
  foreach join $joins {
    lassign $join name old_net new_net
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet $old_net]
  }
}
