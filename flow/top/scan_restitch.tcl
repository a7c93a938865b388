# ============================================================================
# scan_restitch.tcl : top scan chains in clock leaf order
# ============================================================================

# The chains are stitched by location at placement, before the tree
# exists, so consecutive flops often hang on different leaves whose clocks
# arrive tens of ps apart, and shift-mode hold needs a buffer at each such
# step (5,965 to 8,498 hold buffers after the tree in top_route_6 and
# top_route_8). Once the tree is built, each chain keeps its flops and its
# ports, and its flops are put in the order of their leaves: the leaves in
# the order in which the chain first reaches them, and each leaf's flops in
# their old order. A synchronizer's first stage keeps its second stage
# behind it. Only the scan inputs are rewired.
proc restitch_scan_chains {chains sync_first} {
  set block [ord::get_db_block]
  set total_steps 0
  set total_crossings_before 0
  set total_crossings_after 0
  set removed_buffers 0
  foreach number $chains {
    set in_buffer [$block findInst "scan_in_buffer$number"]
    set out_buffer [$block findInst "scan_out_buffer$number"]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      utl::error FLW 941 "scan_restitch.tcl: chain $number has no scan port buffers"
    }

    # Walk the chain from its input buffer, through any buffers that
    # repair put on its links
    set order {}
    set link_buffers {}
    set net [[$in_buffer findITerm Y] getNet]
    set end_pin [$out_buffer findITerm A]
    while {1} {
      set next NULL
      set frontier [list $net]
      set reached_end 0
      while {[llength $frontier] && $next eq "NULL"} {
        set following {}
        foreach candidate $frontier {
          foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
              if {$next ne "NULL"} {
                utl::error FLW 942 "scan_restitch.tcl: chain $number forks at net [$candidate getName]"
              }
              set next $inst
            } elseif {$inst eq $out_buffer} {
              set reached_end 1
            } elseif {[string match BUF* $master]} {
              lappend link_buffers $inst
              lappend following [[$inst findITerm Y] getNet]
            }
          }
        }
        set frontier $following
      }
      if {$next eq "NULL"} {
        if {$reached_end} {
          break
        }
        utl::error FLW 943 "scan_restitch.tcl: chain $number ends at net [$net getName] before its output buffer"
      }
      lappend order $next
      set net [[$next findITerm QN] getNet]
      if {[llength $order] > 100000} {
        utl::error FLW 944 "scan_restitch.tcl: chain $number does not end"
      }
    }

    # Units: one flop, or a synchronizer's first stage and the next flop
    set units {}
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {$sync_first ne "" && [string match $sync_first [$inst getName]]} {
        incr index
        lappend units [list $inst [lindex $order $index]]
      } else {
        lappend units [list $inst]
      }
    }

    # Units grouped by the leaf that clocks their first flop, the groups in
    # the order of first reach
    set leaves {}
    set previous ""
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr total_crossings_before
      }
      set previous $leaf
      dict lappend leaves $leaf $unit
    }
    set new_order {}
    dict for {leaf members} $leaves {
      foreach unit $members {
        lappend new_order {*}$unit
      }
    }
    incr total_crossings_after [expr {[dict size $leaves] - 1}]

    # Scan inputs rewired in the new order
    set link [[$in_buffer findITerm Y] getNet]
    foreach inst $new_order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      set link [[$inst findITerm QN] getNet]
    }
    $end_pin disconnect
    $end_pin connect $link

    # Buffers of the old links that now drive nothing
    foreach buffer [lreverse $link_buffers] {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed_buffers
      }
    }
    incr total_steps [llength $new_order]
    utl::report "scan_restitch.tcl: chain $number, [llength $new_order] flops on [dict size $leaves] leaves"
  }
  utl::report "scan_restitch.tcl: $total_steps flops, leaf changes along the chains $total_crossings_before before and $total_crossings_after after, $removed_buffers link buffers removed"
}
