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
