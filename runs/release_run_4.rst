==========================================================================
release_run_4: make signoff with the changed register port and slice views
==========================================================================

1. Cause
========

Two changes after release 1.0 need a new layout of the top and a new
sign-off. The register block's acknowledge synchronizer is cleared by
rst_n (runs/regs_reset_1), an RTL change in the top. The slice's timing
views now hold the slice's own OCV in their input checks, and the top's
constraints derate the slices' clock-to-output arcs by 0.87 early and
1.05 late (commits ee21ec9 and 6fff215). The flow's own stand-ins for the
missing OCV, an early derate of 0.91 on the slices around hold repair and a
15 ps setup margin in the ECO's swaps, were dropped with them.

2. Run
======

The machine of this run started with an empty build folder. ``make
slice-final`` built the slice from 13:43 to 14:31 (48 min, 14 min of it
in detailed routing), and ``make signoff`` was started at commit 6fff215
at 14:46, with the slice up to date. A first start at 14:37 stopped
after 8 minutes in the slice views stage, whose cover check read the
late ratio of 1.0500 as above 1.05 in floating point (fixed in 6fff215).
The stages ran in order with their fixed thread counts:

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
slice sign-off, beside the top  14:57      10 min, from 14:47
top-slice-views                 14:53      6 min, three corners together
top-place (synthesis to place)  15:00      7 min
top-cts                         15:07      7 min
top-grt (the flow's)            15:31      24 min
top-grt-repair                  15:54      23 min
top-route (detailed routing)    17:22      1 h 29 min, 0 violations
top-eco (extraction and swaps)  17:28      5 min
top-eco-fix, pass 1             stopped    from 17:28, stopped at 17:36
top-final                       17:41      5 min
top sign-off                    see below  from 17:41
==============================  =========  ==========================

Commit 581a6c7 set TOP_ECO_FIX to 0 during the run's detailed routing,
since a run with the ECO with new cells does not end within a working
session (release_run_3). The running make had exported the setting of
6fff215 (1) to its sub-makes, where ``?=`` kept it, so the ECO's first
pass started after the swaps. It was stopped by hand at 17:36, before it
wrote any database, and the flow went on to the finish with the swapped
top, as it does when that stage fails. So the finished top is the swapped
top of 6fff215's stages, which is what 581a6c7's flow builds.

3. Top before the sign-off
==========================

The tree stage inserted 1,099 hold buffers (release_run_3: 3,282), and
the repair on the global routes 128. Its report:

.. code-block:: text

   global route: setup 2.71 ps at slow, hold -34.66 ps at fast, -1.75 ps at slow, 99 slew misses
   round 2, routed again: setup 19.02 ps at slow, hold 9.95 ps at fast, 10.38 ps at slow, 0 slew misses

Detailed routing went from 47,614 violations after pass 0 to 0 after
pass 9. The swaps' report on the routed top:

.. code-block:: text

   routed: setup -85.78 ps at slow, hold -7.89 ps at fast, -7.43 ps at slow, 4 slew misses
   setup swap round 2, 1 cells faster: setup 5.14 ps at slow, hold -7.89 ps at fast, -7.43 ps at slow, 3 slew misses
   hold swap round 1, 23 swaps undone, since hold or setup got worse: setup -1804.27 ps at slow, ...
   eco_swap.tcl: 414 threshold swaps and 11 of clock cells, 0 port registers moved, 2 nets still over the slew limit

The stopped ECO pass had found 50 hold buffers to place beside their
registers and 115 nets to route.

4. Sign-off
===========

``signoff run signoff/hiz_slice.toml --record`` read SIGNOFF PASS with 28
checks passed, setup +4.0 ps at SS and hold +10.3 ps at FF, as in
release_run_2 and release_run_3. ``signoff run signoff/hiz_top.toml
--record`` read SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_slice3/upd1_data[23] 0.3944 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail hold/func/FF: -0.007889 ns (at least 0), u_slice1/res1_data[40] to
         u_res_merge.g_port[1].g_slice[1].u_fifo.g_entry[1].data_q[40]$_DFF_P_/D; 8 of 19925 endpoints miss
   OPEN  clocks       13 of 16 items passed
         fail slew/func/TT: 63.054 ps (at most 60), u_upd_router.g_return[2].data_pin_q[1]$_DFF_P_/CLK; 13 of 7210 pins over
         fail port_skew/func/FF/clk: 0.050619 ns (at most 0.05), u_dist.g_port[0].u_skid.valid_pin_q$_DFF_P_/CLK
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1: _01113_ and net32645 at 337.167 129.498 um
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (337.17, 129.50)
   SIGNOFF FAIL hiz_top (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical

The table below sets these figures beside release_run_2's, whose RTL and
slice views predate the changes of section 1.

=============================  ===========================  ============================
Item                           release_run_2 (90e3cba)      release_run_4 (6fff215)
=============================  ===========================  ============================
Setup at SS                    -36.9 ps                     +5.1 ps
Hold at SS, TT, FF             -14.0, -14.1, -25.2 ps       -7.4, -6.4, -7.9 ps
Port register skew             57.8 ps (SS)                 50.6 ps (FF)
Register clock slew at TT      77.2 ps, 10 pins             63.1 ps, 13 pins
Max slew                       0.374 ns, 5 pins at SS       0.394 ns, 3 pins
Routing and DRC                pass                         1 M3 corner spacing
Power, TT workload             420.8 mW                     420.5 mW
=============================  ===========================  ============================

The hold misses are paths from the slices' outputs into the result
merge. Their clock-to-output arcs now take the early derate of 0.87 at
sign-off, where release_run_2 read them at 0.95. The flow's repair on the
global routes had left hold at +10.0 ps at FF with the same derate, and
the routed top read -7.9 ps. The swaps' hold round read setup near
-1.8 ns and was undone, as in earlier runs.

The layout picture is runs/pictures/release_run_4.png.

``scripts/run_own_checks.sh`` then ran its 12 parts, and 10 passed. The
two failures had causes in the project's own files:

- ``scripts/gate_seeds.sh``: the top's netlist failed the resets run from
  random start state 14 with "csr_ack rose while rst_n was low" at cycle
  2. The testbench's new check was armed during the power-on reset, when
  the register port's flops still hold their random start values. The
  check now arms once the power-on resets have ended (commit ff08779).
- ``scripts/flat_timing.sh``: every mode and corner stopped on warning
  353, since sign-off's effective SDC derates the hiz_slice view by its
  library cell, which the flat netlist does not have. The script now
  leaves those two lines out (commit ff08779).

Both were run again by hand on the same build after the fixes:

.. code-block:: text

   slice: 96 runs in 61 s, 96 passed, 0 failed
   top: 96 runs in 58 s, 96 passed, 0 failed
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS           4.04         0.00       5.22         0.00
   func   FF         182.08         0.00      -3.07        -5.08
   shift  SS         183.36         0.00       5.22         0.00
   shift  FF         575.58         0.00      -3.07        -5.08

Flat timing's worst hold at FF runs from
u_upd_router.g_return[0].data_pin_q[11] into g_return[1].data_pin_q[1]. It
reads the slices' own cells, so it does not see the early derate of 0.87
on the slices' arcs that sign-off reads.

No views were made from this build.

5. Open
=======

- The top is not signed off. Hold, port register skew, register clock
  slew and max slew miss by small margins, and one M3 corner spacing
  violation fails routing and DRC, whose cause was not analysed.
- The ECO with new cells, which had found 50 hold buffers for the hold
  misses, is off in ``make signoff``, since its routing does not end
  within a working session. No scripted ECO on the routed database mended
  the last misses of this run.
- The own scripts that failed were run again by hand, outside ``make
  signoff``; the other ten parts were not run again.
- The picture and the figures are of the swapped top. The stopped ECO
  pass's logs stay in the build.
