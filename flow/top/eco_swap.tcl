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

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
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
lassign [mend_port_skew clk $::env(TOP_PORT_SKEW_PS) 40.0] moved_registers rewired_nets
set file [open $results/5_5_eco_nets.txt w]
foreach name $rewired_nets {
  puts $file $name
}
close $file

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Flavours from slow to fast. Clock tree cells and clock gates keep theirs;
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
  set cells [get_lib_cells -quiet */$stem[lindex $::flavours $index]]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# Setup: cells on paths at SS that miss by more than minus the margin move
# one step faster, a few rounds over
set setup_margin 5.0
set swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set swapped [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                      -endpoint_path_count 4 -slack_max $setup_margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin  [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set target [swap_target $inst 1]
      if {$target eq ""} {
        continue
      }
      replace_cell [$pin instance] $target
      dict set swapped [$inst getName] 1
    }
  }
  incr swaps [dict size $swapped]
  report_state "setup swap round $round, [dict size $swapped] cells faster"
  if {[dict size $swapped] == 0} {
    break
  }
}

# Hold at FF and SS: cells on paths that miss hold move one step slower,
# where the setup slack at SS through their output stays above the margin
# after the swap; a swap that breaks it is undone. The slices' arcs are
# taken at the early derate of 0.91, as in flow/top/grt_repair.tcl.
set hold_margin 3.0
set_timing_derate -early 0.91 -cell_delay [get_cells u_slice*]
for {set round 1} {$round <= 6} {incr round} {
  set swapped [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 400 \
                        -endpoint_path_count 4 -slack_max $hold_margin -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin  [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
          continue
        }
        set target [swap_target $inst -1]
        if {$target eq ""} {
          continue
        }
        set old [get_lib_cells */[[$inst getMaster] getName]]
        replace_cell [$pin instance] $target
        if {[get_property $pin slack_max] < $setup_margin} {
          replace_cell [$pin instance] [lindex $old 0]
          continue
        }
        dict set swapped [$inst getName] 1
      }
    }
  }
  incr swaps [dict size $swapped]
  report_state "hold swap round $round, [dict size $swapped] cells slower"
  if {[dict size $swapped] == 0} {
    break
  }
}
set_timing_derate -early 0.95 -cell_delay [get_cells u_slice*]

# Slew: the driver of each pin over the limit moves one step faster
foreach net [slew_violator_nets] {
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set target [swap_target $inst 1]
  if {$target ne ""} {
    replace_cell [sta::db_inst_to_sta $inst] $target
    incr swaps
  }
}
report_state "slew swaps"
set slew_nets [slew_violator_nets]
utl::report "eco_swap.tcl: $swaps threshold swaps, [llength $moved_registers] port registers moved, [llength $slew_nets] nets still over the slew limit: [join $slew_nets " "]"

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
