# ============================================================================
# views_liberty.tcl : top timing model and port reference, one corner
# ============================================================================

set top_db      $::env(TOP_DB)
set top_spef    $::env(TOP_SPEF)
set top_sdc     $::env(TOP_SDC)
set slice_views $::env(SLICE_VIEWS)
set corner      $::env(VIEWS_CORNER)
set platform    $::env(PLATFORM_DIR)
set views       $::env(VIEWS_DIR)
set work        $::env(VIEWS_WORK)

file mkdir $views $work

# ----------------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------------
# With several corners loaded, the fast view got the slow corner's delays,
# so each corner is written in a session of its own. The releases are those
# of the platform's own lists.
set tag     [dict get {slow SS typical TT fast FF} $corner]
set release [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {LVT RVT SLVT} {
  dict for {group date} $release {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
read_liberty $slice_views/hiz_slice_$corner.lib

read_db $top_db

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc, the
# clock port's into all of them, so the SDC is read without its
# set_driving_cell line.
set handle [open $top_sdc]
set text   [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text

set sdc_copy $work/hiz_top_$corner.sdc
set handle [open $sdc_copy w]
puts $handle $text
close $handle

set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read after the SDC, whose port loads would otherwise miss the reduced
# models of the port nets
read_spef $top_spef

# ----------------------------------------------------------------------------
# Timing model without OCV
# ----------------------------------------------------------------------------
# This model gives the view its clock pins with their insertion delay.
# write_timing_model sets the SDC's port loads aside, but a port net keeps
# the reduced parasitics of the first timing run (15 ps more at an output
# after a run with the SDC's loads), so it runs ahead of any other timing.
set model $work/hiz_top_${corner}_nominal.lib
write_timing_model -library_name hiz_top_$corner -cell_name hiz_top $model

# The model is written without the SDC's port loads, and the port nets keep
# the reduced parasitics that it made until they are read again
read_spef $top_spef

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# Every clocked data port is timed from or to the ideal edge of its clock,
# with an ideal input slew and the SDC's output load and derates, and
# without uncertainty. These are the figures that the model must give back,
# written for the read check.
set clocks    {clk reg_clk}
set resets    {rst_n reg_rst_n}
set constants {scan_en test_mode}
proc port_clock {name} {
  if {[string match csr_* $name] || [string match {scan_*\[35\]} $name]} {
    return reg_clk
  }
  return clk
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set data_inputs  {}
set data_outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [concat $clocks $resets $constants]} {
    continue
  }
  lappend data_inputs $port
  set_input_delay 0 -clock [port_clock $name] $port
}
foreach port [all_outputs] {
  lappend data_outputs $port
  set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
}

# Slack properties read 1e30 or more on a port without a timed path, and 0
# on a port whose net reaches no cell (the unread bits of the register port)
proc figure {port property} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    return none
  }
  set value [get_property $port $property]
  if {$value eq "" || abs($value) >= 1e29} {
    return none
  }
  return $value
}
proc offset {value constant sign} {
  if {$value eq "none"} {
    return none
  }
  return [format %.3f [expr {$constant + $sign * $value}]]
}

set reference $work/hiz_top_${corner}_reference.tsv
set handle [open $reference w]
puts $handle "# port\tdirection\tclock\trise_max\tfall_max\trise_min\tfall_min"
foreach port $data_inputs {
  set name   [get_full_name $port]
  set clock  [port_clock $name]
  set period [get_property [get_clocks $clock] period]
  # Setup and hold requirement at the pin, counted from the clock port's edge
  set row [list $name input $clock]
  foreach rise_fall {rise fall} {
    lappend row [offset [figure $port slack_max_$rise_fall] $period -1]
  }
  foreach rise_fall {rise fall} {
    lappend row [offset [figure $port slack_min_$rise_fall] 0 -1]
  }
  puts $handle [join $row \t]
}
foreach port $data_outputs {
  set name   [get_full_name $port]
  set clock  [port_clock $name]
  set period [get_property [get_clocks $clock] period]
  # Late and early arrival at the pin
  set row [list $name output $clock]
  foreach rise_fall {rise fall} {
    lappend row [offset [figure $port slack_max_$rise_fall] $period -1]
  }
  foreach rise_fall {rise fall} {
    lappend row [offset [figure $port slack_min_$rise_fall] 0 1]
  }
  puts $handle [join $row \t]
}
close $handle

# The SDF for the checks below is written on the SDC's loads and derates
set sdf $work/hiz_top_$corner.sdf
write_sdf -digits 6 -no_timestamp $sdf

# ----------------------------------------------------------------------------
# Output arcs
# ----------------------------------------------------------------------------
# write_timing_model prices an output's load as lumped capacitance on its
# driver and keeps only the latest arrival, which read up to 17 ps early on
# the long port wires of the spine and hid up to 12 ps of hold at the
# receiver. Each output's arcs are taken instead from the routed top at a
# sweep of port loads without OCV: latest arrivals for the maximum view and
# earliest for the minimum view. The wire inside the block is then part of
# the table, so the pin shows no capacitance of its own.
# The integrator derates each output arc as a whole, by the chip's 0.95
# early and 1.05 late. Where an arc runs through a slice (the scan
# outputs), the slice's share carries the rest of the top's own factors
# for the slices' arcs (0.87 / 0.95 early at the slow corner), so that the
# integrator's reading comes back to the routed top's; with no factor
# there, the scan outputs' earliest arrival read 14.7 to 35.9 ps late.
source [file join [file dirname [info script]] sdf_derate.tcl]
set integrator_early 0.95
set integrator_late  1.05
lassign [slice_arc_derates $top_sdc $corner] slice_early slice_late
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early [expr {$slice_early / $integrator_early}] -cell_delay [get_lib_cells */hiz_slice]
set_timing_derate -late  [expr {$slice_late  / $integrator_late}]  -cell_delay [get_lib_cells */hiz_slice]

set sweep_loads {1 2 4 8 16 32 64}
set sweep {}
foreach load $sweep_loads {
  set_load $load $data_outputs
  read_spef $top_spef
  foreach port $data_outputs {
    set name   [get_full_name $port]
    set period [get_property [get_clocks [port_clock $name]] period]
    foreach rise_fall {rise fall} {
      dict lappend sweep $name,max,$rise_fall,delay [offset [figure $port slack_max_$rise_fall] $period -1]
      dict lappend sweep $name,min,$rise_fall,delay [offset [figure $port slack_min_$rise_fall] 0 1]
      dict lappend sweep $name,max,$rise_fall,slew  [format %.3f [get_property $port slew_max_$rise_fall]]
      dict lappend sweep $name,min,$rise_fall,slew  [format %.3f [get_property $port slew_min_$rise_fall]]
    }
  }
}

# Pin group of one output in the maximum or minimum view
proc output_group {name side} {
  set indent "      "
  set lines [list "    pin(\"$name\") \{" "${indent}direction : output;" "${indent}capacitance : 0.0000;"]
  set rise [dict get $::sweep $name,$side,rise,delay]
  set fall [dict get $::sweep $name,$side,fall,delay]
  if {"none" ni [concat $rise $fall]} {
    lappend lines "${indent}timing() \{" \
      "${indent}  related_pin : \"[port_clock $name]\";" \
      "${indent}  timing_type : rising_edge;"
    foreach {table key} {cell_rise rise,delay rise_transition rise,slew cell_fall fall,delay fall_transition fall,slew} {
      lappend lines "${indent}  $table\(hiz_top_load) \{" \
        "${indent}    values(\"[join [dict get $::sweep $name,$side,$key] {, }]\");" \
        "${indent}  \}"
    }
    lappend lines "${indent}\}"
  } elseif {[llength [lsearch -all -not -exact [concat $rise $fall] none]]} {
    error "views_liberty: $name is timed on one edge or at some loads only"
  }
  lappend lines "    \}"
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Checks with OCV
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so its arcs hold no OCV.
# Clock arcs and the output arcs above stay so, because integration derates
# them like any cell. Setup and hold checks take no cell derate there, so
# their arcs come from a second model, written on delays that carry the
# SDC's derates (early on minimum, late on maximum delays) from the SDF.

# The slices' arcs take the factors of the top's constraints
set derated $work/hiz_top_${corner}_derated.sdf
sdf_derate $sdf $derated 0.95 1.05 [dict create hiz_slice [slice_arc_derates $top_sdc $corner]]

# Conditions that read_sdf cannot match are covered as said there
suppress_message STA 191
read_sdf $derated
set total [sdf_check_annotation views_liberty]
puts "views_liberty: $total cell arcs annotated from the derated SDF"

set derated_model $work/hiz_top_${corner}_derated.lib
write_timing_model -library_name hiz_top_$corner -cell_name hiz_top $derated_model

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Both views take the clock pins of the model without OCV, the inputs of
# the derated model and their own output arcs.

# Each pin group of write_timing_model opens and closes on lines of its own
proc pin_groups {file} {
  set handle [open $file]
  set lines  [split [read $handle] \n]
  close $handle
  set groups {}
  set name   ""
  foreach line $lines {
    if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
      set depth 0
      set body  {}
    }
    if {$name ne ""} {
      lappend body $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        dict set groups $name [join $body \n]
        set name ""
      }
    }
  }
  return [list $lines $groups]
}

lassign [pin_groups $model]         nominal_lines nominal_groups
lassign [pin_groups $derated_model] derated_lines derated_groups

proc write_view {target library side} {
  set merged   {}
  set name     ""
  set counts   {input 0 output 0 clock 0}
  set template 0
  foreach line $::nominal_lines {
    if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
      set depth 0
      set body  [dict get $::nominal_groups $name]
      set kind  [lindex [regexp -inline {direction : (\w+);} $body] 1]
      if {[regexp {clock : true;} $body]} {
        set kind clock
      }
      switch $kind {
        clock {
          lappend merged $body
        }
        input {
          if {![dict exists $::derated_groups $name]} {
            error "views_liberty: input $name is missing from the derated model"
          }
          lappend merged [dict get $::derated_groups $name]
        }
        output {
          lappend merged [output_group $name $side]
        }
      }
      dict incr counts $kind
    }
    if {$name ne ""} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        set name ""
      }
      continue
    }
    regsub {^library \(\S+\)} $line "library ($library)" line
    regsub {^(\s*comment\s*:\s*)"";} $line "\\1\"$::view_comment\";" line
    if {!$template && [regexp {^\s*lu_table_template\(} $line]} {
      lappend merged "  lu_table_template(hiz_top_load) \{" \
        "    variable_1 : total_output_net_capacitance;" \
        "    index_1(\"[join $::sweep_loads {, }]\");" \
        "  \}"
      set template 1
    }
    lappend merged $line
  }
  if {!$template} {
    error "views_liberty: the model has no table template to follow"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $merged \n]
  close $handle
  puts "views_liberty: [file tail $target] with [dict get $counts clock] clocks,\
    [dict get $counts input] inputs and [dict get $counts output] outputs"
}

set view_comment "hiz_top, $corner corner, written from the routed top. Paths through the\
 fakeram_256x64 banks rest on its typical-only view and are estimates."
write_view $views/hiz_top_$corner.lib       hiz_top_$corner     max
write_view $views/hiz_top_${corner}_min.lib hiz_top_${corner}_min min
