# ============================================================================
# flat_timing.tcl : flat timing of the top with its slices
# ============================================================================

# Usage: FLAT_MODE=func|shift FLAT_CORNER=SS|FF FLAT_LIBS="LIB..."
#        sta -no_splash -exit scripts/flat_timing.tcl
# from the project's root, one mode and one corner a session, because with
# several corners loaded a generated clock's latency mixes them. The
# constraints are those that the top's sign-off wrote for the same mode and
# corner (FLAT_TOP_OUT/timing/MODE/CORNER/effective.sdc).
set top         hiz_top
set slice       hiz_slice
set slice_count 8

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set mode      [setting FLAT_MODE ""]
set corner    [setting FLAT_CORNER ""]
set libs      [setting FLAT_LIBS ""]
set top_out   [setting FLAT_TOP_OUT build/signoff/hiz_top]
set slice_out [setting FLAT_SLICE_OUT build/signoff/hiz_slice]
if {$mode ni {func shift} || $corner eq "" || ![llength $libs]} {
  stop "set FLAT_MODE (func or shift), FLAT_CORNER and FLAT_LIBS"
}

set top_netlist   $top_out/layout/final.v
set slice_netlist $slice_out/layout/final.v
set top_spef      $top_out/parasitics/$corner.spef
set slice_spef    $slice_out/parasitics/$corner.spef
set sdc           $top_out/timing/$mode/$corner/effective.sdc
foreach file [concat $libs $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Physical-only cells have no Liberty and are checked below instead of
# through the linker's warning on each copy
suppress_msg 1212 198 199
foreach lib $libs {
  read_liberty $lib
}
# A later module replaces an earlier one of the same name, so the slice is
# read last in case the top's netlist holds a stub of it
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design $top} message]} {
  stop "$top does not link with $slice: $message"
}

set masters {}
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
  if {$master ne $slice && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
    stop "$count instance(s) of $master have no Liberty view"
  }
}

set slices [get_cells -quiet -filter "ref_name == $slice" *]
if {[llength $slices] != $slice_count} {
  stop "$top places [llength $slices] copies of $slice, not $slice_count"
}
if {![llength [get_cells -quiet [get_full_name [lindex $slices 0]]/*]]} {
  stop "$slice holds no cell"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's own SDC counts every port budget from the register nearest the
# mean clock arrival, which in this session would take in the slices'
# registers as well. The SDC that the top's sign-off wrote names the clock
# pin that it chose among the top's registers, so it is read instead. The
# sign-off writes it in ns and fF.
#
# Its derates of the hiz_slice view's arcs have no cell to act on here,
# where each slice's own cells carry the SDC's derates, so they are left
# out.
set handle [open $sdc]
set text   [read $handle]
close $handle
set view_derates [regsub -all -line {^set_timing_derate .*\[get_lib_cells \{hiz_slice_[a-z]+/hiz_slice\}\]\s*$} $text {} text]
puts "flat_timing: $view_derates derates of the slice view left out of $sdc"
set flat_sdc [file join [setting FLAT_WORK /tmp] flat_${mode}_$corner.sdc]
set handle [open $flat_sdc w]
puts $handle $text
close $handle

set_cmd_units -time ns -capacitance fF -resistance kohm
sta::redirect_string_begin
set failed [catch {source $flat_sdc} message]
set messages [sta::redirect_string_end]
set_cmd_units -time ps -capacitance fF -resistance kohm
if {$failed} {
  stop "$sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  stop "$sdc does not fit the flat netlist: $line"
}
if {![llength [all_clocks]]} {
  stop "$sdc defines no clock"
}

# Every object of the SDC must be found in the flat netlist
set stream [open $flat_sdc]
set sdc_text [read $stream]
close $stream
set named {}
foreach {match kind name} [regexp -all -inline {\[get_(ports|pins|cells|clocks|lib_cells) \{([^\}]*)\}\]} $sdc_text] {
  dict set named $kind $name 1
}
set missing {}
dict for {kind names} $named {
  foreach name [dict keys $names] {
    if {![llength [get_$kind -quiet $name]]} {
      lappend missing "$kind $name"
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] objects of $flat_sdc are not in the flat netlist, such as [lrange $missing 0 2]"
}

# SRAM derate restated, since the top's sign-off times no SRAM instance
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram_cells]} {
  stop "no Liberty view of fakeram_256x64"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each level carries its own parasitics, the slice's once for every copy.
# They are read once, after the SDC's port loads. Read twice without a
# timing update between, the slice nets get their wire capacitance twice.
# A net or pin that the netlist lacks only gives a warning, so any warning
# fails.
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  foreach instance $slices {
    read_spef -path [get_full_name $instance] $slice_spef
  }
} message]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "parasitics cannot be read: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  stop "parasitics do not match the netlists: $line"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# A level whose SPEF misses its netlist would be timed without wires.
# Drivers without loads, such as unused inputs, have no SPEF net and pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  stop "no parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  if {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      stop "$driver from the annotation report is not in the netlist"
    }
    # An open output, such as a clock tree dummy load, has no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $driver
  }
}
puts "[llength $bare] loaded drivers without parasitics"
if {[llength $bare]} {
  stop "[llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]"
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Port reference of each clock against the mean arrival over every register
# of the flat design, which the port budgets no longer use. A pin's arrival
# property crashes the timer before the timing is updated, so this follows
# the reports.
set references {}
set referenced 0
foreach {match clock pin} [regexp -all -inline {_delay \S+ -clock \[get_clocks \{([^\}]*)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $sdc_text] {
  dict incr references [list $clock $pin]
  incr referenced
}
set unclocked {}
dict for {reference count} $references {
  lassign $reference clock pin
  set pin_object [get_pins $pin]
  set early [get_property $pin_object arrival_min_rise]
  set late  [get_property $pin_object arrival_max_rise]
  set clocks [lmap found [get_property $pin_object clocks] {get_full_name $found}]
  puts [format "port reference of %s: %s (%d port delays), clock arrival %.1f early, %.1f late" $clock $pin $count $early $late]
  if {$clock ni $clocks || ![string is double -strict $early] || abs($early) > 1e20} {
    lappend unclocked $pin
  }
}
set port_delays [regexp -all -line {^set_(input|output)_delay } $sdc_text]
if {$port_delays > $referenced} {
  puts "[expr {$port_delays - $referenced}] port delays count from the clock source"
}
if {[file readable /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts [format "mean clock arrival of %s over all flat registers (not used): %.1f" $name [mean_clock_arrival $name]]
  }
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "no constrained path in $mode at $corner"
  }
}

# One line for the summary, in the Liberty time unit
puts [format "flat %-6s %-6s %10.2f %12.2f %10.2f %12.2f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set passed 1
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL: slack below zero in $mode at $corner"
  set passed 0
}
# A reference pin that its clock does not reach leaves its ports untimed
if {[llength $unclocked]} {
  puts "FAIL: no rising clock arrival at the port reference [lindex $unclocked 0], so its ports are not timed"
  set passed 0
}
if {!$passed} {
  exit 1
}
puts "PASS: $mode at $corner"
