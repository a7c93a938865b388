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

![Routed top, run top_route_12](runs/pictures/top_route_12.png)

## Status

The RTL was frozen at commit e7e23d5 (LANES = 8). Since then only
simulation code changed: the checks of every unit now arm after eight cycles
of reset (commit dabc91f).

`make signoff` was started for the first time as one command from a clean
checkout with an empty build folder (run release_run_1, commit 912feb9),
and was stopped in the top's detailed routing:

- The slice (hiz_slice) of that build passes the full sign-off run with
  `--record`, run by hand on that build while the top was routed:
  **SIGNOFF PASS** at the slice level (setup +4.0 ps, hold +10.4 ps at
  FF; runs/release_run_1, section 6), as slice_route_4 did before.
- The top (hiz_top) of that build did not finish. Its detailed route
  stood at 7 violations after 19 passes and 3 h 05 min and was stopped,
  so that the session could end with its results recorded. After the
  tenth pass, 100 of its 104 violations lay in one 20 um square beside
  the update router's return port registers, which held 574 hold buffers
  against 324 in top_route_12: 394 from the tree and the flow's global
  route stage, the rest from the repair on the global routes with its
  larger hold margin for the input port paths. The build has no routed
  top, so no top sign-off, no own checks and no views came from it.
- The latest top that went through sign-off is top_route_12 (flow at
  commit 3a2f6d7, built stage by stage, not by one `make signoff`): it is
  **not signed off**, with SIGNOFF FAIL where every item but two classes
  passes. Hold misses by 4.3 ps at SS (3.3 ps at TT, 4.1 ps at FF) on one
  input port path, and 14 pins exceed the slew limit at SS. Setup
  (+12.9 ps), clock slew and port register skew pass there.

The design as a whole is **not signed off**, and release 1.0 has not been
named: the one clean `make signoff` that it needs has not reached the
end. Since release_run_1, commit 5fb0e93 adds delay buffers at clock gates
whose port registers all arrive early, judged on that run's global routes
only (port register spread 71.6 to 45.5 ps); no routed top has it yet.

## Targets

The following table compares the targets with the figures measured so far.
Slice timing comes from the sign-off run of release_run_1's slice (commit
912feb9), top figures from the sign-off run of top_route_12 after its
threshold-swap ECO (flow at commit 3a2f6d7); the other rows name their
runs. Paths through the SRAM model rest on its
typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform hash | 2.0 tiles per cycle | 2.000 | bench, workload (RTL) |
| Request to result without contention | at most 8 cycles | 8 | bench, latency (RTL) |
| Setup at SS, 5% OCV, slice | 0 ps | +4.0 ps (extracted, signed off); +4.8 ps in slice_route_4 | release_run_1 |
| Hold at SS and FF, slice | 0 ps | +25.3 ps at SS, +10.4 ps at FF | release_run_1 |
| Setup at SS, 5% OCV, top | 0 ps | +12.9 ps after the ECO (-63.9 ps in the ECO's own extraction before it); +6.4 ps in top_route_11 | top_route_12 |
| Hold at SS and FF, top | 0 ps | -4.3 ps at SS, -4.1 ps at FF (1 endpoint); +10.8 and -21.1 ps (20 endpoints at FF) in top_route_11 | top_route_12 |
| Slice starting utilization | 53% | 52.37% (165.024 x 110.970 um) | RTL freeze, own floorplan check |
| Plain channels between slices | at most 12 um | 10.800 and 11.232 um, no rows | top_route_2, own channel check |
| SLVT share of instances | at most 35% | slice 16.96%, top 8.40%, whole design 15.97% (52,960 of 331,568) | top_route_12 after its ECO, scripts/slvt_share.tcl |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | sum 1.63% (VDD), 1.78% (VSS): slice 0.36% and 0.39%, top 1.27% and 1.39% | slice_route_4, top_route_12, scripts/ir_sum.py |
| Withdrawn macro in netlists, macro lists, GDS | none | none in any netlist, LEF, GDS or the platform copy | own check on both levels |
| Slice cells | about 25,000 | 24,874 logic cells synthesized, 36,673 placed | slice_route_3 |
| Top cells of its own | about 17,000 | 20,614 synthesized | top_route_11 |
| Die | about 2.5 to 1, at most 199,804 um2 | 697.464 x 286.470 um (2.43 to 1) | top_route_3 |

## Open items

- The one clean `make signoff` (release_run_1, commit 912feb9) was stopped
  in the top's detailed routing after 19 passes at 7 violations, 100 of
  the 104 of its tenth pass in one 20 um square of the spine beside the update
  router's return port registers (runs/release_run_1, section 5), where
  574 hold buffers stood against 324 in top_route_12, 394 of them placed
  before the repair on the global routes. Its repair on the
  global routes also left the port registers of clk spread 71.6 ps from
  their mean (427 beyond 40 ps), since a far clock pin copy had made a
  whole clock gate's tree early; the early gate step of commit 5fb0e93
  brings that to 45.5 ps on the same database but is not routed yet.
  Release 1.0 waits for a clean `make signoff` that reaches the end.
- Port nets from the north and south pins run down the channels on M3 or
  M5 rather than over the slices on M7, by the global router's own choice
  (also with `-resistance_aware`); that is the cause of their slew misses
  (rbe1_data[44]: 4.9 kOhm and 32 fF in sign-off's extraction). A global
  route with no capacity on M2 to M6 along the north and south edges did
  not finish in 30 minutes. Not fixed.
- The top's sign-off run fails (runs/top_route_12, after its
  threshold-swap ECO), and each miss stands in `signoff/pending`. Hold
  misses by 4.3 ps at SS, 3.3 ps at TT and 4.1 ps at FF on one endpoint,
  rbe1_data[32] into u_upd_router.g_return[1].data_pin_q[32], an input
  port path whose two cells are already of the slowest flavour, so the
  swaps cannot add the 4.3 ps. 14 pins exceed the 0.32 ns slew limit at SS
  (place26851/A 0.361 ns), on long nets from the update router to the
  slices and on port nets from the north and south pins. This is the sixth
  recorded attempt at the routed top since the slice views changed
  (top_route_4 stalled in detailed routing, top_route_5, top_route_6,
  top_route_8 and top_route_11 signed off OPEN, top_route_12 FAIL on a
  stale pending row as above); top_route_12 is the first with clock slew
  and port register skew met. The seventh, release_run_1, did not finish
  its detailed route (above).
- The ECO's hold and slew step (`make top-eco-hold`, flow/top/eco_hold.tcl)
  inserted 111 hold and 23 slew buffers on top_route_12, but the routing of
  their nets stopped twice with DRT-1231 (a pin without access point on a
  net that kept its wire), and its third try, with the nets of all four
  pins, routed clean from about 32,000 first-pass violations, as a full
  detailed route does, and its extraction read
  setup -97.6 ps, hold -28.2 ps at FF and 62 slew misses, which the final
  swaps could not take back (runs/top_route_12, section 4). That build was
  not signed off, and `make top-eco` now runs the step only with
  TOP_ECO_HOLD=1, so that it ends after the swaps, as the top of
  top_route_12 that went through sign-off did. A try of its routing with
  the guides of every net that keeps its wires removed still reported
  22,703 violations at 60% of its first pass, as a full route does, and
  was stopped (runs/release_run_1, section 7). The placing ECO
  (`make top-eco-place`) degraded the
  nets that it routed again in the same way (runs/top_eco_8).
- The scan chains are put in clock leaf order after the tree
  (flow/top/scan_restitch.tcl, on since top_route_11). No lockup latch is
  placed.
- Clock gate cloning before the tree (flow/top/clock_gates.tcl,
  TOP_GATE_CLONE_LIMIT, off by default) was judged at the tree only
  (runs/top_cts_7): it took register clock pins more than 50 ps from the
  mean from 751 to 466 and clock slew misses from 69 to 13 in the flow's
  estimate, but setup after the tree's repair from -4.0 to -73.0 ps. It has
  not been globally routed.
- The repair on the global routes moved three port registers in
  top_route_12 (all below one clock gate, to the sibling copy of their
  leaf buffer); the ECO's port register moves (TOP_ECO_PORT_MOVES) stay
  off. Port register skew was brought from 53.1 to 38.2 ps at SS in the
  ECO's own extraction by 54 threshold swaps of clock cells
  (flow/top/clock_flavours.tcl), not by moves.
- Flat timing misses on top_route_12 after its ECO on hold only (-3.9 ps
  at SS, -3.8 ps at FF, in both modes), on the same input port path as the
  top's sign-off (within 0.4 ps). Its setup passes at +4.1 ps at SS into
  u_slice3, where the top's sign-off with the slice views reads +12.9 ps:
  flat timing still reads that path class about 9 ps worse, and the ECO's
  setup margin of 15 ps covers it.
- top_route_4, at the stock placement density, did not finish detailed
  routing: the placer had gathered the units that talk to all eight slices
  in the spine's centre at 55 to 80% of each 10 um bin. Since top_route_5
  the top is placed at a density of 0.35 and repaired on its global routes
  before detailed routing, and both later builds routed clean.
- The clock plan of the specification (section 8.1) is written and
  reviewed (doc/design_review.rst, section 4) but its trunk is not built.
  The top's tree is the tree builder's, mended by the steps that the
  specification lists (section 8.1), and still balances its flops against the
  slices through about 15 delay buffers (694.4 ps mean arrival at SS in
  top_route_11). The
  mending steps were reviewed on their own (doc/design_review.rst,
  section 5): of ten cases, one is fixed (no feed above a clock gate) and
  the others are open or done in part, among them the driver copies'
  load (M9). The top still runs the stock flow's stages with
  hooks, not stages of its own; its pins stand over the slices, and its
  feedthrough stages sit in the spine's centre, not at their fences.
- The clock mending steps as changed for top_route_12 were reviewed again
  from the requirements and the specification's clock tree section alone
  (doc/design_review.rst, section 6): of ten cases, one is done (R2), two
  are done or answered in part and the others stay open, among them no
  lockup latch (R5) and no closing check that stops the flow (R6). The
  steps as changed after top_route_12 (early gate chains, margins of the
  repair on the global routes) had a third such review (section 7): of
  eight cases, one is done in part (the chain's stop rule, S2) and the
  others are open or open in part, since no routed top has the changes.
- The in-flight table never holds more than five valid entries
  (specification, section 4.3), so slots 6 and 7 and the full-table stall
  are never used. This is a known weakness of the design.
- Mutants: top 30 of 30 and 20 of 20, slice 27 of 30 and 18 of 20. The
  slice survivors (the input-valid term of drained, the pipeline-empty term
  of issue, the store-busy term of return issue, and slot 6's user count and
  dirty bit) are shown unkillable by any input sequence in the
  specification, sections 4.3 and 4.4.
- Two behaviours of the RTL differ from the specification's reset rules
  (section 2.4), found by a short simulation of each case while the
  interface's ordering tables were written (doc/interface.rst, section
  10). The request and return ports keep transferring until the third clk
  edge after rst_n falls, where the specification's table says that ready
  is low and returns are dropped while rst_n is low. A register access
  whose access edge lies 5 to 37 clk edges before rst_n falls can still be
  acknowledged during the core reset, a write so acknowledged is lost and
  a read returns reset values, where the specification says that csr_ack
  is not given while rst_n is low. The testbench accepts both. The RTL is
  frozen and has not been changed.
- The integration notes' figures come from top_route_12 and slice_route_4,
  printed by scripts/integration_figures.tcl from the final databases
  with the project's SDC and sign-off's parasitics at each corner (clock
  arrivals, pins, scan chains, slice, bank and feedthrough places) and
  read from their sign-off outputs; the power split, the feedthrough's
  worst slack and the bump places still name top_route_11, whose
  placement top_route_12 kept. They are not from a signed-off top or a
  release build.
- Each rail's bumps stand 50 um apart in rows, but every fourth column
  step is 56 um, against the specification's 50 um.
- The DRC deck of the sign-off command ran on a sample of the slice's
  windows.
- OpenROAD's own threshold-swap repair crashed on the routed slice, so the
  slice ECO swaps cells by script.

## Sign-off and own checks

In the clean checkout of release_run_1, `signoff run
signoff/hiz_slice.toml --record` on that build's slice gave SIGNOFF PASS
with 27 checks passed (the lock check is not applicable outside the
project's own checkout). Before it, `signoff run signoff/hiz_slice.toml --record` passed in full (28 checks,
among them gatesim, equiv, rtl, crossings, routing, drc, lvs, ir, power,
slack, clocks, sdc, exceptions and goals; coverage 100% of lines and
branches, mutants 90%; run slice_route_4). `signoff run
signoff/hiz_top.toml --record` gives SIGNOFF FAIL, not signed off (run
top_route_12 after its threshold-swap ECO), with 26 checks passed, among
them gatesim, levels, goals, crossings, structure, drc (258 rules), lvs,
routing, ir, power, equiv, coverage and mutants; slack and electrical are
open under their pending rows, and clocks failed only on its own pending
row, which every clock item now passing had made stale (removed since).
The project's own scripts cover what the command does not measure, and
each is seen to fail on its bad input in `scripts/test_checks.sh`:

| Script | Checks |
|---|---|
| `scripts/bench_seeds.sh` | every bench run from eight random-initialization seeds (CI) |
| `scripts/gate_seeds.sh` | the same seeds on both levels' netlists |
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

`scripts/run_own_checks.sh` runs them all on the final builds. On the
slice of slice_route_4 and the top of top_route_12 after its ECO, 9 of 11
parts passed at first: the sign-off outputs hold the final netlists, scan
shift passes through all 4 slice chains, four-state simulation passes, the
IR-drop sum is 1.63% on VDD and 1.78% on VSS, the SLVT share is 15.97% over
the whole design, both floorplan checks and the channel check pass, and no
file (201 of them) names the withdrawn macro. The top's scan shift
simulation stopped on a clock gate of the L flavour, which the ECO's clock
cell swaps had made and the simulation models lacked; with its model added
(tb/scan/scan_cells.v) it passes through all 36 top chains when run alone.
Flat timing fails on hold only (-3.9 ps at SS, -3.8 ps at FF, on the input
port path that the top's sign-off reads at -4.3 and -4.1 ps); its setup
passes (+4.1 ps at SS). `scripts/gate_seeds.sh` passes 96 of 96 runs on the
slice netlist of slice_route_4 and, with the same model, 96 of 96 on the
top netlist of top_route_12. `make views` on those builds wrote 35 views
in 10 minutes, every view read in its consumer, and the top's Liberty
models matched the routed top's port timing within 1.8 ps at all three
corners (tolerance 4 ps). These views are of a top that is not signed
off.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's stages (`top-grt` ends with `top-grt-repair`, the repair on the global routes; `top-eco` is the threshold-swap ECO, with clock cell swaps for port register skew; with TOP_ECO_HOLD=1 it goes on with `top-eco-hold`, which inserts hold and slew buffers, routes their nets again with `top-eco-route`, extracts and swaps once more) |
| `make top-eco-place` | the placing ECO of top_eco_8, with its routing |
| `make top-picture` | a picture of the latest routed top |
| `make signoff` | every level from the sources to GDS, then the sign-off command at both levels with `--record` (SIGNOFF_RECORD= leaves the records) and `scripts/run_own_checks.sh` (about 5 hours or more; release_run_1 was stopped after 4 h 30 min in the top's detailed route) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views` |

Make `build/` a link to a folder outside the checkout before long runs.
Documents are in `doc/` (specification, interface, integration notes, review
table and protocol models), run records in `runs/`.
