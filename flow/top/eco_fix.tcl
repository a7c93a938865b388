# ============================================================================
# eco_fix.tcl : top ECO with new and resized cells on the routed database,
#               routed again only where pins changed
# ============================================================================

# The threshold swaps (flow/top/eco_swap.tcl) cannot add wire or move a
# clock arrival. On release_run_2 they left, in the stage's own extraction,
# which read each item within 1 ps of sign-off:
# - setup -36.6 ps at SS into the result merge's port 0 clock gate enable
#   (u_res_merge.g_port[0].u_port_gate.u_icg/ENA), whose clock pin arrives
#   202 ps before the reference register, while the port registers below
#   that gate arrive 33 to 38 ps before the mean of the port registers;
# - hold -25.0 ps at FF from rbe1_data into the update router's return 1
#   pin registers, nine of which hang 45 um from two copies of a level-1
#   buffer of their gated tree (grt_clock_16 and grt_clock_17) and arrive
#   48 to 51 ps after the mean; and the distributor's request valid
#   registers 60 to 62 ps after it, two of them 75 um from their leaf
#   buffer, where the repair on the global routes had moved them;
# - 16 register clock pins over 65 ps at SS (91 ps worst, 77 ps at TT
#   against the limit of 60 ps), the far pins of two leaf nets whose buffer
#   stands 60 to 70 um away;
# - 5 pins over the slew limit of 0.32 ns at SS.
#
# This stage mends those classes on the routed top after the swaps
# (5_route.odb) with the swaps' extraction, in one session:
#  1. late port registers: the buffer that drives them is fed from the
#     input net of its own driver, one level up the tree;
#  2. clock pins over TOP_ECO_CLOCK_SLEW_PS at SS, or over
#     TOP_ECO_CLOCK_FAR_UM (45 um) from their buffer, get a copy of that
#     buffer beside them (repair_procs.tcl);
#  3. clock gates whose enable misses setup take the fastest flavour, and,
#     where that is not enough and their port registers are early, a delay
#     buffer at their clock input;
#  4. slew repair to 10% under the limit and hold repair to
#     TOP_ECO_FIX_HOLD_MARGIN_PS, in up to TOP_ECO_FIX_HOLD_ROUNDS rounds,
#     each legalized and estimated again.
# New and resized cells are legalized with every other cell locked. Only the
# nets whose pins changed, or whose cells moved, lose their wires; the
# global router routes just those (it leaves routed nets alone), and the
# detailed router, which finds the other nets routed, routes them in its
# incremental passes before it mends the remaining markers. A pin without
# access point (DRT-1231) ends the script with code 3, and top.mk runs it
# again with that pin's net unrouted too (TOP_ECO_FIX_EXTRA, one pin a
# line). The result is filled and written as 5_7_eco_fix.odb; top.mk then
# extracts it and runs the swaps once more.
#
# Its first full run on release_run_2's routed top (top_eco_9) routed 503
# nets clean in 8 passes, but sign-off read it worse on every class (setup
# -67.3 ps, hold -93.9 ps at FF, port register skew 98.8 ps): the edits had
# been judged with no wire on the changed nets. The changed nets are now
# estimated from the placement and the rest read from the extraction
# (refresh_parasitics); on that estimate, unrouted, the stage still left
# setup -44.6 ps and hold -17.1 ps at FF, so top.mk leaves it off.
# TOP_ECO_FIX_NO_ROUTE = 1 ends it after the legalized estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_FIX_DB) 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set_thread_count $::env(NUM_CORES)

foreach corner {slow fast} {
  read_spef -corner $corner $results/$::env(TOP_ECO_FIX_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_flavours.tcl]
report_state "routed"

set target     $::env(TOP_ECO_FIX_SKEW_PS)
set clock_slew $::env(TOP_ECO_CLOCK_SLEW_PS)
set margin     $::env(TOP_ECO_FIX_HOLD_MARGIN_PS)

# ----------------------------------------------------------------------------
# The database before any change
# ----------------------------------------------------------------------------
# Each cell's master and place, and each net's terminals, so that the nets
# to route again can be found afterwards
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [net_signature $net]
}
remove_fillers

# ----------------------------------------------------------------------------
# 1. Late port registers
# ----------------------------------------------------------------------------
# Arrivals at SS against the mean of the clk port registers. A buffer that
# drives a port register more than the target after the mean is fed from
# the input net of its driver (a buffer, never a clock gate), which takes
# that driver's delay and the wire to it out of its path, where its
# earliest port register then stays within the target before the mean.
# Each fed buffer is returned with the net that it left and its latest
# port register before the change.
proc retap_late_port_leaves {clock target} {
  set ports [port_register_pins $clock]
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  utl::report [format "eco_fix.tcl: %d port registers of %s, mean arrival %.1f ps, spread %.1f ps" \
                 [llength $ports] $clock $mean \
                 [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a - $mean)}}]]]
  set late [dict create]
  foreach pin $ports arrival $arrivals {
    set driver [clock_balance_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend late [$driver getName] [expr {$arrival - $mean}]
  }
  set block [ord::get_db_block]
  set fed {}
  dict for {name errors} $late {
    set latest [tcl::mathfunc::max {*}$errors]
    if {$latest <= $target} {
      continue
    }
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::report [format "eco_fix.tcl: %s (%s) drives port registers up to %+.1f ps, not a buffer" \
                     $name [[$inst getMaster] getName] $latest]
      continue
    }
    set input [$inst findITerm A]
    set parent [clock_balance_driver [$input getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      utl::report [format "eco_fix.tcl: %s drives port registers up to %+.1f ps, its driver is no buffer" $name $latest]
      continue
    }
    set gain [expr {[clock_balance_arrival [clock_balance_pin $input]]
                    - [clock_balance_arrival [clock_balance_pin [$parent findITerm A]]]}]
    set earliest [tcl::mathfunc::min {*}$errors]
    if {$earliest - $gain < -$target || $gain < 5.0} {
      utl::report [format "eco_fix.tcl: %s (port registers %+.1f to %+.1f ps) stays: one level up gains %.1f ps" \
                     $name $earliest $latest $gain]
      continue
    }
    set source_net [[$parent findITerm A] getNet]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
    lappend fed [list $name [$old_net getName] $latest]
    utl::report [format "eco_fix.tcl: %s (port registers %+.1f to %+.1f ps) fed from %s, the input of %s, about %.1f ps earlier" \
                   $name $earliest $latest [$source_net getName] [$parent getName] $gain]
  }
  return $fed
}
# Off unless TOP_ECO_FIX_RETAP is 1: on release_run_2 the fed buffers'
# new input wires made their registers later, not earlier (top_eco_9),
# and the swap stage's judged clock cell swaps now serve the late port
# registers without a wire moving.
if {$::env(TOP_ECO_FIX_RETAP)} {
  set fed [retap_late_port_leaves clk $target]
} else {
  set fed {}
}

# Parasitics of the changed nets. The extraction holds the nets as routed;
# a net that an edit changed loses its extraction and would read as a bare
# pin load. In the first full try of this stage on release_run_2 (top_eco_9)
# that hid the new wire from a fed buffer to its new driver's input net:
# clkbuf_leaf_1_clk_regs, fed from clknet_3_4_0_clk_regs for an estimated
# 48 ps, came 98 ps later than before after routing. So every net is
# estimated from the placement and the extraction is then read again without
# the changed nets (flow/top/spef_without.py), which keeps their estimates.
proc changed_net_names {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_signature $net]} {
      lappend names $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name]
        && [dict get $::before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    # A cell resized within 2 um of its place keeps its nets' extraction:
    # its pins keep their names and nearly their places
    if {[dict exists $::before_cells $name]} {
      lassign [dict get $::before_cells $name] master x y
      lassign [$inst getLocation] now_x now_y
      if {abs($now_x - $x) + abs($now_y - $y) <= 2 * [[ord::get_db_block] getDefUnits]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  # A net whose only change is a load pin handed to a hold buffer beside it
  # keeps its extraction, with the pin renamed (::spef_renames)
  set kept {}
  foreach name [lsort -unique $names] {
    if {![renamed_only $name]} {
      lappend kept $name
    }
  }
  return $kept
}
# Load pins handed to hold buffers, by net: old instance, old pin, new
# instance, new pin, new cell
set ::spef_renames [dict create]
proc renamed_only {name} {
  if {![dict exists $::spef_renames $name] || ![dict exists $::before_nets $name]} {
    return 0
  }
  set expected [dict get $::before_nets $name]
  foreach item [dict get $::spef_renames $name] {
    lassign $item old_inst old_pin new_inst new_pin
    set at [lsearch -exact $expected $old_inst/$old_pin]
    if {$at < 0} {
      return 0
    }
    set expected [lreplace $expected $at $at $new_inst/$new_pin]
  }
  set net [[ord::get_db_block] findNet $name]
  return [expr {$net ne "NULL" && [lsort $expected] eq [net_signature $net]}]
}
proc refresh_parasitics {label} {
  set results $::env(RESULTS_DIR)
  set names [changed_net_names]
  set handle [open $results/5_7_eco_fix_changed.txt w]
  puts $handle [join $names "\n"]
  close $handle
  set handle [open $results/5_7_eco_fix_renames.txt w]
  set renamed 0
  dict for {name items} $::spef_renames {
    if {![renamed_only $name]} {
      continue
    }
    incr renamed
    foreach item $items {
      puts $handle [join [list $name {*}$item] " "]
    }
  }
  close $handle
  utl::report [exec python3 [file join [file dirname $::eco_fix_script] spef_without.py] \
                 $results/$::env(TOP_ECO_FIX_SPEF) $results/5_7_eco_fix_changed.txt $results/5_7_eco_fix_kept.spef \
                 $results/5_7_eco_fix_renames.txt]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_7_eco_fix_kept.spef
  }
  report_state "$label, [llength $names] changed nets estimated"
}
set ::eco_fix_script [info script]

# A fed buffer whose latest port register is no nearer the mean on the
# estimate than before is joined to its old net again.
proc undo_worse_retaps {clock fed} {
  set block [ord::get_db_block]
  set ports [port_register_pins $clock]
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set worst [dict create]
  foreach pin $ports arrival $arrivals {
    set driver [clock_balance_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL"} {
      set error [expr {abs($arrival - $mean)}]
      set name [$driver getName]
      if {![dict exists $worst $name] || [dict get $worst $name] < $error} {
        dict set worst $name $error
      }
    }
  }
  set undone 0
  foreach item $fed {
    lassign $item name old_name before
    set now [expr {[dict exists $worst $name] ? [dict get $worst $name] : 0.0}]
    if {$now < abs($before) - 5.0} {
      utl::report [format "eco_fix.tcl: %s now within %.1f ps of the mean (%+.1f ps before), kept" $name $now $before]
      continue
    }
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect [$block findNet $old_name]
    incr undone
    utl::report [format "eco_fix.tcl: %s at %.1f ps from the mean on the estimate (%+.1f ps before), joined to %s again" \
                   $name $now $before $old_name]
  }
  return $undone
}
refresh_parasitics "[llength $fed] late port register buffers fed one level up"
set undone [undo_worse_retaps clk $fed]
if {$undone > 0} {
  refresh_parasitics "$undone of them joined to their old nets again"
}

# A buffer whose every load was fed one level up drives nothing: it goes,
# with its net, and so on up the tree (in top_eco_9 the result counter's
# gated tree lost its level-0 buffer that way).
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend idle $driver $net
      }
    }
    if {[llength $idle] == 0} {
      return $removed
    }
    foreach {inst net} $idle {
      utl::report "eco_fix.tcl: [$inst getName] drives no load and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
# Only after feeds: a buffer that was idle before this stage (release_run_2
# has one, clkbuf_leaf_3_clk_regs) stays, since its removal changes its
# driver's net, which then reads as a placement estimate and moved the
# arrivals below that net by several ps in a try (setup -19.22 to -21.90 ps
# at SS, hold -7.36 to -14.32 ps at SS).
set idle 0
if {[llength $fed] > 0} {
  set idle [remove_idle_clock_buffers]
}
report_state "[expr {[llength $fed] - $undone}] late port register buffers fed one level up, $idle idle buffers removed"

# ----------------------------------------------------------------------------
# 2. Slow and far clock pins
# ----------------------------------------------------------------------------
# Only pins behind buffers are split here: the copies are made by odb and
# need no parasitics estimate. A pin behind a clock gate is reported.
proc far_gate_pins {threshold distance} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [clock_balance_driver [$iterm getNet]]
    if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] dx dy
    if {[get_property $pin slew_max] >= $threshold || abs($x - $dx) + abs($y - $dy) > $distance * $dbu} {
      utl::report [format "eco_fix.tcl: clock pin %s at %.1f ps behind %s is left" \
                     [get_full_name $pin] [get_property $pin slew_max] [$driver getName]]
      incr count
    }
  }
  return $count
}
# Slow pins far from their buffer first join a nearby leaf net
# (rejoin_slow_clock_pins in flow/top/repair_procs.tcl), which adds no
# cell; copies are made only for the pins still slow or far after that.
# The joins are judged on the estimate and undone together when setup at
# SS or hold at either corner reads more than 1 ps worse than before them
# (in a first try on release_run_2's swapped top, nine joins with a
# 15 ps window read hold 9.0 ps worse at FF and 9.9 ps at SS).
set slacks_before [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
                        [sta::worst_slack -corner slow -min]]
set joins [rejoin_slow_clock_pins $clock_slew $::env(TOP_ECO_CLOCK_REJOIN_UM) $::env(TOP_ECO_CLOCK_REJOIN_PS)]
if {[llength $joins] > 0} {
  refresh_parasitics "[llength $joins] slow clock pins joined to nearby leaf nets"
  set slacks_after [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
                         [sta::worst_slack -corner slow -min]]
  set worse 0
  foreach was $slacks_before now $slacks_after {
    if {$now < min($was, 0.0) - 1.0} {
      set worse 1
    }
  }
  if {$worse} {
    undo_clock_joins $joins
    refresh_parasitics "[llength $joins] joins undone, since they read slack worse"
  }
}
set left [far_gate_pins $clock_slew $::env(TOP_ECO_CLOCK_FAR_UM)]
set copies [split_far_clock_pins $clock_slew $::env(TOP_ECO_CLOCK_FAR_UM) eco_clock 1]
refresh_parasitics "$copies copies for slow or far clock pins, $left behind other drivers left"

# ----------------------------------------------------------------------------
# 3. Clock gate enables
# ----------------------------------------------------------------------------
# Gates whose enable misses setup at SS by more than minus the margin take
# the fastest flavour. Where the miss stays, a BUFx4f at the gate's clock
# input (about 20 ps at SS) delays the gate and its registers, as long as
# the latest port register below it stays within the target after the mean.
proc slow_lib_cell {name} {
  foreach cell [get_lib_cells -quiet */$name] {
    if {[string match "*_SS_*/*" [get_full_name $cell]]} {
      return $cell
    }
  }
  return ""
}
proc mend_gate_enables {clock setup_margin target} {
  set block [ord::get_db_block]
  set ports [port_register_pins $clock]
  set arrivals [lmap pin $ports {clock_balance_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  array set below {}
  foreach pin $ports arrival $arrivals {
    set gate [clock_balance_gate [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      lappend below($gate) $arrival
    }
  }
  set changes 0
  foreach pin [get_pins -hierarchical */ENA] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $setup_margin} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG.*_ASAP7_75t)_(R|L)$} $master -> stem]} {
      set fast [slow_lib_cell ${stem}_SL]
      if {$fast ne ""} {
        replace_cell $cell $fast
        incr changes
        utl::report [format "eco_fix.tcl: %s at %.1f ps takes %s: %.1f ps" [$inst getName] $slack \
                       ${stem}_SL [get_property $pin slack_max]]
      }
    }
    set slack [get_property $pin slack_max]
    if {$slack >= $setup_margin} {
      continue
    }
    set name [$inst getName]
    if {![info exists below($name)]} {
      utl::report [format "eco_fix.tcl: %s at %.1f ps has no port register below it, no delay" $name $slack]
      continue
    }
    set last [expr {[tcl::mathfunc::max {*}$below($name)] - $mean}]
    if {$last + 22.0 > $target} {
      utl::report [format "eco_fix.tcl: %s at %.1f ps, its latest port register at %+.1f ps, no delay" $name $slack $last]
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set buffer_name eco_gate_delay_[incr changes]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $buffer_name]
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    $clock_iterm disconnect
    $clock_iterm connect $new_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    utl::report [format "eco_fix.tcl: %s at %.1f ps, port registers %+.1f to %+.1f ps, delayed by %s: %.1f ps" \
                   $name $slack [expr {[tcl::mathfunc::min {*}$below($name)] - $mean}] $last $buffer_name \
                   [get_property $pin slack_max]]
  }
  return $changes
}
set gate_changes [mend_gate_enables clk $::env(TOP_ECO_SETUP_MARGIN_PS) $target]
refresh_parasitics "$gate_changes clock gate changes"

# ----------------------------------------------------------------------------
# 4. Slew and hold
# ----------------------------------------------------------------------------
# The clk input ports whose minimum input delay is 0 in the constraints
# (as in flow/top/grt_repair.tcl)
proc port_hold_inputs {} {
  set ports [get_ports {rast0_valid rast0_data* rast1_valid rast1_data* rbe* res0_ready res1_ready ft_in*}]
  for {set chain 0} {$chain < 35} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  return $ports
}
# The margin is TOP_ECO_FIX_SLEW_MARGIN percent of the limit (10). It
# applies to every net, and the extraction leaves many near the limit: at
# 30% a try on release_run_2's swapped top found 231 nets and inserted 213
# buffers, whose legalization moved cells up to 93.6 um.
if {[sta::max_slew_violation_count] > 0} {
  repair_design -slew_margin $::env(TOP_ECO_FIX_SLEW_MARGIN) -cap_margin 10 -verbose
  report_state "slew repaired"
}

# Drivers of nets still over the limit on their extraction take the next
# larger buffers of the same flavour, the first that brings the net under
# the limit less the margin and leaves no slack worse. The second pass of
# top_eco_10 found the resizer leaving four such nets of 130 to 150 um,
# each driven by a BUFx3 or BUFx5 SL, one of them on the only setup miss
# (184 ps over 30 fF). The net keeps its extraction while it is judged,
# since the driver stays in place up to legalization.
proc upsize_slow_drivers {margin} {
  # The libraries' max_transition, 320 ps at every pin
  set limit [expr {320.0 * (1.0 - $margin / 100.0)}]
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  foreach name [slew_violator_nets] {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      utl::report "eco_fix.tcl: net $name over the slew limit, its driver [$inst getName] is not a buffer"
      continue
    }
    set cell [get_cells [$inst getName]]
    set old_cell [slow_lib_cell ${size}_ASAP7_75t_$flavour]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set kept ""
    foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      set target [slow_lib_cell ${larger}_ASAP7_75t_$flavour]
      if {$target eq ""} {
        continue
      }
      set before [judged_slacks]
      replace_cell $cell $target
      set worst 0.0
      set within 1
      foreach load $loads {
        set slew [get_property $load slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          set within 0
        }
      }
      if {$within && [judged_no_worse $before [judged_slacks] 3.0]} {
        set kept $larger
        break
      }
      replace_cell $cell $old_cell
    }
    if {$kept eq ""} {
      utl::report "eco_fix.tcl: net $name over the slew limit, no larger driver than $size brings it under"
      continue
    }
    incr resized
    utl::report [format "eco_fix.tcl: net %s, driver %s from %s to %s, worst load slew %.1f ps" \
                   $name [$inst getName] $size $kept $worst]
  }
  return $resized
}
if {[sta::max_slew_violation_count] > 0} {
  set upsized [upsize_slow_drivers $::env(TOP_ECO_FIX_SLEW_MARGIN)]
  report_state "$upsized drivers of slow nets upsized"
}
# Hold is judged, and repaired, with the port margin, which is restored
# after
proc hold_conditions {on} {
  if {$on} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-1.0 * $::env(TOP_ECO_FIX_PORT_HOLD_PS)}] [port_hold_inputs]
  } else {
    set_input_delay {*}[at_mean_arrival clk] -min 0 [port_hold_inputs]
  }
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
# Cells that are new or resized since the last legalization are legalized
# with every other cell locked; their moves are reported.
set ::legal_cells [dict create]
dict for {name item} $before_cells {
  dict set ::legal_cells $name [lindex $item 0]
}
proc legalize_changes {label} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set free {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::legal_cells $name] && [dict get $::legal_cells $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend free [list $inst {*}[$inst getLocation]]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far 0
  set most 0.0
  foreach item $free {
    lassign $item inst x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set most [expr {max($most, $moved)}]
    if {$moved > 5.0} {
      incr far
    }
    dict set ::legal_cells [$inst getName] [[$inst getMaster] getName]
  }
  utl::report [format "eco_fix.tcl: %s: %d cells legalized, %d moved over 5 um, at most %.1f um" $label [llength $free] $far $most]
}
legalize_changes "clock and slew edits"
refresh_parasitics "clock and slew edits legalized"

# Hold. With TOP_ECO_FIX_HOLD_MODE = repair, rounds of the resizer's hold
# repair, each legalized and estimated again. In top_eco_9 one round read
# +5.04 ps at FF on the repair's own estimate and -17.10 ps once its
# buffers were legalized and estimated again, and in this stage's first
# try on the swapped top after the judged swaps (TOP_ECO_FIX_PORT_HOLD_PS
# 0) its 92 buffers took hold at FF from -20.65 to -40.16 ps on the
# estimate: many stood at the drivers of nets of 150 to 210 um from the
# slices' outputs, whose wires the estimate reads far from their routes.
#
# With loads (the default), each register data pin that misses hold at
# either corner by less than the margin gets a BUFx2 R beside it, in
# rounds of one buffer a pin, where its setup slack at SS is at least
# TOP_ECO_FIX_HOLD_SETUP_PS. The driver's net keeps its extraction with
# the pin renamed (flow/top/spef_without.py), and the buffer's own net is
# a micron or so long, so the estimate of the change is close. A pin of a
# slice or a port is reported and left.
proc hold_buffers_at_loads {margin setup_floor round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set pins [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path_end slack]
      if {![dict exists $pins $name] || [dict get $pins $name] > $slack} {
        dict set pins $name $slack
      }
    }
  }
  set added 0
  set left 0
  dict for {name slack} $pins {
    set pin [get_pins -quiet $name]
    set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      utl::report [format "eco_fix.tcl: hold at %s, %.2f ps, is left (a port or a slice pin)" $name $slack]
      incr left
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      utl::report [format "eco_fix.tcl: hold at %s, %.2f ps, is left: setup slack %.2f ps" $name $slack $setup]
      incr left
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set net_name [$net getName]
    set buffer_name eco_hold_${round}_[incr added]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    if {[dict exists $::before_nets $net_name]} {
      dict lappend ::spef_renames $net_name [list [$inst getName] [[$iterm getMTerm] getName] $buffer_name A \
                                                   [$master getName]]
    }
    utl::report [format "eco_fix.tcl: hold at %s, %.2f ps, setup %.2f ps: %s" $name $slack $setup $buffer_name]
  }
  return [list $added $left]
}
for {set round 1} {$round <= $::env(TOP_ECO_FIX_HOLD_ROUNDS)} {incr round} {
  hold_conditions 1
  set fast [sta::worst_slack -corner fast -min]
  set slow [sta::worst_slack -corner slow -min]
  utl::report [format "eco_fix.tcl: hold round %d with the port margin: %.2f ps at fast, %.2f ps at slow" \
                 $round $fast $slow]
  if {$fast >= 0.0 && $slow >= 0.0} {
    hold_conditions 0
    break
  }
  if {$::env(TOP_ECO_FIX_HOLD_MODE) eq "repair"} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -verbose
  } else {
    lassign [hold_buffers_at_loads $margin $::env(TOP_ECO_FIX_HOLD_SETUP_PS) $round] added left
    utl::report "eco_fix.tcl: hold round $round, $added buffers beside their registers, $left pins left"
  }
  hold_conditions 0
  legalize_changes "hold round $round"
  refresh_parasitics "hold round $round, legalized"
}
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[dict exists $before_cells $name]} {
      utl::report "eco_fix.tcl: $name resized from [lindex [dict get $before_cells $name] 0] to [[$inst getMaster] getName]"
    }
  }
}
# Nothing to mend: the marker tells flow/top.mk to end its passes, since a
# detailed route of no net still costs a full first pass
file delete -force $results/5_7_eco_fix_clean
if {[llength $changed] == 0 && [llength [changed_net_names]] == 0} {
  utl::report "eco_fix.tcl: no cell or net changed, nothing to route"
  close [open $results/5_7_eco_fix_clean w]
  exit 0
}
if {$::env(TOP_ECO_FIX_NO_ROUTE)} {
  utl::report "eco_fix.tcl: TOP_ECO_FIX_NO_ROUTE is set, the placed ECO is judged on its estimate alone and not written"
  exit 0
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Nets whose terminals changed, new nets, and the nets of cells that were
# resized or moved
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    lappend names $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
# The net of a pin named as the router names it (brackets escaped)
proc pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last "/" $pin]
  set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco_fix.tcl: instance of pin $pin not found"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 952 "eco_fix.tcl: pin $pin has no net"
  }
  return [$iterm getNet]
}
# Nets whose wires on M1 to M3 pass within the halo (um) of a cell of the
# given pins. In the first two tries of this stage on release_run_2 the
# router stopped on the scan pins of registers that had no new or moved
# cell beside them, and in the second try on a pin whose own net was
# already among those routed again, so the net of the pin alone does not
# free it: the wires around it go too.
proc nets_near_pins {pins halo} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach pin $pins {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
                        [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last ""
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer ni {M1 M2 M3}} {
        set last $point
        continue
      }
      if {$last eq ""} {
        set last $point
      }
      lassign $last ax ay
      lassign $point bx by
      set last $point
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {max($ax, $bx) >= $x0 && min($ax, $bx) <= $x1 && max($ay, $by) >= $y0 && min($ay, $by) <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
# Nets of the pins that earlier tries stopped on, and those around them
if {[file exists $::env(TOP_ECO_FIX_EXTRA)]} {
  set handle [open $::env(TOP_ECO_FIX_EXTRA)]
  set pins {}
  foreach pin [split [read $handle] "\n"] {
    set pin [string trim $pin]
    if {$pin ne ""} {
      lappend pins $pin
      lappend names [[pin_net $pin] getName]
    }
  }
  close $handle
  set pins [lsort -unique $pins]
  set near [nets_near_pins $pins $::env(TOP_ECO_FIX_PIN_HALO_UM)]
  utl::report "eco_fix.tcl: [llength $pins] pins that earlier tries stopped on, [llength $near] nets with wires near them routed again"
  lappend names {*}$near
}
set names [lsort -unique $names]
set removed 0
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::report "eco_fix.tcl: [llength $changed] new or resized cells, [llength $names] nets to route, $removed wires removed"
if {[llength $names] == 0} {
  utl::report "eco_fix.tcl: nothing changed"
}

# The placed database before routing, for a look at a pin that the router
# stops on
orfs_write_db $results/5_7_eco_fix_placed.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose
source [file join [file dirname [info script]] drt_pre.tcl]
# A pin without access point (DRT-1231) stops the router; the pins are read
# from this try's log (TOP_ECO_FIX_LOG), since the error carries only its
# code. Their nets lose their wires, and global and detailed routing run
# again in this session, up to TOP_ECO_FIX_RETRIES times. The pins are
# also written to TOP_ECO_FIX_EXTRA, so that a later try of the script
# starts with them (top.mk runs it again when it ends with code 3).
set retries 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_fix_drc.rpt \
                 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
  if {![string match "*DRT-1231*" $message]} {
    utl::error FLW 953 "eco_fix.tcl: detailed routing stopped: $message"
  }
  after 2000
  set handle [open $::env(TOP_ECO_FIX_LOG)]
  set text [read $handle]
  close $handle
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  set handle [open $::env(TOP_ECO_FIX_EXTRA) a]
  foreach pin $pins {
    puts $handle $pin
  }
  close $handle
  if {[llength $pins] == 0 || [incr retries] > $::env(TOP_ECO_FIX_RETRIES)} {
    utl::report "eco_fix.tcl: a pin had no access point, to be added for the next try"
    exit 3
  }
  set removed 0
  foreach name [concat [lmap pin $pins {[pin_net $pin] getName}] [nets_near_pins $pins $::env(TOP_ECO_FIX_PIN_HALO_UM)]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::report "eco_fix.tcl: retry $retries in this session, [llength $pins] pins without access point so far, $removed more wires removed"
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/5_7_eco_fix.odb
orfs_write_sdc $results/5_7_eco_fix.sdc
