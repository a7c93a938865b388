==========================================================================
top_route_12: far clock copies toward their pins and a hold and slew ECO
==========================================================================

1. Cause
========

top_route_11 signed off OPEN after its threshold-swap ECO on four classes
(top_route_11, sections 6 and 7):

- 61 register clock pins over the 60 ps clock slew limit at TT, all on the
  shared copies of far clock pins' drivers, which stood beside their driver
  and left the long wire (95 to 136 um on M4 and M5, 29 to 38 fF) on the
  register side.
- Hold at FF at -21.1 ps on 20 endpoints: scan and credit paths into the
  distributor's registers on the fed late branch at the die's west end. The
  repair on the global routes had left them at +10 ps, and threshold swaps
  cannot add 21 ps.
- Port register skew of 56.6 ps at SS on two of the update router's gated
  return registers, which hung on a copy and which the repair left in place
  because they sit below a clock gate.
- 12 pins over the 0.32 ns slew limit at SS on long nets from the update
  router to the slices and on port nets.

Flat timing also read the top's worst setup path into u_slice3 11.8 ps
worse than the top with the slice views (-5.4 against +6.4 ps).

2. Changes
==========

All in commit 1349f4c, on top of top_route_11's synthesis, placement, tree
and the flow's global route, which were kept:

- ``split_far_clock_pins`` (``flow/top/repair_procs.tcl``): each copy
  stands on the line from its buffer to the centre of its far pins, at
  least halfway and at most 45 um (TOP_CLOCK_COPY_REACH) short of that
  centre, so that the long wire lies on the copy's input. Far pins on the
  two sides of a buffer get a copy each: a probe on the placement
  estimates found the six far pins of one buffer with their centre on the
  buffer itself.
- ``mend_port_skew`` (``flow/top/clock_balance.tcl``) moves a port register
  below a clock gate to a leaf net below the same gate, and an ungated one
  to an ungated leaf net. A copy left without a register is removed.
- ``eco_swap.tcl`` repairs setup to 15 ps of slack (TOP_ECO_SETUP_MARGIN_PS)
  in place of 5 ps, for the flat timing difference above.
- ``eco_hold.tcl`` (new, run by ``make top-eco`` after the swaps, and
  since commit d9ff05e only with TOP_ECO_HOLD=1): on the
  routed top with the stage's own extraction it repairs slew to 10% under
  the limit and inserts hold buffers to 5 ps of slack, with the slices'
  clock-to-output arcs at the early derate of 0.91, legalizes the new cells
  with every other cell locked, and hands them to ``eco_route.tcl``. The
  routed result is extracted and swapped once more.
- ``eco_route.tcl`` also routes again every net whose wires on M1 to M3
  pass within 0.5 um (TOP_ECO_WIRE_HALO_UM) of a changed cell. A try of
  the hold ECO on top_route_11 stopped after 9 minutes of detailed routing
  with DRT-1231 on a scan enable pin near a new buffer, whose net had kept
  its wire.

3. Run
======

The stages ran in top_route_11's build folder from the flow's global
routed database (``5_1_grt_flow.odb``), at commit 1349f4c.

A first repair on the global routes left one copy (``grt_clock_13``, of
the update router's ``g_return[2]`` pin tree) without a load once its
three registers had moved to the sibling copy. The step that removes such
copies was added and the repair ran again from the same database (about
ten minutes each), with the same figures but for that copy::

   round 1, slice clock pins balanced: setup 5.16 ps at slow, hold -4.26 ps at fast, -11.68 ps at slow, 143 slew misses
   round 1, clock pins split: setup -3.54 ps at slow, hold -9.65 ps at fast, -17.52 ps at slow, 143 slew misses
   clock_balance.tcl: 2775 port registers of clk, mean arrival 757.1 ps, spread 49.9 ps
   clock_balance.tcl: 3 port registers moved, 334 kept
   repair_procs.tcl: copy grt_clock_13 of clkbuf_3_4__f_u_upd_router.g_return\[2\].pin_clk has no load left and is removed
   round 2, routed again: setup 25.13 ps at slow, hold 10.00 ps at fast, 11.26 ps at slow, 0 slew misses

The 18 copies stood at 50 to 67% of the way from their buffer to the
centre of their pins (0 to 137 um away); 17 stayed. The repair inserted
905 hold buffers (top_route_11: 882). ``make top-route`` (12 threads) then
routed clean in 1 h 15 min (top_route_11: 1 h 25 min), peak memory
22.9 GB, 1,379,813 um of wire, with 33,342, 5,898, 4,497, 348, 55, 18, 18
and 0 violations after each pass.

4. ECO
======

``make top-eco`` extracted the routed top and swapped flavours. Its own
extraction read the routed top as follows, and the swaps left it so::

   routed: setup -63.93 ps at slow, hold -7.75 ps at fast, -11.58 ps at slow, 16 slew misses
   eco_swap.tcl: 2775 port registers of clk, mean arrival 743.1 ps, spread 53.1 ps, not moved
   extraction read again: setup 12.98 ps at slow, hold -4.15 ps at fast, -4.81 ps at slow, 14 slew misses

A probe of the same extraction read no register clock pin over 70 ps of
slew at SS (top_route_11: 63 pins over 75 ps at SS in the flow's
extraction). The late port registers were the update counters of the
register block (``u_regs.u_cnt_applied``, ``u_cnt_full``, ``u_cnt_results``,
``u_cnt_stale``), 50.0 to 53.1 ps after the mean, whose clock gates hang
behind a delay buffer of the tree builder (``delaybuf_45_clk``); the
earliest were the distributor's port 0 skid registers at -40.9 ps.

The hold and slew step (``flow/top/eco_hold.tcl``) then inserted 23
buffers on 27 nets over the slew limit and 111 hold buffers for 65
endpoints, all legalized in the spine (most of them about 58 um from the
slice pin or channel where the repair had put them)::

   eco_hold.tcl: hold with the slices' arcs at 0.91: -7.33 ps at fast, -4.81 ps at slow
   hold buffers inserted, on the new cells' placement estimate: setup 12.98 ps at slow, hold 5.02 ps at fast, 6.98 ps at slow, 1 slew misses
   eco_hold.tcl: 134 new or resized cells legalized, 1 nets over the slew limit on the estimate: rbe1_data[31]

The ECO's routing step listed 2,775 nets (the new cells' nets, those of
824 cells within 0.5 um of them and 1,315 whose wires pass within 0.5 um)
and removed 2,641 wires. Its detailed routing started from about 32,000
violations, as a full route does, and stopped twice with DRT-1231::

   [ERROR DRT-1231] Pin u_res_merge.g_port\[0\].g_slice\[1\].u_fifo.g_entry\[2\].data_q\[39\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_feedthrough.stage_quarter_q\[262\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_upd_router.g_return\[2\].valid_q\[3\]$_SDFF_PP0_/D does not have access point

the first time after its second pass (1,902 violations), and with those
three nets added, once more after 1,933 violations on
``u_feedthrough.ft_out[164]``'s D pin. Each try took about 45 minutes to
that point. The tries then in use added one pin's net each; they now add
every pin of the try (commit 3a2f6d7).

The build then took the swaps alone: ``eco_swap.tcl`` from the routed
database with the clock cell flavour step of commit e895da3, and
``make top-final``::

   clock_flavours.tcl: round 1, 2775 port registers of clk, mean 743.1 ps, spread 53.1 ps
   clock_flavours.tcl: round 3, 2775 port registers of clk, mean 741.3 ps, spread 38.2 ps
   54 clock cell swaps for port register skew: setup -63.93 ps at slow, hold -5.29 ps at fast, -11.71 ps at slow, 16 slew misses
   extraction read again: setup 12.95 ps at slow, hold -3.30 ps at fast, -4.94 ps at slow, 14 slew misses
   eco_swap.tcl: 512 threshold swaps and 54 of clock cells, 0 port registers moved, 10 nets still over the slew limit

The hold ECO's routing ran on in a copy of the build folder with all four
pins' nets, while the top with the swaps alone was signed off. Its third
try routed clean (4 violations after the sixth pass, 0 after the
eighth), but the new extraction read the rerouted top far worse than the
routed one, and the final swaps could not take it back (their setup round
was undone since it made hold worse)::

   routed: setup -97.55 ps at slow, hold -28.22 ps at fast, -25.95 ps at slow, 62 slew misses
   67 clock cell swaps for port register skew: setup -97.55 ps at slow, hold -23.00 ps at fast, -25.95 ps at slow, 62 slew misses
   setup swap round 1, 373 swaps undone, since setup or hold got worse: setup -97.55 ps at slow, hold -23.00 ps at fast, -25.95 ps at slow, 62 slew misses
   extraction read again: setup -97.55 ps at slow, hold -19.69 ps at fast, -7.95 ps at slow, 55 slew misses

Each try's detailed routing began from about 32,000 violations, as the
first pass of a full route does, although 2,779 of about 40,000 signal
nets had lost their wires: the routing step runs a full global route,
and the detailed router presumably routed every net again on its guides,
so that the whole top came back with new wires, as in top_eco_8 (setup
-142.4 ps). This was not examined further. That build was not signed off,
and the top with the swaps alone stands as top_route_12's result.

5. Sign-off
===========

``signoff run signoff/hiz_top.toml --record`` on the top with the swaps
alone (commit 3a2f6d7; about 45 minutes, as the ECO's routing ran beside
it)::

   setup/func/SS 0.012947 ns (at least 0), u_upd_router.g_return[3].data_q[0]$_DFF_P_/QN to u_slice3/upd3_data[0]
   fail hold/func/SS: -0.004317 ns (at least 0), rbe1_data[32] to u_upd_router.g_return[1].data_pin_q[32]$_DFF_P_/D; 1 of 19927 endpoints miss, by 0.004317 ns in all
   fail hold/func/FF: -0.004126 ns (at least 0), rbe1_data[32] to u_upd_router.g_return[1].data_pin_q[32]$_DFF_P_/D; 1 of 19927 endpoints miss, by 0.004126 ns in all
   slew/func/TT 43.943 ps (at most 60), u_upd_router.g_return[2].data_pin_q[6]$_DFF_P_/CLK; 0 of 7210 pins over
   port_skew/func/SS/clk 0.038347 ns (at most 0.05), u_upd_router.g_return[1].data_pin_q[8]$_DFF_P_/CLK at 0.7337, mean 0.6954; 0 of 2350 port registers over
   fail slew/func/SS: 14 pins over; worst place26851/A 0.3607 ns (at most 0.32), input1134/A 0.3545 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row hiz_top:clocks: remove the row
   SIGNOFF FAIL hiz_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clock class failed only on its pending row, which this run made
stale; the row is removed. The same hold path fails in shift mode and at
TT (-3.3 ps). Every other check passes, among them drc (258 rules), lvs,
routing, gatesim, equiv, ir (1.27% VDD, 1.39% VSS), power (419.5 mW on the
workload at TT) and levels (the slice's PASS). The following table
compares the sign-off runs.

=====================================  ===============  ===============
Figure (sign-off)                      top_route_11,    top_route_12,
                                       after its ECO    after its ECO
=====================================  ===============  ===============
Setup, SS                              +6.4 ps          +12.9 ps
Hold, SS                               +10.8 ps         -4.3 ps (1)
Hold, TT                               +4.7 ps          -3.3 ps (1)
Hold, FF                               -21.1 ps (20)    -4.1 ps (1)
Port register skew, SS / TT / FF       56.6 / 38.8 /    38.3 / 32.3 /
                                       32.6 ps          34.7 ps
Worst register clock slew, TT          151.7 ps (61)    43.9 ps (0)
Pins over the slew limit, SS           12               14
Power at TT on the workload            419.5 mW         419.5 mW
Threshold swaps of the ECO             396              512 and 54 of
                                                        clock cells
Hold buffers from the tree on          2,873            2,896
=====================================  ===============  ===============

6. Own checks
=============

``scripts/run_own_checks.sh`` on the slice of slice_route_4 and this top
passed 9 of 11 parts at first: the SLVT share is 15.97% over the whole
design (top 8.40%), the IR-drop sum 1.63% on VDD and 1.78% on VSS, and the
floorplan, channel, four-state, slice scan and withdrawn-macro checks
pass. The top's scan shift simulation and ``scripts/gate_seeds.sh top``
stopped with ``FAIL no model of ICGx1_ASAP7_75t_L``: the clock cell swaps
had given four clock gates the L flavour, which the simulation models
(``tb/scan/scan_cells.v``) did not define. With the L and SL clock gate
models added, the top's scan shift simulation passes through all chains
and ``scripts/gate_seeds.sh top`` passes 96 of 96 runs. Flat timing fails
on hold only::

   flat func   SS           4.10         0.00      -3.92        -3.92
   flat func   FF         189.32         0.00      -3.76        -5.33

Its setup at SS (+4.1 ps, into u_slice3) now passes with the ECO's 15 ps
setup margin, 8.8 ps below the top's sign-off on the same path class, and
its hold misses on the input port path that the top's sign-off reads
0.4 ps worse.

7. Cause of the misses
======================

- Hold: one input port path, rbe1_data[32] through a hold buffer and the
  input buffer (both of the slowest flavour) into a port register of the
  update router's gated return tree, whose clock arrives 38 ps after the
  port registers' reference at SS. Only a buffer can add the 4.3 ps; the
  ECO's hold step put one there (it listed 65 endpoints below 5 ps with
  the slices' arcs derated), but its routing left the whole top worse.
- Slew: long nets from the update router to the slice pins and port nets
  from the north and south pins over the slices, as in top_route_11; the
  ECO's slew buffers went with the same routing.

8. Next
=======

- Find why the ECO's routing step routes the whole top again (about
  32,000 first-pass violations with 7% of the nets unrouted) and make it
  keep the untouched wires, or add the one hold buffer and the slew
  buffers before the detailed route, on the global routes' repair with a
  margin for the input port paths.
- The slew misses on port nets from the north and south pins need the
  pins' position or the wire's width changed, not buffers, since no row
  lies over the slices.
