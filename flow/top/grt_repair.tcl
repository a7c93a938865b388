# ============================================================================
# grt_repair.tcl : top slew, clock slew, setup and hold repair before
#                  detailed routing
# ============================================================================

# The flow's global route stage repairs slew first and timing after. Its
# setup repair removes buffers (194 in top_route_5, 1,453 in the tree's
# repair before it), which joins nets again: top_route_5's global-routed
# database had 70 pins over the slew limit at SS (u_slice3/upd1_data[57] at
# 947.6 ps, one BUFx3 driving five loads over 354 um) and 35 register clock
# pins over 60 ps. A post-route ECO then has to route the whole top again
# (top_eco_5). This stage repairs on the global routes' parasitics, so that
# the one detailed route gives the final layout. It reads the flow's
# database as 5_1_grt_flow.odb and writes 5_1_grt.odb for detailed routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_flow.odb 5_1_grt_flow.sdc
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Port budgets count from the mean clock arrival, so the constraints are
# read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# insert_buffer legalizes each new buffer through the detailed placer,
# which crashed (signal 8 in Opendp::pointOffMacro) until the placer had
# read the rows. The placement is legal, so this moves nothing.
detailed_placement

estimate_parasitics -global_routing
report_state "global route"

# ----------------------------------------------------------------------------
# Clock pins, slew, setup and hold
# ----------------------------------------------------------------------------
# The clk input ports whose minimum input delay is 0 in the constraints;
# scan_en and test_mode are left out, since they are constant in both
# sign-off modes
proc port_hold_inputs {} {
  set ports [get_ports {rast0_valid rast0_data* rast1_valid rast1_data* rbe* res0_ready res1_ready ft_in*}]
  for {set chain 0} {$chain < 35} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  return $ports
}

# Each round repairs on the global routes' parasitics, legalizes and routes
# the changed nets again. The new routes move setup by tens of ps against
# the repair's own estimate (-71.0 to -40.0 ps in the first try of this
# stage on top_route_5), so a second round repairs on them.
proc repair_round {round} {
  global_route -start_incremental
  if {$round == 1} {
    # The slice clock pins are judged on the global routes: the tree
    # stage's estimate read them up to 62 ps away from sign-off's
    # extraction relative to the registers' mean (u_slice0 in
    # top_route_6), the global routes within 14 ps but for u_slice7 (31).
    # The delay buffers go in first: insert_buffer stops with EST-0104
    # once the far clock pins' copies have been made by odb.
    delay_early_slice_clocks $::env(TOP_SLICE_CLOCK_PS) BUFx4f_ASAP7_75t_L grt_slice_clock -global_routing
    report_state "round $round, slice clock pins balanced"
    # The clock slew limit is 60 ps at TT. At SS the same pins read about
    # a quarter higher, so pins over 75 ps at SS, and pins over 45 um from
    # their driver, get their leaf wire split.
    # The copies are made by odb, and repair_design stopped with EST-0104
    # (inconsistent parasitics) after them, also once they had been
    # legalized and routed by closing the incremental route and opening it
    # again. A placement estimate of every net clears that state, and the
    # global routes' estimate then takes over again.
    split_far_clock_pins 75.0 45.0 grt_clock
    detailed_placement
    global_route -end_incremental -resistance_aware
    estimate_parasitics -placement
    global_route -start_incremental
    estimate_parasitics -global_routing
    report_state "round $round, clock pins split"
    report_far_clock_copies clk

    # Clock gates whose port registers all arrive early get delay buffers
    # at their clock input (TOP_EARLY_GATE_PS, 0 leaves them; 20 ps a
    # buffer). They are made by odb, so the routes and estimates are
    # renewed as after the copies.
    if {$::env(TOP_EARLY_GATE_PS) > 0} {
      if {[delay_early_gates clk $::env(TOP_EARLY_GATE_PS) 20.0 BUFx4f_ASAP7_75t_L grt_gate_delay] > 0} {
        detailed_placement
        global_route -end_incremental -resistance_aware
        estimate_parasitics -placement
        global_route -start_incremental
        estimate_parasitics -global_routing
      }
      report_state "round $round, early clock gates delayed"
    }

    # Port registers of clk more than TOP_PORT_SKEW_PS from their mean
    # arrival join a nearby leaf net whose registers arrive nearer it
    # (flow/top/clock_balance.tcl). In top_eco_8's sign-off they spread
    # 94.1 ps at SS against the limit of 50 ps. Moving them here lets the
    # one detailed route lay their new clock wires. The moves are made by
    # odb, so the routes and estimates are renewed as after the copies.
    # The radius (um, to the leaf buffer and to one of its registers) is
    # that of the far clock pins above: at 60 um to the registers alone,
    # release_run_2's moves left ten clock pins 60 to 75 um from their
    # buffers, over the clock slew limit at sign-off.
    lassign [mend_port_skew clk $::env(TOP_PORT_SKEW_PS) 45.0] moved_registers rewired_nets
    remove_idle_clock_copies
    global_route -end_incremental -resistance_aware
    estimate_parasitics -placement
    global_route -start_incremental
    estimate_parasitics -global_routing
    report_state "round $round, [llength $moved_registers] port registers moved"
  }

  # Margins against sign-off's extraction. On top_route_5, nets of 30 to
  # 100 fF read 16% more capacitance there than on the global routes at the
  # median and 33% at the 90th percentile (coupling on long parallel
  # wires); sign-off read setup 73 ps, hold 24 ps and the worst slew 1.77
  # times worse than this stage had left them (+1.0 ps, +4.6 ps, no slew
  # miss). Slew is repaired to 25% under the limit, setup to 25 ps and hold
  # to 10 ps of slack (at 20 ps, top_route_6's first try found 8,426 hold
  # endpoints and stopped with RSZ-0060 after 4,610 buffers in 35 minutes).
  # Buffers are kept in setup repair, so that it cannot join nets that slew
  # repair has split.
  # top_route_12's sign-off read the long nets from the update router and
  # the distributor to the slice pins up to 1.46 times the slew that this
  # stage had left them at (u_slice3/upd3_data[71], 0.351 ns against the
  # limit of 0.32 ns, on 290 um of M6 and M7), so slew is repaired to
  # TOP_GRT_SLEW_MARGIN percent under the limit (40: 0.192 ns), and wires
  # over TOP_GRT_MAX_WIRE_UM get buffers, since the detailed route can lay
  # a long one on the lower layers (flow/hiz_top.mk).
  repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin 10 \
    -max_wire_length $::env(TOP_GRT_MAX_WIRE_UM) -verbose
  report_state "round $round, slew repaired"
  repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
  report_state "round $round, setup repaired"

  # Paths from the clk input ports read up to 15 ps worse at sign-off than
  # here: top_route_12 left rbe1_data[32] at +10.0 ps on the global routes
  # and sign-off read it at -4.3 ps at SS, after the detailed route and
  # the ECO's clock cell swaps, which move the port registers' clocks
  # against the reference that the input delays count from. For hold
  # repair alone, their minimum input delay is lowered by
  # TOP_PORT_HOLD_MARGIN_PS and restored to the constraints' 0 after it.
  set port_margin [expr {-1.0 * $::env(TOP_PORT_HOLD_MARGIN_PS)}]
  set_input_delay {*}[at_mean_arrival clk] -min $port_margin [port_hold_inputs]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
  set_input_delay {*}[at_mean_arrival clk] -min 0 [port_hold_inputs]
  report_state "round $round, hold repaired"

  # Hold buffers can load a net past its limit, and the buffers that mend
  # it cost setup
  repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin 10 \
    -max_wire_length $::env(TOP_GRT_MAX_WIRE_UM) -verbose
  repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
  report_state "round $round, slew and setup repaired again"

  detailed_placement
  check_placement -verbose
  global_route -end_incremental -resistance_aware
  estimate_parasitics -global_routing
  report_state "round $round, routed again"
}
repair_round 1
repair_round 2
report_far_clock_copies clk

set slew_nets [slew_violator_nets]
utl::report "grt_repair.tcl: [llength $slew_nets] nets over the slew limit: [join $slew_nets " "]"

orfs_write_db $results/5_1_grt.odb
orfs_write_sdc $results/5_1_grt.sdc
