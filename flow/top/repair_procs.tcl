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
# top_route_3, against 60 ps). A buffer halfway along the leaf wire splits
# its delay and slew. Every clock pin whose slew exceeds the threshold (ps,
# worst corner), or which lies more than the distance (um) from its driver,
# gets one, named with the prefix. The distance rule stands because the
# estimate misreads such wires: in top_route_5 a register 110 um from its
# leaf buffer read 68 ps at SS on the global routes and 123 ps in sign-off's
# extraction. The count is returned.
proc split_far_clock_pins {threshold distance prefix} {
  set fixes 0
  set dbu [[ord::get_db_block] getDefUnits]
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
    set x [expr {($sink_x + $source_x) / 2000.0}]
    set y [expr {($sink_y + $source_y) / 2000.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] \
      -load_pins [get_full_name $pin] -location [list $x $y] -buffer_name ${prefix}_[incr fixes]
    utl::report "repair_procs.tcl: buffer ${prefix}_$fixes at $x $y for [get_full_name $pin]"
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
