# ============================================================================
# eco_route.tcl : routing of the top's ECO
# ============================================================================

# Reads the ECO's legalized database and the nets that it lists
# (5_5_eco_nets.txt, written by flow/top/eco.tcl), with any nets that an
# earlier try of this script stopped on (5_5_eco_extra_nets.txt, added by
# top.mk from DRT-1231). Those nets lose their wires, a full global route
# routes them (it counts the other nets' wires as used), and the detailed
# router routes them among the kept wires. Fill and the supply connections
# follow, and the database is written as 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_placed.odb 5_5_eco_placed.sdc
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] grt_pre.tcl]

set names {}
foreach file [list $results/5_5_eco_nets.txt $results/5_5_eco_extra_nets.txt] {
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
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
# A pin without access point (DRT-1231) stops the router. Its net is added
# to the extra list and the script exits with status 3, so that top.mk runs
# it again with that net unrouted too.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]
      && ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    utl::error FLW 933 "eco_route.tcl: detailed routing stopped: $message"
  }
  set slash [string last "/" $pin]
  set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "eco_route.tcl: instance of pin $pin not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set handle [open $results/5_5_eco_extra_nets.txt a]
  puts $handle [$net getName]
  close $handle
  utl::report "eco_route.tcl: pin $pin had no access point; net [$net getName] is added for the next try"
  exit 3
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/5_route.odb
