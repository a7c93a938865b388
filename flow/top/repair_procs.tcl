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
# slices. A pin whose driver is a buffer now gets a copy of that buffer,
# fed from the driver's own input net and placed at the pin, so that it
# arrives with the driver's other registers. A pin behind any other driver
# (a clock gate) keeps the series buffer. New cells are named with the
# prefix and legalized by the caller. The count is returned.
proc split_far_clock_pins {threshold distance prefix} {
  set fixes 0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pending {}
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
    lappend pending [list $pin $sink $source]
  }
  foreach item $pending {
    lassign $item pin sink source
    lassign [$sink getLocation] sink_x sink_y
    lassign [$source getLocation] source_x source_y
    set master [$source getMaster]
    set name   ${prefix}_[incr fixes]
    if {[string match BUF* [$master getName]]} {
      set copy [odb::dbInst_create $block $master $name]
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $copy_net
      $copy setLocation $sink_x $sink_y
      $copy setPlacementStatus PLACED
      utl::report "repair_procs.tcl: copy $name of [$source getName] at [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}] for [get_full_name $pin]"
    } else {
      set x [expr {($sink_x + $source_x) / 2.0 / $dbu}]
      set y [expr {($sink_y + $source_y) / 2.0 / $dbu}]
      estimate_parasitics -placement
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [get_full_name $pin] -location [list $x $y] -buffer_name $name
      utl::report "repair_procs.tcl: buffer $name at $x $y for [get_full_name $pin]"
    }
  }
  return $fixes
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
