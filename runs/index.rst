=====================
Mataura-HIZ run table
=====================

1. Runs
=======

The table below lists every run that decided something. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, 10% on
the SRAM model and the clock uncertainty of the specification. Clocks are
ideal until the clock tree is built, so every figure here is an estimate.
Figures that rest on the SRAM model's typical-only view are estimates too.
A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice_place_1
     - hiz_slice
     - detailed placement
     - -2.9
     - -18.9
     - not timed
     - not routed
     -
     - 9,784 placed, core 18,313
     - slice_place_1.rst
   * - top_place_1
     - hiz_top
     - detailed placement, no top scan
     - 0.0
     - 0.0
     - +9.6
     - not routed
     -
     - die 189,040
     - top_place_1.rst
   * - top_place_2
     - hiz_top
     - detailed placement, with top scan
     - -0.03
     - -0.03
     - +14.1
     - not routed
     -
     - die 199,803
     - top_place_2.rst
   * - slice_route_1
     - hiz_slice
     - routed, GDS, full sign-off (FAIL)
     - -12.9
     - -50.3
     - +9.6
     - 0 (global route)
     - 0 router markers, deck clean
     - cells 4,839, core 18,313
     - slice_route_1.rst
   * - slice_route_2
     - hiz_slice
     - routed, ECO, GDS, full sign-off (PASS)
     - +2.1
     - 0
     - +6.6
     - 0 (global route)
     - 0 router markers, deck clean
     - cells 4,845, core 18,313
     - slice_route_2.rst
   * - top_route_1
     - hiz_top
     - clock tree, global route (overflow)
     - -5.4 after the tree
     - not measured
     - repaired
     - 12,389 (iteration 5)
     - not routed
     - die 199,803
     - top_route_1.rst
   * - top_route_2
     - hiz_top
     - routed, GDS, full sign-off (FAIL)
     - -12.8
     - -0.027 (sign-off sum)
     - -26.0 SS, -23.0 FF
     - 0 (global route)
     - 0 router markers, deck clean
     - die 199,803, cells 5,765
     - top_route_2.rst
   * - top_eco_2
     - hiz_top
     - ECO on the routed top, routing stopped
     - +5.3 (flow, before routing)
     - not measured
     - +3.0 FF, +4.5 SS (flow, before routing)
     - 0 (incremental global route)
     - 367 router violations at round 13
     - 364 cells changed, 735 nets rerouted
     - top_eco_2.rst
   * - slice_route_3
     - hiz_slice
     - rebuilt from synthesis after the check arming, full sign-off (PASS)
     - +4.8
     - 0
     - +10.4
     - 0 (global route)
     - 0 router markers, deck clean
     - cells 4,883, core 18,313
     - slice_route_3.rst
   * - top_route_3
     - hiz_top
     - top_route_2's layout with slice_route_3, full sign-off with --record (FAIL)
     - -31.0
     - -0.217 (sign-off sum)
     - -26.0 SS, -22.8 FF
     - 0 (global route)
     - 0 router markers, deck clean
     - die 199,803, cells 5,765
     - top_route_3.rst
   * - top_eco_4
     - hiz_top
     - ECO on top_route_3 with slew-indexed slice views, stopped in the incremental global route
     - +5.8 (flow, before routing; -166.9 before repair)
     - not measured
     - +4.0 FF, +6.1 SS (flow, before routing)
     - not finished
     - not routed
     - 2,016 cells changed, 3,393 nets to reroute
     - top_eco_4.rst
   * - top_route_4
     - hiz_top
     - rebuilt from synthesis with slew-indexed slice views, detailed route stopped at pass 14
     - +2.5 (flow, global route)
     - not measured
     - +5.0 (flow, global route)
     - 0 (global route)
     - 45 router violations at pass 14
     - 30,819 cells placed
     - top_route_4.rst
   * - top_route_5
     - hiz_top
     - rebuilt at placement density 0.35, repaired on global routes, routed, GDS, full sign-off with --record without ECO (OPEN)
     - -71.9
     - -4,241 (240 endpoints)
     - -19.4 SS, -19.9 FF
     - 0 (global route)
     - 0 router violations; drc passes
     - 30,875 cells placed
     - top_route_5.rst
   * - top_eco_5
     - hiz_top
     - ECO on top_route_3; incremental global route stopped, then detailed route stopped with DRT-1231 at pass 2
     - +5.76 (flow, before routing)
     - not measured
     - +4.0 FF, +4.7 SS (flow, before routing)
     - 0 (full global route of the changed nets)
     - 2,878 router violations at pass 1
     - 2,154 cells changed, 3,625 nets rerouted
     - top_eco_5.rst
   * - top_route_6
     - hiz_top
     - rebuilt with pins off the channels, the tree builder's sink clustering set, repair on global routes at sign-off margins; routed, GDS, full sign-off with --record without ECO (OPEN)
     - -61.4
     - -526 (39 endpoints)
     - -20.9 SS, -29.4 FF
     - 0 (global route)
     - 0 router violations; drc passes
     - 30,862 cells placed, 46,053 after repair on global routes
     - top_route_6.rst
   * - top_cts_7
     - hiz_top
     - clock tree on top_route_6's placement with clock gates cloned (at most 12 registers a copy); judged at the tree, not routed
     - -73.0 (flow, after the tree's repair)
     - not measured
     - +5.0 (flow, 4,627 hold buffers)
     - -
     - -
     - 91 gates, 346 copies
     - top_cts_7.rst
   * - top_eco_6
     - hiz_top
     - ECO of top_route_6 on its own extraction; repaired (475 cells), routing of the changed nets stopped at 70% of its first pass to free the machine
     - +5.3 (own extraction, before routing)
     - not measured
     - +4.0 FF, +4.1 SS (own extraction, before routing)
     - -
     - not routed
     - 475 new, resized or moved cells
     - top_eco_6.rst
   * - top_route_8
     - hiz_top
     - top_route_6's placement with late clock branches fed from earlier nets, slice clock pins delayed to the median, far clock pins given driver copies; routed, GDS, full sign-off with --record without ECO (OPEN)
     - -97.6
     - -1,311 (65 endpoints)
     - -17.4 SS, -16.1 TT, -23.7 FF
     - 0 (global route)
     - 0 router violations; drc passes
     - 30,862 cells placed, 45,317 routed
     - top_route_8.rst
   * - top_grt_9
     - hiz_top
     - tree and global route on top_route_6's placement with the scan chains in clock leaf order; not routed
     - +14.4 (flow, end of repair on global routes)
     - not measured
     - +10.0 FF (flow); 4,607 hold buffers against 11,421
     - 0 (global route)
     - not routed
     - leaf changes along the chains 5,574 to 778
     - top_grt_9.rst
   * - top_eco_8
     - hiz_top
     - ECO of top_route_8 on its own extraction; repaired (922 cells); routing of the changed nets stopped once on DRT-1231, second try routed clean; GDS, full sign-off with --record (OPEN)
     - -142.4 (sign-off; +5.1 in the ECO's estimate before routing)
     - not read (139 endpoints)
     - -3.7 TT, -9.6 FF (sign-off)
     - -
     - 0 router violations; 76 slew misses
     - 922 new, resized or moved cells
     - top_eco_8.rst
   * - slice_route_4
     - hiz_slice
     - the slice rebuilt in an empty build folder on a new machine; GDS, full sign-off with --record (PASS)
     - +4.8
     - 0
     - +25.5 SS, +10.4 FF
     - 0 (global route)
     - 0 router violations; drc passes
     - 18,313 core, 231,665 um of wire
     - slice_route_4.rst
   * - top_route_11
     - hiz_top
     - rebuilt from synthesis in an empty build folder; shared clock copies, scan chains in leaf order, routed clean in 1 h 25 min, GDS, sign-off with --record before the ECO (OPEN), threshold-swap ECO, GDS, sign-off with --record (OPEN)
     - -76.4 before the ECO, +6.4 after it
     - 49 endpoints before the ECO, 0 after it
     - +10.8 SS, +4.7 TT, -21.1 FF (20 endpoints) after the ECO
     - 0 (global route)
     - 0 router violations; drc passes; 12 slew and 61 clock slew misses
     - 2,873 hold buffers from the tree on; 396 threshold swaps
     - top_route_11.rst
   * - top_route_12
     - hiz_top
     - top_route_11's tree and global route; far clock copies toward their pins, one per side, port register moves below the same gate, ECO setup margin 15 ps; routed clean in 1 h 15 min; hold and slew ECO's routing stopped twice with DRT-1231; threshold swaps with 54 clock cell swaps for port register skew, GDS, sign-off with --record (FAIL on a stale pending row; slack and electrical open)
     - +12.9
     - 0
     - -4.3 SS, -3.3 TT, -4.1 FF (1 endpoint)
     - 0 (global route)
     - 0 router violations; drc passes; 14 slew misses, clock slew and port register skew pass
     - 2,896 hold buffers from the tree on; 512 threshold swaps and 54 of clock cells
     - top_route_12.rst
   * - release_run_1
     - hiz_slice, hiz_top
     - make signoff from a clean checkout at 912feb9 (input port hold margin 15 ps, slew margin 40% on the global routes); slice to GDS and sign-off with --record by hand on that build (PASS); top detailed route stopped after 19 passes at 7 violations, crowded by hold buffers beside the update router's return port registers
     - slice +4.0; top +25.1 on the global routes
     - 0
     - slice +25.3 SS, +10.4 FF; top +10.0 FF on the global routes
     - 0 (global route)
     - slice: drc passes; top: 7 router violations when stopped
     - 1,206 slew and 805 hold buffers in the top's repair on the global routes
     - release_run_1.rst
   * - release_run_2
     - hiz_slice, hiz_top
     - make signoff from a clean checkout at 90e3cba (release 1.0), with the slice's sign-off beside the top's build and the detailed route bounded at 20 passes; slice SIGNOFF PASS, top SIGNOFF FAIL on slack, clocks and electrical; own scripts 11 of 12 (flat timing fails); make views
     - slice +4.0; top -36.9 (1 endpoint)
     - top -36.9 (1 endpoint)
     - slice +25.2 SS, +10.3 FF; top -14.0 SS, -25.2 FF (12 endpoints)
     - 0 (global route)
     - 0 router violations after 8 passes; drc and lvs pass at both levels; top: 5 slew misses, port register skew 57.8 ps, clock slew 77.2 ps at TT
     - top 40,362 placed cells; 1,777 hold buffers from the tree, 18 on the global routes; 728 threshold swaps and 21 of clock cells
     - release_run_2.rst
   * - top_eco_9
     - hiz_top
     - ECO with new cells on a copy of release_run_2's routed top (flow/top/eco_fix.tcl, commit eec13f1): routed again only where pins changed, then extracted, swapped, finished and signed off with --only slack,clocks,electrical; SIGNOFF PARTIAL, worse than release_run_2 on every class; the stage is off since
     - -67.3 (15 endpoints)
     - -310.8
     - -36.1 SS, -93.9 FF (161 endpoints)
     - 0 (503 nets routed)
     - 0 router violations after 8 passes (4,826 after pass 0); 13 slew misses, port register skew 98.8 ps, clock slew 61.0 ps at TT; drc and lvs not run
     - 173 new or resized cells (148 hold buffers, 10 slew buffers, 13 clock copies, 1 gate delay buffer, 1 gate flavour)
     - top_eco_9.rst
   * - top_eco_10
     - hiz_top
     - judged threshold swaps and two passes of an ECO with hold buffers beside their registers on a copy of release_run_2's routed top (each routed, extracted and swapped; the finished top signed off with --only slack,clocks,electrical, SIGNOFF PARTIAL, slack checks all pass); global route stage with the new port register radius rule on release_run_2's global routes
     - +0.17 after pass 2 (-1.8 after pass 1)
     - 0
     - +0.86 TT, met at every corner; flat timing passes in every mode and corner
     - 0 (395 and 8 nets routed)
     - 0 router violations after 7 passes in each (3,240 and 547 after pass 0); after pass 2: 1 slew pin (0.338 ns), port register skew 41.7 ps, clock slew 68.4 ps at TT on 1 pin; drc and lvs not run
     - 136 new or resized cells (119 hold buffers, 11 slew buffers, 2 upsized drivers, 2 clock copies, 1 gate delay buffer, 1 gate flavour); 9 judged clock cell swaps
     - top_eco_10.rst
   * - release_run_3
     - hiz_slice, hiz_top
     - make signoff from a clean checkout at a1240f3 with the top's ECO passes; slice SIGNOFF PASS; not ended: stopped after 5 h 47 min in the top's first ECO pass's detailed routing, since it could not end within the session; the swapped top, before the ECO with new cells, finished and signed off with --only slack,clocks,electrical on a copy (SIGNOFF PARTIAL)
     - slice +4.0; top +10.3 (swapped, copy)
     - top 0 (swapped, copy)
     - slice +10.3 FF; top +9.0 SS, -4.4 FF (8 endpoints; swapped, copy)
     - 0 (global route)
     - 0 router violations after 8 passes (56,056 after pass 0); swapped top (copy): 4 slew pins (0.3296 ns), port register skew 57.0 ps, clock slew 51.0 ps at TT; first ECO pass 2,277, 887, 4,517 and 1,800 after its first four passes; drc and lvs not run on the top
     - 3,282 hold buffers from the tree, 810 on the global routes; first ECO pass: 166 new or resized cells, 302 nets
     - release_run_3.rst
   * - regs_reset_1
     - hiz_top
     - RTL change after freeze in hiz_regs: the register port's acknowledge synchronizer is cleared by rst_n; the testbench's new accesses before a core reset fail on the frozen RTL and pass on the changed one
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - regs_reset_1.rst
   * - release_run_4
     - hiz_slice, hiz_top
     - make signoff from an empty build folder at 6fff215 with the register port change and the slice views with the slice's own OCV; the ECO with new cells stopped by hand after the swaps (off since 581a6c7); slice SIGNOFF PASS; top SIGNOFF FAIL, 24 checks passed, routing and drc failed on one M3 corner spacing, slack, clocks and electrical open
     - slice +4.0; top +5.1
     - 0
     - slice +10.3 FF; top -7.4 SS, -7.9 FF (8 endpoints, slice outputs into the result merge); flat timing -3.1 FF (run again by hand)
     - 0 (global route)
     - 0 router violations after 9 passes (47,614 after pass 0); 1 M3 corner spacing at sign-off; 3 slew pins (0.394 ns), port register skew 50.6 ps at FF, clock slew 63.1 ps at TT on 13 pins
     - 1,099 hold buffers from the tree, 128 on the global routes; 414 threshold swaps and 11 of clock cells
     - release_run_4.rst
   * - release_run_5
     - hiz_top
     - the top again from the repair on the global routes at 6be7718 (far clock buffers move, wires over 200 um buffered, hold swaps judged on the extraction read again) on release_run_4's tree-built top; then the ECO's swaps and the finish again at 54c4ead (port skew judged at FF too, capture clock swaps for hold); top SIGNOFF OPEN, 28 checks passed, slack open (hold at FF); the first sign-off at 6be7718 failed on stale pending rows and missed hold at FF (-6.7 ps) and port register skew at TT and FF (54.3 ps); own scripts 12 of 12 both times
     - top +4.8
     - 0
     - top +3.1 SS, +7.9 TT, -3.4 FF (2 endpoints, u_slice1's outputs); flat timing +3.4 SS, +1.9 FF
     - 0 (global route)
     - 0 router violations after 9 passes (47,930 after pass 0); 0 slew pins, register clock slew 39.6 ps at TT; port register skew 46.5 ps at FF; routing and DRC clean
     - 51 long wires buffered and 3 clock buffers moved on the global routes; 476 threshold swaps and 12 of clock cells
     - release_run_5.rst
   * - top_factors_1
     - hiz_top
     - release_run_5's top signed again with the constraints of 963443c, whose early derate of the slices' clock-to-output arcs is set for each corner's view (0.87 at SS, 0.89 at TT and FF); the flow's two-corner sessions read the same slacks with both; top SIGNOFF PASS, 29 checks passed; own scripts 12 of 12
     - top +4.8
     - 0
     - top +3.1 SS, +8.0 TT, +0.5 FF; flat timing +3.4 SS, +1.9 FF
     - 0 (global route)
     - routing and DRC clean; port register skew 46.5 ps at FF; register clock slew 39.6 ps at TT; max slew 0.310 ns
     - release_run_5's layout
     - top_factors_1.rst
   * - release_run_6
     - hiz_slice, hiz_top
     - make signoff from a clean checkout of 4892ef7; slice SIGNOFF PASS (28 checks, with the lock, run again after the first read the lock as not applicable); top stopped at 06:19 in pass 7 of its detailed route, which stood at 60 violations after pass 6 (single-threaded, 36 min); no top sign-off, no own scripts
     - slice +4.8; top +25.0 (repair on the global routes)
     - 0
     - slice +10.4 FF; top +10.0 FF (repair on the global routes)
     - 0 (global route)
     - 60 router violations after pass 6 (55,866 after pass 0)
     - 960 hold buffers from the tree
     - release_run_6.rst
