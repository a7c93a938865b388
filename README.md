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

![Routed top, run top_route_11](runs/pictures/top_route_11.png)

## Status

The RTL was frozen at commit e7e23d5 (LANES = 8). Since then only
simulation code changed: the checks of every unit now arm after eight cycles
of reset (commit dabc91f). On a new build machine both levels were rebuilt
from the committed files in an empty build folder, one stage after another
as `make signoff` runs them (not as one `make signoff` command, and the top
with two fixes of its port register search made after its global route had
stopped on them, runs/top_route_11):

- The slice (hiz_slice) passes the full sign-off run with `--record`:
  **SIGNOFF PASS** at the slice level (run slice_route_4, which repeats
  slice_route_3 to within a few hundredths of a ps).
- The top (hiz_top), routed clean and finished with its threshold-swap ECO,
  gives **SIGNOFF OPEN**, not signed off (run top_route_11, flow at commit
  4882fcf): hold at FF misses by 21.1 ps on 20 endpoints, 61 register clock
  pins exceed the clock slew limit, two port registers exceed the skew
  limit by 6.6 ps, and 12 pins exceed the slew limit. Setup passes (+6.4 ps)
  and so does every other check.

The design as a whole is **not signed off**, and release 1.0 has not been
named. The ECO on the routed top now swaps threshold flavours only, so no
wire moves and its own extraction stays sign-off's (the placing ECO of
top_eco_8 rerouted 6,650 nets and signed off at -142.4 ps setup against
its own estimate of +5.1 ps). Sharing one copy of a far clock pin's driver
among its far pins and placing it beside the driver left the long wire on
the copy's output, so the copies' pins break the clock slew limit, where
top_route_8's copies at the pins had not (runs/top_route_11, section 7).

## Targets

The following table compares the targets with the figures measured so far.
Slice figures come from the sign-off run of slice_route_4, top figures from
the sign-off run of top_route_11 after its ECO (flow at commit 4882fcf); the
other rows name their runs. Paths through the SRAM model rest on its
typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform hash | 2.0 tiles per cycle | 2.000 | bench, workload (RTL) |
| Request to result without contention | at most 8 cycles | 8 | bench, latency (RTL) |
| Setup at SS, 5% OCV, slice | 0 ps | +4.8 ps (extracted, signed off) | slice_route_4 |
| Hold at SS and FF, slice | 0 ps | +25.5 ps at SS, +10.4 ps at FF | slice_route_4 |
| Setup at SS, 5% OCV, top | 0 ps | +6.4 ps after the ECO (-76.4 ps on 49 endpoints before it); -97.6 ps in top_route_8 | top_route_11 |
| Hold at SS and FF, top | 0 ps | +10.8 ps at SS, -21.1 ps at FF (20 endpoints); -17.4 and -23.7 ps (403 endpoints at FF) in top_route_8 | top_route_11 |
| Slice starting utilization | 53% | 52.37% (165.024 x 110.970 um) | RTL freeze, own floorplan check |
| Plain channels between slices | at most 12 um | 10.800 and 11.232 um, no rows | top_route_2, own channel check |
| SLVT share of instances | at most 35% | slice 16.96%, top 7.88%, whole design 15.91% (52,758 of 331,522) | top_route_11 after its ECO, scripts/slvt_share.tcl |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | sum 1.63% (VDD), 1.78% (VSS): slice 0.36% and 0.39%, top 1.27% and 1.39% | slice_route_4, top_route_11, scripts/ir_sum.py |
| Withdrawn macro in netlists, macro lists, GDS | none | none in any netlist, LEF, GDS or the platform copy | own check on both levels |
| Slice cells | about 25,000 | 24,874 logic cells synthesized, 36,673 placed | slice_route_3 |
| Top cells of its own | about 17,000 | 20,614 synthesized | top_route_11 |
| Die | about 2.5 to 1, at most 199,804 um2 | 697.464 x 286.470 um (2.43 to 1) | top_route_3 |

## Open items

- The top's sign-off run fails (runs/top_route_11, after its ECO), and each
  miss stands in `signoff/pending`. Hold at FF misses by 21.1 ps on 20
  endpoints, scan and credit paths into registers on the fed late branch
  at the die's west end, whose clock arrives 113 ps after the
  distributor's gated port tree. 61 register clock pins exceed the 60 ps
  clock slew limit at TT (151.7 ps worst), all on the 13 shared copies of
  far clock pins' drivers, which the flow now places beside the driver
  (top_route_8's copies at the pins passed). Port register skew reaches
  56.6 ps at SS against 50 ps on 2 of 2,350 registers, both below a clock
  gate of the update router. 12 pins exceed the 0.32 ns slew limit at SS
  (place26851/A 0.365 ns). This is the fifth recorded attempt at the routed
  top since the slice views changed (top_route_4 stalled in detailed
  routing, top_route_5, top_route_6, top_route_8 and top_route_11 signed off
  OPEN), and the first with setup met.
- The ECO stage swaps threshold flavours only (`make top-eco`,
  flow/top/eco_swap.tcl). It cannot add a hold buffer, and the placing ECO
  (`make top-eco-place`) degrades the nets that it routes again
  (runs/top_eco_8). Its hold swaps never lowered the hold of a path whose
  cells are already of the slowest flavour or that starts at a slice.
- The scan chains are put in clock leaf order after the tree
  (flow/top/scan_restitch.tcl, on since top_route_11). No lockup latch is
  placed.
- Clock gate cloning before the tree (flow/top/clock_gates.tcl,
  TOP_GATE_CLONE_LIMIT, off by default) was judged at the tree only
  (runs/top_cts_7): it took register clock pins more than 50 ps from the
  mean from 751 to 466 and clock slew misses from 69 to 13 in the flow's
  estimate, but setup after the tree's repair from -4.0 to -73.0 ps. It has
  not been globally routed.
- The ECO's port register moves (TOP_ECO_PORT_MOVES) and the repair's on
  the global routes have not moved a register in a routed build: on
  top_route_11 every register more than 40 ps from the mean hung below a
  clock gate.
- Flat timing misses on top_route_11 after its ECO (func SS setup -5.4 ps
  on 3 endpoints, FF hold -22.9 ps in both modes). Its worst setup path
  ends inside u_slice3 on the update router's return bus, which the top's
  sign-off with the slice views reads at +6.4 ps, so flat timing reads it
  11.8 ps worse, and its FF hold is within 2 ps of the top's sign-off
  (-21.1 ps).
- top_route_4, at the stock placement density, did not finish detailed
  routing: the placer had gathered the units that talk to all eight slices
  in the spine's centre at 55 to 80% of each 10 um bin. Since top_route_5
  the top is placed at a density of 0.35 and repaired on its global routes
  before detailed routing, and both later builds routed clean.
- The clock plan of the specification (section 8.1) is written and
  reviewed (doc/design_review.rst, section 4) but its trunk is not built.
  The top's tree is the tree builder's, mended by three steps
  (specification, section 8.1), and still balances its flops against the
  slices through about 15 delay buffers (694.4 ps mean arrival at SS in
  top_route_11). The
  mending steps were reviewed on their own (doc/design_review.rst,
  section 5): of ten cases, one is fixed (no feed above a clock gate) and
  the others are open or done in part, among them the driver copies'
  load (M9). The top still runs the stock flow's stages with
  hooks, not stages of its own; its pins stand over the slices, and its
  feedthrough stages sit in the spine's centre, not at their fences.
- The shared driver copies and the port register moves changed the clock
  mending steps after their review (doc/design_review.rst, section 5, case
  M9 updated), and the changed steps have not been reviewed again.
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
- The integration notes' figures come from top_route_11 and slice_route_4,
  printed by scripts/integration_figures.tcl from the final databases and
  read from their sign-off outputs, except the views' port timing check,
  which comes from `make views` on those builds.
- Each rail's bumps stand 50 um apart in rows, but every fourth column
  step is 56 um, against the specification's 50 um.
- The DRC deck of the sign-off command ran on a sample of the slice's
  windows.
- OpenROAD's own threshold-swap repair crashed on the routed slice, so the
  slice ECO swaps cells by script.

## Sign-off and own checks

`signoff run signoff/hiz_slice.toml --record` passes in full (28 checks,
among them gatesim, equiv, rtl, crossings, routing, drc, lvs, ir, power,
slack, clocks, sdc, exceptions and goals; coverage 100% of lines and
branches, mutants 90%; run slice_route_4). `signoff run
signoff/hiz_top.toml --record` gives SIGNOFF OPEN, not signed off (run
top_route_11 after its ECO), with 26 checks passed, among them gatesim,
levels, goals, crossings, structure, drc (258 rules), lvs, routing, ir,
power, equiv, coverage and mutants, and slack, clocks and electrical open
under their pending rows. The project's own scripts
cover what the command does not measure, and each is seen to fail on its
bad input in `scripts/test_checks.sh`:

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
slice of slice_route_4 and the top of top_route_11 after its ECO, 11 of 12
parts pass: the sign-off outputs hold the final netlists, scan shift
passes through all 4 slice chains and all 36 top chains, four-state
simulation passes, the IR-drop sum is 1.63% on VDD and 1.78% on VSS, the
SLVT share is 15.91% over the whole design, both floorplan checks and the
channel check pass, and no file (201 of them) names the withdrawn macro.
Flat timing fails with func SS setup -5.4 ps and FF hold -22.9 ps (see the
open items). `scripts/gate_seeds.sh` passes 96 of 96 runs on the slice
netlist of slice_route_4 and 96 of 96 on the top netlist of top_route_11.
`make views` on those builds wrote 35 views in 11 minutes, every view read
in its consumer, and the top's Liberty models matched the routed top's
port timing within the 4 ps tolerance at all three corners. These views
are of a top that is not signed off.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's stages (`top-grt` ends with `top-grt-repair`, the repair on the global routes; `top-eco` is the threshold-swap ECO followed by `top-eco-hold`, which inserts hold and slew buffers where the swaps leave misses, routes their nets again with `top-eco-route`, extracts and swaps once more) |
| `make top-eco-place` | the placing ECO of top_eco_8, with its routing |
| `make top-picture` | a picture of the latest routed top |
| `make signoff` | every level from the sources to GDS, then the sign-off command at both levels and `scripts/run_own_checks.sh` (hours) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views` |

Make `build/` a link to a folder outside the checkout before long runs.
Documents are in `doc/` (specification, interface, integration notes, review
table and protocol models), run records in `runs/`.
