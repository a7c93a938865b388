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

![Routed top, run top_route_6](runs/pictures/top_route_6.png)

## Status

The RTL was frozen at commit e7e23d5 (LANES = 8). Since then only
simulation code changed: the checks of every unit now arm after eight cycles
of reset (commit dabc91f). The slice (hiz_slice) was rebuilt from that RTL to
GDS and passes the full sign-off run with `--record`: **SIGNOFF PASS** at the
slice level (run slice_route_3). The last full sign-off run of the top
(hiz_top) with `--record` gives **SIGNOFF OPEN**, not signed off (run
top_route_6, commits 7942f0b and 9ad9688, built from synthesis with the
slice of slice_route_3 and routed without an ECO): setup, hold, port
register skew, one clock pin's slew and 14 slew misses. The design as a
whole is **not signed off**.

top_route_6 answers what top_route_5's sign-off extraction showed: pins
at the channels' edges had sent 144 pin nets down the channels on M3 and
M5, the trees behind clock gates had no leaf buffers, and long nets read
16 to 33% more capacitance than the flow's estimate. Its pins keep 10 um
from the channels, far clock pins are split and slew, setup and hold are
repaired on the global routes with margins against that extraction. The
detailed route ended clean (2 h 3 min). Against top_route_5, setup went
from -71.9 ps on 240 endpoints to -61.4 ps on 39, hold at FF from 339
endpoints to 35 (but -29.4 against -19.9 ps), slew misses from 62 to 14,
clock slew misses from 46 pins to one, and port register skew from 322
registers over to 29 (but 139.8 against 99.0 ps). The worst setup, hold
and skew figures all lie on one clock leaf at the die's west end, which
hangs 257 um of clock wire from a branch at the centre
(runs/top_route_6).

## Targets

The following table compares the targets with the figures measured so far.
Slice figures come from the sign-off run of slice_route_3 (commit dabc91f),
top setup and hold from the sign-off run of top_route_6 (commit 9ad9688,
database without ECO); the other top rows name
their runs. Paths
through the SRAM model rest on its typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform hash | 2.0 tiles per cycle | 2.000 | bench, workload (RTL) |
| Request to result without contention | at most 8 cycles | 8 | bench, latency (RTL) |
| Setup at SS, 5% OCV, slice | 0 ps | +4.8 ps (extracted, signed off) | slice_route_3 |
| Hold at SS and FF, slice | 0 ps | +25.6 ps at SS, +10.4 ps at FF | slice_route_3 |
| Setup at SS, 5% OCV, top | 0 ps | -61.4 ps (39 endpoints); -71.9 ps in top_route_5, -31.0 ps in top_route_3 | top_route_6 |
| Hold at SS and FF, top | 0 ps | -20.9 ps at SS, -29.4 ps at FF (35 endpoints) | top_route_6 |
| Slice starting utilization | 53% | 52.37% (165.024 x 110.970 um) | RTL freeze, own floorplan check |
| Plain channels between slices | at most 12 um | 10.800 and 11.232 um, no rows | top_route_2, own channel check |
| SLVT share of instances | at most 35% | slice 16.96%, top 7.59%, whole design 15.69% (53,246 of 339,437) | top_route_6, scripts/slvt_share.tcl |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | sum 1.63% (VDD), 1.78% (VSS): slice 0.36% and 0.39%, top 1.27% and 1.39% | slice_route_3, top_route_6, scripts/ir_sum.py |
| Withdrawn macro in netlists, macro lists, GDS | none | none in any netlist, LEF, GDS or the platform copy | own check on both levels |
| Slice cells | about 25,000 | 24,874 logic cells synthesized, 36,673 placed | slice_route_3 |
| Top cells of its own | about 17,000 | 20,614 synthesized, 30,862 placed, 46,053 after repair on global routes | top_route_6 |
| Die | about 2.5 to 1, at most 199,804 um2 | 697.464 x 286.470 um (2.43 to 1) | top_route_3 |

## Open items

- The top's sign-off run fails (runs/top_route_6), and each miss stands in
  `signoff/pending`. Setup misses by 61.4 ps on 39 endpoints, hold by
  20.9 ps at SS and 29.4 ps at FF (35 endpoints at FF), port register skew
  reaches 139.8 ps against 50 ps on 29 registers, one register clock pin
  sees 61.1 ps of slew at TT against 60 ps, and 14 pins exceed the 0.32 ns
  slew limit at SS (place26452/A 0.440 ns). The worst setup path, the worst
  hold at FF and the worst skew lie on the distributor's skid and credit
  registers at the die's west end, on one leaf buffer that the tree builder
  hung 257 um of clock wire from a branch at the die's centre (0.872 ns at
  SS against a mean of 0.732 ns). The other misses run from the update
  router's return registers into u_slice7 and u_slice3 (setup) and from
  slice outputs into the result merge's FIFOs (hold). This is the third
  recorded attempt at the routed top since the slice views changed
  (top_route_4 stalled in detailed routing, top_route_5 and top_route_6
  signed off OPEN).
- Clock gate cloning before the tree (flow/top/clock_gates.tcl,
  TOP_GATE_CLONE_LIMIT, off by default) was judged at the tree only
  (runs/top_cts_7): it took register clock pins more than 50 ps from the
  mean from 751 to 466 and clock slew misses from 69 to 13 in the flow's
  estimate, but setup after the tree's repair from -4.0 to -73.0 ps. It has
  not been globally routed.
- No ECO of the routed top has routed yet. The first stopped with
  DRT-1231 because changed nets kept their wires, the second (top_eco_2)
  stalled on double-width port nets, and the fourth (top_eco_4) in its
  incremental global route. The fifth (top_eco_5, on top_route_3) repaired
  to +5.8 ps setup and +4.0 ps hold in the flow's timing, routed its 3,625
  changed nets globally in 6 minutes with a full global route, and then
  stopped in its third detailed pass with DRT-1231 on a scan input whose
  net had kept its wire: the router computes no access point for a net
  that it reads as routed, and must move untouched nets beside the new
  cells. The ECO stage therefore now routes every signal net again (the
  cost of a full detailed route), and passes a routed top through
  unchanged when it has nothing to repair. The changed stage has not run.
- Flat timing misses on top_route_6 (func SS setup -61.4 ps, hold
  -22.4 ps; FF hold -27.4 ps; the same hold in shift mode). It agrees with
  the top's sign-off with the slice views within 2 ps (-61.4, -20.9 and
  -29.4 ps), so its misses are the top's own (runs/top_route_6, section 7).
- top_route_4, at the stock placement density, did not finish detailed
  routing: the placer had gathered the units that talk to all eight slices
  in the spine's centre at 55 to 80% of each 10 um bin. Since top_route_5
  the top is placed at a density of 0.35 and repaired on its global routes
  before detailed routing, and both later builds routed clean.
- The clock plan of the specification (section 8.1) is written and
  reviewed (doc/design_review.rst, section 4) but not built. The top still
  balances its flops against the slices through about 15 delay buffers
  (682 ps at SS), hold repair needs thousands of buffers, and the scan
  chains are not stitched by clock branch. The top still runs the stock
  flow's stages with hooks, not stages of its own; its pins stand over the
  slices, and its feedthrough stages sit in the spine's centre, not at their
  fences.
- The slice's insertion grew from 238 ps to 250 ps in slice_route_3, and
  the top's tree was balanced against the old view.
- The in-flight table never holds more than five valid entries
  (specification, section 4.3), so slots 6 and 7 and the full-table stall
  are never used. This is a known weakness of the design.
- Mutants: top 30 of 30 and 20 of 20, slice 27 of 30 and 18 of 20. The
  slice survivors (the input-valid term of drained, the pipeline-empty term
  of issue, the store-busy term of return issue, and slot 6's user count and
  dirty bit) are shown unkillable by any input sequence in the
  specification, sections 4.3 and 4.4.
- The integration notes' figures come from runs top_route_2 and
  slice_route_2.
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
branches, mutants 90%). `signoff run signoff/hiz_top.toml --record` gives
SIGNOFF OPEN, not signed off (run top_route_6), with 26 checks passed,
among them gatesim, levels, goals, crossings, structure, drc (the deck on
406 of the die's 2,030 windows), lvs, routing, ir, power, equiv, coverage
and mutants, and slack, clocks and electrical open under their pending
rows. The project's own scripts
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

`scripts/run_own_checks.sh` runs them all on the final builds. On the
slice of slice_route_3 and the top of top_route_6, 11 of 12 parts pass:
the sign-off outputs hold the final netlists, scan shift passes through
all 4 slice chains and all 36 top chains, four-state simulation passes,
the IR-drop sum is 1.63% on VDD and 1.78% on VSS, the SLVT share is 15.69%
over the whole design, both floorplan checks and the channel check pass,
and no file names the withdrawn macro. Flat timing fails with func SS
setup -61.4 ps and hold -22.4 ps and FF hold -27.4 ps, within 2 ps of the
top's sign-off with the slice views (runs/top_route_6, section 7).
`scripts/gate_seeds.sh` passes 96 of 96 runs on the slice netlist of
slice_route_3 and 96 of 96 on the top netlist of top_route_6 (and of
top_route_5). `make views` on the top of top_route_6 and the slice of
slice_route_3 wrote 35 views in 12 minutes, every view read in its
consumer, and the top's Liberty models matched the routed top's port
timing at all three corners (8,176 port figures each, none over the 4 ps
tolerance). These views are of a top that is not signed off.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's stages (`top-grt` ends with `top-grt-repair`, the repair on the global routes) |
| `make top-picture` | a picture of the latest routed top |
| `make signoff` | every level from the sources to GDS, then the sign-off command at both levels and `scripts/run_own_checks.sh` (hours) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views` |

Make `build/` a link to a folder outside the checkout before long runs.
Documents are in `doc/` (specification, interface, integration notes, review
table and protocol models), run records in `runs/`.
