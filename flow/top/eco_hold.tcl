# ============================================================================
# eco_hold.tcl : hold and slew buffers on the routed and swapped top, placed
#                for the ECO's routing step
# ============================================================================

# In top_route_11 the threshold-swap ECO (flow/top/eco_swap.tcl) left hold
# at FF at -21.1 ps on 20 endpoints: scan and credit paths into the
# distributor's registers at the die's west end, whose leaf buffer
# (clkbuf_leaf_1_clk_regs) hangs at the end of a long clock wire and
# arrives about 113 ps after the distributor's gated port tree at FF. The
# repair on the global routes had left these paths at +10 ps, so the
# extraction reads that branch later than the global routes did. The swaps
# cannot add 21 ps where the cells already are of the slowest flavour.
#
# The same sign-off read 12 pins over the slew limit at SS (0.365 ns at
# place26851/A against 0.32 ns): long nets from the update router to the
# slices and port nets, which the repair on the global routes had left
# under 0.24 ns.
#
# This stage reads the routed top after the swaps (5_route.odb) with the
# stage's own extraction (5_3_fillcell.spef, which the swaps leave valid),
# repairs slew to 10% under the limit and inserts hold buffers. The new and
# resized cells are legalized with every other cell locked. The new cells are written to
# 5_5_eco_cells.txt and flow/top/eco_route.tcl routes their nets and those
# of the cells beside them. When hold is met at both corners and no pin
# misses the slew limit, the stage writes nothing and the routed database
# passes through.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] repair_procs.tcl]
report_state "swapped"

set margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set hold_fast [sta::worst_slack -corner fast -min]
set hold_slow [sta::worst_slack -corner slow -min]
utl::report [format "eco_hold.tcl: hold %.2f ps at fast, %.2f ps at slow" $hold_fast $hold_slow]
file delete -force $results/5_5_eco_placed.odb $results/5_5_eco_cells.txt
set slew_misses [sta::max_slew_violation_count]
if {$hold_fast >= 0.0 && $hold_slow >= 0.0 && $slew_misses == 0} {
  utl::report "eco_hold.tcl: hold and slew are met, nothing to insert"
  exit
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
if {$slew_misses > 0} {
  repair_design -slew_margin 10 -verbose
  report_state "slew repaired, on the new cells' placement estimate"
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -verbose
report_state "hold buffers inserted, on the new cells' placement estimate"

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  utl::error FLW 941 "eco_hold.tcl: hold or slew misses but the repair changed no cell"
}
set dbu [$block getDefUnits]
set places [dict create]
foreach inst $changed {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $changed {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 10.0} {
    utl::report [format "eco_hold.tcl: %s (%s) moved %.1f um by legalization, to (%.1f, %.1f) um" \
                   [$inst getName] [[$inst getMaster] getName] $moved [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set file [open $results/5_5_eco_cells.txt w]
foreach inst $changed {
  puts $file [$inst getName]
}
close $file
set slew_nets [slew_violator_nets]
utl::report "eco_hold.tcl: [llength $changed] new or resized cells legalized, [llength $slew_nets] nets over the slew limit on the estimate: [join $slew_nets " "]"
orfs_write_db $results/5_5_eco_placed.odb
orfs_write_sdc $results/5_5_eco_placed.sdc
