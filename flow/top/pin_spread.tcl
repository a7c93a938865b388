# ============================================================================
# pin_spread.tcl : north and south pins spread to every fourth M7 track,
#                  clear of the channels between slice columns
# ============================================================================

# Over the slices M7 is the only free layer, so each north or south pin is
# routed straight along its own column. At the placer's spacing of two
# tracks, up to five pins shared one routing cell column and global routing
# overflowed. The pins keep the placer's order and move east as little as
# needed to stand four tracks apart, clear of the M7 straps and of clk.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]
set grid  [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridX]]
set spacing [expr {4 * [$layer getPitch]}]
set clearance [expr {int(0.6 * $dbu)}]

# Columns kept free: straps with their clearance, and the clock pin. The
# flow sources this file inside a procedure, so the list is global.
set ::blocked {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$box getDX]} continue
      lappend ::blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
    }
  }
}
set clock_box [[$block findBTerm clk] getBBox]
lappend ::blocked [expr {[$clock_box xMin] - $spacing}] [expr {[$clock_box xMax] + $spacing}]

# Channels between slice columns with a margin on each side. A pin at a
# channel's edge was routed down the channel on M3 or M5 next to its
# neighbours, not over the slice on M7: in top_route_5, 62 of 324 north
# and 82 of 261 south pin nets ran 110 to 160 um below M7 in the channels,
# rbe1_data[18] on M3 at 35.8 fF (29.1 fF of it coupling) against 26.8 fF
# in the flow's estimate, and its input buffer missed the slew limit at
# 0.447 ns. Over a slice's interior the straight M7 drop is shorter than any
# path through a channel.
set channel_margin [expr {int(10.0 * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hiz_slice"} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4} {
  error "pin_spread.tcl: [llength $columns] slice columns found, 4 expected"
}
set previous [$die xMin]
foreach column $columns {
  lassign $column left right
  lappend ::blocked [expr {$previous - $channel_margin}] [expr {$left + $channel_margin}]
  set previous $right
}
lappend ::blocked [expr {$previous - $channel_margin}] [$die xMax]

proc free_column {x} {
  foreach {low high} $::blocked {
    if {$x >= $low && $x <= $high} {
      return 0
    }
  }
  return 1
}

foreach edge {north south} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} continue
    set box [$bterm getBBox]
    if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
  }
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set next [$die xMin]
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x name
    set target [expr {max($x, $next)}]
    while {$index < [llength $tracks] && ([lindex $tracks $index] < $target || ![free_column [lindex $tracks $index]])} {
      incr index
    }
    if {$index >= [llength $tracks]} {
      error "pin_spread.tcl: no free M7 track left for $name on the $edge edge"
    }
    set column [lindex $tracks $index]
    place_pin -pin_name $name -layer M7 -pin_size {0.032 0.069} -force_to_die_boundary \
      -location [list [expr {double($column) / $dbu}] [expr {double($y) / $dbu}]]
    set next [expr {$column + $spacing}]
  }
  utl::report "pin_spread.tcl: [llength $pins] pins on the $edge edge, last at [expr {double($next - $spacing) / $dbu}] um"
}

# The flow writes the stage's database before this hook, so it is written
# again with the pins moved
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
