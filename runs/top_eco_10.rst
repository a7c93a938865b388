==========================================================================
top_eco_10: judged swaps and hold buffers beside their registers
==========================================================================

1. Cause
========

release_run_2 left the top with five misses at sign-off (setup -36.9 ps,
hold -25.2 ps at FF, port register skew 57.8 ps, register clock slew
77.2 ps at TT on 10 pins, 5 slew pins), and top_eco_9's ECO with new cells
made every class worse, because it judged its edits on estimates that read
the changed nets far from their routes (runs/top_eco_9).

A probe on sign-off's own state of release_run_2's routed top tried
threshold swaps, which keep every wire, so the extraction stays valid and
each swap is judged exactly:

=====================================================  ==========================================
Swap                                                   Effect at sign-off's corners
=====================================================  ==========================================
u_res_merge.g_port[0].u_port_gate.u_icg, R to SL       gate enable -36.9 to -9.6 ps at SS
the update router's return 1 pin tree (its gate R to   its port registers 23.6 ps earlier; hold
SL, clkbuf_0 and clkbuf_1_1_0 L to SL)                 -7.4 ps at SS, -17.3 ps at FF, -2.6 ps at TT
clkbuf_leaf_20_clk, L to R                             gate enable +3.3 ps, worst setup +1.5 ps
clkbuf_leaf_44_clk_regs and clkbuf_leaf_34, L to SL    clock slew at TT 77.2 to 74.6 ps
=====================================================  ==========================================

The swap stage's port skew step had not made the return 1 swaps, since it
swaps a clock cell only when every register below it lies more than 20 ps
from the mean, and that gate tree also serves registers 9 ps after the
mean. The flow's port registers (2,775) are not sign-off's (2,349): their
mean is 779.3 ps at SS, while the register nearest sign-off's mean
arrives at 768.4 ps in the same extraction, so the flow read the late
registers 51 ps late where sign-off read 57.8 ps. The distributor's
request valid and credit registers read up to 61.5 ps late in the flow;
sign-off, whose latest port register read 57.8 ps, does not count them.

The slow clock pins belong to registers that the repair on the global
routes had moved to leaf nets whose buffers stood 60 to 75 um away
(release_run_2's 5_1_grt_repair log, ten moves to clknet_leaf_44_clk_regs,
clknet_leaf_34_clk_regs and grt_clock_12_net), because its radius of 60 um
was measured to the leaf net's registers and not to its buffer. The
resizer's hold repair in top_eco_9 put buffers at the drivers of long
nets from the slices' outputs, so the long wire hung on a BUFx2 and was
read as a placement estimate.

2. Changes
==========

- ``flow/top/clock_flavours.tcl``, ``flow/top/eco_swap.tcl``: judged swaps
  after the setup swaps. A clock gate whose enable misses setup tries its
  fastest flavour, then the cells of its clock path one flavour slower; a
  port register beyond TOP_ECO_SKEW_JUDGED_PS (30 ps, about 38 ps at
  sign-off) has the cells of its clock path tried one flavour faster or
  slower; a buffer with clock pins over 68 ps at SS tries its fastest
  flavour. Each swap stays only where it helps and no worst or total
  negative slack gets worse; a register whose path offers no such swap is
  given up. A hold swap round that is undone now logs the paths behind it.
- ``flow/top/eco_fix.tcl``, ``flow/top/spef_without.py``: hold buffers
  (BUFx2 R) beside the register data pins that miss hold at either corner,
  in up to five rounds, each legalized and read again; the driver's net
  keeps its extraction with the pin renamed, and the buffer's own net is
  about a micron long. Feeds one level up are off (TOP_ECO_FIX_RETAP), an
  idle clock buffer is left in place, slow clock pins far from their
  buffer first try to join a nearby leaf net whose registers arrive
  within 8 ps (undone together if slack reads worse), and copies follow
  the slew rule alone. Drivers of nets still over the slew limit are
  upsized (section 5). A pass that changes nothing writes a marker and
  routes nothing.
- ``flow/top.mk``: TOP_ECO_FIX is 1, with TOP_ECO_FIX_PASSES = 2 passes of
  the ECO, each extracted and swapped again; routing and the ECO run on 14
  threads (12 before); the judged port skew step stops after 25 registers
  in a row are given up.
- ``flow/top/clock_balance.tcl``, ``flow/top/grt_repair.tcl``: a port
  register moves only to a leaf net whose buffer also lies within the
  radius, now 45 um on the global routes.

3. Runs
=======

All runs used a copy of release_run_2's build in a worktree, with the
stages run one by one at 12 threads (the global route check at 3).

The swap stage on release_run_2's routed and filled top (5_3_fillcell.odb
with its extraction) read::

   setup swap round 3, 0 cells faster: setup -36.32 ps at slow, hold -25.16 ps at fast, -14.47 ps at slow, 5 slew misses
   judged, gate u_res_merge.g_port\[0\].u_port_gate.u_icg enable -36.32 to -24.25 ps by clkbuf_leaf_20_clk to BUFx8_ASAP7_75t_R
   judged, gate u_res_merge.g_port\[0\].u_port_gate.u_icg enable -24.25 to -17.54 ps by delaybuf_122_clk to BUFx8_ASAP7_75t_R
   judged, clkbuf_1_1_0_u_upd_router.g_return\[1\].pin_clk to BUFx12f_ASAP7_75t_SL for u_upd_router.g_return[1].data_pin_q[11] at +51.0 ps, largest distance 51.0 to 44.3 ps
   judged, clkbuf_0_u_upd_router.g_return\[1\].pin_clk to BUFx8_ASAP7_75t_SL ... 44.3 to 39.1 ps
   judged, u_upd_router.g_return\[1\].u_pin_gate.u_icg to ICGx1_ASAP7_75t_L ... 39.1 to 38.5 ps
   judged, clkbuf_leaf_44_clk_regs to BUFx8_ASAP7_75t_SL, clock slew of its 7 slow pins 91.1 to 85.0 ps
   extraction read again: setup -17.54 ps at slow, hold -18.88 ps at fast, -7.36 ps at slow, 5 slew misses

The gate's own fastest flavour was not kept there (another slack read
worse); the ECO below then takes it with its delay buffer.

The ECO's forms on that swapped top, judged on the estimate (not routed):

=========================================  ==========================================
Form                                       After its last legalization
=========================================  ==========================================
resizer's hold repair, port margin 0       setup -21.15 ps, hold -40.16 ps at FF and
(first routed try, stopped in routing)     -24.98 ps at SS; 92 buffers, 7 moved over
                                           5 um in legalization, up to 59.2 um
slew margin 30%                            231 nets over the tighter limit, 213
                                           buffers, legalization moves up to 93.6 um;
                                           stopped
hold buffers beside their registers,       setup +1.02 ps, hold +2.17 ps at FF with
idle buffer left, copies (pass 1 below)    the slices' early derate 0.91; 119
                                           buffers in 4 rounds, none moved over 0.8 um
=========================================  ==========================================

Removing the idle buffer clkbuf_leaf_3_clk_regs changed its driver's net,
whose estimate then moved the arrivals below it (setup -19.22 to
-21.90 ps, hold -7.36 to -14.32 ps at SS in one form); it stays now. In
the first pass the joins of slow clock pins read hold worse in every form
(-18.42 to -25.33 ps at FF) and were undone.

Pass 1, routed: 133 new or resized cells (119 hold buffers, 10 slew
buffers, 2 clock copies, one gate delay buffer, one gate flavour), 395
nets routed again, 169 of them because their wires pass within 1 um of
the two pins that stopped top_eco_9's router (given from the start).
The detailed route went 3,240, 884, 821, 14, 10, 10 and 0 violations in
59.5 minutes (peak 25.2 GB). Its extraction read setup -58.57 ps, hold
+2.67 ps at FF and +14.74 ps at SS before the swaps, and setup -1.78 ps,
hold +2.67 ps and +4.31 ps after them. Sign-off with ``--only
slack,clocks,electrical`` (SIGNOFF PARTIAL) and the flat timing script
then ran on the finished top.

The global route stage with the new radius rule ran on release_run_2's
global routes (5_1_grt_flow.odb). It moved 51 port registers against 56,
ended on the same state (setup +0.71 ps, hold +10.02 ps at fast,
+21.13 ps at slow, no slew miss), and left 29 register clock pins more
than 45 um from their buffer, the furthest 52.2 um, against 48 and
81.9 um in release_run_2.

4. Result
=========

The table compares sign-off of the tops: release_run_2's full sign-off,
and ``--only slack,clocks,electrical`` for the others.

=====================  ================  ================  ================  ================
Item at sign-off       release_run_2     top_eco_9         top_eco_10,       top_eco_10,
                                                           pass 1            pass 2
=====================  ================  ================  ================  ================
setup at SS            -36.9 ps,         -67.3 ps,         -1.8 ps,          +0.17 ps, met
                       1 endpoint        15 endpoints      1 endpoint
hold, worst corner     -25.2 ps at FF,   -93.9 ps at FF,   +1.2 ps, met      +0.86 ps at TT,
                       12 endpoints      161 endpoints                       met
port register skew     57.8 ps           98.8 ps           42.1 ps, met      41.7 ps, met
at SS
register clock slew    77.2 ps,          61.0 ps,          62.3 ps,          68.4 ps,
at TT                  10 pins           2 pins            2 pins            1 pin
max slew at SS         0.374 ns,         0.443 ns,         0.362 ns,         0.338 ns,
                       5 pins            13 pins           9 pins            1 pin
flat timing            setup -36.9 ps,   not run           setup -17.3 ps    passes: setup
                       hold -24.8 ps                       at SS, hold met   +0.17 ps at SS,
                                                                             hold +2.74 ps
=====================  ================  ================  ================  ================

The remaining misses sit on four nets of 130 to 150 um that pass 1
routed again: three of them pass within 1 um of the two pins given from
the start, and the fourth is a slew buffer's own net (wire42540 to
place26542, 33.8 fF). Their drivers are already SL. The two slow clock
pins hang on grt_clock_12, 75 um away, whose loads are all far, so no
copy was made; the radius rule above keeps such moves out of a new
global route. The setup miss runs through one of those nets
(place23740 to place23739, 184 ps). Flat timing reads it 15.5 ps worse
than the top with the slice views.

5. Second pass
==============

The second pass ran on the first pass's extracted and swapped top, with
one more step: the driver of a net still over the slew limit on its
extraction takes the next larger buffer of its flavour that brings the
net 10% under the limit with no slack worse, and a cell resized in place
keeps its nets' extraction while it is judged. It read::

   1 slow clock pins joined to nearby leaf nets
   [INFO RSZ-0038] Inserted 1 buffers in 6 nets.
   eco_fix.tcl: net net23739, driver place23740 from BUFx3 to BUFx8, worst load slew 287.3 ps
   eco_fix.tcl: net net30503, driver place30504 from BUFx3 to BUFx16f, worst load slew 286.3 ps
   eco_fix.tcl: net net42539 over the slew limit, no larger driver than BUFx16f brings it under
   2 drivers of slow nets upsized: setup 0.03 ps at slow, hold 2.67 ps at fast, 4.31 ps at slow, 1 slew misses
   eco_fix.tcl: 3 new or resized cells, 8 nets to route, 7 wires removed

The detailed route went 547, 345, 340, 16, 4, 4 and 0 violations in
54.4 minutes, most of them already in the kept routing near the changed
cells. Its extraction read setup -0.41 ps after the swaps, and sign-off
read setup +0.17 ps and hold +0.86 ps: the slack checks pass at every
corner in both modes, and only the pending row written for release_run_2
makes that group fail. Two misses remain. One register clock pin
(u_dist.req1_valid[6]) hangs on grt_clock_12 75 um away, with no leaf
buffer near it within 8 ps of its arrival (68.4 ps at TT). One net
(wire42540 to place26542, 130 um) is driven by the largest buffer and
needs a repeater (0.338 ns at SS). Flat timing (scripts/flat_timing.sh
with the release's slice sign-off) passed in both modes at SS and FF,
setup +0.17 ps at SS on the same path as the top's and hold +2.74 ps at
FF. A third pass was not run.

6. Not run
==========

DRC, LVS, antenna, the power grid and the other checks of sign-off were
not run on these tops, nor gate-level simulation or the other own
scripts. A hold swap round of the swap stage reads setup near -1.94 ns at
SS in every run and is undone; the three worst paths of each group that
it now logs do not show that figure, and its cause was not found. No full
``make signoff`` has run with these changes: the next release run judges
them on a new top. With two passes of the ECO it is expected to take
about two hours longer than release_run_2's 4 h 24 min.

.. image:: pictures/top_eco_10.png
   :width: 100%
