# ============================================================================
# eco_swap.tcl : top threshold swaps and port register moves on the routed
#                database, with no new cell and no moved cell
# ============================================================================

# The placing ECO (flow/top/eco.tcl) repaired top_route_8 to +5.1 ps setup
# on its own extraction with 922 new, resized or moved cells, but its
# routing of 6,650 nets again left sign-off at -142.4 ps setup: the nets of
# the changed cells came back as slow wires (92 and 129 ps of wire delay on
# 32 and 43 fF into place24832, which the ECO had resized) and 76 pins over
# the slew limit (top_eco_8). This stage changes no cell's place or size.
# The flavours of a cell share one layout apart from the implant, so a
# threshold swap leaves every wire in place, and the stage's own
# extraction, which read each top as sign-off did, stays valid after it.
# Only the clock nets of moved port registers are routed again
# (flow/top/eco_route.tcl, with no changed cell).

# It reads the routed and filled database, or the one named by TOP_ECO_DB
# (the hold ECO's routed database, flow/top.mk), and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_DB) 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
report_state "routed"

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Sign-off's limit is 50 ps. A moved register's new clock wire is at most
# 40 um long (Manhattan), and the leaf net's mean is read before the move.
# The moves are off unless TOP_ECO_PORT_MOVES is 1, since their clock nets
# must then be routed again (top-eco-route, about an hour of detailed
# routing in top_eco_8), and the repair on the global routes moves the
# same registers before the detailed route.
set moved_registers {}
set rewired_nets {}
if {$::env(TOP_ECO_PORT_MOVES)} {
  lassign [mend_port_skew clk $::env(TOP_PORT_SKEW_PS) 40.0] moved_registers rewired_nets
  set file [open $results/5_5_eco_nets.txt w]
  foreach name $rewired_nets {
    puts $file $name
  }
  close $file
} else {
  set ports [port_register_pins clk]
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set spread [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a - $mean)}}]]
  utl::report [format "eco_swap.tcl: %d port registers of clk, mean arrival %.1f ps, spread %.1f ps, not moved" \
                 [llength $ports] $mean $spread]
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Flavours from slow to fast. Clock tree cells and clock gates keep theirs
# here (the port register skew step below swaps clock cells of its own);
# registers take part. Slacks and margins are in the libraries' ps.
set flavours {_R _L _SL}
proc swap_target {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem flavour]} {
    return ""
  }
  if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  return [slow_lib_cell $stem[lindex $::flavours $index]]
}

# The slow corner's cell of a name. The libraries are read by corner, and
# the first match of a plain search may be another corner's cell.
proc slow_lib_cell {name} {
  foreach cell [get_lib_cells -quiet */$name] {
    if {[string match "*_SS_*/*" [get_full_name $cell]]} {
      return $cell
    }
  }
  return ""
}

# Port register skew: the clock cells that serve only late port registers
# move to a faster flavour and those that serve only early ones to a slower
# one (flow/top/clock_flavours.tcl). On top_route_12's routed top this took
# the spread of the clk port registers at SS from 53.1 to 38.2 ps with 54
# swaps in a probe, before the setup and hold swaps below.
source [file join [file dirname [info script]] clock_flavours.tcl]
set clock_swaps [mend_port_skew_flavours clk $::env(TOP_PORT_SKEW_PS) 20.0 3]
report_state "$clock_swaps clock cell swaps for port register skew"

# Setup: cells on paths at SS that miss by more than minus the margin move
# one step faster, a few rounds over. The path ends are read in full before
# any swap, since a swap frees them at the next timing update, and only from
# the startpoint on, since a path's points begin at the clock source.
proc path_instances {paths outputs_only} {
  set instances [dict create]
  foreach path_end $paths {
    set start [get_full_name [get_property $path_end startpoint]]
    set data 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {!$data && [get_full_name $pin] ne $start} {
        continue
      }
      set data 1
      if {$outputs_only && [get_property $pin direction] ne "output"} {
        continue
      }
      set instance [$pin instance]
      if {[sta::sta_to_db_inst $instance] ne "NULL"} {
        dict set instances [get_full_name $instance] $instance
      }
    }
  }
  return [dict values $instances]
}
set setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS)
# The extraction read again, after swaps: a replaced cell can leave the
# timing of its nets off until then (see the hold swaps below)
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/5_3_fillcell.spef
  }
}
set swaps 0
proc undo_swaps {changes} {
  foreach {sta_inst cell} $changes {
    replace_cell $sta_inst $cell
  }
}
proc hold_slacks {} {
  return [list [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]
}
# 1 when hold at either corner fell below its slack before, or below zero
# where it had been positive
proc hold_worse {before} {
  foreach now [hold_slacks] was $before {
    if {$now < min($was, 0.0)} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= 6} {incr round} {
  set changes {}
  set before [sta::worst_slack -corner slow -max]
  set hold_before [hold_slacks]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
               -endpoint_path_count 4 -slack_max $setup_margin -sort_by_slack]
  foreach sta_inst [path_instances $paths 0] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set target [swap_target $inst 1]
    if {$target eq ""} {
      continue
    }
    set old [slow_lib_cell [[$inst getMaster] getName]]
    if {$old eq ""} {
      continue
    }
    lappend changes $sta_inst $old
    replace_cell $sta_inst $target
  }
  set count [expr {[llength $changes] / 2}]
  read_extraction
  if {[sta::worst_slack -corner slow -max] < $before || [hold_worse $hold_before]} {
    undo_swaps $changes
    read_extraction
    report_state "setup swap round $round, $count swaps undone, since setup or hold got worse"
    break
  }
  incr swaps $count
  report_state "setup swap round $round, $count cells faster"
  if {$count == 0} {
    break
  }
}

# Judged swaps (flow/top/clock_flavours.tcl): clock gate enables that miss
# setup, port registers still beyond TOP_ECO_SKEW_JUDGED_PS, and slow
# register clock pins, each swap kept only where it helps and no slack
# gets worse than the margin allows. They follow the setup swaps, which
# take setup from about -100 ps to the few paths that swaps cannot mend.
set judged [judged_gate_enables clk $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_ECO_SKEW_JUDGED_PS)]
report_state "$judged judged swaps for clock gate enables"
set judged_skew [judged_port_skew_swaps clk $::env(TOP_ECO_SKEW_JUDGED_PS) 3.0 40]
report_state "$judged_skew judged swaps for port register skew"
set judged_slew [judged_clock_slew_swaps $::env(TOP_ECO_CLOCK_SWAP_SLEW_PS) 3.0]
report_state "$judged_slew judged swaps for clock pin slew"
incr clock_swaps [expr {$judged + $judged_skew + $judged_slew}]

# Hold at FF and SS: cells on paths that miss hold move one step slower,
# where the setup slack at SS through their output stays above the margin
# after the swap; a swap that breaks it is undone. The round is judged on
# the extraction read again after its swaps: on release_run_4's routed top
# the timing after a round of swaps read setup -1,804.27 ps at SS while its
# worst paths reported +5.14 ps, the round was undone, and hold stayed at
# -7.89 ps at FF; read again, the same top reads +5.14 ps. Two of that
# round's swaps alone (place30459 and place30458 to _R) took the worst hold
# at FF to -3.45 ps in a probe on its final database.
set hold_margin 3.0
for {set round 1} {$round <= 6} {incr round} {
  set changes {}
  set setup_before [sta::worst_slack -corner slow -max]
  set hold_before [hold_slacks]
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 400 \
                 -endpoint_path_count 4 -slack_max $hold_margin -sort_by_slack]
    foreach sta_inst [path_instances $paths 1] {
      set inst [sta::sta_to_db_inst $sta_inst]
      set target [swap_target $inst -1]
      if {$target eq ""} {
        continue
      }
      set old [slow_lib_cell [[$inst getMaster] getName]]
      if {$old eq ""} {
        continue
      }
      replace_cell $sta_inst $target
      set output [get_pins -of_objects $sta_inst -filter "direction == output"]
      if {[llength $output] == 0 || [get_property [lindex $output 0] slack_max] < $setup_margin} {
        replace_cell $sta_inst $old
        continue
      }
      lappend changes $sta_inst $old
    }
  }
  read_extraction
  # A swap whose output no longer meets the setup margin on the extraction
  # is undone
  set kept {}
  set undone 0
  foreach {sta_inst old} $changes {
    set output [get_pins -of_objects $sta_inst -filter "direction == output"]
    if {[get_property [lindex $output 0] slack_max] < $setup_margin} {
      replace_cell $sta_inst $old
      incr undone
    } else {
      lappend kept $sta_inst $old
    }
  }
  if {$undone > 0} {
    read_extraction
    utl::report "eco_swap.tcl: hold swap round $round, $undone swaps undone on the extraction read again"
  }
  set changes $kept
  set count [expr {[llength $changes] / 2}]
  set hold_after [hold_slacks]
  if {[lindex $hold_after 0] < [lindex $hold_before 0] || [lindex $hold_after 1] < [lindex $hold_before 1]
      || [sta::worst_slack -corner slow -max] < min($setup_before, 0.0)} {
    # The paths that broke, for the log (in the first run of the judged
    # swaps on release_run_2 a hold round read setup near -2 ns)
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 3 -sort_by_slack] {
      utl::report [format "eco_swap.tcl: after hold swap round %d, setup %.2f ps at %s from %s" $round \
                     [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
                     [get_full_name [get_property $path_end startpoint]]]
    }
    undo_swaps $changes
    read_extraction
    report_state "hold swap round $round, $count swaps undone, since hold or setup got worse"
    break
  }
  incr swaps $count
  report_state "hold swap round $round, $count cells slower"
  if {$count == 0} {
    break
  }
}

# Hold that the data cells cannot mend: the capture clock cells of the
# registers still missing hold, one flavour faster where it is judged to
# help (flow/top/clock_flavours.tcl)
set judged_hold [judged_hold_clock_swaps clk $::env(TOP_ECO_SKEW_JUDGED_PS) 3.0 20 3]
report_state "$judged_hold judged swaps of capture clock cells for hold"
incr clock_swaps $judged_hold

# Slew: the driver of each pin over the limit moves one step faster
foreach net [slew_violator_nets] {
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set target [swap_target $inst 1]
  set cells [get_cells -quiet [$inst getName]]
  if {[llength $cells] != 1} {
    utl::error FLW 941 "eco_swap.tcl: driver [$inst getName] of net $net not found in the timing network"
  }
  if {$target ne ""} {
    replace_cell [lindex $cells 0] $target
    incr swaps
  }
}
report_state "slew swaps"

# The swaps keep every pin, so the extraction should still hold. It is
# read again and the state reported once more: a difference would mean
# that the swaps had dropped parasitics, as they did on placement
# estimates in a probe.
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
report_state "extraction read again"
set slew_nets [slew_violator_nets]
utl::report "eco_swap.tcl: $swaps threshold swaps and $clock_swaps of clock cells, [llength $moved_registers] port registers moved, [llength $slew_nets] nets still over the slew limit: [join $slew_nets " "]"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# With no moved register the swapped database is the routed one. Otherwise
# the rewired clock nets are routed again by flow/top/eco_route.tcl, with
# no changed cell.
check_placement -verbose
if {[llength $rewired_nets] == 0} {
  file delete -force $results/5_5_eco_placed.odb $results/5_5_eco_cells.txt $results/5_5_eco_nets.txt
  orfs_write_db $results/5_route.odb
} else {
  close [open $results/5_5_eco_cells.txt w]
  orfs_write_db $results/5_5_eco_placed.odb
  orfs_write_sdc $results/5_5_eco_placed.sdc
}
