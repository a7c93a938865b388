==========================================================
top_cts_7: clock gates cloned beside their registers (tree)
==========================================================

1. Run
======

top_route_6's placement (its ``3_place.odb``, copied) was taken through
``make top-cts`` (4 threads) with clock gates cloned before the tree:
``flow/top/clock_gates.tcl``, called from ``flow/top/cts_pre.tcl``, copies
each gate that drives more than 12 registers so that every copy drives at
most 12, splits the registers into runs along x and places each copy at
the centre of its run (``make top-cts TOP_GATE_CLONE_LIMIT=12``; the run
itself used the same code before the limit became a setting). 91 gates
were cloned into 346 copies. It was judged at the tree only: it did not go
on to global route in this session, since top_route_6 held the machine's
detailed route.

The cause it answers: the tree builder hangs each gate at the depth of the
ungated registers and builds a tree of its own below it, so the registers
behind gates arrived 100 to 150 ps after the port registers' mean in
top_route_5's sign-off, and the update router's gated trees had no leaf
buffers (a branch buffer 110 um from its registers).

2. Results
==========

Clock arrivals at the tree stage's database after the tree's repair
(placement parasitics, SS, register clock pins of clk), and the flow's
figures of the tree stage:

====================================  ==============  ==============
Figure                                top_route_6     top_cts_7
====================================  ==============  ==============
Mean arrival                          875.8 ps        878.9 ps
Earliest, latest                      783.7, 1056.0   815.8, 1032.4
Pins over 50 ps from the mean         751             466
Pins over 60 ps of slew               69              13
Setup before the tree's repair        -115.5 ps       -146.5 ps
Setup after the tree's repair         -4.0 ps         -73.0 ps
                                                      (642 endpoints)
Hold buffers after the tree           5,965           4,627
Setup TNS, probe after repair         -800 ps         -11,877 ps
====================================  ==============  ==============

A first probe of the same idea without the tree's repair (placement
parasitics, one thread, on the same placement) read 781 against 203 pins
over 50 ps from the mean and 69 against 13 over 60 ps of slew.

Cloning evens the gated registers and nearly removes the clock slew
misses, and needs fewer hold buffers, but it costs setup. The worst path
after it (-147.1 ps in the probe) runs inside the distributor, from
u_dist.g_port[1].u_skid.read_q, clocked at 1,032 ps, to
u_dist.req1_valid[7], clocked at 757 ps: 275 ps of skew inside one unit.

3. The distributor's skid registers
===================================

In both builds the latest register clock pins are the distributor's skid
and credit registers at the die's west end (x = 70 to 79 um), 150 to
180 ps after the mean; among them, by their names, the rasterizer ports'
input registers (u_skid.valid_pin_q).
Read from top_route_6's tree database: their leaf buffer clkbuf_leaf_9
(x = 73.5 um) hangs off a leaf-level branch of the register tree at
x = 330 um (wire32863, BUFx16f) through a second wire buffer at x = 188 um
(wire32862, 110.2 ps), 257 um of clock wire that the builder added to
reach a cluster far outside the rest of its tree. The leaf buffer itself
takes 106.8 ps on its input slew.

4. State and next step
======================

Cloning stays in the flow behind TOP_GATE_CLONE_LIMIT, off by default,
until a build judges it at global route. The next build of the clock
tree needs the west end in the tree's own reach: a trunk along the spine
with a tap at the distributor (the clock plan of the specification,
section 8.1), or a leaf tree of its own for the west end's registers.
