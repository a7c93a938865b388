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

![Routed top, run release_run_2](runs/pictures/release_run_2.png)

## Status

**Release 1.0 is commit 90e3cba.** It was built and run through sign-off by one
`make signoff` from a clean checkout with an empty build folder, run
release_run_2 (runs/release_run_2), and every figure below, the picture
above and the open items come from that run unless a row names
another. The commits after 90e3cba change this README, the
records, `signoff/pending`, `runs/signoff.csv` and the documents, and the
top's ECO stages (flow/top/eco_swap.tcl, flow/top/eco_fix.tcl and the
procedures they use) and the port register moves of the repair on the
global routes. With them, `make signoff` builds the top with two passes
of the ECO with new cells after the swaps (TOP_ECO_FIX = 1), which
release_run_2 did not run. One `make signoff` with these changes,
release_run_3 (commit a1240f3, runs/release_run_3), started from a clean
checkout and did not end: it was stopped in the first ECO pass's
detailed routing after 5 h 47 min, since it could not end within the
working session.

- The slice (hiz_slice) is **signed off**: SIGNOFF PASS with `--record`
  (27 checks passed; setup +4.0 ps at SS, hold +10.3 ps at FF).
- The top (hiz_top), and with it the design as a whole, is **not signed
  off**: SIGNOFF FAIL with 25 checks passed and three failed, slack,
  clocks and electrical. Setup misses by 36.9 ps at SS on one input port
  path into a clock gate's enable, hold by up to 25.2 ps at FF on 12 input
  port paths into the update router's return 1 port registers, the port
  register skew limit by 7.8 ps, the register clock slew limit at TT on 10
  pins and the max slew limit at SS on 5 pins (Open items, with causes).
  The top's DRC, LVS, routing, IR drop, power, gate-level simulation,
  equivalence, coverage and mutant checks pass. The run itself had no top
  rows in `signoff/pending`, so its verdict reads FAIL rather than OPEN.
  The rows written for these misses after the run stand in
  `signoff/pending`. They were taken out for release_run_3 (commit
  a1240f3), since sign-off fails a row under which nothing fails and the
  ECO on a copy had met the slack check, and were put back after it,
  since that run did not reach the top's sign-off.
- Of the project's own scripts on that build, 11 of 12 pass; flat timing
  fails on the same setup path (-36.9 ps) and on hold (-20.1 ps at SS,
  -24.8 ps at FF).
- `make views` on that build wrote 35 views in 12 minutes, each read by
  its consumer, and the top's Liberty models matched the routed top's port
  timing within 1.47 ps at all three corners (tolerance 4 ps). They are
  views of a top that is not signed off.

After the release, two ECOs ran on copies of release_run_2's routed top.
The first (top_eco_9, runs/top_eco_9) routed its changed nets clean but
left every class worse, since it judged its edits on estimates of the
changed nets. The second (top_eco_10, runs/top_eco_10) judges threshold
swaps exactly on the extraction, puts hold buffers beside their registers
so that the drivers' nets keep their extraction, and leaves clock feeds
off. After its second pass, sign-off read setup +0.17 ps and hold
+0.86 ps (the slack checks pass in both modes at every corner), port
register skew 41.7 ps (met), and two misses of one pin each: register
clock slew 68.4 ps at TT on u_dist.req1_valid[6], 75 um from its buffer,
and max slew 0.338 ns on place26542/A, a 130 um net already driven by the
largest buffer. Flat timing passed in every mode and corner on it. These
are figures of a copy with the stages run one by one, not of a release
run; the table below keeps release_run_2's.

release_run_3 (commit a1240f3) rebuilt both levels from a clean checkout
with an empty build folder. The slice signed off again (SIGNOFF PASS with
`--record`, setup +4.0 ps, hold +10.3 ps at FF). The top routed clean
after 8 passes in 2 h 0 min, and its swapped top, before the ECO with
new cells, was finished and judged on a copy of that build by
`signoff run --only slack,clocks,electrical`: setup +10.3 ps, hold
-4.4 ps at FF on 8 endpoints (met at SS and TT), the worst the input
port path from rbe1_data[1] into the update router's return 1 port
registers, port register skew 57.0 ps on 1 of 2,350 registers, register
clock slew 51.0 ps at TT (met) and 4 pins at most 0.3296 ns over the
slew limit. The run's first ECO pass then had 302 nets to route, and its
detailed router had reached 1,800 violations after four passes, 5 h
46 min into the run; the run was stopped there. With the later stages'
times of release_run_2, the whole run would have taken about eight hours
or more, longer than a working session (runs/release_run_3). These are
not release figures, and no view was made from that build.

The RTL was frozen at commit e7e23d5 (LANES = 8). Since then the checks of
every unit arm after eight cycles of reset (commit dabc91f, simulation
code only), and the register block's acknowledge synchronizer is cleared
by rst_n, so that csr_ack is never given during a core reset and an access
not acknowledged when rst_n falls is performed after it (runs/regs_reset_1,
a failing test as its reason). No layout of this README's figures holds
that change.

The top has had eight attempts at a routed top since the slice
views changed (top_route_4, 5, 6, 8, 11 and 12, release_run_1 and
release_run_2; records in runs/), six of which ran through sign-off.
Each miss above had at least three
attempts with their records. The best top so far on timing was
top_route_12 (setup +12.9 ps, hold -4.3 ps at SS, port skew and clock
slew met, built stage by stage); the same flow gives a different top
from run to run, since the slice's detailed route does not repeat
exactly and the top's timing-driven placement follows the slice's timing
views (runs/release_run_2, section 3).

## Targets

The following table compares the targets with the figures of
release_run_2 (commit 90e3cba); rows that name another run come from it.
Paths through the SRAM model rest on its typical-only view and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform hash | 2.0 tiles per cycle | 2.000 | release_run_2, bench (RTL) |
| Request to result without contention | at most 8 cycles | 8 | release_run_2, bench (RTL) |
| Setup at SS, 5% OCV, slice | 0 ps | +4.0 ps | release_run_2 |
| Hold at SS and FF, slice | 0 ps | +25.2 ps at SS, +10.3 ps at FF | release_run_2 |
| Setup at SS, 5% OCV, top | 0 ps | **-36.9 ps** on 1 endpoint (res0_ready into u_res_merge.g_port[0].u_port_gate); +12.9 ps in top_route_12 | release_run_2 |
| Hold at SS and FF, top | 0 ps | **-14.0 ps** at SS, **-25.2 ps** at FF (12 endpoints at FF, rbe1_data into u_upd_router.g_return[1].data_pin_q); -4.3 ps at SS in top_route_12 | release_run_2 |
| Port register skew, top | at most 50 ps | **57.8 ps** at SS (9 of 2,349 registers over); 38.3 ps in top_route_12 | release_run_2 |
| Register clock slew at TT, top | at most 60 ps | **77.2 ps** (10 pins over); 43.9 ps in top_route_12 | release_run_2 |
| Max slew at SS, top | 0.32 ns | **0.374 ns** on u_slice3/req0_data[60] (5 pins over) | release_run_2 |
| Flat timing across the levels | 0 ps | **setup -36.9 ps, hold -20.1 ps** at SS and -24.8 ps at FF | release_run_2, scripts/flat_timing.sh |
| Slice starting utilization | 53% | 52.37% (165.024 x 110.970 um) | RTL freeze, own floorplan check |
| Plain channels between slices | at most 12 um | 10.800 and 11.232 um, no rows | release_run_2, own channel check |
| SLVT share of instances | at most 35% | slice 16.96%, top 7.47%, whole design 15.81% (52,768 of 333,746) | release_run_2, scripts/slvt_share.tcl |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | sum 1.63% (VDD), 1.78% (VSS): slice 0.36% and 0.39%, top 1.27% and 1.39% | release_run_2, scripts/ir_sum.py |
| Power on the workload, TT | (none) | 420.8 mW for the block, 48.19 mW a slice | release_run_2 |
| Withdrawn macro in netlists, macro lists, GDS | none | none in any netlist, LEF, GDS or the platform copy | release_run_2, own check |
| Slice cells | about 25,000 | 24,874 logic cells synthesized, 36,673 placed | release_run_2 |
| Top cells of its own | about 17,000 | 20,614 synthesized, 40,362 placed | release_run_2 |
| Die | about 2.5 to 1, at most 199,804 um2 | 697.464 x 286.470 um (2.43 to 1), 199,802.5 um2 | release_run_2 |

## Open items

- The top is not signed off (release_run_2, section 6). Each miss, its
  figure and its cause as read from the sign-off paths:
  - Setup -36.9 ps at SS on one endpoint, the path from res0_ready into
    the result merge's port 0 clock gate enable
    (u_res_merge.g_port[0].u_port_gate.u_icg/ENA). The input budget of
    500 ps counts from the reference register's clock arrival (0.768 ns),
    and the gate's clock pin arrives 202 ps before it, above the gate's own
    tree, so the path (133 ps) and the gate's setup (73 ps) do not fit.
    The repair on the global routes ended at +0.7 ps of setup at SS
    against its 25 ps target; which path was worst there was not read.
    top_route_12 met setup (+12.9 ps).
  - Hold -14.0 ps at SS, -14.1 ps at TT and -25.2 ps at FF on 12
    endpoints (at FF), input port paths from rbe1_data into the update
    router's return 1 port registers (u_upd_router.g_return[1].data_pin_q).
    That gate's tree arrives late after detailed routing, and the ports'
    minimum input delay of 0 counts from the mean. The repair on the
    global routes had repaired these paths with 15 ps more hold margin;
    the routed top took more than that back. The same class missed in
    top_route_11 (-21.1 ps at FF) and top_route_12 (-4.3 ps at SS).
  - Port register skew 57.8 ps at SS against 50 ps, 9 of 2,349 port
    registers of clk, the latest u_upd_router.g_return[1].data_pin_q[11]:
    the same late tree. The ECO's 21 clock cell swaps did not bring it
    in. top_route_12 met it (38.3 ps).
  - Register clock slew 77.2 ps at TT against 60 ps on 10 pins, the
    worst u_upd_router.g_return[0].valid_q[1]/CLK; the cause was not
    analysed. top_route_12 met it (43.9 ps).
  - Max slew at SS on 5 pins, the worst u_slice3/req0_data[60] at
    0.374 ns against 0.32 ns, on long nets from the distributor to the
    slices, which the repair on the global routes had left 40% under the
    limit (top_route_12: 14 pins).
  - Flat timing (scripts/flat_timing.sh) fails on the same paths: setup
    -36.9 ps at SS, hold -20.1 ps at SS and -24.8 ps at FF, in both modes.
- The top's timing differs from run to run. This run's slice has the same
  placed database as release_run_1's and a different routed one (the
  slice's detailed route does not repeat exactly), so its timing views
  differ by tenths of a ps, and the top's timing-driven placement, tree
  and repair follow them: the tree stage's hold buffers were 3,300 in
  release_run_1 and 1,777 here. Not fixed.
- Detailed routing of the top ends after 20 passes (DETAILED_ROUTE_END_ITERATION).
  release_run_2 routed clean after 8; release_run_1, which had no bound,
  was stopped at 7 violations after 19. A route that reaches the bound
  goes on with its violations, which DRC and LVS then report.
- Port nets from the north and south pins run down the channels on M3 or
  M5 rather than over the slices on M7, by the global router's own choice
  (also with `-resistance_aware`; runs/release_run_1, section 7). A global
  route with no capacity on M2 to M6 along the north and south edges did
  not finish in 30 minutes. Not fixed.
- The ECO with new cells (`make top-eco-fix`, flow/top/eco_fix.tcl) runs
  in `make signoff` since top_eco_10, two passes, but has not run in a
  full build. On a copy of release_run_2's routed top its two passes left
  one register clock pin at 68.4 ps at TT (a far pin with no leaf buffer
  near it) and one pin at 0.338 ns of slew (a net that needs a repeater);
  the ECO has no step for either (runs/top_eco_10, section 5). Its
  routing frees the wires within 1 um of any pin without access point,
  and such long nets can come back slower than they were. The flow's
  set of port registers differs from sign-off's (2,775 against 2,349,
  mean about 10 ps later), which the judged swaps' target of 30 ps allows
  for; the difference itself was not found. A hold swap round reads
  setup near -1.94 ns and is undone, cause not found.
- `make signoff` with the ECO's passes takes longer than a working
  session: release_run_3 ended the swaps after 4 h 3 min (slice 42 min,
  the top 3 h 21 min), and its first pass of the ECO with new cells had
  not ended 1 h 43 min later, every pass of its detailed router walking
  the whole die in about 20 minutes on 14 threads. The top's
  stages are not rebuilt from a digest of their inputs, so a later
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

In the clean checkout of release_run_2 (commit 90e3cba), `make signoff`
ran `signoff run signoff/hiz_slice.toml --record` (SIGNOFF PASS, 27
checks passed) and `signoff run signoff/hiz_top.toml --record` (SIGNOFF
FAIL, 25 passed, among them gatesim, levels, goals, crossings, structure,
drc (258 rules), lvs, routing, ir, power, equiv, coverage and mutants;
failed: slack, clocks and electrical). The lock check is not applicable
outside the project's own checkout, where it passes. Their rows in
`runs/signoff.csv` are that run's.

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

`scripts/run_own_checks.sh` runs them all on the final builds; in
release_run_2 11 of its 12 parts passed: the sign-off outputs hold the
final netlists, scan shift passes through all 4 slice chains and all 36
top chains, four-state simulation passes, the bench passes 96 of 96 runs
on each level's netlist, the IR-drop sum is 1.63% on VDD and 1.78% on
VSS, the SLVT share is 15.81% over the whole design, the floorplan and
channel checks pass, and no file (201 of them) names the withdrawn macro.
Flat timing fails (-36.9 ps setup at SS, -20.1 ps hold at SS, -24.8 ps
at FF). `make views` on that build then wrote 35 views in 12 minutes,
every view read in its consumer, and the top's Liberty models matched the
routed top's port timing within 1.47 ps at all three corners (tolerance
4 ps).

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's stages (`top-grt` ends with `top-grt-repair`, the repair on the global routes; `top-eco` is the threshold-swap ECO, with clock cell swaps for port register skew and swaps judged on the extraction for clock gate enables, port register skew and clock pin slew, then `top-eco-fix`; with TOP_ECO_HOLD=1 it goes on with `top-eco-hold`, which inserts hold and slew buffers, routes their nets again with `top-eco-route`, extracts and swaps once more) |
| `make top-eco-fix` | the ECO with new cells on the swapped top (flow/top/eco_fix.tcl; run by `top-eco` when TOP_ECO_FIX=1, the default): slow clock pins, clock gate enables, slew and hold buffers beside their registers, routed again only where pins changed, then extracted and swapped once more, in up to TOP_ECO_FIX_PASSES (2) passes (runs/top_eco_10) |
| `make top-eco-place` | the placing ECO of top_eco_8, with its routing |
| `make top-picture` | a picture of the latest routed top |
| `make signoff` | every level from the sources to GDS, then the sign-off command at both levels with `--record` (SIGNOFF_RECORD= leaves the records; the slice's beside the top's build, its output in `build/signoff_slice.log`) and `scripts/run_own_checks.sh` (4 h 24 min in release_run_2, which had no ECO with new cells; release_run_3, with it, was stopped unended after 5 h 47 min) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views` |

Make `build/` a link to a folder outside the checkout before long runs.
Documents are in `doc/` (specification, interface, integration notes, review
table and protocol models), run records in `runs/`.
