==========================================================================
release_run_5: the top again from the repair on the global routes
==========================================================================

1. Cause
========

release_run_4 left the top with hold, port register skew, register clock
slew, max slew and one M3 corner spacing violation missed by small
margins. Reading its paths and its repair logs gave three causes in the
flow, each mended in commit 6be7718:

- The ECO's hold swaps were undone in every run. After a round of
  threshold swaps, the timing read setup -1,804.27 ps at SS while the
  worst paths reported +5.14 ps; read again, the extraction gave +5.14
  ps. A probe on release_run_4's final database swapped two of that
  round's cells (place30459 and place30458 to _R) and took the worst hold
  path at FF, u_slice1/res1_data[40] into the result merge, from -7.89 to
  +2.51 ps (the worst hold at FF then read -3.45 ps on another path).
  Each swap round is now judged on the extraction read again.
- The 13 register clock pins over 60 ps at TT hung on two leaf buffers of
  the update router's g_return[2] trees, 65 to 70 um from all their
  loads. The split of far clock pins on the global routes left a buffer
  whose loads are all far as it was. Such a buffer now moves toward its
  loads as a copy would stand.
- The two nets over the slew limit were the longest of the top, each from
  one buffer to a pair of slices (270.1 and 241.7 um routed). The second
  read 0.164 ns on the global routes and 0.391 ns routed, where the
  detailed route had laid 65 um of it on M2 to M4. The repair on the
  global routes now buffers wires over 200 um (TOP_GRT_MAX_WIRE_UM).

The cause of the M3 corner spacing violation, which the detailed router
had not reported, was not analysed; the new detailed route of this run
has none at sign-off. The first run with these changes (section 3) left hold at FF and port
register skew at TT and FF; commit 54c4ead added two judged swap steps to
the ECO for them, and the ECO and the finish ran again (section 4).

2. Run
======

The build folder held release_run_4's top (commit 6fff215). The stages up
to the flow's own global route read no file that changed after 6fff215,
so the run started from the repair on the global routes, at commit
6be7718, with the slice and its views of release_run_4 (the slice is
unchanged; its sign-off of release_run_4 stands). The stages ran in order
with their fixed thread counts:

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
top-grt-repair                  20:07      21 min, from 19:46
top-route (detailed routing)    21:43      1 h 36 min, 0 violations
top-eco (extraction and swaps)  21:50      7 min
top-final                       21:56      6 min
top sign-off                    22:32      36 min
own scripts                     23:05      33 min
top-eco again, at 54c4ead       23:13      8 min
top-final again                 23:18      6 min
top sign-off again              23:48      30 min
own scripts again               00:18      30 min
==============================  =========  ==========================

A local CI run (with a lower priority) and probes on copies of the build
shared the cores during the detailed route and the own scripts, so those
times are longer than the stages need alone.

3. First sign-off, at 6be7718
=============================

The repair on the global routes moved three far clock buffers (the two of
g_return[2] and clkbuf_leaf_13_clk_regs), found 51 long wires, and ended
at setup +20.72 ps and hold +10.03 ps at FF on its own estimate.
Detailed routing went from 47,930 violations after pass 0 to 0 after pass
9. The swaps' report:

.. code-block:: text

   routed: setup -82.40 ps at slow, hold -8.15 ps at fast, -4.51 ps at slow, 0 slew misses
   setup swap round 1, 453 cells faster: setup 5.05 ps at slow, hold -6.69 ps at fast, -4.51 ps at slow, 0 slew misses
   hold swap round 1, 23 cells slower: setup 5.05 ps at slow, hold -6.69 ps at fast, 4.32 ps at slow, 0 slew misses
   eco_swap.tcl: 476 threshold swaps and 8 of clock cells, 0 port registers moved, 0 nets still over the slew limit

``signoff run signoff/hiz_top.toml --record`` read SIGNOFF FAIL with 24
checks passed. Routing, DRC and electrical passed in themselves and
failed only on their stale pending rows of release_run_4 ("nothing fails
under the pending row"). Register clock slew passed (39.6 ps at TT
against 60 ps). Two items missed:

.. code-block:: text

   fail hold/func/FF: -0.006688 ns (at least 0), u_slice1/req_credit[1] to
        u_dist.g_port[1].g_credit[1].returned_q$_SDFF_PN0_/D; 3 of 19925 endpoints miss
   fail port_skew/func/TT/clk: 0.051062 ns (at most 0.05), u_dist.g_port[0].u_skid.valid_pin_q$_DFF_P_/CLK
   fail port_skew/func/FF/clk: 0.054308 ns (at most 0.05), u_dist.g_port[0].u_skid.valid_pin_q$_DFF_P_/CLK

Port register skew at SS was 44.9 ps. ``scripts/run_own_checks.sh`` then
passed all 12 parts, flat timing among them:

.. code-block:: text

   flat func   FF         184.53         0.00       2.26         0.00
   flat func   SS           4.04         0.00       5.66         0.00
   flat shift  FF         575.52         0.00       2.26         0.00
   flat shift  SS         183.82         0.00       5.66         0.00

The worst hold at FF ran through five hold buffers and an AND gate, all
in the slowest flavour, and its capture clock through a leaf buffer in
the slowest flavour. The ECO's judged port skew swaps read the latest
arrival alone, which is at SS, where the spread was met.

4. ECO and sign-off again, at 54c4ead
=====================================

Commit 54c4ead reads the port registers' spread in the judged swaps on the
earliest arrival (FF) as well as the latest, and adds judged swaps of
capture clock cells for registers that still miss hold after the data
swaps. On a copy of the routed top, a probe found that the leaf buffer of
u_dist.g_port[1].g_credit[1].returned_q one flavour faster took its hold
from -3.43 to +8.46 ps, but moved u_res_merge.g_port[0].g_slice[4].
u_fifo.read_q[0], a port register on the same leaf, so that the spread
grew from 40.0 to 50.1 ps; the step keeps no such swap. The flip-flop
itself in the fastest flavour gave -2.54 ps.

The ECO and the finish ran again on release_run_5's routed top:

.. code-block:: text

   4 judged swaps for port register skew: setup 5.05 ps at slow, hold -5.49 ps at fast, -4.51 ps at slow, 0 slew misses
   hold swap round 1, 23 cells slower: setup 5.05 ps at slow, hold -3.43 ps at fast, 4.32 ps at slow, 0 slew misses
   1 judged swaps of capture clock cells for hold: setup 5.05 ps at slow, hold -3.43 ps at fast, 4.32 ps at slow, 0 slew misses
   eco_swap.tcl: 476 threshold swaps and 12 of clock cells, 0 port registers moved, 0 nets still over the slew limit

``signoff run signoff/hiz_top.toml --record`` read SIGNOFF OPEN with 28
checks passed and slack open on its pending row:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.003426 ns (at least 0), u_slice1/req_credit[1] to
         u_dist.g_port[1].g_credit[1].returned_q$_SDFF_PN0_/D; 2 of 19925 endpoints miss, by 0.003498 ns in all
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN hiz_top (not signed off): 28 passed; open: slack

The second hold miss at FF is u_slice1 into u_res_merge.g_port[0].
g_slice[1].u_fifo.g_entry[3].data_q[6] at -0.07 ps, which the capture
clock swap had taken from -2.15 ps. The pending row's text in the run
named one endpoint; it was corrected afterwards.

=============================  ===========================  ============================
Item                           release_run_4 (6fff215)      release_run_5 (54c4ead)
=============================  ===========================  ============================
Setup at SS                    +5.1 ps                      +4.8 ps
Hold at SS, TT, FF             -7.4, -6.4, -7.9 ps          +3.1, +7.9, -3.4 ps
Port register skew (worst)     50.6 ps (FF)                 46.5 ps (FF)
Register clock slew at TT      63.1 ps, 13 pins             39.6 ps
Max slew                       0.394 ns, 3 pins             0.310 ns
Routing and DRC                1 M3 corner spacing          pass
Power, TT workload             420.5 mW                     420.5 mW
=============================  ===========================  ============================

The layout picture is runs/pictures/release_run_5.png.

``scripts/run_own_checks.sh`` then passed all 12 parts again (00:18):

.. code-block:: text

   slice: 96 runs in 69 s, 96 passed, 0 failed
   top: 96 runs in 88 s, 96 passed, 0 failed
   flat func   FF         184.27         0.00       1.93         0.00
   flat func   SS           4.04         0.00       3.43         0.00
   flat shift  FF         575.52         0.00       1.93         0.00
   flat shift  SS         183.82         0.00       3.43         0.00
   VDD           0.3561    1.2729    1.6290      3.00
   VSS           0.3910    1.3867    1.7777      3.00
   whole    hiz_top         333442     52859    15.85    35.00

Flat timing times the slices with their own cells and OCV, where the
top's sign-off reads their views with the one early factor of 0.87, and
meets hold at FF by 1.9 ps on the build whose sign-off misses it by 3.4
ps.

5. Open
=======

- The top is not signed off: hold at FF misses by 3.43 and 0.07 ps on
  two paths from u_slice1's outputs. The ECO keeps no capture clock swap
  that spreads the port registers, and its step with new cells is off.
- The top's one early factor of 0.87 on the slices' clock-to-output arcs
  lies about 2.4% of the arc under the slice's own earliest arrival at TT
  and FF (section 3's flat timing met hold at FF). A factor for each
  corner was not written or run.
- The stages before the repair on the global routes were not run again at
  6be7718 or 54c4ead; they read no file that changed after 6fff215.
- No views were made from this build.
