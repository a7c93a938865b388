==============================================================
top_route_5: top placed at a lower density in the spine's centre
==============================================================

1. Run
======

The top was rebuilt from synthesis with ``make top-place``, ``top-cts`` and
``top-grt`` (build folder given by TOP_BUILD, placement and clock tree on 4
threads, global route on 12) at commit e7efe91, against the slice of
slice_route_3 and the slew-indexed slice views of top_route_4. One thing
changed against top_route_4: the top's placement target density
(PLACE_DENSITY in ``flow/hiz_top.mk``) is 0.35 in place of the 0.60 that
both levels shared.

The cause it answers: top_route_4's detailed route stalled at 45
violations, all in the spine's centre. A map of cell area in 10 um bins
over the spine, read from the databases after global routing, showed the
spine at 2 to 10% on most of its length, and x = 270 to 390 um at 55 to 80%
in top_route_4 (60 to 79% in top_route_3): the placer gathered the result
merge's FIFOs, the distributor's and the update router's spine logic there,
the units that talk to all eight slices.

The run was first judged at global route (sections 2 and 3), then routed
in detail, finished to GDS without an ECO, and signed off with --record
(sections 4 and 5).

2. Placement, tree and global route
===================================

Slack is the flow's, at SS, with the margins of the flow.

===================================  ==============  ==============
Figure                               top_route_4     top_route_5
===================================  ==============  ==============
Placement target density             0.60            0.35
Cells after detailed placement       30,819          30,875
Slew repair at placement             112 buffers,    58 buffers,
                                     47 nets         18 nets
Setup before repair after the tree   -110.3 ps,      -209.8 ps,
                                     792 endpoints   967 endpoints
Setup after repair after the tree    -25.1 ps        -20.6 ps
Buffers inserted after the tree      1,381           2,457
Hold after the tree's hold repair    +5.0 ps         -107.1 ps
Hold buffers after the tree          5,793           880
Setup repair after global route      254 buffers     183 buffers
Hold buffers after global route      481             2,669
Setup after global route repair      +2.5 ps         -4.0 ps
                                                     (2 endpoints)
Hold after global route repair       +5.0 ps         +5.0 ps
Cells after global route             42,674          42,837
Global route overflow                0               0
Global route usage M2, M4            45.57%, 44.49%  45.52%, 43.07%
Global route usage M3, M7            15.90%, 5.78%   15.07%, 5.72%
Spine centre, area per 10 um bin     55 to 80%       35 to 53%
  after global route                 (x 270-390)     (x 250-420)
===================================  ==============  ==============

The placement density heat maps of the spine after global route are in
``runs/pictures/top_route_4_spine.png`` and ``top_route_5_spine.png``
(OpenROAD's placement density map over y = 100 to 190 um): top_route_4
shows red and orange bins at the centre, top_route_5 none.

The centre's peak fell from 80% to 53% and spread over about 170 um in
place of 120 um. The price is wire: setup before repair after the tree
read -209.8 ps (u_slice3/req0_data[114]) against -110.3 ps, and the
tree's hold repair stopped at -107.1 ps on scan inputs of the result
merge's FIFO entries (u_res_merge.g_port[0].g_slice[3].u_fifo.g_entry[0].
data_q[3]/SI) with RSZ-0064, which the global route's repair then closed
with 2,669 buffers. After global route the flow's setup misses by 4.0 ps
at two endpoints, one of them the enable of a port clock gate of the result
merge (u_res_merge.g_port[0].u_port_gate.u_icg/ENA).

3. Repair on the global routes
==============================

A probe of the global-routed database (the top's constraints read on the
built tree, global-route parasitics) found 70 pins over the 320 ps slew
limit at SS, the worst u_slice3/upd1_data[57] at 947.6 ps: one BUFx3
placement buffer drove five loads over 354 um. The flow's global route
stage had repaired slew (16 buffers) before timing, and its setup repair
then removed 194 buffers (1,453 in the tree's repair), joining nets again.
35 register clock pins read over 60 ps at SS (93.7 ps worst).

A detailed route of that database, started first, was stopped in its first
pass, since its layout would have needed an ECO that routes the whole top
again (top_eco_5). The new stage ``flow/top/grt_repair.tcl`` (make
top-grt-repair, 12 threads) ran on it instead:

=====================================  =========  =======  =======  ======
Step                                   Setup SS   Hold FF  Hold SS  Slew
=====================================  =========  =======  =======  ======
Flow's global route                    +2.47      +1.67    +4.63    70
Round 1, 5 far clock pins split        +2.47      -22.22   +4.63    70
Round 1, slew (66 buffers, 52 nets)    -107.06    -22.22   +4.63    18
Round 1, setup (17 buffers, 43 sized)  +1.00      -22.22   +4.63    11
Round 1, hold (260 buffers)            +1.00      +4.55    +6.20    11
Round 1, slew and setup again          +1.00      +4.55    +6.20    4
Round 1, changed nets routed again     +1.00      -5.93    +6.20    0
Round 2, routed again                  +1.00      +4.55    +6.20    0
=====================================  =========  =======  =======  ======

Slack in ps in the flow's timing (hold repair with the slices' arcs at an
early derate of 0.91), slew as pins over the limit. Setup ends at +1.0 ps
against its 5 ps margin (u_slice7/req0_data[51], RSZ-0062).

A first try of the stage with one round ended at -40.0 ps setup and
-5.9 ps hold after its changed nets were routed again, so the stage runs a
second round on the new routes.

4. Detailed route
=================

``make top-route`` (12 threads) on the repaired database, at commit
4d8b6fc:

=====  ==============  ==============  ==============
Pass   top_route_3     top_route_4     top_route_5
=====  ==============  ==============  ==============
0      22,126          29,243          27,200
1      4,831           10,467          5,067
2      4,299           9,529           3,782
3      677             2,758           381
4      76              1,583           142
5      29              1,034           73
6      13              729             35
7      11              594             36
8      ..              ..              25
9      0               ..              5
10     ..              111             5
11     ..              ..              0
=====  ==============  ==============  ==============

The route ended clean after 2 h 13 min (top_route_3: 2 h 37 min on 8
threads; top_route_4 stopped at 45 after 3 h 50 min). The 64 violations
left after pass 5 lay at the spine's edges beside the slices' pin fields
(x = 255, 282, 288 and 417 um), not in its centre. ``make top-final`` then
wrote the GDS; the ECO stage did not run (section 5).

5. Sign-off
===========

``signoff run signoff/hiz_top.toml --record`` on this top
(``runs/pictures/top_route_5.png``) gives::

  SIGNOFF OPEN hiz_top (not signed off): 26 passed; open: slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc passed on 406 of the die's 2,030 windows (1,808 s), as did lvs,
routing, ir, power, gatesim, equiv and the rest.

==========================  ==================  ==================
Figure                      top_route_3         top_route_5
==========================  ==================  ==================
Setup at SS                 -31.0 ps            -71.9 ps
                            (17 endpoints)      (240 endpoints)
Hold at SS                  -26.0 ps            -19.4 ps
Hold at FF                  -22.8 ps            -19.9 ps
                            (112 endpoints)     (339 endpoints)
Pins over 0.32 ns at SS     68                  62
Clock pins over 60 ps, TT   3 (180.7 ps)        46 (115.8 ps)
Port register skew          within 50 ps        99.0 ps at SS
                                                (322 registers)
==========================  ==================  ==================

The flow's timing on global routes read +1.0 ps setup, +4.6 ps hold and
no slew miss; the extracted layout reads 73 ps worse in setup. The worst
setup path runs from the update router's return register through five
placement buffers to u_slice3/upd3_data[19] at the die's east end. The
slew misses are the input buffers of north port nets (input1102/A
0.447 ns), as in top_route_3 (input1095/A 0.446 ns), which the flow's
timing does not see. The clock misses are new: the lower density spread
each leaf's registers, so 46 clock pins exceed the TT slew limit and 322
port registers sit more than 50 ps from their clock's mean arrival.

6. State and next step
======================

The lower density made detailed routing converge (0 violations in 2 h 13
min against a stall at 45), and the repair on global routes removed the
flow's slew and far-clock misses before routing. It cost clock quality and
setup: the spread leaves and longer spine wires. The next build keeps the
repair stage and a density between the two (the centre's peak at 53%
routed, at 80% it stalled), limits the tree's leaf spread, and brings the
north port nets' slew into the flow's timing. An ECO on this layout routes
the whole top again (about 2 h 15 min) and did not fit this session.

7. Sign-off's extraction against the flow's estimate
====================================================

Probes after the sign-off run (one OpenROAD session on the global-routed
database with the flow's global-route parasitics, one on the final
database with sign-off's SS parasitics, the top's constraints on the built
tree in both) compared the same nets and pins:

===============================  ===================  ===================
Figure at SS                     Global routes        Sign-off extraction
===============================  ===================  ===================
rbe1_data[18] net capacitance    26.8 fF              35.8 fF (29.1 fF
                                                      coupling)
input1102/A slew                 252 ps               428 ps (447 ps in
                                                      sign-off's report)
_18935_ (INVx4) load, its slew   53.3 fF, 236 ps      73.6 fF, 375 ps
u_upd_router.g_return[1].        68.4 ps              122.7 ps
data_q[5]/CLK slew
Worst setup                      +1.0 ps              -71.9 ps
===============================  ===================  ===================

Over all nets (the flow's SPEF written by ``estimate_parasitics
-global_routing -spef_file``, against sign-off's), the ratio of extracted
to estimated capacitance has a median of 0.97 for nets of 1 to 10 fF, 1.06
for 10 to 30 fF and 1.16 for 30 to 100 fF, with a 90th percentile of 1.33;
resistance reads 0.8 to 1.0 times the estimate. The misses come from the
long nets, in three places read from the final DEF:

- North and south pins at a channel's edge. 62 of the 324 north and 82 of
  the 261 south pin nets run 110 to 160 um down the channels between slice
  columns on M3 or M5, beside one another on adjacent tracks, not over the
  slices on M7: rbe1_data[18] runs 151 um of M3 at x = 177.2 um beside
  rbe1_data[53] at 177.237 um, 14.1 fF of coupling between the two. The
  pins of those groups stood at 178 to 197 um and 330 to 362 um, within a
  few microns of the channels (slice columns start at 177.98 and 354.24
  um), so the router's shortest path used the channel.
- Clock leaves behind gates. The update router's gated trees (77 to 86
  sinks each) got no leaf buffers from the tree builder ("Leaf buffers 0",
  86 um average sink wire). clkbuf_3_5_0 of g_return[1].bus_clk stands at
  x = 242 um and its six registers at 352 to 358 um; the 104 um wire
  carries 19 fF in the estimate and, with coupling in the spine, 31 fF
  extracted.
- Registers behind clock gates arrive late. Sign-off's clock arrivals at
  SS put the register counters of u_regs 150 ps, the return registers of
  the update router about 100 ps, and the distributor's skid registers up
  to 115 ps after the port registers' mean (0.725 ns): the builder hangs
  each gate at the depth of the ungated registers and its own tree adds
  the gate's delay and two or three levels.

A probe that moved each late gate's clock input to an earlier buffer of
its branch (46 of 91 gates, at the tree stage's database) made them later,
not earlier: the earlier buffers stand in the delay chains near the
branch points, up to 100 um away, and the wire and the buffer that the
probe put beside the gate cost more than the levels it skipped
(g_return[3].u_bus_gate 84.5 ps late before, 136.1 ps after, against the
same reference). It was not taken into the flow.

8. Flat timing and own checks
=============================

``scripts/run_own_checks.sh`` on this top and the slice of slice_route_3:
11 of 12 parts pass (sign-off outputs, scan shift of both levels, four
states, IR-drop sum, SLVT share, both floorplan checks, channels,
withdrawn macro). Flat timing fails:

=====  ======  ===========  ==========  ==========================
Mode   Corner  Setup WNS    Hold WNS    Top sign-off (views)
=====  ======  ===========  ==========  ==========================
func   SS      -80.5 ps     -30.1 ps    setup -71.9, hold -19.4
func   FF      +124.4 ps    -19.9 ps    hold -19.9
shift  SS      +275.2 ps    -30.1 ps
shift  FF      +583.9 ps    -19.9 ps
=====  ======  ===========  ==========  ==========================

Flat timing and the top's sign-off with the slice views now agree within
9 ps on setup and 11 ps on hold. On top_route_3, before the views carried
slew limits and slew-indexed arcs, setup read -176.2 ps flat against
-31.0 ps with the views. The worst flat hold endpoints are data inputs of
the result merge's FIFO entries
(u_res_merge.g_port[0].g_slice[3].u_fifo.g_entry[0].data_q[30]/D).

9. Gate-level seeds and hand-off views
======================================

``scripts/gate_seeds.sh top`` on this top's final netlist (with the slice
netlist of slice_route_3): built in 398 s, 96 runs in 169 s, 96 passed.

``make views`` on this top and the slice of slice_route_3 wrote 35 views in
13 minutes (``build/views/views.txt``) and every view read in its
consumer. The top's Liberty models against the routed top in the
OpenROAD session of ``scripts/read_views.tcl``, slow corner, tolerance
4.0 ps (worst port of each group, ps)::

  group     dir     figure  ports      model     routed    delta  status
  register  input   hold       50      159.9      160.6    -0.84  pass
  feed_in   input   setup     576     -176.7     -176.7    +0.00  pass
  raster    input   hold      322      578.8      579.4    -0.96  pass
  returns   input   setup     324     -346.8     -346.8    +0.00  pass
  results   input   hold        2      624.7      625.1    -3.07  pass
  results   output  late       98      967.6      967.6    -0.32  pass
  scan      input   hold       36      528.9      530.0    -1.10  pass

The typical and fast corners pass the same tolerance. These views are of
a top that is not signed off.
