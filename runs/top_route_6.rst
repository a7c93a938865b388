==================================================================
top_route_6: pins off the channels, clustered trees, sign-off margins
==================================================================

1. Run
======

The top was rebuilt from synthesis with ``make top-place``, ``top-cts``,
``top-grt`` and ``top-route`` (build folder given by TOP_BUILD, placement
and clock tree on 4 threads, global route, its repair and detailed route on
12), against the slice of slice_route_3 and the slice views of
top_route_5, at commits 7942f0b (placement to global route) and 9ad9688
(the repair on global routes). Three things changed against top_route_5,
each at a cause read from top_route_5's sign-off extraction (its record,
section 7):

- Pins. ``flow/top/pin_spread.tcl`` keeps every north and south pin 10 um
  from the channels between slice columns (north pins now from 188.7 um,
  against 178.3 um), so that no pin net runs down a channel on M3 or M5.
- Clock trees. CTS_ARGS in ``flow/hiz_top.mk`` gives the tree builder a
  sink clustering of at most 10 sinks within 30 um in place of its own
  choice (10 within 50 um for the ungated registers). A first setting also
  carried -balance_levels, which this OpenROAD reports as obsolete
  (CTS-0132) and ignores; it was taken out.
- Repair on global routes. ``flow/top/grt_repair.tcl`` splits every clock
  pin over 45 um from its driver as well as every one over 75 ps at SS,
  and repairs slew to 25% under the limit, setup to 25 ps and hold to
  10 ps of slack, against 10%, 5 ps and 4 ps, from the ratio of extracted
  to estimated capacitance on long nets (1.16 at the median, 1.33 at the
  90th percentile).

2. Placement, tree and global route
===================================

Slack is the flow's, at SS, with the margins of the flow.

===================================  ==============  ==============
Figure                               top_route_5     top_route_6
===================================  ==============  ==============
Cells after detailed placement       30,875          30,862
Slew repair at placement             58 buffers,     79 buffers,
                                     18 nets         29 nets
Setup before repair after the tree   -209.8 ps,      -115.5 ps,
                                     967 endpoints   910 endpoints
Setup after repair after the tree    -20.6 ps        -4.0 ps
Buffers inserted (removed) after     2,457 (1,453)   1,289 (821)
  the tree
Hold buffers after the tree          880, stopped    5,965, to
                                     at -107.1 ps    +5.0 ps
Setup after the flow's global route  -4.0 ps         -5.5 ps
Hold buffers in the flow's global    2,669           815
  route
Cells after the flow's global route  42,837          42,165
Global route overflow                0               0
Global route usage M3, M7            15.07%, 5.72%   13.41%, 7.39%
===================================  ==============  ==============

Clock arrivals at the tree stage's database (placement parasitics, SS,
register clock pins of clk):

==================================  ==============  ==============
Figure                              top_route_5     top_route_6
==================================  ==============  ==============
Mean arrival                        868.1 ps        875.8 ps
Earliest, latest                    799.2, 993.5    783.7, 1056.0
Pins over 50 ps from the mean       1,672           751
Pins over 60 ps of slew             68              69
==================================  ==============  ==============

The clustering did not reach the trees behind clock gates: the builder
still gave the update router's gated nets no leaf buffers (g_return[1].
bus_clk: "Leaf buffers 0", 86.4 um average sink wire), as before. Fewer
registers stand far from the mean, but the latest are later: the
distributor's skid registers at the die's west end hang behind two long
wire buffers (wire32862, 110.2 ps) and a leaf buffer at 106.8 ps, 180 ps
after the mean (115 ps in top_route_5).

3. Repair on the global routes
==============================

=======================================  =========  =======  =======  =====
Step                                     Setup SS   Hold FF  Hold SS  Slew
=======================================  =========  =======  =======  =====
Flow's global route                      -5.45      -14.31   -12.71   171
Round 1, 78 clock pins split             -31.33     -37.99   -50.04   171
Round 1, slew (219 buffers, 165 nets)    -277.52    -37.99   -50.04   97
Round 1, setup (295 buffers)             -18.96     -37.99   -50.04   22
Round 1, hold (2,517 buffers)            -18.96     +10.01   +10.03   22
Round 1, slew and setup again            -18.96     +8.13    +10.03   0
Round 1, changed nets routed again       -0.83      -5.05    +7.64    0
Round 2, setup                           +15.65     -5.05    +7.64    0
Round 2, hold (44 buffers)               +3.75      +10.00   +13.43   0
Round 2, slew and setup, routed again    +15.65     +10.00   +13.43   0
=======================================  =========  =======  =======  =====

Slack in ps in the flow's timing (hold with the slices' arcs at an early
derate of 0.91), slew as pins over the limit. 46,053 cells. The stage ends
10 ps of setup short of its 25 ps margin and meets its hold and slew
margins (top_route_5: +1.0 ps, +4.6 ps, no slew miss).

The first try of the stage, with a hold margin of 20 ps, found 8,426 hold
endpoints and stopped with RSZ-0060 (the resizer's maximum buffer count,
10% of the instances) after 4,610 buffers and 35 minutes. The second try
ran at 10 ps with a 40% share.

4. Detailed route
=================

``make top-route`` (12 threads) on the repaired database:

=====  ==============  ==============
Pass   top_route_5     top_route_6
=====  ==============  ==============
0      27,200          34,405
1      5,067           6,413
2      3,782           4,863
3      381             388
4      142             75
5      73              37
6      35              31
7      36              31
8      25              1
9      5               1
10     5               1
11     0               0
=====  ==============  ==============

The route ended clean; the step took 2 h 3 min (top_route_5: 2 h 15 min), peak
memory 23.2 GB. ``make top-final`` then wrote the GDS; the ECO stage did
not run, since it routes the whole top again (about 2 h 15 min) and the
session had no room for it. The layout picture is
``runs/pictures/top_route_6.png``: no pin net runs in a channel.

5. Sign-off
===========

``signoff run signoff/hiz_top.toml --record`` on this top (23 minutes)
gives::

  SIGNOFF OPEN hiz_top (not signed off): 26 passed; open: slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc passed on 406 of the die's 2,030 windows, as did lvs, routing, ir,
power, gatesim, equiv and the rest.

==========================  ==================  ==================
Figure                      top_route_5         top_route_6
==========================  ==================  ==================
Setup at SS                 -71.9 ps            -61.4 ps
                            (240 endpoints,     (39 endpoints,
                            4.24 ns in all)     0.53 ns in all)
Hold at SS                  -19.4 ps            -20.9 ps (44)
Hold at TT                  -14.6 ps            -3.9 ps (5)
Hold at FF                  -19.9 ps (339)      -29.4 ps (35)
Pins over 0.32 ns at SS     62                  14
Clock pins over 60 ps, TT   46 (115.8 ps)       1 (61.1 ps)
Port register skew at SS    99.0 ps             139.8 ps
                            (322 registers)     (29 registers)
Cell area                   6,210 um2           6,448 um2
==========================  ==================  ==================

Each fix took its class down where it aimed: no pin net runs in a
channel and the north port nets left the slew list (14 pins, all inputs
of placement buffers and slice pins on spine nets, against 62); clock
slew fell from 46 pins to one pin 1.1 ps over; the endpoints missing
setup fell from 240 to 39 and those missing hold at FF from 339 to 35.

What is left gathers on one leaf. The latest register clock pins are the
distributor's skid and credit registers and u_res_merge.slice0_credit[4]
at the die's west end (0.872 ns at SS against a mean of 0.732 ns), whose
leaf buffer hangs 257 um of clock wire from a branch at the die's centre
(top_cts_7, section 3). That leaf gives the worst setup path
(u_dist.g_port[1].u_skid.read_q to u_dist.req1_valid[7], -61.4 ps), the
worst hold at FF (u_slice4/req_credit[0] to
u_dist.g_port[0].g_credit[4].returned_q, -29.4 ps) and the worst port
skew (slice0_credit[4], 139.8 ps). The other setup misses run from the
update router's return registers into u_slice7 and u_slice3 (-45.0 ps and
less), the other hold misses from slice outputs into the result merge's
FIFOs (-20.9 ps at SS).

6. State and next step
======================

This is the third recorded attempt at the routed top since the slice
views changed (top_route_4 stalled in detailed routing, top_route_5 and
top_route_6 routed and signed off OPEN). The next build's first fix is the
west end's clock: a tap of the tree at the distributor, so that its
registers stop hanging off a branch at the centre; then clock gate cloning
(top_cts_7) judged at global route, and an ECO of the routed top for the
few endpoints left, which now routes the whole top again (about 2 h).

7. Flat timing and own checks
=============================

``scripts/run_own_checks.sh`` on this top and the slice of slice_route_3:
11 of 12 parts pass (sign-off outputs, scan shift of both levels, four
states, IR-drop sum 1.63% on VDD and 1.78% on VSS, SLVT share 15.69% over
the whole design and 7.59% at the top, both floorplan checks, channels,
withdrawn macro). Flat timing fails:

=====  ======  ===========  ==========  ==========================
Mode   Corner  Setup WNS    Hold WNS    Top sign-off (views)
=====  ======  ===========  ==========  ==========================
func   SS      -61.4 ps     -22.4 ps    setup -61.4, hold -20.9
func   FF      +170.5 ps    -27.4 ps    hold -29.4
shift  SS      +270.2 ps    -22.4 ps
shift  FF      +583.3 ps    -27.4 ps
=====  ======  ===========  ==========  ==========================

Flat timing and the top's sign-off with the slice views agree within
2 ps.

``scripts/gate_seeds.sh top`` on this top's netlist: built in 370 s, 96
runs in 146 s, 96 passed. ``make views`` on this top and the slice of
slice_route_3: 35 views in 12 minutes, every view read in its consumer,
and the top's Liberty models against the routed top compared 8,176 port
figures at each corner with no difference over the 4 ps tolerance (the
largest of a group's worst ports, 1.4 ps). These views are of a top that
is not signed off.
