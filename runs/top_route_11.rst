==========================================================================
top_route_11: the top rebuilt from synthesis with shared clock copies
==========================================================================

1. Cause
========

top_route_8 signed off OPEN with setup at -97.6 ps, hold at -23.7 ps at FF
and port register skew at 93.4 ps. Its far clock pins each got a copy of
their driver, and the copies of the update router's gated tree buffers
loaded those trees' upper nets, so the gated trees came about 30 ps late
(top_route_8, section 7). The placing ECO of top_eco_8 then made setup
worse at sign-off, because its rerouted nets came back slow (top_eco_8,
section 4).

A first try, top_route_10, took top_route_6's placement and tree with the
scan chains in clock leaf order and the copy fix below. On its global
routes the repair left setup at +18.9 ps and hold at +10.0 ps (FF) and
+19.2 ps (SS) with no slew miss and 17 copies, against 78 in top_route_8.
Its detailed route was cut off when the build machine was replaced, and
its databases and logs were lost with the machine, so it has no sign-off
and its figures above were read from its logs before the loss.

2. Changes
==========

- ``split_far_clock_pins`` (``flow/top/repair_procs.tcl``, commit
  3c5bb30): the far clock pins of one buffer share one copy of it, placed
  beside the buffer, so the buffer's input net takes one short wire. A
  buffer whose loads are all far keeps them. The copies' arrivals against
  the clock's mean are logged after the split and at the end of the
  stage.
- Scan chains in clock leaf order after the tree (top_grt_9) are on by
  default (TOP_SCAN_RESTITCH = 1).
- Port registers of clk more than 40 ps from their mean arrival join a
  nearby leaf net whose registers arrive nearer it, in the repair on the
  global routes after the copies (``mend_port_skew``,
  ``flow/top/clock_balance.tcl``). A leaf net takes at most a third of its
  registers' count, and registers below a clock gate stay.
- The ECO stage (``make top-eco``) is now a threshold-swap ECO with no new,
  resized or moved cell (``flow/top/eco_swap.tcl``). The placing ECO stays
  as ``make top-eco-place``.

3. Run
======

The build machine had been replaced, so every stage ran from the
committed files in an empty build folder: the slice of slice_route_4, then
``make build-all`` for the top (synthesis, floorplan, placement, tree,
global route) at commit 7f9e57f. The repair on the global routes stopped
at once on the first form of the port register search, which used
``all_fanout``, a command that the installed OpenSTA names
``get_fanout``::

   Error: grt_repair.tcl, 126 invalid command name "all_fanout"

A probe on the global routes then showed two more faults of that search:
with scan_en free in the flow's constraints, every one of the 7,127 clk
registers counted as a port register, and without a limit one leaf net
took 74 moved registers. Commit da9e1b2 fixed all three, and the repair
and the detailed route ran from it.

The tree stage against top_route_8's and top_grt_9's (flow's own timing):

=====================================  ============  ============  ============
Figure                                 top_route_8   top_grt_9     top_route_11
=====================================  ============  ============  ============
Leaf changes along the chains          5,574         778           782
Hold buffers of the tree stage         8,498         3,892         1,507
Hold buffers, flow's global route      268           146           484
Hold buffers, repair on global routes  2,655         569           882
Hold buffers from the tree on          11,421        4,607         2,873
Far clock pins' copies                 78            not run       16
Setup at the stage's end               +13.85 ps     +14.42 ps     +25.05 ps
Hold at FF, SS at the stage's end      +10.0, +12.7  +10.0, +13.4  +10.0, +10.3
Slew misses at the stage's end         0             0             0
=====================================  ============  ============  ============

On the global routes the port registers of clk (2,775 in the flow's
constraints) spread 49.5 ps from their mean of 757.5 ps at SS, and every
register more than 40 ps away hangs below a clock gate, so none was moved.
At the stage's end the copies' registers arrive from 2.7 ps before to
47.6 ps after the clock's mean of 752.4 ps (the update router's gated
trees the latest), and one copy drives the distributor's two clock gates
of port 0, 174.6 ps before it. The slice clock
pins arrived at 338.3 to 461.1 ps on the global routes (``u_slice5`` 97 ps
after the median of 363.9 ps); the stage delays early pins only, so
``u_slice5`` stays late.

4. Detailed route and sign-off without ECO
==========================================

``make top-route`` (12 threads) ended clean in 1 h 25 min (top_route_8:
1 h 37 min), peak memory 22.7 GB, 1,380,226 um of wire. The violations
after each pass were 33,121, 6,238, 4,845, 293, 37, 22, 22 and 0.
``make top-final`` wrote the GDS, and ``signoff run signoff/hiz_top.toml
--record`` ran on this top before its ECO::

   fail setup/func/SS: -0.076432 ns (at least 0), u_upd_router.g_return[1].data_q[69]$_DFF_P_/QN to u_slice3/upd1_data[69]; 49 of 19963 endpoints miss, by 1.173 ns in all
   fail hold/func/FF: -0.021194 ns (at least 0), u_dist.req1_data[103]$_DFF_P_/QN to u_dist.g_port[1].g_credit[0].returned_q$_SDFF_PN0_/SI; 25 of 19927 endpoints miss, by 0.2216 ns in all
   fail port_skew/func/SS/clk: 0.056576 ns (at most 0.05), u_upd_router.g_return[1].data_pin_q[11]$_DFF_P_/CLK at 0.751, mean 0.6944; 2 of 2350 port registers over
   fail slew/func/TT: 151.67 ps (at most 60), u_upd_router.g_return[3].data_q[8]$_DFF_P_/CLK; 61 of 7210 pins over
   fail slew/func/SS: 13 pins over; worst place26851/A 0.3655 ns (at most 0.32), input1134/A 0.3541 ns (at most 0.32)
   SIGNOFF OPEN hiz_top (not signed off): 26 passed; open: slack, clocks, electrical

The repair on the global routes had read +25.1 ps setup and +10.0 ps hold
at FF, so sign-off's extraction reads setup 101 ps worse than the global
routes on the worst path. That path runs from the update router's return
registers through an inverter and five BUFx3 and BUFx2 buffers, each on
24 to 32 fF of wire, to u_slice3 (about 520 ps of buffered wire). The
hold misses at FF are scan steps from the distributor's gated port tree
(376.9 ps) to registers on the fed late branch at the die's west end
(489.7 ps, through ``clkbuf_leaf_1_clk_regs`` at 102 ps), and two rbe1
input paths at SS.

5. ECO
======

``make top-eco`` ran the threshold-swap ECO (``flow/top/eco_swap.tcl``,
commit 4882fcf) on a copy of the build folder while the sign-off above
ran, and ``make top-final`` finished it there; the folder then took the
build's place. The stage's own extraction read the routed top exactly as
sign-off had (setup -76.43 ps, hold -21.19 ps at FF), and the swaps kept
it, since reading it again after the swaps gave the same figures::

   routed: setup -76.43 ps at slow, hold -21.19 ps at fast, -7.40 ps at slow, 13 slew misses
   eco_swap.tcl: 2775 port registers of clk, mean arrival 740.3 ps, spread 56.6 ps, not moved
   setup swap round 1, 314 cells faster: setup 6.38 ps at slow, hold -21.19 ps at fast, -7.40 ps at slow, 13 slew misses
   slew swaps: setup 6.38 ps at slow, hold -21.12 ps at fast, 11.40 ps at slow, 12 slew misses
   extraction read again: setup 6.38 ps at slow, hold -21.12 ps at fast, 11.40 ps at slow, 12 slew misses
   eco_swap.tcl: 396 threshold swaps, 0 port registers moved, 9 nets still over the slew limit

The stage took about two minutes after its extraction. 314 cells moved to
a faster flavour for setup and 78 to a slower one for hold; the hold
swaps mended SS but not FF, where the worst paths start at a slice output
(``u_slice1/req_credit[1]``) or run through cells that are already of the
slowest flavour. The hold figures that the stage prints between its hold
rounds are taken with the slices' early derate at 0.91 and are not
sign-off's.

A probe of the stage on the placement estimates of the global routes
found three faults before it ran: it freed the path ends by swapping
while it read them (the session crashed), it took the first cell of a
name from any corner's library, and its setup swaps took hold at SS from
-2.0 to -48.9 ps, of which undoing every swap gave back only a part
(-36.3 ps), presumably because each swap estimates its nets again on
placement parasitics. The stage now reads the path ends first, takes the
slow corner's cells, undoes a round that makes either corner's hold or
the setup worse, and reads the extraction again at its end, which shows
that the swaps left the extracted parasitics alone.

6. Sign-off after the ECO
=========================

``signoff run signoff/hiz_top.toml --record`` on the ECO's top (about 27
minutes)::

   setup/func/SS 0.006384 ns (at least 0), u_upd_router.g_return[1].data_q[65]$_DFF_P_/QN to u_slice3/upd1_data[65]
   fail hold/func/FF: -0.021122 ns (at least 0), u_slice1/req_credit[1] to u_dist.g_port[1].g_credit[1].returned_q$_SDFF_PN0_/D; 20 of 19927 endpoints miss, by 0.1626 ns in all
   fail port_skew/func/SS/clk: 0.056574 ns (at most 0.05), u_upd_router.g_return[1].data_pin_q[11]$_DFF_P_/CLK at 0.751, mean 0.6944; 2 of 2350 port registers over
   fail slew/func/TT: 151.67 ps (at most 60), u_upd_router.g_return[3].data_q[8]$_DFF_P_/CLK; 61 of 7210 pins over
   fail slew/func/SS: 12 pins over; worst place26851/A 0.3654 ns (at most 0.32), input1134/A 0.3541 ns (at most 0.32)
   SIGNOFF OPEN hiz_top (not signed off): 26 passed; open: slack, clocks, electrical

The ECO's own figures (+6.38 ps setup, -21.12 ps hold at FF) are
sign-off's to the hundredth of a ps. The following table compares the
sign-off runs.

=====================================  ===============  ===============  ===============
Figure (sign-off)                      top_route_8      top_route_11,    top_route_11,
                                                        before the ECO   after the ECO
=====================================  ===============  ===============  ===============
Setup, SS                              -97.6 ps (65)    -76.4 ps (49)    +6.4 ps
Hold, SS                               -17.4 ps         -8.0 ps (2)      +10.8 ps
Hold, TT                               -16.1 ps         -9.9 ps (5)      +4.7 ps
Hold, FF                               -23.7 ps (403)   -21.2 ps (25)    -21.1 ps (20)
Port register skew, SS / TT / FF       93.4 ps          56.6 / 38.8 /    56.6 / 38.8 /
                                                        32.6 ps          32.6 ps
Register clock pins over 60 ps, TT     0                61 (151.7 ps)    61 (151.7 ps)
Pins over the slew limit, SS           36               13               12
Power at TT on the workload            419.7 mW         419.5 mW         419.5 mW
Static drop, top, VDD / VSS            1.27 / 1.39%     1.27 / 1.39%     1.27 / 1.39%
=====================================  ===============  ===============  ===============

Every other check passes, among them drc (258 rules), lvs, routing,
gatesim, equiv, ir, power and levels (the slice's PASS).

7. Cause of the misses
======================

- Clock slew: the 61 register clock pins over the limit all hang on the
  13 shared copies of the far clock pins' drivers (``grt_clock_*``), read
  in OpenROAD sessions with the flow's SPEF of the top before the ECO (63
  pins over 75 ps at SS, none on another driver) and with sign-off's SPEF
  (the nets). Each copy stands
  beside its driver, so the long wire that made its pins far now hangs on
  the copy's output: ``grt_clock_4`` (BUFx8) at x = 291 um drives seven
  registers at x = 386 to 390 um through 29.3 fF of wire, with 63.6 ps of
  slew at its output and 115 ps at the pins at SS, and ``grt_clock_16``
  (BUFx12f) drives one register 136 um away through 37.8 fF (159.5 ps at
  the pin). The change that put
  each copy beside its driver (commit 3c5bb30) caused them: top_route_8,
  whose copies stood at the pins, passed clock slew.
- Hold at FF: scan and credit paths into registers on the fed late
  branch at the die's west end (``clkbuf_leaf_1_clk_regs`` at 489.7 ps
  against 376.9 ps at the distributor's gated port tree), and from
  ``u_slice1``'s outputs into the same registers. Threshold swaps cannot
  add the 21 ps, and a hold buffer needs the placing ECO and its routing.
- Port register skew: two registers of the update router's gated return
  tree (``g_return[1].data_pin_q``), which the repair leaves in place
  because they hang below a clock gate.
- Max slew: placement and input buffers on long port nets, as in
  top_route_8, 12 of them at SS.

8. Next
=======

- Put each shared copy at the centre of its far pins again, so that the
  long wire is on its input, and read the copies' slews on the global
  routes before the detailed route.
- A hold-buffer ECO for the 20 FF endpoints, routed with the ECO's routing
  step (top_eco_8 routed 6,650 nets in about an hour).
- Mend the gated trees' port registers through their gate's own tree.
