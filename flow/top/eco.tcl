# ============================================================================
# eco.tcl : top timing, slew and clock slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Port budgets count from the mean clock arrival, so the constraints are
# read again on the extracted tree
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  utl::report [format "%s: setup %.2f ps at slow, hold %.2f ps at fast, %.2f ps at slow, %d slew misses" \
    $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min] [sta::max_slew_violation_count]]
}
report_state "routed"

# ----------------------------------------------------------------------------
# Snapshot of the routed netlist
# ----------------------------------------------------------------------------
array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName])   [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}
remove_fillers
source [file join [file dirname [info script]] grt_pre.tcl]

# ----------------------------------------------------------------------------
# Clock pins far from their leaf buffer
# ----------------------------------------------------------------------------
# A few scan registers of the distributor sit up to 130 um from the leaf
# buffer that the tree gave them. A buffer halfway along the leaf wire
# splits its delay and slew.
set clock_fixes 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] < 100.0} {
    continue
  }
  set net    [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set sink   [[sta::sta_to_db_pin $pin] getInst]
  set source [[sta::sta_to_db_pin $driver] getInst]
  lassign [$sink getLocation] sink_x sink_y
  lassign [$source getLocation] source_x source_y
  set x [expr {($sink_x + $source_x) / 2000.0}]
  set y [expr {($sink_y + $source_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] \
    -load_pins [get_full_name $pin] -location [list $x $y] -buffer_name eco_clock_[incr clock_fixes]
  utl::report "eco: clock buffer at $x $y for [get_full_name $pin]"
}
report_state "clock pins split"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
repair_design -slew_margin 5 -verbose
report_state "slew repaired"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -verbose
report_state "setup repaired"

# The slice view's clock-to-output arcs come from the slice's late
# analysis, whose delays are about 4% longer than its early ones (427.6
# against 410.0 ps to store_busy at SS), so hold on slice outputs read up to
# 15 ps better than flat timing. Hold repair takes the slices' arcs at an
# early derate of 0.91 in place of 0.95.
set_timing_derate -early 0.91 -cell_delay [get_cells u_slice*]
report_state "slice arcs derated for hold"
repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose
report_state "hold repaired"

# Nets that still miss the slew limit are listed. The global route below
# weighs layer resistance, which moves a port net from the channels' M3
# (36 ohm/um) to M7 over the slices (13 ohm/um).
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
      utl::error FLW 901 "eco.tcl: slew report line not understood: $line"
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
    utl::error FLW 902 "eco.tcl: [sta::max_slew_violation_count] slew misses but no violating pin read from the report"
  }
  return [lsort -unique $nets]
}
set slew_nets [slew_violator_nets]
utl::report "eco: [llength $slew_nets] nets still miss the slew limit: $slew_nets"

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_master($name)] && $old_master($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $results/5_5_eco_placed.odb

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# The changed cells are counted for the record. Every signal net then
# loses its wire and is routed again from a full global route.
#
# Keeping the untouched nets' wires failed twice. In the first ECO the
# changed nets kept theirs, and the router stopped with DRT-1231 (a pin
# without access point). In top_eco_5 only the 3,625 changed nets lost
# theirs: the first two passes went from 36,039 to 2,878 violations, among
# them 275 M1 spacing misses between new cells and the vias of untouched
# nets beside them, and the third pass stopped with DRT-1231 on a scan
# input whose net had not changed
# (u_upd_router.g_return[0].data_pin_q[38]/SI, net30392), once the router
# ripped that net up. The router computes no access point for a pin whose
# net it reads as routed, so any untouched net that it must move stops it.
#
# The incremental global route (global_route -end_incremental) is not used
# either: it spent 50 minutes in top_eco_4 and 45 in top_eco_5 in maze
# passes without an end, where a full global route of the top takes under
# two minutes.
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || $old_master($name) ne [[$inst getMaster] getName]
      || $old_location($name) ne [$inst getLocation]} {
    incr changed_insts
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "eco: $changed_insts new, resized or moved cells, [llength $slew_nets] nets over the slew limit, $rerouted wires removed"
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose

# ----------------------------------------------------------------------------
# Routing, fill and database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] drt_pre.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/5_route.odb
