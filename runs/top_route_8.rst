========================================================================
top_route_8: late clock branches fed early, far clock pins, slice clocks
========================================================================

1. Cause
========

Read from top_route_6's sign-off extraction (``SS.spef`` of its sign-off
run) in an OpenROAD session with the routed top (its record, section 5,
gives the misses):

- The distributor's skid and credit registers at the die's west end hang
  on ``clkbuf_leaf_9_clk_regs`` and ``clkbuf_leaf_10_clk_regs`` at
  x = 73 um, fed through ``wire32862`` (x = 188 um) and ``wire32863``
  (x = 331 um) from the level-4 net ``clknet_4_5_0_clk_regs`` at the die's
  centre. Their clock arrives 147 ps after the mean of the 7,216 clk
  registers (777.1 ps at SS). The worst setup path (-61.4 ps,
  ``u_dist.g_port[1].u_skid.read_q`` launched at 924.7 ps), the worst hold
  path at FF and the port register skew (139.8 ps) all end there.
- The 78 clock pins split on the global routes each got a buffer in series
  halfway along the leaf wire. Those registers arrived 78 to 143 ps after
  the mean; among them the update router's ``g_return[3].data_q`` and
  ``data_pin_q``, which start the setup misses into ``u_slice0`` (to
  -17.1 ps).
- The slice clock pins arrived at 323.2 to 417.5 ps. ``u_slice0``, the
  earliest, ends setup paths from the update router and starts the worst
  hold paths at SS (-19.7 ps into the result merge's FIFOs).

How far each stage's estimate can judge the tree was read by comparing, per
register, the arrival relative to the mean with sign-off's:

=================================  ===========  ========  ========  ===========
Stage's parasitics                 Correlation  Median    90th pct  Slice pins
                                                error     error     (worst)
=================================  ===========  ========  ========  ===========
Tree stage, clock wires at M5      0.979        2.9 ps    9.1 ps    62 ps
Global routes                      0.968        5.5 ps    11.5 ps   31 ps
=================================  ===========  ========  ========  ===========

So the registers' branches are judged at the tree stage, and the slice
clock pins on the global routes.

2. Changes
==========

- ``flow/top/clock_balance.tcl``, ``retap_late_branches``, run by
  ``flow/top/cts_post.tcl`` before the tree stage's repair: each topmost
  branch of the tree whose registers arrive more than TOP_LATE_BRANCH_PS
  (50 ps) after the mean gets a BUFx12f feed of its own from the input net
  of the ancestor whose output arrival takes out most of the lateness,
  placed beside that ancestor or halfway to the branch.
- ``split_far_clock_pins`` (``flow/top/repair_procs.tcl``): a far clock pin
  whose driver is a buffer gets a copy of that buffer, fed from the
  driver's input net and placed at the pin, in place of a buffer in series.
- ``delay_early_slice_clocks`` (``flow/top/clock_balance.tcl``), run first
  in the global-route repair: a slice clock pin more than
  TOP_SLICE_CLOCK_PS (20 ps) before the median of the eight gets BUFx4f
  delay buffers beside it until it is within that.
- The ECO stage's routing (``flow/top/eco.tcl``, ``flow/top/eco_route.tcl``,
  ``make top-eco``): see top_eco_6. It did not run on this top.

The placement is top_route_6's (its databases up to ``3_place.odb``,
copied into this run's build folder; nothing before the tree changed).

3. Clock tree
=============

Three forms of the tree stage's change ran on that placement (4 threads
each); the arrivals are of the clk registers at SS on the tree stage's own
estimate after its repair:

=================================  ===========  ===========  ===========  ===========
Figure                             top_route_6  a            b            c (taken)
=================================  ===========  ===========  ===========  ===========
Form                               none         branch       branch       feed buffer
                                                joined to    joined,      per branch,
                                                earlier net  50 ps,       50 ps,
                                                30 ps, 3     3 passes     1 pass
                                                passes
Branches changed                   -            44           14, stopped  5
Registers over 50 ps late          156          275          -            17
Latest, after the mean             122.1 ps     83.1 ps      -            67.8 ps
Standard deviation                 29.5 ps      30.4 ps      -            29.8 ps
West-end skid registers            +122.0 ps    -            -            +38.7 ps
Setup after the tree's repair      -4.0 ps      -24.2 ps     -            -19.1 ps
                                   (2 ep.)      (265 ep.)                 (8 ep.)
Hold buffers of the tree stage     5,965        8,504        -            8,498
=================================  ===========  ===========  ===========  ===========

Form a loaded the upper nets of the tree with the moved branches (12
leaves on one level-3 net in its second pass), so that their other
branches came later. Form b moved ``wire32862`` twice and then a level-3
buffer of 169 registers, and was stopped during its repair. Form c feeds
five branches: the update router's ``g_return[3].pin_clk`` level-3 buffer
(7 registers, 50.3 ps late), ``clkbuf_4_8_0_clk_regs`` (130 registers,
51.5 ps), ``delaybuf_107_clk`` (48 registers, 54.7 ps), ``wire32860`` (1
register, 71.7 ps) and ``wire32862`` (15 registers, 121.3 ps, fed from
``clknet_1_0_1_clk_regs`` halfway to it). A form c at 40 ps, read without
the repair, took ``wire32863`` (65 registers, 48.7 ps) as the topmost late
branch and left the west end at +90.4 ps; it was not run.

The tree stage's setup after repair is worse than top_route_6's on a few
input-port paths (``res0_ready`` into the result merge's FIFO write
pointers, -19.1 ps), and its hold repair inserted 2,533 more buffers; the
global-route stage repairs again (section 4).

4. Global route and its repair
==============================

=======================================  ==============  ==============
Figure                                   top_route_6     top_route_8
=======================================  ==============  ==============
Setup after the flow's global route      -5.5 ps         -8.3 ps
Hold buffers in the flow's global route  815             268
Global route overflow                    0               0
Global route usage M3, M7                13.41%, 7.39%   13.69%, 7.06%
=======================================  ==============  ==============

The repair on the global routes (``flow/top/grt_repair.tcl``, 12 threads,
35 minutes):

===========================================  =========  =======  =======  =====
Step                                         Setup SS   Hold FF  Hold SS  Slew
===========================================  =========  =======  =======  =====
Flow's global route                          -8.26      -15.96   -14.64   122
Round 1, slice clock pins delayed            +11.14     -15.96   -14.64   122
Round 1, 78 clock pins given driver copies   +1.54      -21.59   -16.45   122
Round 1, slew (221 buffers, 169 nets)        +1.54      -57.86   -44.55   0
Round 1, setup                               +12.91     -57.86   -44.55   0
Round 1, hold (2,640 buffers)                +12.93     +10.01   +12.96   0
Round 1, slew and setup again                +14.34     +8.40    +12.96   0
Round 1, changed nets routed again           +13.85     -11.65   -5.65    0
Round 2, hold (15 buffers)                   +13.85     +10.01   +12.73   0
Round 2, slew and setup, routed again        +13.85     +10.01   +12.73   0
===========================================  =========  =======  =======  =====

Slack in ps in the flow's timing (hold with the slices' arcs at an early
derate of 0.91), slew as pins over the limit.

The slice clock pins on the global routes, before and after their delay
buffers: 344.5, 416.2, 424.4, 392.0, 389.3, 392.0, 364.3 and 349.8 ps
(``u_slice0`` to ``u_slice7``, median 390.7 ps), then 394.8, 410.7, 424.4,
392.0, 389.3, 392.0, 391.0 and 398.1 ps: spread 35.1 ps against 80.1 ps.

Two tries of this stage stopped with EST-0104 (inconsistent parasitics)
after the driver copies, which are made by odb: first at the slice delay
buffers' insert_buffer, then (with the slice buffers first, and the copies
legalized and routed by closing and opening the incremental route) at the
slew repair. A placement estimate of every net after the copies, before the
global routes' estimate, cleared it; the third try is the one above.

Clock arrivals on the global routes (clk registers at SS, relative to their
mean):

=================================  ===========  ===========
Figure                             top_route_6  top_route_8
=================================  ===========  ===========
Mean                               789.3 ps     790.7 ps
Standard deviation                 27.0 ps      30.1 ps
Over 50 ps late                    168          42
Over 50 ps early                   346          647
Latest                             +135.0 ps    +64.6 ps
West-end skid registers            +106.3 ps    +21.2 ps
Slice clock pins, spread           79.8 ps      48.6 ps
=================================  ===========  ===========

The early side grew (346 to 647 registers more than 50 ps early). The feed
of ``delaybuf_107_clk`` was chosen 26 ps past its lateness, which accounts
for at most its 48 registers; the cause of the rest was not read.

5. Detailed route and finish
============================

``make top-route`` (12 threads) on the repaired database:

=====  ==============  ==============
Pass   top_route_6     top_route_8
=====  ==============  ==============
0      34,405          27,507
1      6,413           5,081
2      4,863           3,622
3      388             225
4      75              39
5      37              20
6      31              8
7      31              6
8      1               6
9      1               0
10     1               -
11     0               -
=====  ==============  ==============

The route ended clean in 1 h 37 min (top_route_6: 2 h 3 min), peak memory
23.2 GB. ``make top-final`` wrote the GDS, and the build folder took the
place of top_route_6's as ``build/flow_top``. The ECO stage did not run.
The layout picture is ``runs/pictures/top_route_8.png``.

6. Sign-off
===========

``signoff run signoff/hiz_top.toml --record`` on this top, at commit
0cb9319 for the flow (the restitch of top_grt_9 is off), gives SIGNOFF
OPEN: slack, clocks and electrical open, the other checks passed.

=====================================  ==================  ==================
Figure (sign-off)                      top_route_6         top_route_8
=====================================  ==================  ==================
Setup at SS                            -61.4 ps, 39 ep.    -97.6 ps, 65 ep.
Hold at SS                             -20.9 ps            -17.4 ps, 71 ep.
Hold at TT                             -3.9 ps             -16.1 ps, 135 ep.
Hold at FF                             -29.4 ps, 35 ep.    -23.7 ps, 403 ep.
Port register skew at SS               139.8 ps, 29 reg.   93.4 ps, 47 reg.
Port register skew at TT, FF           123.4, 114.2 ps     90.9 ps, 89.3 ps
                                                           (3 registers each)
Register clock pins over 60 ps at TT   1 (61.1 ps)         0
Pins over the 0.32 ns slew limit, SS   14 (0.440 ns)       36 (0.411 ns)
=====================================  ==================  ==================

``ep.`` counts endpoints, ``reg.`` port registers over the limit.

Clock arrivals of the clk registers at SS in sign-off's extraction, read in
an OpenROAD session with the final database and sign-off's ``SS.spef``:

=================================  ===========  ===========
Figure                             top_route_6  top_route_8
=================================  ===========  ===========
Standard deviation                 30.0 ps      29.0 ps
Over 50 ps late                    175          114
Over 50 ps early                   453          485
Latest, after the mean             +146.4 ps    +96.4 ps
Slice clock pins, spread           94.3 ps      46.7 ps
=================================  ===========  ===========

Own checks on this top and the slice of slice_route_3
(``scripts/run_own_checks.sh``): 11 of 12 parts pass. Flat timing fails
with func SS setup -109.2 ps and hold -22.0 ps and FF hold -23.6 ps: its
worst setup path is the sign-off's worst (11.6 ps worse flat), and its
worst hold at SS runs from ``u_slice1``'s outputs into the result merge's
FIFOs. The SLVT share over the whole design is 15.53%, the IR-drop sum
1.63% on VDD and 1.78% on VSS. ``scripts/gate_seeds.sh top`` passes 96 of
96 runs on this netlist (a first try stopped on a flaw of the script,
which the README describes), and ``make views`` read all 35 views, with the
top's Liberty models within 4 ps of the routed top's port timing at all
three corners (8,176 port figures each).

7. Cause of the misses
======================

The fed branch and the slice delay buffers did what they were built for:
the west-end skid registers are no longer the latest, the slice pins'
spread halved, and no register clock pin breaks the clock slew limit. The
driver copies did not. Each copy of a gated tree's level-3 buffer
(``clkbuf_3_*__f_u_upd_router.g_return[*].bus_clk`` and ``pin_clk``) loads
that buffer's input net with a BUFx12f input and a wire of 45 um or more,
so the whole gated tree came later: the 77 ``g_return[1].data_q``
registers moved from 37.4 ps before the mean to 7.2 ps before it, and the
copies' own registers sit 39 ps after it. Setup from those registers into
the slices (``g_return[1].data_q[41]`` to ``u_slice3/upd1_data[41]``,
-97.6 ps) and hold between copy-fed and original-fed registers of the same
gated tree (``data_pin_q[9]`` to ``data_q[6]``, -17.4 ps at SS, 403
endpoints at FF) follow from that. The port skew miss is one distributor
register on a copy (``u_dist.g_port[0].u_skid.valid_pin_q``, 96.4 ps after
the mean, on ``grt_clock_3``). Case M9 of the clock mending review (Design
Review, section 5) names this fault. The loading of the input nets is read
from the arrivals and the copies' connections; the gated trees' nets were
not measured one by one.

The slew misses are the class of top_route_6: inputs of placement and
input buffers and slice pins on long port nets (``place25794/A`` at
0.411 ns), which the repair on global routes had left 25% under the limit
on its own estimate.

8. Next
=======

- Drop the driver copies for gated trees, or share one copy among the far
  registers of a driver and take it from the driver's own output side, and
  repeat the arrival checks after the copies.
- Turn on the restitch of top_grt_9 (4,607 hold buffers against 11,421).
- Run the ECO stage on the routed top with sign-off's extraction
  (top_eco_6 repaired top_route_6 to +5.3 ps setup and +4.0 ps hold with
  475 cells); its routing time is not known.
