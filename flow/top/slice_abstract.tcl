# ============================================================================
# slice_abstract.tcl : slice LEF and timing view, one corner a session
# ============================================================================

set slice_db   $::env(SLICE_DB)
set slice_sdc  $::env(SLICE_SDC)
set views      $::env(SLICE_VIEWS)
set corner     $::env(SLICE_CORNER)
set platform   $::env(PLATFORM_DIR)

file mkdir $views
read_db $slice_db

# ----------------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------------
# With several corners loaded, every view got the slow clock-to-output, so
# each view is written in a session of its own.
# The releases are those of the platform's own lists. The kit also ships a
# later SIMPLE_RVT_FF, which would load the same cells twice.
set tag     [dict get {slow SS typical TT fast FF} $corner]
set release [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {LVT RVT SLVT} {
  dict for {group date} $release {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}

# The SRAM has a typical view only, which the slice SDC derates
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the input driving cell into every arc, which
# made a top read hold about 25 ps too well. The slice SDC is read without
# its set_driving_cell line.
set handle [open $slice_sdc]
set text   [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text

set sdc_copy $views/hiz_slice_$corner.sdc
set handle [open $sdc_copy w]
puts $handle $text
close $handle

# A database from after the clock tree carries its insertion delay
set ::SIGNOFF_MODE func
set ::clock_tree_built [regexp {/[4-6]_[^/]*\.odb$} $slice_db]
read_sdc $sdc_copy
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics of the routed slice, else placement estimates
source $platform/setRC.tcl
set spef [file rootname $slice_db].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# write_timing_model gives each input one scalar setup and hold value, at
# the transition set on the port. One model at each transition below, merged
# into tables over the constrained pin transition, lets the top see what its
# slew at a slice pin costs inside the slice. The last one is the pin limit.
set transitions {0 50 100 200 320}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set models {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  set model $views/hiz_slice_${corner}_at_$transition.lib
  write_timing_model -library_name hiz_slice_$corner -cell_name hiz_slice $model
  lappend models $transition=$model
  write_sdf -digits 6 -no_timestamp $views/hiz_slice_${corner}_at_$transition.sdf
}

# ----------------------------------------------------------------------------
# Checks with OCV
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so the models above hold
# the slice's own paths and clock insertion without OCV. Their clock pins
# and clock-to-output arcs stay so, and the top derates those arcs in its
# constraints. The setup and hold checks of the inputs come from a second
# model at each transition, written on an SDF that carries the SDC's
# derates, 10% on the SRAM and 5% on every other cell and net. Each SDF
# read replaces every delay that the one before it set.
source [file join [file dirname [info script]] sdf_derate.tcl]
set sram_derates [dict create fakeram_256x64 {0.90 1.10}]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
suppress_message STA 191
set derated_models {}
foreach transition $transitions {
  set sdf $views/hiz_slice_${corner}_at_$transition.sdf
  set derated $views/hiz_slice_${corner}_at_${transition}_derated.sdf
  if {[sdf_derate $sdf $derated 0.95 1.05 $sram_derates] == 0} {
    error "slice_abstract: no SRAM instance in $sdf"
  }
  set_input_transition $transition $data_inputs
  read_sdf $derated
  set total [sdf_check_annotation slice_abstract]
  set model $views/hiz_slice_${corner}_at_${transition}_derated.lib
  write_timing_model -library_name hiz_slice_$corner -cell_name hiz_slice $model
  lappend derated_models $transition=$model
  puts "slice_abstract: $total cell arcs annotated from $derated"
}
exec python3 [file join [file dirname [info script]] slice_view_tables.py] \
  $views/hiz_slice_$corner.lib [lindex $transitions end] {*}$models \
  --checks {*}$derated_models >@ stdout

# ----------------------------------------------------------------------------
# Clock-to-output arcs against the slice's own OCV
# ----------------------------------------------------------------------------
# The view's arcs hold the latest arrival without OCV. The top derates them
# by slice_arc_early_<corner> and slice_arc_late_<corner>, which its
# constraints set for each corner, and the two must cover the slice's earliest and latest arrival with OCV at every
# output. Arrivals are read against an output delay of 0 with no
# uncertainty, with OCV from the derated SDF and without it from the plain
# one.
proc coverage_fail {message} {
  puts "FAIL slice_abstract: $message"
  exit 1
}
if {[catch {slice_arc_derates $::env(TOP_SDC) $corner} factors]} {
  coverage_fail $factors
}
lassign $factors arc_early arc_late

set period [get_property [get_clocks clk] period]
set data_outputs [all_outputs]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set_output_delay 0 -clock clk $data_outputs
proc output_arrivals {period outputs} {
  set arrivals {}
  foreach port $outputs {
    set late  [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {$late eq "" || abs($late) >= 1e29 || abs($early) >= 1e29} {
      continue
    }
    dict set arrivals [get_full_name $port] [list [expr {$period - $late}] $early]
  }
  return $arrivals
}
set with_ocv [output_arrivals $period $data_outputs]
read_sdf $views/hiz_slice_${corner}_at_[lindex $transitions end].sdf
set plain [output_arrivals $period $data_outputs]
if {[dict size $plain] == 0 || [dict size $plain] != [dict size $with_ocv]} {
  coverage_fail "[dict size $plain] outputs timed without OCV, [dict size $with_ocv] with it"
}

set needed_early 1.0
set needed_late  0.0
set ratios {}
dict for {name arrivals} $plain {
  set arc [lindex $arrivals 0]
  lassign [dict get $with_ocv $name] latest earliest
  if {$arc <= 0} {
    coverage_fail "$name has an arrival of $arc ps without OCV"
  }
  lappend ratios [list [expr {$earliest / $arc}] $name [format %.1f $arc] [format %.1f $earliest]]
  if {$earliest / $arc < $needed_early} {
    set needed_early [expr {$earliest / $arc}]
    set early_name $name
  }
  if {$latest / $arc > $needed_late} {
    set needed_late [expr {$latest / $arc}]
    set late_name $name
  }
}
foreach entry [lrange [lsort -real -index 0 $ratios] 0 4] {
  lassign $entry ratio name arc earliest
  puts [format "slice_abstract: %s arc %s ps, earliest with OCV %s ps (%.4f)" $name $arc $earliest $ratio]
}
puts [format "slice_abstract: %d outputs, earliest with OCV %.4f of the arc (%s), latest %.4f (%s), top derates %s and %s" \
  [dict size $plain] $needed_early $early_name $needed_late $late_name $arc_early $arc_late]
# Ratios within 0.0005 of a factor are taken as its own rounding
if {$arc_early > $needed_early + 0.0005 || $arc_late < $needed_late - 0.0005} {
  coverage_fail "the top's derates $arc_early and $arc_late do not cover the slice's own OCV"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hiz_slice.lef
}
