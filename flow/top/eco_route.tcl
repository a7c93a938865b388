# ============================================================================
# eco_route.tcl : routing of the top's ECO
# ============================================================================

# Reads the ECO's legalized database and its changed cells
# (5_5_eco_cells.txt, written by flow/top/eco.tcl), finds the nets to route
# again, and adds the nets of the pins that earlier tries of this script
# stopped on (5_5_eco_extra_pins.txt, from DRT-1231). Those nets lose their wires, a full global route
# routes them (it counts the other nets' wires as used), and the detailed
# router routes them among the kept wires. Fill and the supply connections
# follow, and the database is written as 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_placed.odb 5_5_eco_placed.sdc
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] grt_pre.tcl]

# Nets to route again: every signal net (TOP_ECO_REROUTE = all), or those
# of the changed cells and of the cells within TOP_ECO_HALO_UM of one
set nets {}
if {$::env(TOP_ECO_REROUTE) eq "all"} {
  set nets [$block getNets]
} elseif {$::env(TOP_ECO_REROUTE) eq "changed"} {
  set changed {}
  set handle [open $results/5_5_eco_cells.txt]
  foreach name [split [read $handle] "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 935 "eco_route.tcl: changed cell $name not in the database"
    }
    lappend changed $inst
  }
  close $handle
  set dbu  [$block getDefUnits]
  set halo [expr {int($::env(TOP_ECO_HALO_UM) * $dbu)}]
  # Cells in buckets of 10 um, so that each changed cell looks at its own
  # bucket and the eight around it
  set bucket [expr {10 * $dbu}]
  array set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells([expr {$x / $bucket}],[expr {$y / $bucket}]) $inst
  }
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    lassign [$inst getLocation] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$x / $bucket + $i}],[expr {$y / $bucket + $j}]
        if {![info exists cells($key)]} {
          continue
        }
        foreach other $cells($key) {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          lappend near $other
        }
      }
    }
  }
  foreach inst [concat $changed $near] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  utl::report "eco_route.tcl: [llength $changed] changed cells, [llength [lsort -unique $near]] cells within $::env(TOP_ECO_HALO_UM) um of them"

  # Nets whose wires on M1 to M3 pass within TOP_ECO_WIRE_HALO_UM of a
  # changed cell lose theirs too. In a try of the hold ECO on top_route_11
  # (1,679 nets listed from the cells and their 0.5 um halo) the router
  # stopped after 9 minutes with DRT-1231 on a scan enable pin of a
  # register near a new buffer, whose net it had to move from there. On
  # that try's 169 new cells this adds 1,479 nets at 0.5 um (3,788 on M1
  # to M4 at 1 um).
  set wire_halo [expr {int($::env(TOP_ECO_WIRE_HALO_UM) * $dbu)}]
  set box_bucket [expr {5 * $dbu}]
  array set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $wire_halo}]
    set y0 [expr {[$box yMin] - $wire_halo}]
    set x1 [expr {[$box xMax] + $wire_halo}]
    set y1 [expr {[$box yMax] + $wire_halo}]
    for {set i [expr {$x0 / $box_bucket}]} {$i <= $x1 / $box_bucket} {incr i} {
      for {set j [expr {$y0 / $box_bucket}]} {$j <= $y1 / $box_bucket} {incr j} {
        lappend boxes($i,$j) [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set low_layers {M1 M2 M3}
  set listed [dict create]
  foreach net $nets {
    dict set listed [$net getName] 1
  }
  set crossing 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]
        || [$net getSigType] in {POWER GROUND}} {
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
      if {$layer ni $low_layers} {
        set last $point
        continue
      }
      if {$last eq ""} {
        set last $point
      }
      lassign $last ax ay
      lassign $point bx by
      set last $point
      set sx0 [expr {min($ax, $bx)}]
      set sy0 [expr {min($ay, $by)}]
      set sx1 [expr {max($ax, $bx)}]
      set sy1 [expr {max($ay, $by)}]
      for {set i [expr {$sx0 / $box_bucket}]} {$i <= $sx1 / $box_bucket && !$hit} {incr i} {
        for {set j [expr {$sy0 / $box_bucket}]} {$j <= $sy1 / $box_bucket && !$hit} {incr j} {
          if {![info exists boxes($i,$j)]} {
            continue
          }
          foreach box $boxes($i,$j) {
            lassign $box x0 y0 x1 y1
            if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
      incr crossing
    }
  }
  utl::report "eco_route.tcl: $crossing more nets have wires on M1 to M3 within $::env(TOP_ECO_WIRE_HALO_UM) um of a changed cell"
} else {
  utl::error FLW 921 "eco_route.tcl: TOP_ECO_REROUTE must be all or changed, not $::env(TOP_ECO_REROUTE)"
}
set names {}
foreach net $nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend names [$net getName]
}
# Nets of the pins that earlier tries stopped on
if {[file exists $results/5_5_eco_extra_pins.txt]} {
  set handle [open $results/5_5_eco_extra_pins.txt]
  foreach pin [split [read $handle] "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set slash [string last "/" $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 934 "eco_route.tcl: instance of pin $pin not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::report "eco_route.tcl: net [$net getName] of $pin is routed again"
    lappend names [$net getName]
  }
  close $handle
}
# Clock nets that port registers left or joined (flow/top/eco.tcl)
if {[file exists $results/5_5_eco_nets.txt]} {
  set handle [open $results/5_5_eco_nets.txt]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
}
if {[llength $names] == 0} {
  utl::error FLW 931 "eco_route.tcl: no nets to route"
}
set removed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "eco_route.tcl: net $name not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::report "eco_route.tcl: [llength [lsort -unique $names]] nets listed, $removed wires removed"
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose

source [file join [file dirname [info script]] drt_pre.tcl]
# A pin without access point (DRT-1231) stops the router, and the error
# carries only its code: top.mk reads the pin from the log, adds it to
# 5_5_eco_extra_pins.txt and runs this script again, with that pin's net
# unrouted too.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1} message]} {
  if {[string match "*DRT-1231*" $message]} {
    utl::report "eco_route.tcl: a pin had no access point, to be added for the next try"
    exit 3
  }
  utl::error FLW 933 "eco_route.tcl: detailed routing stopped: $message"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/5_route.odb
