==========================================================================
release_run_2: one make signoff from a clean checkout
==========================================================================

1. Cause
========

release_run_1 (commit 912feb9) was stopped in the top's detailed route
after 19 passes at 7 violations, so ``make signoff`` had not yet run to its
end from an empty build folder, and release 1.0 had not been named
(release_run_1, section 5). The router had no bound on its passes, so a
route that does not converge ended the run with no routed database.

A comparison of release_run_1 with top_route_12 (OpenDB and the logs of
both builds) found the top's synthesized netlist and floorplan identical,
but the slice's timing views differed by about a tenth of a ps in many
arcs: the slice's detailed route does not repeat exactly from run to run
(the two slices of release_run_1 and this run have the same placed
database and differ after detailed routing). The top's timing-driven
placement then differs, and with it the tree and its hold repair. In
release_run_1, the update router's return 2 and 3 bus gate trees (the
data_q registers) arrived about 70 ps after their pin gate trees (the
data_pin_q port registers) at FF in a probe of the tree stage's database
(placement parasitics with the platform's wire values, not the tree
stage's M5 values for clock wires), against a few ps either way in
top_route_12, and the tree stage's hold repair put
about 300 buffers on those short register-to-register paths, in the
square where the detailed route stalled.

2. Changes
==========

Commits d9c2541 to 90e3cba, on the flow of release_run_1 and the early
gate step of commit 5fb0e93:

- ``Makefile``: ``make signoff`` runs the slice's sign-off beside the
  top's build (its output in ``build/signoff_slice.log``), on the cores
  that the top's detailed route leaves; the top's sign-off and the own
  scripts follow as before, and the target fails if any step does.
- ``flow/hiz_top.mk``: the top's detailed route ends after 20 passes
  (DETAILED_ROUTE_END_ITERATION), with whatever violations are left, so
  that a route that does not converge still reaches the ECO, the finish
  and sign-off, which report them.
- ``scripts/run_own_checks.sh``: the bench's twelve runs from eight
  random start states on the final netlists of both levels
  (``scripts/gate_seeds.sh``, the resets at their minimum lengths among
  them) run in ``make signoff``.
- ``signoff/pending``: the top's slack and electrical rows are removed,
  so that the top's sign-off can pass where the repair on the global
  routes has met them; a miss there reads FAIL with its figures.

A change that was tried and left out: the early gate step also in the
tree stage, before its hold repair (``flow/top/cts_post.tcl``). On
release_run_1's placement it cut the tree stage's hold buffers from
3,300 to 3,209 (378 to 327 in the crowded square), but the repair on the
global routes then inserted 1,997 hold buffers against 776 and ended at
setup +15.0 ps against +25.1 ps, so it was not committed. A lower
threshold for late branches in the tree stage (40 ps against 50 ps) did
not reach the update router's bus gate trees, which the tree stage's
own estimate (clock wires at M5's values) does not read as late.

3. Run
======

``git clone`` of the repository at commit 90e3cba into an empty folder,
``build/`` linked to an empty folder, and ``make signoff`` started at
09:50, followed by ``make views``. Three earlier starts of this run
(commits d9c2541, bdefa53 and e0710d8) were stopped within their first
minutes for the changes above. The stages ran in order with their fixed
thread counts:

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
slice-final (synthesis to GDS)  10:23      33 min
top-slice-views                 10:24      1 min
top-place (synthesis to place)  10:33      9 min
top-cts                         10:41      8 min
top-grt (the flow's)            11:02      21 min
top-grt-repair                  11:30      28 min (12 threads)
top-route (detailed routing)    13:15      1 h 45 min, 8 passes
top-eco (extraction and swaps)  13:17      2 min
top-final                       13:24      7 min
slice sign-off, beside the top  10:40      16 min, from 10:24
top sign-off                    13:55      30 min
own scripts                     14:14      19 min
==============================  =========  ==========================

The slice's detailed route does not repeat exactly: this run's slice has
the same placed database as release_run_1's (same digest) and a different
routed one, so its timing views and with them the top's placement differ
from release_run_1's.

4. Tree and repair on the global routes
=======================================

The tree stage's hold repair found 2,013 endpoints below its 5 ps margin
and inserted 1,777 hold buffers (release_run_1: 1,831 and 3,300;
top_route_11: 2,075 and 1,507). In the box of the spine beside the update
router's return port registers (x = 255 to 285 um, y = 155 to 175 um),
an OpenDB count found 180 hold buffers after the tree (release_run_1:
378) and 489 after the repair on the global routes (release_run_1: 574,
top_route_12: 324). The repair read::

   round 1, clock pins split: setup 0.11 ps at slow, hold -16.42 ps at fast, -31.07 ps at slow, 170 slew misses
   clock_balance.tcl: 3 delay buffers at early clock gates
   clock_balance.tcl: 2775 port registers of clk, mean arrival 785.0 ps, spread 60.3 ps
   clock_balance.tcl: 56 port registers moved, 39 kept
   round 1, 56 port registers moved: setup 0.11 ps at slow, hold -43.26 ps at fast, -53.43 ps at slow, 170 slew misses
   [INFO RSZ-0038] Inserted 1157 buffers in 793 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   round 2, routed again: setup 0.71 ps at slow, hold 10.02 ps at fast, 21.13 ps at slow, 0 slew misses

The early gate step delayed three gates (the distributor's port 0 skid
entry 1 and port 1 skid entry 0 gates, and the result merge's port 1
gate) by one buffer each. Setup stayed near 0 ps through both rounds
against the repair's 25 ps target, so the repair had no setup room for
hold buffers: the first round ended at -2.16 ps of hold at FF with 11
buffers, the second reached +10.02 ps with 7 more.

5. Detailed routing
===================

``make top-route`` (12 threads) reported 52,822, 8,453, 6,334, 537, 174,
52, 42 and 0 violations after its eight passes (release_run_1: 49,056
after the first and 7 after the nineteenth, when it was stopped;
top_route_12: 33,342 to 0 in eight). The report after the fifth pass
placed 50 of its 52 violations in the spine's north half at x = 240 to
280 um, y = 160 to 180 um, the square where release_run_1 stalled.

6. ECO and sign-off
===================

The ECO (``make top-eco``, threshold swaps with no moved cell) read::

   routed: setup -101.93 ps at slow, hold -27.88 ps at fast, -14.43 ps at slow, 6 slew misses
   eco_swap.tcl: 2775 port registers of clk, mean arrival 777.6 ps, spread 87.8 ps, not moved
   21 clock cell swaps for port register skew: setup -101.93 ps at slow, hold -25.16 ps at fast, -14.47 ps at slow, 6 slew misses
   setup swap round 1, 692 cells faster: setup -36.32 ps at slow, hold -25.16 ps at fast, -14.47 ps at slow, 5 slew misses
   hold swap round 1, 39 swaps undone, since hold or setup got worse: setup -2122.70 ps at slow, hold -25.16 ps at fast, -20.77 ps at slow, 5 slew misses
   extraction read again: setup -36.32 ps at slow, hold -25.16 ps at fast, -14.47 ps at slow, 5 slew misses

Sign-off with ``--record`` at both levels, in the clean checkout::

   SIGNOFF PASS hiz_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hiz_top (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clean checkout, which has no lock
beside it. The slice: setup +4.0 ps at SS, hold +25.2 ps at SS and
+10.3 ps at FF, 48.19 mW, VDD drop 0.36% and VSS 0.39%. The top passes
DRC (258 rules), LVS, routing, IR drop (1.27% and 1.39%), power
(420.8 mW for the block), gate-level simulation, equivalence, coverage and
mutants, and misses the following items.

=================  ================================================  ============================================
Check              Worst item at sign-off                            Cause, as read from the paths
=================  ================================================  ============================================
slack, setup       -36.9 ps at SS, 1 endpoint: res0_ready to the     the port budget counts from the registers'
                   result merge's port 0 clock gate enable           mean clock arrival (0.768 ns at the
                   (u_res_merge.g_port[0].u_port_gate.u_icg/ENA)     reference register), and the gate's clock
                                                                     pin arrives 202 ps before it, above its
                                                                     tree, so the 500 ps input budget leaves too
                                                                     little for the path and the gate's 73 ps
                                                                     setup
slack, hold        -14.0 ps at SS, -14.1 ps at TT, -25.2 ps at FF,   the update router's return 1 pin gate tree
                   12 endpoints at FF; the five in the report run    arrives late after detailed routing (its
                   from rbe1_data into                               latest register +57.8 ps from the mean), and
                   u_upd_router.g_return[1].data_pin_q               the input ports' minimum delay of 0 counts
                                                                     from the mean; the repair on the global
                                                                     routes had repaired these paths with 15 ps
                                                                     more margin
clocks, port skew  57.8 ps at SS (limit 50), 9 of 2,349 port         the same late return 1 pin gate tree
                   registers, the latest
                   u_upd_router.g_return[1].data_pin_q[11]
clocks, slew       77.2 ps at TT (limit 60), 10 register clock       not analysed in this session
                   pins, the worst
                   u_upd_router.g_return[0].valid_q[1]/CLK
electrical, slew   5 pins at SS over 0.32 ns, the worst              long nets from the distributor to the
                   u_slice3/req0_data[60] at 0.374 ns                slices, repaired to 40% under the limit on
                                                                     the global routes
=================  ================================================  ============================================

7. Own scripts
==============

``scripts/run_own_checks.sh`` on the final builds, as the last step of
``make signoff``::

   PASS  signoff_outputs: PASS: sign-off outputs hold the final netlists of both levels
   PASS  scan_shift_slice: PASS
   PASS  scan_shift_top: PASS
   PASS  fourstate: PASS
   PASS  gate_seeds: PASS
   FAIL  flat_timing: FAIL: func.SS (build/flat_timing/func.SS.log): FAIL: slack below zero in func at SS (build/own_checks/flat_timing.log)
   PASS  ir_sum: PASS: IR drop sum of slice and top within 3.0% on every rail
   PASS  slvt_share: PASS: SLVT share within 35.0% at both levels and over the whole design (taps, fill and decap left out)
   PASS  slice_floorplan: PASS: floorplan and scan targets hold
   PASS  top_channels: PASS: every channel between slices is at most 12.0 um
   PASS  top_floorplan: PASS: pin edges, slice rows, routing layers and scan chains as planned
   PASS  withdrawn_macro: PASS: no reference to fakeram_256x128 in 201 file(s)
   own checks: 1 failed

Scan shift passed through the 4 slice chains and the 36 top chains, and
the bench passed 96 of 96 runs on each level's netlist (twelve runs from
eight random start states, the resets at their minimum lengths among
them). Flat timing read::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS         -36.89       -39.66     -20.13       -82.86
   func   FF         156.60         0.00     -24.82      -110.51
   shift  SS         146.83         0.00     -20.13       -82.86
   shift  FF         508.52         0.00     -24.82      -110.51

Setup agrees with the top's sign-off on the same path (-36.9 ps); hold
reads 6.1 ps worse at SS and 0.4 ps better at FF than the top's sign-off
with the slice views. The IR-drop sum is 1.63% on VDD and 1.78% on VSS,
and the SLVT share 16.96% in the slice, 7.47% in the top and 15.81% over
the whole design (52,768 of 333,746 instances).

8. Views
========

``make views`` on the same build, after ``make signoff``::

   35 views in build/views (12 min), listed in build/views/views.txt
   PASS: every view reads

The top's Liberty models read against the routed top's port timing in
one OpenROAD session a corner, in 22 rows of port group, direction and
figure: the largest difference was 1.47 ps, against the tolerance of 4 ps, at all
three corners. The views are those of a top that is not signed off.

9. Outcome and next
===================

This run is the first ``make signoff`` that reached its end from an
empty build folder, in 4 h 24 min, and ``make views`` followed. Its
commit, 90e3cba, is named release 1.0 in the README with the slice
signed off and the top not signed off, each miss in ``signoff/pending``
with its figure and cause. Against top_route_12, which met setup, port
register skew and clock slew, this build lost setup on one input path
into a clock gate enable and gained hold misses on the same class of
input port paths, which shows that the top's closure still rests on the
particular placement that a run draws.

Next:

- Budget the paths from res0_ready and res1_ready, which drive clock
  gate enables directly, against the gate's own clock arrival, or place
  the result merge's port gates below their trees' first level.
- Balance the update router's return pin gate trees after detailed
  routing (the hold and port skew misses), and read the clock slew misses
  of return 0 on the routed top.
- Make the slice's detailed route repeat exactly, so that a release run
  rebuilds the top that was judged before it.
