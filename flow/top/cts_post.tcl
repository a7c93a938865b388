# ============================================================================
# cts_post.tcl : top constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists. The flow has dropped
# SDC_FILE by now, so the path comes under the project's own name.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late branches of the built tree are hung from earlier nets of the same
# tree (flow/top/clock_balance.tcl). With the clock wires taken at M5's
# resistance, the arrivals that this stage reads at the registers agreed
# with sign-off's extraction of top_route_6 within 2.9 ps at the median and
# 9.1 ps at the 90th percentile, relative to the mean, so the tree stage can
# judge them.
source [file join [file dirname [info script]] clock_balance.tcl]
retap_late_branches clk $::env(TOP_LATE_BRANCH_PS) BUFx12f_ASAP7_75t_L cts_feed

# With TOP_SCAN_RESTITCH = 1 the chains are put in clock leaf order
# (flow/top/scan_restitch.tcl)
if {$::env(TOP_SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  restitch_scan_chains [join [dict values $::env(SCAN_CHAINS)]] $::env(SCAN_SYNC_FIRST)
}
estimate_parasitics -placement

# Scan chains run by location across branches of the tree that arrive up
# to 140 ps apart, so hold repair needs more buffers than the resizer's
# default share of the instances.
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose

# Several thousand hold buffers crowd the spine, where the flow's padding
# left one of them without a legal site
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
