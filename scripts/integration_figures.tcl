# ============================================================================
# integration_figures.tcl : integration note tables from the built top
# ============================================================================

# Usage: INTEGRATION_DB=TOP.odb INTEGRATION_SLICE_DB=SLICE.odb
#        [INTEGRATION_SPEF=TOP.spef INTEGRATION_SDC=flow/constraints/hiz_top.sdc
#         INTEGRATION_CORNER=slow|typical|fast INTEGRATION_SLICE_VIEWS=DIR
#         PLATFORM_DIR=DIR]
#        openroad -no_splash -exit -threads 2 scripts/integration_figures.tcl
# Clock arrivals take one corner a session, because with several corners
# loaded the fast figures came out wrong.
set top_name    hiz_top
set slice_name  hiz_slice
set slice_count 8

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}
proc stop {message} {
  puts "FAIL: integration_figures: $message"
  exit 1
}
proc need_file {name path} {
  if {$path eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name $path is missing"
  }
}

set top_db   [setting INTEGRATION_DB]
set slice_db [setting INTEGRATION_SLICE_DB]
need_file INTEGRATION_DB       $top_db
need_file INTEGRATION_SLICE_DB $slice_db

# Clock arrivals only with parasitics, constraints and a corner together
set spef   [setting INTEGRATION_SPEF]
set sdc    [setting INTEGRATION_SDC]
set corner [setting INTEGRATION_CORNER]
set timing [expr {$spef ne "" || $sdc ne "" || $corner ne ""}]
if {$timing} {
  need_file INTEGRATION_SPEF $spef
  need_file INTEGRATION_SDC  $sdc
  if {$corner ni {slow typical fast}} {
    stop "INTEGRATION_CORNER is '$corner', not slow, typical or fast"
  }
  set platform    [setting PLATFORM_DIR]
  set slice_views [setting INTEGRATION_SLICE_VIEWS]
  if {$platform eq "" || ![file isdirectory $platform/lib/NLDM]} {
    stop "PLATFORM_DIR '$platform' holds no lib/NLDM"
  }
  need_file "the slice's $corner view" $slice_views/${slice_name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# A simple reStructuredText table. A cell holds lines split by newlines,
# and the first column one line only, since text there starts a new row.
proc rst_table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      error "rst_table: row '$row' has [llength $row] cells for [llength $header] columns"
    }
    if {[string first "\n" [lindex $row 0]] >= 0 || [string trim [lindex $row 0]] eq ""} {
      error "rst_table: first cell '[lindex $row 0]' is empty or has several lines"
    }
    set column 0
    foreach cell $row {
      foreach line [split $cell "\n"] {
        lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set padded {}
  foreach title $header width $widths {
    lappend padded [format "%-*s" $width $title]
  }
  lappend lines [string trimright [join $padded "  "]] $rule
  foreach row $rows {
    set cells [lmap cell $row {split $cell "\n"}]
    set height [tcl::mathfunc::max {*}[lmap cell $cells {llength $cell}]]
    for {set index 0} {$index < $height} {incr index} {
      set padded {}
      foreach cell $cells width $widths {
        lappend padded [format "%-*s" $width [lindex $cell $index]]
      }
      lappend lines [string trimright [join $padded "  "]]
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc print_table {title header rows} {
  if {![llength $rows]} {
    stop "the table of $title is empty"
  }
  puts ""
  puts ".. $title"
  puts ""
  puts [rst_table $header $rows]
  puts ""
}

# 2352 as 2,352
proc grouped {number} {
  set text [format %d $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Bits as [159:0] or [19:16], [3:0]
proc bit_ranges {bits} {
  set bits [lsort -integer -decreasing -unique $bits]
  set ranges {}
  set high [lindex $bits 0]
  set low  $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
    set high $bit
    set low  $bit
  }
  lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
  return [join $ranges ", "]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Libraries of the one corner first, as the views' own scripts read them.
# The releases are those of the platform's lists.
if {$timing} {
  set tag     [dict get {slow SS typical TT fast FF} $corner]
  set release [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $release {
      set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*
      set found [glob -nocomplain $pattern]
      if {[llength $found] != 1} {
        stop "[llength $found] files match $pattern"
      }
      if {[catch {read_liberty [lindex $found 0]} message]} {
        stop "[lindex $found 0] does not read: $message"
      }
    }
  }
  if {[catch {read_liberty $slice_views/${slice_name}_$corner.lib} message]} {
    stop "$slice_views/${slice_name}_$corner.lib does not read: $message"
  }
}

if {[catch {read_db $top_db} message]} {
  stop "$top_db does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top_name} {
  stop "$top_db holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $top_name"
}
set dbu [$block getDefUnits]
set die [$block getDieArea]

# The slice's own database, beside the top's
set slice_database [odb::dbDatabase_create]
if {[catch {odb::read_db $slice_database $slice_db} message]} {
  stop "$slice_db does not read: $message"
}
set slice_chip [$slice_database getChip]
if {$slice_chip eq "NULL" || [[$slice_chip getBlock] getName] ne $slice_name} {
  stop "$slice_db holds no block $slice_name"
}
set slice_block [$slice_chip getBlock]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Cells that a chain link may pass, and whether they invert
proc link_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

proc input_signal_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc output_signal_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next element of a chain from a net, through buffers and inverters: a
# scan flop's SI pin, a slice's scan input, or a scan output port. Returns
# {kind object inversions}.
proc next_link {net} {
  set found {}
  set frontier [list [list $net 0]]
  set visited {}
  while {[llength $frontier]} {
    set following {}
    foreach entry $frontier {
      lassign $entry candidate inversions
      if {$candidate eq "NULL" || [dict exists $visited [$candidate getName]]} {
        continue
      }
      dict set visited [$candidate getName] 1
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out\\\[* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term   [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $term eq "SI"} {
          lappend found [list flop $iterm $inversions]
        } elseif {$master eq $::slice_name && [string match scan_in\\\[* $term]} {
          lappend found [list slice $iterm $inversions]
        } elseif {[set kind [link_cell $inst]] ne "" && [llength [input_signal_terms $inst]] == 1} {
          lappend following [list [output_signal_net $inst] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
    set frontier $following
  }
  return $found
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [set inputs [input_signal_terms $inst]]] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return none
    }
  }
  return none
}

# Walk from a net to the end of the chain. Returns {flops inversions kind
# object clocks}, kind being port or slice.
proc walk_chain {label net} {
  set flops      0
  set inversions 0
  set clocks     {}
  while {1} {
    if {$net eq "NULL"} {
      stop "chain $label breaks after $flops flops on an unconnected pin"
    }
    set links [next_link $net]
    if {[llength $links] != 1} {
      stop "chain $label has [llength $links] next links at net [$net getName], not one"
    }
    lassign [lindex $links 0] kind object steps
    incr inversions $steps
    if {$kind ne "flop"} {
      return [list $flops $inversions $kind $object [lsort -unique $clocks]]
    }
    set inst [$object getInst]
    incr flops
    incr inversions
    lappend clocks [clock_port [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
    if {$flops > 100000} {
      stop "chain $label does not end"
    }
  }
}

proc scan_bit {name} {
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    stop "scan pin $name has no bit"
  }
  return $bit
}

# Chains of the slice, from its own database
set slice_chains {}
foreach bterm [$slice_block getBTerms] {
  if {![string match scan_in\\\[* [$bterm getName]]} {
    continue
  }
  set bit [scan_bit [$bterm getName]]
  lassign [walk_chain "$slice_name $bit" [$bterm getNet]] flops inversions kind object clocks
  if {$kind ne "port" || [scan_bit [$object getName]] != $bit} {
    stop "slice chain $bit ends at [$object getName], not at scan_out\[$bit\]"
  }
  dict set slice_chains $bit [list $flops $inversions $clocks]
}
if {![dict size $slice_chains]} {
  stop "$slice_db has no scan chain"
}

# Chains of the top, each through its own flops or one slice's chain
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in\\\[* [$bterm getName]]} {
    continue
  }
  set bit [scan_bit [$bterm getName]]
  lassign [walk_chain "scan_in\[$bit\]" [$bterm getNet]] flops inversions kind object clocks
  set owner top
  set inner ""
  if {$kind eq "slice"} {
    if {$flops} {
      stop "chain scan_in\[$bit\] passes $flops top flops before [[$object getInst] getName]"
    }
    set instance [$object getInst]
    set owner    [$instance getName]
    set inner    [scan_bit [[$object getMTerm] getName]]
    if {![dict exists $slice_chains $inner]} {
      stop "$owner/scan_in\[$inner\] has no chain in $slice_db"
    }
    lassign [dict get $slice_chains $inner] flops slice_inversions clocks
    set out [$instance findITerm "scan_out\[$inner\]"]
    if {$out eq "NULL"} {
      stop "$owner has no scan_out\[$inner\]"
    }
    lassign [walk_chain "$owner/scan_out\[$inner\]" [$out getNet]] extra tail kind object ignored
    if {$extra} {
      stop "$owner/scan_out\[$inner\] passes $extra top flops on its way out"
    }
    incr inversions [expr {$slice_inversions + $tail}]
  }
  if {$kind ne "port"} {
    stop "chain scan_in\[$bit\] does not reach a scan output"
  }
  dict set chains $bit [list [scan_bit [$object getName]] $owner $inner $flops $inversions $clocks]
}
if {![dict size $chains]} {
  stop "$top_db has no scan chain"
}

# Slice chains that follow scan_in[4k+j] to u_slicek chain j in every
# slice are listed one row per slice chain, other chains one row each
set chains_per_slice [dict size $slice_chains]
set through_slices 0
set regular 1
dict for {bit entry} $chains {
  lassign $entry out owner inner flops inversions clocks
  if {$owner eq "top"} {
    continue
  }
  incr through_slices
  if {$owner ne "u_slice[expr {$bit / $chains_per_slice}]" || $inner != $bit % $chains_per_slice || $out != $bit} {
    set regular 0
  }
}
if {$through_slices != $slice_count * $chains_per_slice} {
  set regular 0
}

proc polarity {inversions} {
  return [expr {$inversions % 2 ? "inverted" : "as shifted in"}]
}

set rows {}
set listed {}
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] out owner inner flops inversions clocks
  set clock_text [join $clocks " and "]
  if {$owner ne "top" && $regular} {
    if {[dict exists $listed $inner]} {
      continue
    }
    dict set listed $inner 1
    lappend rows [list "\[${chains_per_slice}k+$inner\]" "chain $inner of slice k\n(u_slicek), k = 0 to [expr {$slice_count - 1}]" \
      $clock_text [grouped $flops] [polarity $inversions]]
    continue
  }
  set ports [expr {$out == $bit ? "\[$bit\]" : "in \[$bit\], out \[$out\]"}]
  set chain [expr {$owner eq "top" ? "top" : "chain $inner of $owner"}]
  lappend rows [list $ports $chain $clock_text [grouped $flops] [polarity $inversions]]
}
print_table "scan chains of $top_db with $slice_db" \
  {{Scan port bits} Chain Clock {Scan flops} {scan_out gives}} $rows

# Flops on and off the chains at each level
set sequential {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set chained [dict create top 0 slice 0]
set longest 0
dict for {bit entry} $chains {
  lassign $entry out owner inner flops
  dict incr chained [expr {$owner eq "top" ? "top" : "slice"}] $flops
  set longest [expr {max($longest, $flops)}]
}
foreach {level level_block on_chains copies} \
    [list top $block [dict get $chained top] 1 slice $slice_block [expr {[dict get $chained slice] / $slice_count}] $slice_count] {
  set scan  0
  set other {}
  foreach inst [$level_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan
    } elseif {[regexp $sequential $master]} {
      lappend other [$inst getName]
    }
  }
  puts [format "%s: %s scan flops, %s on its chains%s, %d other flops or latches%s" \
          $level [grouped $scan] [grouped $on_chains] \
          [expr {$copies > 1 ? " (each of $copies copies)" : ""}] [llength $other] \
          [expr {[llength $other] ? " ([join [lrange [lsort $other] 0 7] {, }])" : ""}]]
}
puts [format "Longest chain %s flops, %.2f us of shift at 100 MHz" [grouped $longest] [expr {$longest * 0.01}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Scan pins are grouped by the chain that they serve, other buses by name
proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return West }
  if {[$box xMax] == [$die xMax]} { return East }
  if {[$box yMax] == [$die yMax]} { return North }
  if {[$box yMin] == [$die yMin]} { return South }
  return inside
}

set groups {}
set edge_counts [dict create West 0 East 0 North 0 South 0]
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    stop "pin $name has no shape"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    stop "pin $name is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  if {$box eq ""} {
    stop "pin $name has no shape"
  }
  set edge [edge_of $box]
  if {$edge eq "inside"} {
    stop "pin $name is not on an edge of the die"
  }
  dict incr edge_counts $edge
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  if {$edge in {West East}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  }
  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set key [list $edge $base $direction]
  if {$base eq "scan_in" && [dict exists $chains $bit]} {
    lappend key [lindex [dict get $chains $bit] 1] [join [lindex [dict get $chains $bit] 5]]
  } elseif {$base eq "scan_out"} {
    dict for {chain entry} $chains {
      if {[lindex $entry 0] == $bit} {
        lappend key [lindex $entry 1] [join [lindex $entry 5]]
      }
    }
  }
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create bits {} layers {} along {}]
  }
  set entry [dict get $groups $key]
  dict lappend entry bits $bit
  dict lappend entry along $along
  set layers [dict get $entry layers]
  dict incr layers $layer
  dict set entry layers $layers
  dict set groups $key $entry
}

set rows {}
foreach edge {West East North South} {
  # By name, and scan groups by their lowest bit
  set keys {}
  dict for {key entry} $groups {
    if {[lindex $key 0] eq $edge} {
      set bits [lsearch -all -inline -not -exact [dict get $entry bits] ""]
      set lowest [expr {[llength $bits] ? [tcl::mathfunc::min {*}$bits] : 0}]
      lappend keys [list "[lindex $key 1] $lowest" $key]
    }
  }
  foreach item [lsort -dictionary -index 0 $keys] {
    set key   [lindex $item 1]
    set entry [dict get $groups $key]
    lassign $key - base direction
    set bits [lsearch -all -inline -not -exact [dict get $entry bits] ""]
    set pins [expr {[llength $bits] ? "$base[bit_ranges $bits]" : $base}]
    set layers [dict get $entry layers]
    if {[dict size $layers] == 1} {
      set layer_text [lindex [dict keys $layers] 0]
    } else {
      set layer_text [join [lmap layer [lsort [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}] ",\n"]
    }
    set along [lsort -real [dict get $entry along]]
    set axis  [expr {$edge in {West East} ? "y" : "x"}]
    set low   [um [lindex $along 0]]
    set high  [um [lindex $along end]]
    set span  [expr {$low eq $high ? "$axis $low" : "$axis $low-$high"}]
    lappend rows [list $edge $pins $direction $layer_text $span]
  }
}
print_table "signal pins of $top_db" {Edge Pins Dir Layer {Span (um)}} $rows
puts [format "Signal pins: West %s, East %s, North %s, South %s; supply pins %d" \
        {*}[lmap edge {West East North South} {grouped [dict get $edge_counts $edge]}] $supplies]

# ----------------------------------------------------------------------------
# Slices and banks
# ----------------------------------------------------------------------------
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $slice_name} {
    continue
  }
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [$inst getOrient] "([um [$box xMin]], [um [$box yMin]])" \
                  "([um [$box xMax]], [um [$box yMax]])"]
}
if {[llength $rows] != $slice_count} {
  stop "$top_db places [llength $rows] copies of $slice_name, not $slice_count"
}
print_table "slice places of $top_db" {Instance Orientation {Lower left (um)} {Upper right (um)}} $rows
set slice_master [[ord::get_db] findMaster $slice_name]
puts "$slice_name measures [um [$slice_master getWidth]] x [um [$slice_master getHeight]] um"

# Banks in slice coordinates, each with the bank that its pins face
set banks {}
foreach inst [$slice_block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
  }
  set side [expr {$pins && $pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  lappend banks [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] $side]
}
if {![llength $banks]} {
  stop "$slice_db holds no SRAM"
}
set banks [lsort -integer -index 1 $banks]
set rows {}
foreach bank $banks {
  lassign $bank name x_low x_high y_low y_high orient side
  set facing "slice edge"
  set nearest ""
  foreach other $banks {
    lassign $other other_name other_low other_high
    if {$other_name eq $name} continue
    if {$side eq "west" && $other_high <= $x_low && ($nearest eq "" || $other_high > $nearest)} {
      set nearest $other_high
      set facing  $other_name
    }
    if {$side eq "east" && $other_low >= $x_high && ($nearest eq "" || $other_low < $nearest)} {
      set nearest $other_low
      set facing  $other_name
    }
  }
  regsub {^u_store\.u_bank(\d+)\.u_macro$} $facing {bank \1} facing
  set label $name
  regsub {^u_store\.u_bank(\d+)\.u_macro$} $label {\1} label
  lappend rows [list $label "[um $x_low]-[um $x_high]" "[um $y_low]-[um $y_high]" $orient "$side, $facing"]
}
print_table "SRAM banks of $slice_db" {Bank {x (um)} {y (um)} Orientation {Pins facing}} $rows

# ----------------------------------------------------------------------------
# Feedthrough stages
# ----------------------------------------------------------------------------
# Stages by register name, as the floorplan finds them, with their fences
set stages [dict create quarter {} half {} three_quarter {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_feedthrough.* $name] || ![regexp $sequential [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *stage_quarter_q* $name]} {
    dict lappend stages quarter $inst
  } elseif {[string match *stage_half_q* $name]} {
    dict lappend stages half $inst
  } else {
    dict lappend stages three_quarter $inst
  }
}
set rows {}
set number 0
dict for {stage insts} $stages {
  incr number
  if {![llength $insts]} {
    stop "the feedthrough has no $stage stage"
  }
  set region [$block findRegion feedthrough_$stage]
  set fence ""
  if {$region ne "NULL"} {
    set fence [lindex [$region getBoundaries] 0]
  }
  set xs {}
  set ys {}
  set inside 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend xs $x
    lappend ys $y
    if {$fence ne "" && $x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
      incr inside
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set fence_text [expr {$fence eq "" ? "none" : "[um [$fence xMin]]-[um [$fence xMax]]"}]
  set register [dict get {quarter stage_quarter_q half stage_half_q three_quarter "stage_three_quarter_q\n(named after ft_out)"} $stage]
  lappend rows [list $number $register [grouped [llength $insts]] $fence_text \
                  "[um [lindex $xs 0]]-[um [lindex $xs end]]" [um $mean] \
                  "[um [lindex $ys 0]]-[um [lindex $ys end]]" [grouped $inside]]
}
print_table "feedthrough stages of $top_db" \
  {Stage Register Flops {Fence x (um)} {Flops at x (um)} {Mean x (um)} {Flops at y (um)} {In fence}} $rows

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------
if {!$timing} {
  puts "No clock arrivals: INTEGRATION_SPEF, INTEGRATION_SDC and INTEGRATION_CORNER are not set"
  exit 0
}

# The SDC measures the mean arrival for its port budgets once the tree is
# built, so it is read as sign-off reads it, with clocks propagated
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "$sdc does not read: $message"
}
if {[regexp -line {^.*(\[(WARNING|ERROR) [^]]*\]|^(Warning|Error):).*$} $messages line]} {
  stop "$sdc does not fit $top_db: $line"
}
foreach clock {clk reg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    stop "$sdc defines no clock $clock"
  }
}
# The project's SDC is in ps; sign-off's written copies are in ns
set period [get_property [get_clocks clk] period]
if {abs($period - 1000.0) > 0.01} {
  stop "$sdc gives clk a period of $period, not 1000 ps in functional mode"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Read after the SDC, whose port loads would otherwise miss the port nets
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "$spef does not read: $message"
}
if {[regexp -line {^.*(\[(WARNING|ERROR) [^]]*\]|^(Warning|Error):).*$} $messages line]} {
  stop "$spef does not fit $top_db: $line"
}

# Every loaded driver must carry parasitics, or its net is timed bare
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded drivers have no parasitics in $spef, such as [lrange $bare 0 4]"
}

source [file join [file dirname [file normalize [info script]]] .. flow top clock_balance.tcl]

# Timing is updated before any arrival is read
sta::worst_slack -max

# Each register's arrival is taken midway between its early and late
# arrival of the rising edge, as the port budgets' mean is
set rows {}
foreach clock {clk reg_clk} {
  set pins [port_register_pins $clock]
  if {![llength $pins]} {
    stop "no port registers of $clock"
  }
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      stop "$clock reaches no rising edge at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {[info commands mean_clock_arrival] eq ""} {
    stop "$sdc does not load the mean clock arrival of its port budgets"
  }
  set mean_all [mean_clock_arrival $clock]
  if {![string is double -strict $mean_all] || $mean_all <= 0} {
    stop "no mean arrival of $clock over its registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend rows [list $clock $tag [format "%.1f ps" $mean_all] [grouped [llength $arrivals]] \
                  [format "%.1f ps" $mean] [format "%.1f ps" [tcl::mathfunc::min {*}$arrivals]] \
                  [format "%.1f ps" [tcl::mathfunc::max {*}$arrivals]]]
}
print_table "clock arrival at $tag, $top_db with $spef" \
  {Clock Corner {Mean, all registers} {Port registers} Mean Minimum Maximum} $rows
