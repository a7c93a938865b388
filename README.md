# Mataura-HIZ

Mataura-HIZ is the hierarchical depth and stencil cull unit of one raster
engine of a desktop GPU. It takes 8x8 pixel tiles from two 160-bit rasterizer
ports, looks up a 64-bit summary of each tile (conservative 20-bit depth
minimum and maximum, stencil AND and OR, 8-bit generation), and reports for
each of the tile's 16 quads whether the depth and stencil tests surely pass,
surely fail or cannot be decided. Render-backend returns tighten the summaries.
The top holds a request distributor, an update router, a result merge, the
register block and a 576-bit feedthrough, around eight hardened slices of
2,048 entries each. Every slice stores its summaries in eight fakeram_256x64
banks, because the new SRAM release withdraws the 256x128 macro. The target is
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top, run release_run_5](runs/pictures/release_run_5.png)

## Status

Every figure below, the picture above and the open items come from
top_factors_1 (runs/top_factors_1), a sign-off of release_run_5's top
with the constraints of commit 963443c, unless a row names another run,
and the slice's from release_run_4 (runs/release_run_4). release_run_5
(runs/release_run_5) built the top again from the repair on the global
routes with the flow of commit 6be7718, on release_run_4's top up to the
flow's own global route (commit 6fff215; those stages read no file
changed since), then ran the ECO's swaps and the finish once more with
the flow of commit 54c4ead. Commit 963443c sets the top's early derate of
the slices' clock-to-output arcs for each corner's view, 0.87 at SS and
0.89 at TT and FF (1.05 late), where it was 0.87 at every corner; the
flow's stages read the same slacks with both (top_factors_1, section 2).
The builds hold the two changes made after release 1.0: the register
block's acknowledge synchronizer is cleared by rst_n (runs/regs_reset_1),
and the slice's timing views hold the slice's own OCV in their input
checks. The commits after 4892ef7 change the sweep of the top views'
output arcs, which only `make views` runs (6d501b4, top_factors_1,
section 5), the integration notes, this README, the records and
`runs/signoff.csv`.

- The slice (hiz_slice) passes sign-off: SIGNOFF PASS with `--record`
  in release_run_4 (28 checks passed; setup +4.0 ps at SS, hold +10.3 ps
  at FF). The slice has not changed since.
- The top (hiz_top) passes sign-off on release_run_5's layout: SIGNOFF
  PASS with `--record` in top_factors_1 (29 checks passed; setup +4.8 ps
  at SS, hold +3.1 ps at SS, +8.0 ps at TT and +0.5 ps at FF).
- The project's own scripts passed all 12 parts on that build, flat
  timing among them (setup +4.0 ps at SS, hold +3.4 ps at SS and +1.9 ps
  at FF, in both modes), and the bench passed 96 of 96 runs on each
  level's netlist.
- `make views` wrote the 35 hand-off views from that build, and each
  was read by its consumer with no failure (top_factors_1, section 5).
- The design is **not signed off** in the sense of the requirements:
  these passes come from builds made stage by stage over several commits,
  not from one `make signoff` run from a clean checkout. release_run_6
  (runs/release_run_6), `make signoff` from a clean checkout of commit
  4892ef7, built the slice again and passed its sign-off (28 checks,
  setup +4.8 ps, hold +10.4 ps), and was stopped in the top's detailed
  route, which stood at 60 violations after pass 6; it has no
  top sign-off and no own scripts.

**Release 1.0 is commit 90e3cba**, built and run through sign-off by release_run_2
(runs/release_run_2): the slice passed, and the top failed on slack
(setup -36.9 ps, hold -25.2 ps at FF), clocks and electrical. Its RTL
and slice views predate both changes above, so its slice boundary was
timed without the slice's OCV. release_run_3 (commit a1240f3) rebuilt both
levels with two passes of the ECO with new cells and was stopped in the
first pass's detailed routing after 5 h 46 min, since it could not end
within a working session (runs/release_run_3). On copies of
release_run_2's routed top, top_eco_10's swaps and two ECO passes met
setup, hold, port register skew and flat timing, with one clock slew pin
and one slew pin left (runs/top_eco_10). These are not figures of the
current design.

The RTL was frozen at commit e7e23d5 (LANES = 8). Since then the checks of
every unit arm after eight cycles of reset (commit dabc91f, simulation
code only), and the register block's acknowledge synchronizer is cleared
by rst_n, so that csr_ack is never given during a core reset and an access
not acknowledged when rst_n falls is performed after it (runs/regs_reset_1,
a failing test as its reason).

The same flow gives a different top from run to run, since the slice's
detailed route does not repeat exactly and the top's timing-driven
placement follows the slice's timing views (runs/release_run_2, section
3). The best top so far on timing before the slice views held their OCV
was top_route_12 (setup +12.9 ps, hold -4.3 ps at SS, port skew and clock
slew met, built stage by stage).

## Targets

The following table compares the targets with the figures of
top_factors_1 (release_run_5's build, constraints of commit 963443c) and
release_run_5 (build of commit 54c4ead), as each row names; rows that name
another run come from it. Paths through the SRAM model rest on its typical-only view and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform hash | 2.0 tiles per cycle | 2.000 | release_run_5, bench (RTL) |
| Request to result without contention | at most 8 cycles | 8 | release_run_5, bench (RTL) |
| Setup at SS, 5% OCV, slice | 0 ps | +4.0 ps | release_run_4 |
| Hold at SS and FF, slice | 0 ps | +25.2 ps at SS, +10.3 ps at FF | release_run_4 |
| Setup at SS, 5% OCV, top | 0 ps | +4.8 ps | top_factors_1 |
| Hold at SS and FF, top | 0 ps | +3.1 ps at SS, +8.0 ps at TT, +0.5 ps at FF (u_slice1/req_credit[1] into u_dist.g_port[1].g_credit[1].returned_q) | top_factors_1 |
| Port register skew, top | at most 50 ps | 42.5 ps at SS, 43.9 ps at TT, 46.5 ps at FF | top_factors_1 |
| Register clock slew at TT, top | at most 60 ps | 39.6 ps | top_factors_1 |
| Max slew at SS, top | 0.32 ns | 0.310 ns (place24117/A) | top_factors_1 |
| Routing and DRC, top | no violation | none (DRC on the sampled 406 of 2,030 windows) | top_factors_1 |
| Flat timing across the levels | 0 ps | setup +4.0 ps at SS; hold +3.4 ps at SS, +1.9 ps at FF, in both modes | top_factors_1, scripts/flat_timing.sh |
| Slice starting utilization | 53% | 52.37% (165.024 x 110.970 um) | RTL freeze, own floorplan check |
| Plain channels between slices | at most 12 um | 10.800 and 11.232 um, no rows | release_run_5, own channel check |
| SLVT share of instances | at most 35% | slice 16.96%, top 7.76%, whole design 15.85% (52,859 of 333,442) | release_run_5, scripts/slvt_share.tcl |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | sum 1.63% (VDD), 1.78% (VSS): slice 0.36% and 0.39%, top 1.27% and 1.39% | release_run_5, scripts/ir_sum.py |
| Power on the workload, TT | (none) | 420.5 mW for the block, 48.19 mW a slice | top_factors_1 |
| Withdrawn macro in netlists, macro lists, GDS | none | none in any of 201 files | release_run_5, own check |
| Slice cells | about 25,000 | 24,874 logic cells synthesized, 36,673 placed | release_run_4 |
| Top cells of its own | about 17,000 | 20,614 synthesized, 40,058 placed | release_run_5 |
| Die | about 2.5 to 1, at most 199,804 um2 | 697.464 x 286.470 um (2.43 to 1), 199,802.5 um2 | release_run_5 |

## Open items

- No single `make signoff` run from a clean checkout has yet given
  SIGNOFF PASS at both levels with the own scripts passing, which is what
  signs the design off. The slice's pass is release_run_4's, and the top's
  is top_factors_1's, on release_run_5's layout built stage by stage
  (commits 6fff215, 6be7718 and 54c4ead) and signed with the constraints
  of 963443c. release_run_6, `make signoff` from a clean checkout of
  commit 4892ef7, was stopped in the top's detailed route: after 2 h 29
  min its pass 6 ran on one thread for 36 minutes and went from 61 to 60
  violations (release_run_5's route ended at 0 after 9 passes). The
  cause of the stall was not analysed.
- The top's worst hold at FF, u_slice1/req_credit[1] into
  u_dist.g_port[1].g_credit[1].returned_q, passes by 0.5 ps. Its data
  path runs through five hold buffers and an AND gate already in the
  slowest flavour; the leaf buffer of its capture clock also clocks a
  port register, so the ECO keeps no faster flavour there (release_run_5,
  section 4). A rebuilt top may miss here again.
- The flow's stages time both corners in one session, where the slice
  instances link to the slow view and take its early factor of 0.87 at
  FF too (top_factors_1, section 2). So the flow repairs hold at FF about
  2% of the slice arcs more pessimistically than sign-off reads it.
- release_run_4's detailed route left one M3 corner spacing violation
  (M3.S.6) that the router had not reported; its cause was not analysed,
  and release_run_5's route has none at sign-off.
- The top's timing differs from run to run. release_run_2's slice had the
  same placed database as release_run_1's and a different routed one (the
  slice's detailed route does not repeat exactly), so its timing views
  differ by tenths of a ps, and the top's timing-driven placement, tree
  and repair follow them: the tree stage's hold buffers were 3,300 in
  release_run_1, 1,777 in release_run_2 and 1,099 in release_run_4. Not
  fixed.
- Detailed routing of the top ends after 20 passes (DETAILED_ROUTE_END_ITERATION).
  release_run_2 routed clean after 8; release_run_1, which had no bound,
  was stopped at 7 violations after 19. A route that reaches the bound
  goes on with its violations, which DRC and LVS then report.
- Port nets from the north and south pins run down the channels on M3 or
  M5 rather than over the slices on M7, by the global router's own choice
  (also with `-resistance_aware`; runs/release_run_1, section 7). A global
  route with no capacity on M2 to M6 along the north and south edges did
  not finish in 30 minutes. Not fixed.
- The ECO with new cells (`make top-eco-fix`, flow/top/eco_fix.tcl) is off
  in `make signoff` since commit 581a6c7 (TOP_ECO_FIX 0), since its
  passes do not end within a working session; no full build has run it
  to its end. On a copy of release_run_2's routed top its two passes left
  one register clock pin at 68.4 ps at TT (a far pin with no leaf buffer
  near it) and one pin at 0.338 ns of slew (a net that needs a repeater);
  the ECO has no step for either (runs/top_eco_10, section 5). Its
  routing frees the wires within 1 um of any pin without access point,
  and such long nets can come back slower than they were. The flow's
  set of port registers differs from sign-off's (2,775 against 2,349,
  mean about 10 ps later), which the judged swaps' target of 30 ps allows
  for; the difference itself was not found. The ECO's hold swap rounds
  read setup near -1.8 ns after their swaps, and were undone, until
  commit 6be7718 judged them on the extraction read again (the same top
  then reads +5.1 ps); the cause inside the timer was not found.
- `make signoff` with the ECO's passes takes longer than a working
  session: release_run_3 ended the swaps after 4 h 3 min (slice 42 min,
  the top 3 h 21 min), and its first pass of the ECO with new cells had
  not ended 1 h 43 min later, every pass of its detailed router walking
  the whole die in about 20 minutes on 14 threads. Without it,
  release_run_4 took 3 h 36 min from the start of `make signoff` to the
  end of the own scripts, with the slice built before it in 48 min. The
  top's stages are not rebuilt from a digest of their inputs, so a later
  `make signoff` in the same build starts the top again from synthesis.
- In release_run_3's first ECO pass, three copies of leaf buffers for far
  clock pins took hold from -4.5 to -34.0 ps at FF on the stage's own
  estimate, and 140 hold buffers repaired it, so the pass routed 302
  nets. A step that puts a repeater on a net that no larger driver brings
  under the slew limit was tried, unrouted, on top_eco_10's copy (the net
  of 130 um came to 14.4 ps on the estimate) and is not in the
  repository.
- The ECO's hold and slew step (`make top-eco-hold`, flow/top/eco_hold.tcl)
  is off by default: on top_route_12 the routing of its new buffers' nets
  started from about 32,000 violations, as a full detailed route does, and
  its extraction read setup -97.6 ps (runs/top_route_12, section 4); a try
  with the guides of every kept net removed behaved the same
  (runs/release_run_1, section 7). So the top's ECO has threshold swaps
  only, and the last misses above were not mended on the routed database.
- The early gate step in the tree stage, before its hold repair, was
  tried on release_run_1's placement and left out: the repair on the
  global routes then inserted 1,997 hold buffers against 776
  (runs/release_run_2, section 2).
- The scan chains are put in clock leaf order after the tree
  (flow/top/scan_restitch.tcl). No lockup latch is placed.
- Clock gate cloning before the tree (flow/top/clock_gates.tcl,
  TOP_GATE_CLONE_LIMIT) is off; it was judged at the tree only
  (runs/top_cts_7), where setup after the tree's repair fell from -4.0 to
  -73.0 ps. The ECO's port register moves (TOP_ECO_PORT_MOVES) stay off.
- The clock plan of the specification (section 8.1) is written and
  reviewed (doc/design_review.rst, section 4) but its trunk is not built.
  The top's tree is the tree builder's, mended by the steps that the
  specification lists (section 8.1), and still balances its flops against
  the slices through about 15 delay buffers (723.7 ps mean arrival at SS).
  The top still runs the stock flow's stages with hooks, not stages of
  its own; its pins stand over the slices, and its feedthrough stages sit
  in the spine's centre, not at their fences (140 of 1,728 stage flops in
  their fences).
- The clock mending steps had three reviews from the requirements and the
  specification alone (doc/design_review.rst, sections 5 to 7). Of their
  28 cases, two are done (M5, R2), five are done or answered in part (M9,
  R1, R3, R8, S2) and the others stay open, among them no lockup latch
  (R5) and no closing check that stops the flow (R6).
- The in-flight table never holds more than five valid entries
  (specification, section 4.3, which gives the bound from the pipeline's
  schedule), so slots 6 and 7 and the full-table stall are never used.
  This is a known weakness of the design.
- Mutants: top 30 of 30 and 20 of 20, slice 27 of 30 and 18 of 20. The
  slice survivors (the input-valid term of drained, the pipeline-empty term
  of issue, the store-busy term of return issue, and slot 6's user count and
  dirty bit) are shown unkillable by any input sequence in the
  specification, sections 4.3 and 4.4.
- The register port's state machine on reg_clk samples the acknowledge
  synchronizer, which rst_n now clears asynchronously. If rst_n falls
  inside the setup or hold window of the reg_clk edge at which an
  acknowledge would be taken, its registers can resolve differently from
  one another (runs/regs_reset_1, section 4). Found by reasoning, with no
  test.
- Each rail's bumps stand 50 um apart in rows, but every fourth column
  step is 56 um, against the specification's 50 um.
- The DRC deck of the sign-off command runs on a sample of each level's
  windows (the top: 406 of 2,030 in release_run_2).
- OpenROAD's own threshold-swap repair crashed on the routed slice, so the
  slice ECO swaps cells by script.

## Sign-off and own checks

In release_run_4 (build of commit 6fff215), `make signoff` ran `signoff
run signoff/hiz_slice.toml --record` (SIGNOFF PASS, 28 checks passed);
its rows in `runs/signoff.csv` are that run's. In top_factors_1 (release_run_5's
build, constraints of commit 963443c), `make signoff-top` ran `signoff
run signoff/hiz_top.toml --record` (SIGNOFF PASS, 29 checks passed, among
them slack, gatesim, levels, goals, crossings, structure, clocks,
electrical, routing, drc, lvs, ir, power, equiv, rtl, coverage and
mutants); the top's rows in `runs/signoff.csv` are that run's.
`signoff/pending` is empty.

The project's own scripts cover what the command does not measure, and
each is seen to fail on its bad input in `scripts/test_checks.sh`:

| Script | Checks |
|---|---|
| `scripts/bench_seeds.sh` | every bench run from eight random-initialization seeds (CI) |
| `scripts/gate_seeds.sh` | the same seeds on both levels' final netlists, the resets at their minimum lengths among them |
| `scripts/scan_shift_sim.sh` | a pattern through every scan chain of the slice and top netlists |
| `scripts/fourstate_sim.sh` | no unknown control output after reset, Icarus, top RTL |
| `scripts/flat_timing.sh` | flat timing of both levels' final netlists and SPEF, every mode and corner |
| `scripts/ir_sum.py` | the two levels' drops added per rail, at most 3% |
| `scripts/slvt_share.tcl` | SLVT share per level and over the whole design, at most 35% |
| `scripts/check_channels.tcl`, `scripts/check_top_floorplan` | channels, pin edges, slice rows, chains, routing layers |
| `scripts/check_floorplan.tcl` | slice starting utilization, banks, pins, chains, routing layers |
| `scripts/check_withdrawn_macro.sh` | no fakeram_256x128 in any netlist, LEF, macro list or GDS |
| `scripts/read_views.tcl`, `read_netlist_views.tcl`, `read_gds_views.py` | each hand-off view read by its consumer, model port timing within 4 ps of the routed top |
| `scripts/integration_figures.tcl` | the integration notes' pin, chain, slice, bank, feedthrough and clock arrival tables from the built top |
| `flow/top/slice_abstract.tcl` (views stage) | the top's derates of the slices' clock-to-output arcs cover the slice's own earliest and latest arrival with OCV at every output and corner |

`scripts/run_own_checks.sh` runs them all on the final builds; in
top_factors_1 all 12 of its parts passed: the sign-off outputs hold the
final netlists, scan shift passes through every chain of both levels,
four-state simulation passes, each level's netlist passes 96 of 96 bench
runs, flat timing passes in every mode and corner, the IR-drop sum is
1.63% on VDD and 1.78% on VSS, the SLVT share is 15.85% over the whole
design, the floorplan and channel checks pass, and no file (201 of them)
names the withdrawn macro. The views stage's cover check, with the
factors of each corner, ran on release_run_4's routed slice in
top_factors_1 (section 3) and passed at every corner.

A first run of `scripts/gate_seeds.sh` on top_route_8 stopped with "no
model of CKINVDCx9p33_ASAP7_75t_R", a cell that its models do define: under
pipefail, an early exit of `grep -q` ended the `echo` that fed it with
SIGPIPE, and the test failed. The same pattern stood in
`scripts/scan_shift_sim.sh` and in the GDS branch of
`scripts/check_withdrawn_macro.sh`, where it could have passed a GDS that
holds the withdrawn macro. All three now read here-strings or whole
streams.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD and sta, Verilator, Icarus Verilog, KLayout's Python
module, jq, and rumur for the protocol models.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
every bench run from eight random-initialization seeds, the
slice flow through placement with its constraint, macro, supply, floorplan
and scan checks, the top's synthesis, `signoff run --early` at both levels,
and `scripts/test_checks.sh`, which shows each own check failing on its bad
input.

| Target | What it does |
|---|---|
| `make ci` | the CI run above |
| `make bench` | the testbench on RTL through the sign-off command |
| `make model` | the two Murphi models (outside CI) |
| `make slice-final` | the slice from synthesis to GDS, ECO included |
| `make top-slice-views` | the slice's LEF and one Liberty view per corner |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's stages (`top-grt` ends with `top-grt-repair`, the repair on the global routes; `top-eco` is the threshold-swap ECO, with clock cell swaps for port register skew and swaps judged on the extraction for clock gate enables, port register skew (read at SS and FF), clock pin slew and the capture clocks of hold misses, then `top-eco-fix`; with TOP_ECO_HOLD=1 it goes on with `top-eco-hold`, which inserts hold and slew buffers, routes their nets again with `top-eco-route`, extracts and swaps once more) |
| `make top-eco-fix` | the ECO with new cells on the swapped top (flow/top/eco_fix.tcl; run by `top-eco` when TOP_ECO_FIX=1, which is off by default): slow clock pins, clock gate enables, slew and hold buffers beside their registers, routed again only where pins changed, then extracted and swapped once more, in up to TOP_ECO_FIX_PASSES (2) passes (runs/top_eco_10) |
| `make top-eco-place` | the placing ECO of top_eco_8, with its routing |
| `make top-picture` | a picture of the latest routed top |
| `make signoff` | every level from the sources to GDS, then the sign-off command at both levels with `--record` (SIGNOFF_RECORD= leaves the records; the slice's beside the top's build, its output in `build/signoff_slice.log`) and `scripts/run_own_checks.sh` (4 h 24 min in release_run_2, which had no ECO with new cells; release_run_3, with it, was stopped unended after 5 h 47 min) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views` |

Make `build/` a link to a folder outside the checkout before long runs.
Documents are in `doc/` (specification, interface, integration notes, review
table and protocol models), run records in `runs/`.
