==========================================================================
top_eco_9: an ECO with new cells on release_run_2's routed top
==========================================================================

1. Cause
========

release_run_2 left the top with five misses at sign-off (setup -36.9 ps
into a clock gate enable, hold -25.2 ps at FF on input port paths, port
register skew 57.8 ps, register clock slew 77.2 ps at TT on 10 pins, 5 pins
over the slew limit; release_run_2, section 6). The ECO on the routed top
swaps threshold flavours only, so it cannot add a buffer, move a clock
arrival or add a clock gate delay. The earlier ECOs that did add cells
(top_eco_8, top_route_12) routed the whole top again: their routing step
ran a full global route over the changed nets and their neighbours (2,778
nets in top_route_12), the detailed router started from about 32,000
violations and stopped on pins without access point (DRT-1231), and the
rerouted top read far worse than the routed one.

The stage's own extraction read release_run_2's routed top after its swaps
as sign-off did (setup -36.63 ps against -36.9 ps, hold -25.03 ps against
-25.2 ps at FF), and a probe on it found these causes:

- the clock gate u_res_merge.g_port[0].u_port_gate.u_icg (ICGx1 R, 73 ps
  of setup) is clocked 202 ps before the reference register; the port
  registers below it arrive 33 to 38 ps before the mean of the port
  registers, and its output port paths have 237 ps of setup to spare;
- nine of the update router's return 1 pin registers hang 45 um from two
  copies (grt_clock_16, grt_clock_17) of a level-1 buffer of their gated
  tree, and arrive 48 to 51 ps after the mean; two distributor registers
  hang 75 um from grt_clock_12, 61.5 ps after the mean;
- 16 register clock pins are over 65 ps at SS, the far pins of leaf nets
  whose buffer stands 60 to 70 um away (clknet_leaf_44_clk_regs, 91 ps);
- the five slew misses sit on long nets to the slice pins.

2. Changes
==========

Commit eec13f1:

- ``flow/top/eco_fix.tcl`` (new, ``make top-eco-fix``, run by
  ``make top-eco`` after the swaps when TOP_ECO_FIX is 1): on the swapped
  top and its extraction, in one session: (1) a buffer that drives port
  registers more than 35 ps after the mean is fed from the input net of its
  driver, one level up the tree, and a buffer left without load is
  removed; (2) clock pins over 65 ps at SS or 45 um from their buffer get a
  copy of it beside them (``split_far_clock_pins`` in
  ``flow/top/repair_procs.tcl``, now with a buffers-only mode); (3) a clock
  gate whose enable misses setup takes the fastest flavour and, where that
  is not enough and its port registers are early, a BUFx4f at its clock
  input; (4) slew repair to 10% under the limit and hold repair to 5 ps,
  with the slices' arcs at the early derate of 0.91 and 5 ps on the input
  ports. New and resized cells are legalized with all other cells locked.
  Only the nets whose terminals changed, and those of moved or resized
  cells, lose their wires; the global router routes only nets without
  wires, and the detailed router, which finds the rest routed, routes them
  in its incremental first passes. A pin without access point frees the
  wires of every net that passes within 1 um of its cell on M1 to M3, and
  routing runs again.
- ``flow/top.mk``: ``top-eco-fix`` extracts the result and swaps once more;
  a failed ECO leaves the swapped top to the finish.

3. Run
======

A copy of release_run_2's build (its slice, views and every top database)
in a worktree of the repository, with the ECO run from the routed top after
release_run_2's swaps, 12 threads.

=====  =====================================================  =========================================
Try    Routing                                                End
=====  =====================================================  =========================================
1      334 nets, 163 wires removed                            DRT-1231 in pass 0 after 16 min, on the SE
                                                              pin of u_res_merge.g_port[1].g_slice[5].
                                                              u_fifo.g_entry[3].data_q[22]
2      the pin's net added                                    3,344 and 1,113 violations after passes 0
                                                              and 1, then DRT-1231 in pass 2 on the SI
                                                              pin of u_dist.g_port[1].u_skid.g_entry[1].
                                                              data_q[115], whose net already carried a
                                                              new hold buffer and was among those routed
3      both pins' nets added                                  stopped by hand, since the second pin's net
                                                              was already routed again in try 2
4      169 nets with wires within 1 um of the two pins'       clean: 4,826, 1,224, 1,071, 90, 27, 16,
       cells added; 503 nets, 331 wires removed               16 and 0 violations after 8 passes,
                                                              1 h 26 min, peak 28.3 GB
=====  =====================================================  =========================================

Neither pin had a new, resized or moved cell within 0.6 um. The ECO's
edits were the same in every try::

   routed: setup -36.63 ps at slow, hold -25.03 ps at fast, -14.14 ps at slow, 5 slew misses
   12 late port register buffers fed one level up, 2 idle buffers removed
   13 copies for slow or far clock pins
   u_res_merge.g_port\[0\].u_port_gate.u_icg at -36.6 ps takes ICGx1_ASAP7_75t_SL: -9.4 ps
   u_res_merge.g_port\[0\].u_port_gate.u_icg at -9.4 ps, port registers -36.6 to -31.5 ps, delayed by eco_gate_delay_2: 9.7 ps
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 148 hold buffers.
   hold repaired: setup 2.47 ps at slow, hold 5.04 ps at fast, 12.86 ps at slow, 0 slew misses

4. Result
=========

The routed ECO was extracted, swapped again and finished, and signed off
with ``signoff run signoff/hiz_top.toml --only slack,clocks,electrical``
(SIGNOFF PARTIAL, not signed off). The stage's extraction read setup
-67.34 ps and hold -93.86 ps at FF after the swaps, as sign-off did.

=========================  ==================================  ==========================================
Item at sign-off           release_run_2                       top_eco_9
=========================  ==================================  ==========================================
setup at SS                -36.9 ps, 1 endpoint                -67.3 ps, 15 endpoints (u_dist.req1_valid[3]
                                                               to u_slice3/req1_valid)
hold at FF                 -25.2 ps, 12 endpoints              -93.9 ps, 161 endpoints (the distributor's
                                                               credit registers, QN to SI)
hold at SS                 -14.0 ps                            -36.1 ps, 9 endpoints
port register skew, SS     57.8 ps, 9 registers                98.8 ps, 54 registers
register clock slew, TT    77.2 ps, 10 pins                    61.0 ps, 2 pins
max slew, SS               0.374 ns, 5 pins                    0.443 ns, 13 pins (clkbuf_leaf_4_clk_regs/A)
=========================  ==================================  ==========================================

The routing step works: it routed 503 nets among the kept wires to zero
violations, where the earlier ECO routes had rerouted the whole top. The
ECO's edits made the top worse. The session judged them with no wire on
the changed nets, since a changed net loses its extraction and reads as
a bare pin load, and the fed buffers' new input nets reach back to their
drivers' input nets (their lengths were not measured). clkbuf_leaf_1_clk_regs,
fed from clknet_3_4_0_clk_regs for an estimated 48 ps, arrived about 98 ps later
than before (its registers at +136 ps), and its input and that of
clkbuf_leaf_4_clk_regs carried 0.44 ns of slew.

5. The estimate of the changed nets
===================================

The stage now estimates every net from the placement and reads the
extraction again without the changed nets (``flow/top/spef_without.py``),
after the fed buffers, the copies, the gate changes and each legalization,
and joins a fed buffer to its old net again when its port registers are
no nearer the mean on that estimate. Hold repair runs in up to three
rounds, each legalized and estimated again. With TOP_ECO_FIX_NO_ROUTE = 1
it stops before routing. Three forms ran on release_run_2's swapped top,
none of them routed:

==============================  =========================  ===========================================
Form                            After legalization         Read in the log
==============================  =========================  ===========================================
all steps                       setup -44.59 ps, hold      6 of the 12 fed buffers joined again
                                -17.10 ps at FF and        (clkbuf_leaf_1_clk_regs at 50.3 ps from the
                                -24.98 ps at SS            mean against +38.4 ps before); the second
                                                           and third hold rounds inserted 1 and 0
                                                           buffers with 75 and 49 endpoints left
no fed buffers                  setup -33.36 ps, hold      the 13 copies alone took hold at SS from
(TOP_ECO_FIX_SKEW_PS = 1000)    -23.17 ps at FF and        -14.14 to -32.88 ps
                                -24.98 ps at SS
no clock edits (no fed          setup -20.33 ps, hold      the gate's flavour and delay buffer took
buffers, no copies)             -38.06 ps at FF and        setup from -36.63 to -20.54 ps (another
                                -36.56 ps at SS            path then worst, not read); the hold round
                                                           made hold worse than before it (-25.03 ps
                                                           at FF), and 8 of its 59 cells moved more
                                                           than 5 um in legalization, up to 59 um
==============================  =========================  ===========================================

The last form points at the estimate's bias: a net that gets a hold
buffer loses its extraction and reads as a placement estimate. On
release_run_2's swapped top, a placement estimate of every net read setup
-7.96 ps at SS and hold -62.58 ps at FF, against -36.63 and -25.03 ps on
the extraction (a probe with the same constraints, read after the
parasitics), so the estimate reads paths faster than they were routed,
and a net that the hold repair changes reads faster than before. A clock buffer with no
load, clkbuf_leaf_3_clk_regs, stands in release_run_2's top (why it has
none was not read); the stage removes it.

6. Decision
===========

TOP_ECO_FIX is 0, so ``make signoff`` builds the top as release_run_2 did.
The stage stays, with its incremental routing, for the next attempt. Its
edits have to be judged with the wires they will get: a hold buffer
placed at its load with the driver's routed wire kept up to it, and a
clock edit with its new wire. Neither the estimate nor the routed
extraction of this run shows a form of the edits that meets every class.
release_run_2 remains the top's result of record.

.. image:: pictures/top_eco_9.png
   :width: 100%
