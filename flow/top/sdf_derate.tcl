# ============================================================================
# sdf_derate.tcl : SDF with the on-chip variation folded in
# ============================================================================

# write_timing_model sets the SDC's derates aside. A model that must hold
# them is written on an SDF whose minimum delays are scaled by the early
# derate and whose maximum delays by the late one. Cells of the types in
# cell_derates take their own pair, as the SDC gives them. Timing checks
# are not scaled, because the SDC derates delays only.
#
# A cell with several arcs between two pins gets an IOPATH for each arc
# condition, and one without a condition, which read_sdf puts on every arc
# of the pair. Where read_sdf cannot match a condition, that arc keeps the
# unconditional value, so it becomes the least minimum and the greatest
# maximum over the pair's arcs, the delays that the timer itself takes for
# arcs of one sense. Conditions that match, such as an XOR's, stay exact.
proc sdf_derate {source target early late {cell_derates {}}} {
  set handle [open $source]
  set lines  [split [read $handle] \n]
  close $handle

  set value_pattern {\(\)|\(([-0-9.e]+)::([-0-9.e]+)\)}
  set path_pattern  {\(IOPATH\s+(\([a-z]+ \S+\)|\S+)\s+(\S+)\s+(.*)$}

  # Widest minimum and maximum of each pin pair
  set instance ""
  set worst    {}
  foreach line $lines {
    if {[regexp {^\s*\(INSTANCE\s*(.*?)\)\s*$} $line -> instance]} {
      continue
    }
    if {[regexp $path_pattern $line -> from to values]} {
      set key   [list $instance $from $to]
      set index 0
      foreach {whole minimum maximum} [regexp -all -inline $value_pattern $values] {
        if {$whole ne "()"} {
          if {[dict exists $worst $key $index]} {
            lassign [dict get $worst $key $index] low high
            set minimum [expr {min($minimum, $low)}]
            set maximum [expr {max($maximum, $high)}]
          }
          dict set worst $key $index [list $minimum $maximum]
        }
        incr index
      }
    }
  }

  # Scaled copy
  set output      [open $target w]
  set factors     [list $early $late]
  set cell_type   ""
  set conditional 0
  set scaled_instances 0
  foreach line $lines {
    if {[regexp {^\s*\(CELLTYPE\s+"([^"]*)"\)\s*$} $line -> cell_type]} {
      puts $output $line
      continue
    }
    if {[regexp {^\s*\(INSTANCE\s*(.*?)\)\s*$} $line -> instance]} {
      set factors [list $early $late]
      if {[dict exists $cell_derates $cell_type]} {
        set factors [dict get $cell_derates $cell_type]
        incr scaled_instances
      }
      puts $output $line
      continue
    }
    if {[regexp {^\s*\(COND } $line] && ![regexp {IOPATH} $line]} {
      set conditional 1
      puts $output $line
      continue
    }
    set unconditional [expr {[regexp $path_pattern $line -> from to] && !$conditional}]
    set conditional   0
    if {[regexp {\((IOPATH|INTERCONNECT) } $line]} {
      lassign $factors low_factor high_factor
      if {[regexp {\(INTERCONNECT } $line]} {
        lassign [list $early $late] low_factor high_factor
      }
      set scaled ""
      set start  0
      set index  0
      foreach {whole minimum maximum} [regexp -all -inline -indices $value_pattern $line] {
        lassign $whole first last
        set text [string range $line $first $last]
        if {$text ne "()"} {
          set low  [string range $line {*}$minimum]
          set high [string range $line {*}$maximum]
          if {$unconditional} {
            lassign [dict get $worst [list $instance $from $to] $index] low high
          }
          set text [format "(%.6f::%.6f)" [expr {$low * $low_factor}] [expr {$high * $high_factor}]]
        }
        append scaled [string range $line $start [expr {$first - 1}]] $text
        set start [expr {$last + 1}]
        incr index
      }
      set line $scaled[string range $line $start end]
    }
    puts $output $line
  }
  close $output
  return $scaled_instances
}

# A delay that the SDF misses would keep its value without OCV. The report
# also counts the non-sequential checks between the reset synchronizers'
# set and clear pins, which carry no delay.
proc sdf_check_annotation {caller} {
  sta::redirect_string_begin
  report_annotated_delay -cell -net -report_unannotated -max_lines 1000
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s*cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $annotation -> total annotated missing]} {
    error "$caller: the annotation report has no line for cell arcs"
  }
  set unannotated [lindex [regexp -inline {Unannotated Arcs\n(.*)$} $annotation] 1]
  set delays      [lsearch -all -inline -not -regexp [split [string trim $unannotated] \n] {^\s*non-sequential }]
  if {$missing > 1000 || [llength $delays]} {
    puts $annotation
    error "$caller: [llength $delays] delays are not annotated from the derated SDF"
  }
  return $total
}

# The factors by which the top's constraints derate the slices' arcs at one
# corner (slow, typical or fast)
proc slice_arc_derates {sdc_file corner} {
  set handle [open $sdc_file]
  set text   [read $handle]
  close $handle
  set factors {}
  foreach side {early late} {
    if {![regexp -line "^set slice_arc_${side}_$corner\\s+(\[0-9.\]+)\\s*$" $text -> factor]} {
      error "$sdc_file sets no slice_arc_${side}_$corner"
    }
    lappend factors $factor
  }
  return $factors
}
