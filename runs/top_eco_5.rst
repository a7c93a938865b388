=================================================================
top_eco_5: ECO of the routed top with a bounded route of its own
=================================================================

1. Run
======

``make top-eco`` (``flow/top/eco.tcl``, 12 threads) ran twice on the routed
and filled top of top_route_3, with its own extraction and the
slew-indexed slice views, at commits e7efe91 and c06816c. Against
top_eco_4 the stage had the 0.91 early derate on the slices' arcs for hold
repair, a hold margin of 4 ps, and a bounded global route of the changed
nets.

2. Repair
=========

Both runs repaired alike (the flow's timing, its own extraction):

==============================  =========  =========  =========  ======
Step                            Setup SS   Hold FF    Hold SS    Slew
==============================  =========  =========  =========  ======
Routed (top_route_3)            -166.85    -23.79     -26.15     1,839
Clock pins split (3 buffers)    -166.85    -47.81     -36.78     1,839
Slew repaired                   -85.73     -47.81     -36.78     12
Setup repaired                  +5.76      -47.81     -36.78     13
Hold repaired                   +5.76      +4.01      +4.69      13
==============================  =========  =========  =========  ======

Slack in ps, slew as pins over the limit. 2,154 cells were new, resized or
moved. The 13 slew misses lie on 8 nets (net21531, net21629, net22673,
net22835, net22881, net23108, net23141, net25672).

3. Routing
==========

First run (commit e7efe91): ``global_route -end_incremental
-congestion_iterations 5 -allow_congestion -resistance_aware`` ran 45
minutes on one thread inside FastRouteCore::mazeRouteMSMD (read from the
process's stack with gdb) and was stopped, as top_eco_4's had been after 50
minutes. A full global route of the top takes 98 s (top_route_3).

Second run (commit c06816c): the 3,625 changed nets lost their wires and a
full ``global_route`` routed them in 6 min 18 s with no overflow (it routes
only nets without wires and counts the others' wires as used). Detailed
routing (12 threads):

=====  ==========  =======
Pass   Violations  Time
=====  ==========  =======
0      36,039      22 min
1      2,878       21 min
2      stopped     6 min
=====  ==========  =======

Pass 1 left, among others, 275 M1 spacing misses, which routing on M2 and
above can clear only by moving the untouched nets whose vias stand beside
the new cells. Pass 2 stopped with::

  [ERROR DRT-1231] Pin u_upd_router.g_return\[0\].data_pin_q\[38\]$_DFF_P_/SI
  does not have access point

That pin's net (net30392, from hold30393/Y) has the same pins and places
before and after the ECO (read from 5_3_fillcell.odb and 5_5_eco_placed.odb),
so it kept its wire. Pin access had found access points for every pin
(stdCellPinNoAp = 0), so the router lacks them only for nets that it reads
as routed, and stops once it rips one of them up.

4. Cause and change
===================

An ECO that keeps the untouched nets' wires cannot finish in this spine:
the new cells stand among untouched nets, which the router must move. The
stage now removes every signal net's wire after the repair and routes the
whole top again from a full global route. That costs a full detailed route
(2 h 37 min for top_route_3 on 8 threads). The changed stage has not run.

The first two passes also showed the spine's density at work: pass 0 of
this ECO had 36,039 violations against 22,126 for the whole top in
top_route_3, since the 2,154 changed cells went into the spine's centre,
the densest part of the die (see top_route_5).
