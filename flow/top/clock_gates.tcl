# ============================================================================
# clock_gates.tcl : clock gates cloned beside the registers they drive
# ============================================================================

# The tree builder hangs each clock gate at the depth of the ungated
# registers and builds a tree of its own below it. On top_route_5 and
# top_route_6 the update router's gates (77 to 86 registers each) got no
# leaf buffers and a three-level tree, with a branch buffer 110 um from its
# registers (clock slew 115.8 ps at TT), and the registers behind gates
# arrived 100 to 150 ps after the port registers' mean. Each gate that
# drives more registers than the limit is copied so that every copy drives
# at most that many, the registers split into runs along x (the gated
# groups lie in strips along the spine), and each copy, the original too,
# placed at the centre of its run. A copy takes the original's clock,
# enable and test enable nets, so the logic is unchanged. A gate that also
# drives something other than register clock pins is left as it is.
proc clone_clock_gates {limit} {
  set block  [ord::get_db_block]
  set gates  0
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    set other 0
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink_master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$sink_master getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      } else {
        incr other
      }
    }
    set count [llength $sinks]
    if {$count <= $limit || $other > 0} continue
    incr gates
    set groups [expr {($count + $limit - 1) / $limit}]
    set sinks  [lsort -integer -index 0 $sinks]
    set size   [expr {double($count) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set first   [expr {int(round($group * $size))}]
      set last    [expr {int(round(($group + 1) * $size)) - 1}]
      set members [lrange $sinks $first $last]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      if {$group == 0} {
        $gate setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block $master "[$gate getName]_c$group"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_c$group"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::report "clock_gates.tcl: $gates clock gates over $limit registers, $copies copies"
  return $copies
}
