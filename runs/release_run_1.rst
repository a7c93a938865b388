==========================================================================
release_run_1: one make signoff from a clean checkout
==========================================================================

1. Cause
========

top_route_12 signed off FAIL at the top on two classes (top_route_12,
sections 5 and 7), and the project had not yet run `make signoff` as one
command from an empty build folder:

- Hold at -4.3 ps at SS (-3.3 ps at TT, -4.1 ps at FF) on one input port
  path, rbe1_data[32] into u_upd_router.g_return[1].data_pin_q[32]. The
  repair on the global routes had left every path at 10 ps of hold slack
  or more; the detailed route and the ECO's clock cell swaps took 14.3 ps
  off this one. Its two cells were already of the slowest flavour.
- 14 pins over the 0.32 ns slew limit at SS. Four are the input buffers
  of port nets from the north and south pins, five are slice pins and five
  are placed buffers, all on long nets from the update router or the
  distributor to the slice pins (net39113: a BUFx16f driving four slice
  pins over 290 um of M6 and M7). The repair on the global routes had left
  every net 25% under the limit; sign-off's extraction read these up to
  1.46 times that.

A probe of the routed top_route_12 database (OpenDB wire decoding) found
that the port nets do not run straight over the slice on M7, the only
layer that the slice abstract leaves free there. They run from the pin
along the die edge on M4 or M6 to the channel west of the slice column,
down the channel on M3 or M5 (115 to 147 um), and back east along the spine
to the input buffer; rbe1_data[44] reads 4.9 kOhm and 32 fF in sign-off's
extraction.

2. Changes
==========

Commit 912feb9, on the flow of top_route_12:

- ``flow/top/grt_repair.tcl``: hold repair on the global routes lowers
  the minimum input delay of the clk input ports (rasterizer, returns,
  result ready, feedthrough and the 35 clk scan inputs) by 15 ps
  (TOP_PORT_HOLD_MARGIN_PS) and restores it to 0 after the repair, so
  those paths are repaired to 25 ps of hold slack and every other path
  to 10 ps.
- ``flow/top/grt_repair.tcl``: slew is repaired to 40% under the limit
  (TOP_GRT_SLEW_MARGIN, 0.192 ns at SS) in place of 25%.
- ``Makefile``: the sign-off runs of ``make signoff`` record their rows
  (SIGNOFF_RECORD, default ``--record``).
- ``signoff/pending``: the top's hold row is removed, since the change
  above is made to close it; the slew row stays, since the port nets'
  detour is not changed.

A try of the repair on top_route_12's global-routed database (the flow's
``5_1_grt_flow.odb``, 12 threads, about 16 minutes), which ran beside the
run's slice stages and ended before the run reached the top's repair::

   [INFO RSZ-0038] Inserted 1050 buffers in 699 nets.
   [INFO RSZ-0032] Inserted 1287 hold buffers.
   round 1, hold repaired: setup 5.92 ps at slow, hold 10.00 ps at fast, 23.62 ps at slow, 0 slew misses
   round 2, routed again: setup 22.95 ps at slow, hold 10.00 ps at fast, 23.64 ps at slow, 0 slew misses

against 266 slew buffers in 178 nets and 901 hold buffers in
top_route_12's own repair. Setup and hold ended where top_route_12's
had, so the try was taken as sound; it was not detailed-routed.

3. Run
======

``git clone`` of the repository at commit 912feb9 into an empty folder,
``build/`` linked to an empty folder, and ``make signoff`` started at
04:30 (``make views`` was to follow). The stages ran in order with their
fixed thread counts:

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
slice-final (synthesis to GDS)  05:04      34 min
top-slice-views                 05:05      1 min
top-place (synthesis to place)  05:11      6 min
top-cts                         05:17      6 min
top-grt (the flow's)            05:32      15 min
top-grt-repair                  05:55      23 min (12 threads)
top-route (detailed routing)    stopped    from 05:55, see section 5
==============================  =========  ==========================

4. Repair on the global routes
==============================

This build's tree and global routes were new: top_route_12 had taken
top_route_11's synthesis, placement and tree, and this is the first build
of the top from an empty folder since the tree and repair steps of
top_route_12. The repair read::

   round 1, slice clock pins balanced: setup 10.90 ps at slow, hold -11.48 ps at fast, -7.05 ps at slow, 127 slew misses
   round 1, clock pins split: setup -12.04 ps at slow, hold -18.84 ps at fast, -19.68 ps at slow, 127 slew misses
   clock_balance.tcl: 2775 port registers of clk, mean arrival 752.2 ps, spread 71.6 ps
   clock_balance.tcl: 89 port registers moved, 427 kept
   [INFO RSZ-0038] Inserted 1206 buffers in 783 nets.
   [INFO RSZ-0032] Inserted 776 hold buffers.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   round 2, routed again: setup 25.10 ps at slow, hold 10.00 ps at fast, 24.63 ps at slow, 0 slew misses
   grt_repair.tcl: 0 nets over the slew limit:

The port registers of clk spread 71.6 ps from their mean on the global
routes (top_route_12: 49.9 ps), and 427 stayed beyond 40 ps: the 160
port registers below the distributor's port 0 skid entry 1 gate
(``u_dist.g_port[0].u_skid.g_entry[1].u_entry_gate.u_icg``) at 55 to
62 ps before the mean, 76 and 71 below the update router's return 3 and
2 pin gates at up to 71.6 ps before it, and register block counters up
to 42.7 ps after it, among others. The far clock pin step had given the skid gate's clock
pin, 130 um from its leaf buffer, a copy of the buffer placed toward it
(``grt_clock_1``), so the whole gate's tree arrived early, and a register
below a gate moves only below the same gate. The sign-off limit is 50 ps.

5. Detailed routing
===================

``make top-route`` (12 threads) started from 49,056 violations after the
first pass (top_route_12: 33,342) and went down to 8,076, 6,508, 1,189,
622, 390, 311, 239, 197, 119, 104, 66, 56, 10, 9, 9, 7, 7 and 7 after the
following passes; the later passes ran as the router's guide and stubborn
tile passes, some for over 30 minutes. The run was stopped at 09:00,
during its twentieth pass and 3 h 05 min into detailed routing, since
the stages and sign-off steps that follow (about 100 minutes) could no
longer finish within the session. The build has no routed top, so the
top has no sign-off run, no ``make views`` and no own checks from this
build, and ``make signoff`` did not reach its end.

The router's report after the tenth pass held 104 violations (27
rechecks, 24 shorts, 24 end-of-line keep-outs, 23 spacing, 5 end-of-line
spacing, 1 cut short), 100 of them in one 20 um square of the spine's
north half at x = 260 to 280 um, y = 160 to 180 um, beside the update
router's return port registers, where nets such as
``u_upd_router.g_return[2].data_q[76]`` and the update router's return
clock nets short on M2. An OpenDB count of the cells in the box from x = 255 to 285 um and
y = 155 to 175 um, before the repair on the global routes (the flow's
``5_1_grt_flow.odb``) and after it (``5_1_grt.odb``); the last two columns
are tries of the repair on this run's database after the run (section 8):

===========================  ============  =============  ============  ============
Cells in the box             top_route_12  release_run_1  early gates,  early gates,
                                                          margin 15     margin 5
===========================  ============  =============  ============  ============
Hold buffers before repair   215           394            394           394
Hold buffers after repair    324           574            676           600
All standard cells after     1,172         1,394          1,495         1,420
Cell area share after        28%           30%            31%           30%
===========================  ============  =============  ============  ============

Two boxes of the same size elsewhere in the spine held 173 and 1,082
cells. Most of the rise against top_route_12 was there before the repair:
this build's tree and the flow's global route stage left 394 hold
buffers in the box against 215, and the repair then added 180 against
109, of which the 15 ps more hold margin of the input port paths is a
part. The router's report after the fifteenth pass held 9 violations, all
in the same square, and the router had not cleared it when it was stopped.

6. Slice sign-off
=================

The slice of this build is complete (synthesis to GDS, ECO included).
``signoff run signoff/hiz_slice.toml --record`` in the clean checkout,
started by hand beside the top's detailed route since ``make signoff``
reaches it only after the top::

   SIGNOFF PASS hiz_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +3.955 ps at SS, hold +10.4 ps at FF, 48.19 mW, 231,689 um of
wire and 27,123 synthesized cells (slice_route_4: +4.8 ps, +10.4 ps,
48.19 mW, 231,665 um). The lock check is not applicable there, since the
clean checkout stands in a folder with no lock beside it; it passes in
the project's own checkout. Its rows in runs/signoff.csv are this run's.
The slice's layout picture from this build is
``runs/pictures/release_run_1_slice.png``; the top has no routed picture.

7. Other probes of this session
===============================

- Hold ECO routing with the kept nets' guides removed
  (``eco_route.tcl`` with ``clearGuides`` on every net that keeps its
  wires, on top_route_12's routed top and its hold ECO, 6 threads): the
  detailed router read 60,160 guides, those of the 2,866 listed nets,
  and still reported 2,071, 10,710, 11,178, 12,961, 20,721 and 22,703
  violations at 10 to 60% of its first pass, as a full route does. It was
  stopped there, so the ECO's routing is still open.
- Port nets from the north and south pins: the global router itself
  routes rbe1_data[44], [47], [31], [32] and csr_addr[6] along the die
  edge on M4 or M6 into the channel beside the slice column and down the
  channel on M3, M5 or M7, both in the flow's global route and in a full
  global route with ``-resistance_aware`` on this build's database; other
  nets, such as rbe0_data[10], run over the slice on M7. A global route
  with no capacity on M2 to M6 in the 2.16 um strips between the slices
  and the north and south edges ran for over 30 minutes without a result
  and was stopped.

8. Early clock gates
====================

After this run, ``delay_early_gates`` (``flow/top/clock_balance.tcl``,
commit 5fb0e93) was added: once the copies stand, each clock gate whose
earliest port register lies more than 40 ps (TOP_EARLY_GATE_PS) before
the port registers' mean gets a chain of BUFx4f delay buffers at its
clock input, one for each 20 ps, made by odb, and the routes and
estimates are renewed. A first form, one buffer at a time before the
copies, found only the update router's gates and gained 18 to 22 ps per
buffer. On this build's global-routed database (``5_1_grt_flow.odb``,
2 threads)::

   clock_balance.tcl: u_dist.g_port\[0\].u_skid.g_entry\[1\].u_entry_gate.u_icg, 160 port registers from -62.2 to -54.8 ps against the mean of 752.2 ps, 2 delay buffers
   clock_balance.tcl: u_upd_router.g_return\[2\].u_pin_gate.u_icg, 80 port registers from -50.4 to -33.2 ps against the mean of 752.2 ps, 1 delay buffers
   clock_balance.tcl: u_upd_router.g_return\[3\].u_pin_gate.u_icg, 80 port registers from -71.6 to -48.9 ps against the mean of 752.2 ps, 2 delay buffers
   clock_balance.tcl: 2775 port registers of clk, mean arrival 755.9 ps, spread 45.5 ps
   clock_balance.tcl: 35 port registers moved, 46 kept
   [INFO RSZ-0032] Inserted 626 hold buffers.
   round 2, routed again: setup 23.75 ps at slow, hold 10.00 ps at fast, 21.22 ps at slow, 0 slew misses

The spread before the moves fell from 71.6 to 45.5 ps, the registers
kept beyond 40 ps from 427 to 46, and the hold buffers of the first
round from 776 to 626. A further try with the input port paths' hold
margin at 5 ps (TOP_PORT_HOLD_MARGIN_PS=5) inserted 241 and 23 hold
buffers and ended at setup 23.75 ps, hold 10.00 ps at fast and 17.09 ps
at slow, with no slew miss; the margin's default stays 15 ps until a
detailed route judges it. The step is on by default since that commit; it
has not been detailed-routed.

9. Next
=======

- Find why this build's tree stage inserts twice the hold buffers of
  top_route_11's: its hold repair after the tree (``4_1_cts.log``) found
  1,831 endpoints below 5 ps, the worst -101.8 ps into the distributor's
  credit and skid entry 1 registers, and inserted 3,300 buffers (378 of
  them in the crowded square), where top_route_11's found 2,075 and
  inserted 1,507 (128 in the square). Then route the top again with the early
  gate step and a hold margin for the input port paths judged by the cell
  count in that square on the global routes before detailed routing
  (with a margin of 5 ps the repair added 206 there, with 15 ps 282).
- Keep the port nets from the north and south pins on M7 over the slices
  (the global router's choice of the channel is the cause of their slew).
- Then run ``make signoff`` once more from a clean checkout.
