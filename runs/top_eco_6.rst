====================================================================
top_eco_6: ECO of top_route_6 on its own extraction, routing stopped
====================================================================

1. Run
======

The ECO stage ran on a copy of top_route_6's routed and filled database
(``5_3_fillcell.odb``) at commit 44c0350: ``flow/top/extract.tcl`` (its own
extraction) and ``flow/top/eco.tcl`` on 2 threads, then
``flow/top/eco_route.tcl`` on 8 threads with TOP_ECO_REROUTE = changed. The
stage's routing step was written in this run's commit: only the nets of the
changed cells and of the cells within a halo of them lose their wires, and
a pin without access point (DRT-1231) adds its net for another try.

2. Repair
=========

The stage's timing on its own extraction read top_route_6 exactly as
sign-off did (setup -61.4 ps at SS, hold -20.9 ps at SS and -29.4 ps at FF,
14 slew misses):

==============================  =========  =========  =========  ======
Step                            Setup SS   Hold FF    Hold SS    Slew
==============================  =========  =========  =========  ======
Routed (top_route_6)            -61.38     -29.37     -20.90     14
Slew repaired                   -61.38     -29.37     -20.90     0
Setup repaired (48 endpoints)   +5.27      -29.37     -20.90     0
Hold repaired (401 endpoints,   +5.27      +4.01      +4.08      0
400 buffers)
==============================  =========  =========  =========  ======

Slack in ps, slew as pins over the limit. 475 cells were new, resized or
moved. Clock slew and port register skew are not repaired by this stage
(the west-end leaf of top_route_6 stays 147 ps late), so its result could
not pass sign-off's clocks check.

3. Routing
==========

The first form of the routing step took the nets within 2 um of a changed
cell: 13,890 nets. With a halo of
0.5 um it took 4,313 nets (475 changed cells, 2,622 cells beside them) and
removed 3,899 wires; the global route of those nets took under 2 minutes.
Detailed routing (8 threads) then ran its first pass over the whole die:

===========  ==========  ==============  =======
Progress     Violations  Elapsed         Memory
===========  ==========  ==============  =======
10%          1,389       2 min 32 s      13.7 GB
50%          14,084      15 min 21 s     20.8 GB
70%          19,276      about 25 min    21.1 GB
===========  ==========  ==============  =======

It was stopped at 70% of its first pass, to leave the machine to the
detailed route of top_route_8 (two detailed routes of the top do not fit its
47 GB). The first pass of a full route of the top takes 21 minutes on 12
threads (top_route_6, 34,405 violations at its end), so the ECO's first
pass costs about as much as a full route's: the router walks the whole die
whatever the number of open nets. No DRT-1231 was met before the stop.

4. Outcome
==========

Not routed; no figures of this run reach sign-off. The repair itself
(475 cells for +5.3 ps setup and +4.0 ps hold on sign-off's own parasitics)
shows that setup, hold and slew of a routed top with sign-off's
extraction are within an ECO's reach; its routing time is not yet known.
