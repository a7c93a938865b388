# ============================================================================
# hiz_top.sdc : constraints of the cull unit top, both modes
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# SIGNOFF_MODE selects func or shift. The flow sets neither and gets the
# functional clocks with scan_en and test_mode left free, so that shift
# paths also see hold repair.
set top_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}
if {$top_mode ni {flow func shift}} {
  error "hiz_top.sdc: unknown mode $top_mode"
}

# Every query below must find something
proc top_require {objects what} {
  if {[llength $objects] == 0} {
    error "hiz_top.sdc: $what matches nothing"
  }
  return $objects
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [dict get {flow 1000 func 1000 shift 10000} $top_mode]

create_clock -name clk -period $core_period [top_require [get_ports clk] clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name reg_clk -period 10000 [top_require [get_ports reg_clk] reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold  8  [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The slices' timing views hold their input checks with the slice's own
# OCV, 10% on the SRAM and 5% on the rest, and their clock-to-output arcs
# with the slice's latest arrival and no OCV. Those arcs are derated here,
# by the factors of the corner whose view is read (its library is
# hiz_slice_slow, hiz_slice_typical or hiz_slice_fast). The early factor
# also covers the slice's earliest arrival with OCV. Its lowest ratio to
# the arc over the outputs of the routed slice is 0.8785 at SS
# (res0_data[11], 324.2 ps with OCV against 369.0 ps; 0.873 on the placed
# slice), 0.8929 at TT and 0.8940 at FF, so the factor is 0.87 at SS and
# 0.89 at TT and FF. The stage that writes the views stops if a corner's
# factors do not cover the slice's own arrivals with OCV at every output.
# A session that reads several corners derates an instance by the factors
# set on the cell it is linked to, the first corner's; the flow reads the
# slow corner first, so its stages time hold at FF with 0.87.
set slice_arc_early_slow    0.87
set slice_arc_early_typical 0.89
set slice_arc_early_fast    0.89
set slice_arc_late_slow     1.05
set slice_arc_late_typical  1.05
set slice_arc_late_fast     1.05
foreach slice_corner {slow typical fast} {
  set slice_cells [get_lib_cells -quiet hiz_slice_$slice_corner/hiz_slice]
  if {[llength $slice_cells]} {
    set_timing_derate -early [set slice_arc_early_$slice_corner] -cell_delay $slice_cells
    set_timing_derate -late  [set slice_arc_late_$slice_corner]  -cell_delay $slice_cells
  }
}

# The SRAMs sit inside the slices, whose views hold their derate. They are
# derated here only where a flat netlist loads their view.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every top port, clocks included, faces a repeater or port register of the
# neighbouring block a short stub away, taken as a BUFx4 driver and 5 fF of
# pin and wire load.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
set scan_enable [top_require [get_ports scan_en]   scan_en]
set test_enable [top_require [get_ports test_mode] test_mode]

# Functional mode holds every scan mux and clock gate test enable off and
# takes both resets through their synchronizers
if {$top_mode eq "func"} {
  set_case_analysis 0 $scan_enable
  set_case_analysis 0 $test_enable
}

# Shift mode holds every scan mux on its scan input, every clock gate open
# and both reset synchronizers bypassed
if {$top_mode eq "shift"} {
  set_case_analysis 1 $scan_enable
  set_case_analysis 1 $test_enable
}

# The flow leaves scan_en and test_mode free for hold repair of the shift
# paths. They only change in the test modes, whose period is ten core
# cycles, so their setup is given that many cycles there.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [concat $scan_enable $test_enable] -to [get_clocks clk]
  set_multicycle_path -hold  9  -from [concat $scan_enable $test_enable] -to [get_clocks clk]
}

# In the flow mode the same controls also reach the reg_clk registers, a
# crossing between asynchronous clocks that is constant in both sign-off
# modes, so the flow does not time it.
if {$top_mode eq "flow"} {
  set_false_path -from [concat $scan_enable $test_enable] -to [get_clocks reg_clk]
}

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Rasterizer ports
set raster_inputs [top_require [get_ports {rast0_valid rast0_data* rast1_valid rast1_data*}] "rasterizer inputs"]
set_input_delay  {*}$core -max 450 $raster_inputs
set_input_delay  {*}$core -min 0   $raster_inputs

set raster_ready [top_require [get_ports {rast0_ready rast1_ready}] "rasterizer ready"]
set_output_delay {*}$core -max 450 $raster_ready
set_output_delay {*}$core -min 0   $raster_ready

# Render-backend returns, from the far side of the die
set returns [top_require [get_ports rbe*] "render-backend returns"]
set_input_delay  {*}$core -max 550 $returns
set_input_delay  {*}$core -min 0   $returns

# Result ports
set result_ready [top_require [get_ports {res0_ready res1_ready}] "result ready"]
set_input_delay  {*}$core -max 500 $result_ready
set_input_delay  {*}$core -min 0   $result_ready

set result_outputs [top_require [get_ports {res0_valid res0_data* res1_valid res1_data*}] "result outputs"]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

# Feedthrough
set feed_in [top_require [get_ports ft_in*] ft_in]
set_input_delay  {*}$core -max 400 $feed_in
set_input_delay  {*}$core -min 0   $feed_in

set feed_out [top_require [get_ports ft_out*] ft_out]
set_output_delay {*}$core -max 400 $feed_out
set_output_delay {*}$core -min 0   $feed_out

# Scan chains of the slices and the top's own clk chains, and the test
# controls, with 40% of the period on each side of the block
set scan_budget [expr {0.4 * $core_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in  [top_require [get_ports "scan_in\[$chain\]"]  "scan_in $chain"]
  lappend core_scan_out [top_require [get_ports "scan_out\[$chain\]"] "scan_out $chain"]
}

set_input_delay  {*}$core -max $scan_budget [concat $core_scan_in $scan_enable $test_enable]
set_input_delay  {*}$core -min 0            [concat $core_scan_in $scan_enable $test_enable]

set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# Register port clock ports
# ----------------------------------------------------------------------------
set register [at_mean_arrival reg_clk]

set csr_inputs [top_require [get_ports {csr_req csr_we csr_addr* csr_wdata*}] "register port inputs"]
set_input_delay  {*}$register -max 4500 $csr_inputs
set_input_delay  {*}$register -min 0    $csr_inputs

set csr_outputs [top_require [get_ports {csr_ack csr_rdata*}] "register port outputs"]
set_output_delay {*}$register -max 4500 $csr_outputs
set_output_delay {*}$register -min 0    $csr_outputs

# The top's reg_clk scan chain
set register_scan_in  [top_require [get_ports {scan_in[35]}]  "scan_in 35"]
set register_scan_out [top_require [get_ports {scan_out[35]}] "scan_out 35"]
set_input_delay  {*}$register -max 4000 $register_scan_in
set_input_delay  {*}$register -min 0    $register_scan_in
set_output_delay {*}$register -max 4000 $register_scan_out
set_output_delay {*}$register -min 0    $register_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n are asserted asynchronously, so they carry no clocked
# budget. Each is bounded to 1000 ps from its pin to the synchronizer's
# clear pins and, in shift mode, through the bypass to the synchronous
# resets. The bound keeps the recovery path well inside the shortest reset
# release cycle and stops the bypass net from growing without limit. Hold
# and removal are not checked, because assertion is asynchronous by design.
set resets [top_require [get_ports {rst_n reg_rst_n}] "reset inputs"]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# clk and reg_clk are asynchronous. Each crossing is bounded to one core
# period without clock latency, and its hold check is dropped because the
# two clocks have no phase relation.

# Request level into its synchronizer
set request_level [top_require [get_cells u_regs.request_level_q*] request_level_q]
set request_sync  [top_require [get_pins u_regs.u_request_sync.stage1*/D] "request synchronizer"]
set_max_delay 1000 -ignore_clock_latency -from $request_level -to $request_sync
set_false_path -hold -from $request_level -to $request_sync

# Write enable, address and write data, held from one reg_clk period before
# the request level rises until the acknowledge returns, so the core reads
# them only after at least two core cycles of synchronizer delay
set request_fields [top_require [get_cells {u_regs.we_q* u_regs.addr_q* u_regs.wdata_q*}] "request fields"]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Acknowledge level into its synchronizer
set ack_level [top_require [get_cells u_regs.ack_level_q*] ack_level_q]
set ack_sync  [top_require [get_pins u_regs.u_ack_sync.stage1*/D] "acknowledge synchronizer"]
set_max_delay 1000 -ignore_clock_latency -from $ack_level -to $ack_sync
set_false_path -hold -from $ack_level -to $ack_sync

# Read data, loaded with the acknowledge level and held while it is high,
# so it is read on reg_clk at least one period after the synchronized level
set read_hold [top_require [get_cells u_regs.rdata_hold_q*] rdata_hold_q]
set_max_delay 1000 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
