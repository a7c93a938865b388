==============================================================
top_grt_9: scan chains in clock leaf order after the tree
==============================================================

1. Cause
========

The top's scan chains are stitched by location after global placement,
before the tree exists. Consecutive flops of a chain then often hang on
different clock leaves, and in shift mode (scan enable left free in the
flow's constraints) each such step is a hold path between two leaves that
arrive tens of ps apart. The tree stage's hold repair inserted 5,965 buffers
in top_route_6 and 8,498 in top_route_8.

2. Change
=========

``flow/top/scan_restitch.tcl`` (``restitch_scan_chains``), run by
``flow/top/cts_post.tcl`` when TOP_SCAN_RESTITCH is 1, after the late
branches are fed and before the tree stage's repair. Each chain is walked
from its scan input buffer to its scan output buffer, through any buffers
on its links. Its flops keep their chain and its ports, and are put in the
order of their leaves: the leaves in the order in which the chain first
reaches them, and each leaf's flops in their old order. A synchronizer's
first stage keeps its second stage behind it. Only the scan inputs are
rewired, and buffers left driving nothing are removed. No lockup latch is
placed.

3. Run
======

``make top-cts`` (4 threads) and ``make top-grt`` (2 threads) with
TOP_SCAN_RESTITCH = 1 on top_route_6's placement (the placement of
top_route_8 too), in a build folder of their own, at commit 0cb9319 with
the restitch script of this record's commit. Not routed:

::

  scan_restitch.tcl: chain 32, 2375 flops on 249 leaves
  scan_restitch.tcl: chain 33, 2375 flops on 277 leaves
  scan_restitch.tcl: chain 34, 2375 flops on 246 leaves
  scan_restitch.tcl: chain 35, 81 flops on 10 leaves
  scan_restitch.tcl: 7206 flops, leaf changes along the chains 5574 before and 778 after, 62 link buffers removed

The tree stage against top_route_8's, which is the same flow without the
restitch:

=====================================  ==============  ==============
Figure                                 top_route_8     top_cts_9
=====================================  ==============  ==============
Leaf changes along the chains          5,574           778
Setup before the tree's repair         -134.5 ps       -236.6 ps
Setup after the tree's repair          -19.1 ps        -19.2 ps
                                       (8 endpoints)   (7 endpoints)
Hold endpoints before repair           4,302           2,343
Hold buffers of the tree stage         8,498           3,892
=====================================  ==============  ==============

The chain steps between leaf groups are longer, which shows in the setup
before repair (the shift paths are timed with scan enable free); the
repair takes them back to the same end.

On the global routes (``make top-grt``, the flow's global route and the
repair stage):

=====================================  ==============  ==============
Figure                                 top_route_8     top_grt_9
=====================================  ==============  ==============
Hold buffers, flow's global route      268             146
Hold buffers, repair on global routes  2,655           569
Hold buffers from the tree on          11,421          4,607
Setup at the stage's end               +13.85 ps       +14.42 ps
Hold at FF, SS at the stage's end      +10.01, +12.73  +10.01, +13.38
Slew misses at the stage's end         0               0
=====================================  ==============  ==============

Slack in the flow's timing at the stage's margins (25 ps setup, 10 ps
hold). The restitch takes 60% of the hold buffers away and leaves setup
and hold at the stage's end as they were. It is off by default until a
routed build carries it (TOP_SCAN_RESTITCH in ``flow/hiz_top.mk``).

``scripts/scan_shift_sim.sh top`` on the tree stage's database
(``4_cts.odb``) with the slice of slice_route_3 reports::

  chains 28 to 31   4053 flops of  4053  PASS
  chains 32 to 35   7206 flops of  7206  PASS
  top: PASS
