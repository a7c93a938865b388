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
