=====================================================================
top_eco_8: ECO of top_route_8 on its own extraction, routing changed
=====================================================================

1. Run
======

``make top-eco`` on the routed and filled top of top_route_8 (12 threads),
at commit d58036a: the stage's own extraction, its repair
(``flow/top/eco.tcl``) and its routing of the changed cells' nets and of
the nets of the cells within 0.5 um of them (``flow/top/eco_route.tcl``).

2. Repair
=========

The stage's timing on its own extraction read top_route_8 exactly as
sign-off did (setup -97.6 ps at SS, hold -17.4 ps at SS and -23.7 ps at FF,
36 slew misses):

==============================  =========  =========  =========  ======
Step                            Setup SS   Hold FF    Hold SS    Slew
==============================  =========  =========  =========  ======
Routed (top_route_8)            -97.58     -23.68     -17.40     36
Slew repaired (30 buffers)      -97.58     -23.68     -17.40     4
Setup repaired (77 endpoints)   +5.12      -23.68     -17.40     4
Hold repaired (465 endpoints,   +5.12      +4.00      +4.43      4
802 buffers)
==============================  =========  =========  =========  ======

Slack in ps, slew as pins over the limit. 922 cells were new, resized or
moved. The four slew misses left lie on nets that repair_design could not
mend. Port register skew (93.4 ps at SS) is not repaired by this stage.

3. Routing
==========

The routing step listed 6,649 nets (922 changed cells, 4,856 cells within
0.5 um of them) and removed 5,817 wires. Its first try stopped 10% into the
router's first pass with::

  [ERROR DRT-1231] Pin u_res_merge.g_port\[1\].g_slice\[5\].u_fifo.g_entry\[2\].data_q\[33\]$_DFF_P_/SE does not have access point

on a scan enable pin whose net had kept its wire. The step meant to add
that pin's net and try again, but the error reaches Tcl as its code alone,
so the script could not read the pin and stopped. The stage now reads the
pin from the try's log in ``make top-eco-route`` and tries again up to
TOP_ECO_TRIES (8) times. The second try, with that net unrouted too, went
through the router's first pass without a stop:

=====================  ==============  ==============
Figure                 top_route_8     top_eco_8
                       (full route)    (second try)
=====================  ==============  ==============
Nets without wires     all             6,650
First pass             27,507          27,086
                       violations      violations
First pass, elapsed    24 min 4 s      19 min 27 s
Peak memory            23.2 GB         23.2 GB
=====================  ==============  ==============

The first pass left as many violations as a full route's first pass: the
6,650 open nets lie in the spine's centre among the nets they must cross,
so the router tears up about as much as it routes from scratch. The later
passes converged faster than a full route's, and the try ended clean:

=====  ==============  ==============
Pass   top_route_8     top_eco_8
=====  ==============  ==============
0      27,507          27,086
1      5,081           1,636
2      3,622           1,125
3      225             46
4      39              5
5      20              2
6      8               2
7      6               0
8      6               -
9      0               -
=====  ==============  ==============

Detailed routing took about 61 minutes of the try (top_route_8's full
route 1 h 37 min), and the try wrote the filled database as
``5_route.odb``.

4. Outcome
==========

``make top-final`` then wrote the GDS of the ECO's database, and
``signoff run signoff/hiz_top.toml --record`` ran on it (rows of
``runs/signoff.csv`` for hiz_top). Sign-off did not see what the ECO's own
estimate had promised:

=====================================  =====================  =====================
Figure (sign-off)                      top_route_8            top_eco_8
=====================================  =====================  =====================
Setup, SS                              -97.6 ps               -142.4 ps (139 endpoints)
Hold, TT                               -16.1 ps               -3.7 ps (1 endpoint)
Hold, FF                               -23.7 ps (403)         -9.6 ps (15 endpoints)
Pins over the slew limit, SS           36                     76 (place27523/A 0.590 ns)
Port register skew, SS / TT / FF       93.4 ps                94.1 / 91.8 / 90.3 ps
Power                                  419.7 mW               419.8 mW
=====================================  =====================  =====================

The worst setup path runs from ``u_dist`` at ``req0_data[134]`` into
``u_slice3``, through ``place24832``, which the ECO had resized. Its input
and output nets were routed again by the ECO's routing step and came back
with 92 and 129 ps of wire delay on 32 and 43 fF, with slews of 281 and
393 ps: the rerouted nets detour around the wires that stayed, in the
spine's centre where the router has least room. The ECO's estimate of
+5.1 ps had been made on the old wires of those nets (their new routes
did not exist yet), so it cannot see this. Hold improved at every corner,
since hold buffers sit on short local nets. Port register skew did not
move, as expected: the stage cannot mend it.

Cause and consequence: a placing ECO on the routed top degrades the nets
it routes again, and the worse the congestion around them, the more. The
next ECO (``flow/top/eco_swap.tcl``, ``make top-eco`` from top_route_10 on)
changes no cell's place or size: threshold swaps leave every wire in
place, so its own extraction stays the one that sign-off reads. Port
register skew moved to the repair on the global routes
(``flow/top/grt_repair.tcl``), before detailed routing lays the wires.
