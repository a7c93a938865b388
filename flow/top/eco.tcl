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
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

report_state "routed"

# A routed top that meets setup, hold, slew and clock slew needs no repair,
# and routing it again would only cost time: it passes through unchanged.
proc far_clock_pins {threshold} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] >= $threshold} {
      incr count
    }
  }
  return $count
}
# Port registers of clk more than TOP_PORT_SKEW_PS from their mean are
# moved to a nearer leaf net (flow/top/clock_balance.tcl)
proc port_skew_spread {clock} {
  set arrivals [lmap pin [port_register_pins $clock] {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a - $mean)}}]]
}
set clean [expr {[port_skew_spread clk] <= $::env(TOP_PORT_SKEW_PS)
                 && [sta::worst_slack -corner slow -max] >= 0.0
                 && [sta::worst_slack -corner fast -min] >= 0.0
                 && [sta::worst_slack -corner slow -min] >= 0.0
                 && [sta::max_slew_violation_count] == 0
                 && [far_clock_pins 100.0] == 0}]
if {$clean} {
  utl::report "eco: nothing to repair, the routed database passes through"
  file delete -force $results/5_5_eco_placed.odb $results/5_5_eco_cells.txt
  orfs_write_db $results/5_route.odb
  exit
}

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
# Port register skew
# ----------------------------------------------------------------------------
# Sign-off's limit is 50 ps; the target leaves 10 ps for the new loads and
# the wires to the moved registers. The radius keeps each new wire short.
lassign [mend_port_skew clk $::env(TOP_PORT_SKEW_PS) 40.0] moved_registers rewired_nets
set file [open $results/5_5_eco_nets.txt w]
foreach name $rewired_nets {
  puts $file $name
}
close $file
report_state "port registers moved"

# ----------------------------------------------------------------------------
# Clock pins far from their leaf buffer
# ----------------------------------------------------------------------------
split_far_clock_pins 100.0 1000.0 eco_clock
report_state "clock pins split"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
repair_design -slew_margin 5 -verbose
report_state "slew repaired"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -verbose
report_state "setup repaired"

repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose
report_state "hold repaired"

set slew_nets [slew_violator_nets]
utl::report "eco: [llength $slew_nets] nets still miss the slew limit: [join $slew_nets " "]"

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

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# With TOP_ECO_REROUTE = all, every signal net loses its wire and the whole
# top is routed again from a full global route (about 2 h).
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
# With TOP_ECO_REROUTE = changed (for an ECO of hundreds of cells, not
# thousands), the nets of the changed cells and of every cell within
# TOP_ECO_HALO_UM of one lose their wires, so that the untouched nets beside
# new cells are routed again with them, and the net of any pin that the
# router still stops on is added (top.mk tries again). The stage writes the
# changed cells (5_5_eco_cells.txt); flow/top/eco_route.tcl finds the nets.
#
# The incremental global route (global_route -end_incremental) is not used:
# it spent 50 minutes in top_eco_4 and 45 in top_eco_5 in maze passes
# without an end, where a full global route routes only the nets without
# wires and counts the others' wires as used (6 min in top_eco_5).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || $old_master($name) ne [[$inst getMaster] getName]
      || $old_location($name) ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set file [open $results/5_5_eco_cells.txt w]
foreach inst $changed {
  puts $file [$inst getName]
}
close $file
utl::report "eco: [llength $changed] new, resized or moved cells, [llength $slew_nets] nets over the slew limit"
orfs_write_db $results/5_5_eco_placed.odb
orfs_write_sdc $results/5_5_eco_placed.sdc
