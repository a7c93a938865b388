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
# Now the far pins of one buffer share one copy of it, placed beside the
# buffer, so that its input net takes one buffer input and no added wire;
# the copy drives the long wires alone, which the original's other
# registers then no longer carry. A buffer whose loads are all far keeps
# them, since a copy beside it would be the same buffer. A pin behind any other driver (a clock
# gate) keeps a buffer in series halfway to it. New cells are named with
# the prefix and legalized by the caller. The count of new cells is
# returned.
set ::far_clock_copies {}
proc split_far_clock_pins {threshold distance prefix} {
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
    lassign [$sink getLocation] sink_x sink_y
    lassign [$source getLocation] source_x source_y
    set far [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y) > $distance * $dbu}]
    if {!$far && [get_property $pin slew_max] < $threshold} {
      continue
    }
    dict lappend groups [$source getName] $pin
  }
  dict for {source_name pins} $groups {
    set source [$block findInst $source_name]
    lassign [$source getLocation] source_x source_y
    set master [$source getMaster]
    set loads 0
    foreach iterm [[[$source findITerm Y] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {[string match BUF* [$master getName]] && $loads == [llength $pins]} {
      # A copy beside the buffer of all its loads would be the buffer again
      utl::report "repair_procs.tcl: $source_name keeps its [llength $pins] far pins, which are all its loads"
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
      $copy setLocation $source_x $source_y
      $copy setPlacementStatus PLACED
      lappend ::far_clock_copies $name $source_name
      utl::report "repair_procs.tcl: copy $name of $source_name beside it for [llength $pins] pins: [join [lmap pin $pins {get_full_name $pin}] " "]"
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
