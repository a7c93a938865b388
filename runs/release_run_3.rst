==========================================================================
release_run_3: make signoff with the top's ECO, not ended
==========================================================================

1. Cause
========

release_run_2 (commit 90e3cba, release 1.0) signed off the slice and left
the top with misses on slack, clocks and electrical. On a copy of its
routed top, the ECO of top_eco_10 (judged threshold swaps, then two passes
of the ECO with new cells) met setup, hold, port register skew and flat
timing, and left one register clock pin and one slew pin (runs/top_eco_10).
Those stages had run one by one on a copy, not in a build from an empty
folder, and a release needs one ``make signoff`` that rebuilds both
levels, ECOs included.

2. Changes
==========

The commits after 90e3cba up to a1240f3, on the flow of release_run_2:

- ``flow/top/eco_swap.tcl`` and ``flow/top/clock_flavours.tcl``: threshold
  swaps judged exactly on the extraction, for clock gate enables, port
  register skew (register by register, stopping after 25 give-ups in a
  row) and slow clock pins, each kept only where no slack gets worse.
- ``flow/top/eco_fix.tcl`` (``make top-eco-fix``), now on
  (TOP_ECO_FIX = 1) with up to two passes (TOP_ECO_FIX_PASSES): hold
  buffers beside their registers, with the drivers' nets keeping their
  extraction (``flow/top/spef_without.py``); slow clock pins joined to
  nearby leaf nets; drivers of nets still over the slew limit upsized on
  their extraction; routing of the changed nets only, on 14 threads. A
  pass that changes nothing routes nothing and ends the passes.
- ``flow/top/grt_repair.tcl`` and ``flow/top/clock_balance.tcl``: a port
  register moves on the global routes only to a leaf net whose buffer is
  within 45 um.
- ``signoff/pending``: the top's rows for slack, clocks and electrical
  taken out before the run, since sign-off fails a row under which nothing
  fails.

3. Run
======

``git clone`` of the repository at commit a1240f3 into an empty folder,
``build/`` linked to an empty folder, and ``make signoff`` started at
01:01, to be followed by ``make views``. A first start at commit 6c7670b
was stopped after 30 seconds, since ``signoff/pending`` still held the
top's rows. The stages ran in order with their fixed thread counts:

==============================  =========  ==========================
Stage                           Ended      Time
==============================  =========  ==========================
slice-final (synthesis to GDS)  01:43      42 min
slice sign-off, beside the top  02:10      27 min, from 01:43
top-place (synthesis to place)  01:54      11 min
top-cts                         01:59      5 min
top-grt (the flow's)            02:27      28 min
top-grt-repair                  02:58      31 min (12 threads)
top-route (detailed routing)    04:58      2 h 0 min, 8 passes
top-eco (extraction and swaps)  05:04      6 min
top-eco-fix, pass 1             stopped    from 05:04, stopped at 06:48
==============================  =========  ==========================

The run was stopped at 06:48, 5 h 47 min after its start, since it could
not end within the working session: the top was never finished, so it
has no sign-off, no own scripts and no views. After four hours of the slice and the top up to
the swaps, the first pass of the ECO with new cells had taken 1 h 43 min
without ending, most of it in detailed routing, whose every pass walks
the whole die (about 20 minutes each on 14 threads). With a second pass, the
finish, the top's sign-off (30 minutes in release_run_2), the own
scripts (19 minutes) and ``make views`` (12 minutes), at release_run_2's
times, the whole run would have taken about eight hours or more, longer
than a working session.

The slice's placed database has the same digest as release_run_2's. Its
sign-off, with ``--record``, read SIGNOFF PASS with 27 checks passed,
setup +4.0 ps at SS and hold +10.3 ps at FF, as in release_run_2.

4. Tree and repair on the global routes
=======================================

The tree stage's hold repair inserted 3,282 hold buffers (release_run_2:
1,777). The repair on the global routes read::

   round 1, slice clock pins balanced: setup -9.50 ps at slow, hold 4.78 ps at fast, 5.39 ps at slow, 179 slew misses
   round 1, clock pins split: setup -24.33 ps at slow, hold -9.54 ps at fast, 0.99 ps at slow, 179 slew misses
   round 1, early clock gates delayed: setup -24.33 ps at slow, hold -22.25 ps at fast, -25.63 ps at slow, 179 slew misses
   clock_balance.tcl: 2775 port registers of clk, mean arrival 785.3 ps, spread 49.0 ps
   clock_balance.tcl: 171 port registers moved, 116 kept
   [INFO RSZ-0038] Inserted 1293 buffers in 858 nets.
   [INFO RSZ-0032] Inserted 792 hold buffers.
   round 1, routed again: setup 26.55 ps at slow, hold 7.62 ps at fast, 10.77 ps at slow, 0 slew misses
   [INFO RSZ-0032] Inserted 18 hold buffers.
   round 2, routed again: setup 26.55 ps at slow, hold 10.01 ps at fast, 11.86 ps at slow, 0 slew misses

It ended with 26 ps more setup slack than release_run_2's repair
(+0.71 ps), so its hold repair had room. The port register moves, now
only to leaf buffers within 45 um, were 171 (release_run_2: 56).

5. Detailed routing
===================

``make top-route`` (14 threads) reported 56,056, 8,535, 6,267, 568, 63,
46, 46 and 0 violations after its eight passes (release_run_2: 52,822 to
0 in eight), in 2 h 0 min.

6. ECO
======

The swaps (``make top-eco``) read::

   routed: setup -108.54 ps at slow, hold -13.45 ps at fast, 2.09 ps at slow, 7 slew misses
   16 clock cell swaps for port register skew: setup -108.54 ps at slow, hold -8.54 ps at fast, 2.09 ps at slow, 7 slew misses
   setup swap round 1, 741 cells faster: setup 6.03 ps at slow, hold -8.54 ps at fast, 2.09 ps at slow, 7 slew misses
   setup swap round 2, 5 cells faster: setup 10.32 ps at slow, hold -8.54 ps at fast, 2.09 ps at slow, 7 slew misses
   4 judged swaps for port register skew: setup 10.32 ps at slow, hold -4.54 ps at fast, 2.09 ps at slow, 7 slew misses
   1 judged swaps for clock pin slew: setup 10.32 ps at slow, hold -4.54 ps at fast, 9.04 ps at slow, 7 slew misses
   hold swap round 1, 34 swaps undone, since hold or setup got worse: setup -1481.19 ps at slow, hold -7.00 ps at fast, -5.09 ps at slow, 7 slew misses
   slew swaps: setup 10.32 ps at slow, hold -4.54 ps at fast, 9.04 ps at slow, 4 slew misses

The first pass of the ECO with new cells read::

   3 slow clock pins joined to nearby leaf nets, 4 changed nets estimated: setup 10.32 ps at slow, hold -4.54 ps at fast, 9.04 ps at slow, 4 slew misses
   3 copies for slow or far clock pins, 0 behind other drivers left, 11 changed nets estimated: setup 10.17 ps at slow, hold -33.97 ps at fast, -53.16 ps at slow, 4 slew misses
   slew repaired: setup 10.17 ps at slow, hold -33.97 ps at fast, -53.16 ps at slow, 0 slew misses
   eco_fix.tcl: clock and slew edits: 26 cells legalized, 4 moved over 5 um, at most 104.2 um
   hold round 1, legalized, 165 changed nets estimated: setup 10.17 ps at slow, hold -19.48 ps at fast, -17.24 ps at slow, 0 slew misses
   hold round 2, legalized, 193 changed nets estimated: setup 10.17 ps at slow, hold -8.17 ps at fast, 7.38 ps at slow, 0 slew misses
   hold round 3, legalized, 197 changed nets estimated: setup 10.17 ps at slow, hold 2.98 ps at fast, 12.66 ps at slow, 0 slew misses
   eco_fix.tcl: 166 new or resized cells, 302 nets to route, 136 wires removed

Three copies of leaf buffers for far clock pins (TOP_ECO_CLOCK_SLEW_PS
65 ps) took hold from -4.54 to -33.97 ps at FF and to -53.16 ps at SS on
the estimate, and the hold rounds then put 140 buffers beside their
registers: 88 of them on scan inputs, 52 in the result merge, 23 in the
two FIFOs whose entry gates two of the copies drive. Which of the copies
made which miss was not read.

Its detailed routing of those 302 nets among the kept wires reported
2,277, 887, 4,517 and 1,800 violations after its first four passes, by
06:47 (the first pass of top_eco_10, on a copy of release_run_2's top,
routed 395 nets clean in 59.5 minutes).

7. Timing sign-off of the swapped top, on a copy
================================================

While the first pass routed, the swapped top of this run (5_route.odb
and its extraction as the swaps left them, before the ECO with new cells)
was copied to another build folder of the same commit, finished there
(``make top-final``, 2 threads) and judged by ``signoff run
signoff/hiz_top.toml --only slack,clocks,electrical``. This is the state
that release_run_2 signed off as release 1.0, since that run had no ECO
with new cells. It is a copy's figure, not the run's own sign-off::

   FAIL  electrical   7 of 13 items passed, 154 s
   FAIL  slack        34 of 36 items passed, 155 s
   FAIL  clocks       15 of 16 items passed, 733 s
   SIGNOFF FAIL hiz_top (not signed off): 0 passed; failed: slack, clocks, electrical

The following table sets these figures against release_run_2's sign-off.

======================  ==========================  =====================================
Check                   release_run_2 (release)     release_run_3, swapped top (copy)
======================  ==========================  =====================================
Setup at SS             -36.9 ps, 1 endpoint        +10.3 ps (u_dist.req0_data[75] to
                                                    u_slice3)
Hold at FF              -25.2 ps, 12 endpoints      -4.4 ps, 8 endpoints, the worst
                                                    rbe1_data[1] into
                                                    u_upd_router.g_return[1].data_pin_q[1]
Hold at SS, TT          -14.0 ps, -14.1 ps          +9.0 ps, +2.1 ps
Port register skew      57.8 ps, 9 of 2,349 over    57.0 ps, 1 of 2,350 over
                                                    (u_upd_router.g_return[2].data_q[17],
                                                    57 ps before the mean)
Register clock slew TT  77.2 ps, 10 pins            51.0 ps (met)
Max slew at SS          0.374 ns, 5 pins            0.3296 ns, 4 pins (place26819/A,
                                                    u_slice3/req1_data[32])
======================  ==========================  =====================================

The route itself came out better than release_run_2's: the repair on the
global routes ended with 26 ps of setup slack, and the swaps alone brought
setup, clock slew and hold at SS and TT within their limits. The misses
left are those that the ECO with new cells is for: hold at FF on 8
endpoints (the report lists input port paths into the return 1 and 2
port registers and three register to register paths), one early port
register and four pins up to 3% over the slew limit.

8. Outcome and next
===================

No release came from this run: the slice signed off again, and the top
was still in the first pass of the ECO with new cells when the run was
stopped. Release 1.0 stays commit 90e3cba with release_run_2's figures.

The run shows that ``make signoff`` with the ECO's passes takes longer
than a working session, so a release run cannot end within one. Next:

- Give the top stages of their own that are rebuilt from a digest of
  their inputs' content, as the slice's are, so that a later ``make
  signoff`` in the same build goes on from the last stage whose inputs
  are unchanged.
- Shorten the ECO: its three clock copies took hold from -4.5 to -34.0 ps
  at FF on its own estimate, and the 140 hold buffers that repaired it
  brought the routed nets to 302. A pass without the copies, with the
  repeater for nets that no larger driver brings under the limit, would
  route far fewer nets.
- Run ``make views`` and the integration figures beside the own scripts.
