# ============================================================================
# cts_pre.tcl : top clock gates and clock wire parasitics before the tree
# ============================================================================

# With TOP_GATE_CLONE_LIMIT above 0, clock gates over that many registers
# are cloned beside their registers (flow/top/clock_gates.tcl). Judged at
# the tree stage only (runs/top_cts_7): at a limit of 12 it took the
# register clock pins more than 50 ps from the mean arrival from 751 to 466
# and those over 60 ps of slew from 69 to 13, and setup after the tree's
# repair from -4.0 to -73.0 ps. It is off until a build has judged it at
# global route.
if {$::env(TOP_GATE_CLONE_LIMIT) > 0} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  clone_clock_gates $::env(TOP_GATE_CLONE_LIMIT)
  global_connect
  detailed_placement
}

# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, whose resistance is near M5's.
set_wire_rc -clock -layer M5
