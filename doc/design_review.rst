..
   ============================================================================
   design_review.rst : faults found in the plan and their fixes
   ============================================================================

================================
Mataura-HIZ Design Review
================================

1. First review
===============

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, its budgets
were recomputed, and only faults that could be shown with a failing case were
kept. They are listed in the following table with their fixes, which the
specification contains. A covering test is named by its testbench run
(Specification, section 9.1).

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
R1    Depth LESS without depth write, stencil ALWAYS      serious   A quad is rejected only when no stencil         directed
      with depth-fail INCR and write mask 0xFF (a                   operation that can apply writes. AND and OR
      shadow-volume back face). Every quad surely fails             are widened by the fail, depth-fail and pass
      depth and is rejected, so the entry is not                    operations.
      widened while the backend still increments the
      stencil. A later stencil EQUAL 1 pass is wrongly
      rejected.
R2    With a registered res_ready, the port register      serious   res0_ready and res1_ready drive the port        workload,
      must wait a cycle after each transfer, so a                   register's load enable and the merge pop        random
      result port carries 0.5 results per cycle and the             directly.
      block one tile per cycle.
R3    With LANES = 4 the compare takes four cycles and    serious   LANES is 8, and only 8 or 16 is allowed.        latency, workload
      the result handshake falls at edge 10 against 8.
      Eight slices offer exactly 2.0 tiles per cycle,
      so each bank or merge stall is lost throughput.
R4    res0_ready held low. Port-0 tiles block each        serious   One input queue per request bus in each         random
      slice's shared input queue, port-1 tiles behind               slice, one credit counter per slice and port,
      them use up the credits, rast1_ready falls and                and a tile is issued only with a result
      res1 stops.                                                   credit for its port.
R5    L1 on rast0 and L2 on rast1 widen tile T to         serious   A return with generation g must report the      directed, random
      generations 6 and 7. res1 delivers L2 first, the              tile after every result of it up to g has
      backend returns generation 7 before applying L1,              been applied, on both ports. The backend
      and T is tightened to a state without L1's                    model asserts the rule.
      writes. A later GREATER quad is wrongly rejected.
R6    A return of generation 0 is outstanding when        serious   RETURN_ENABLE is cleared by core reset and by   init
      rst_n reinitializes tile T to generation 0. The               each initialization,  and set by software
      return then matches and tightens T to stale                   once the backend has drained. Returns that
      values, and a later LESS quad is wrongly                      arrive while it is 0 are dropped and
      accepted.                                                     counted.
R7    A return of generation 7 is held for about 800      serious   The generation saturates at 255, and a          generation, and the
      cycles while 256 widening lookups hit its tile.               saturated entry is not tightened until the      message model at a
      The generation wraps to 7, the return matches and             next initialization.                            reduced generation
      a later quad is wrongly accepted.                                                                             width
R8    After an initialization, read-only lookups to       serious   Each table entry counts its pending users and   generation, and the
      eight tiles of one slice fill the in-flight                   is released when the last one finishes. It is   pipeline model's
      table. Nothing is written back, so nothing is                 written back only when its value changed.       deadlock check
      released, reads stop, credits never return and
      both rasterizer ports stall for good.
R9    With one source point per bump at a 50 um pitch,    serious   The limit is split 0.5% in each slice and       IR-drop sign-off at
      the top's drop reads about 3.2% against a 2%                  2.5% at the top. Each bump is given as points   both levels, and the
      share, while the slice's own drop is under 0.5%.              along the M9 straps under its pad, with each    per-rail sum of the
                                                                    rail's bumps at most 50 um apart.               two levels' drops
R10   Lookup B to a tile two cycles behind a widening     minor     The depth widening is the union over all        latency, and placed
      lookup A reaches its summary register before A's              covered quads, formed by the plane evaluator.   timing of the merge
      verdict-masked union is formed, and takes 9                   The merge is one compare and select per         and forward path
      cycles. That union of ten 20-bit values needs                 bound, lands at edge 5 and is forwarded into
      about four compare and select levels.                         B's summary register.
====  ==================================================  ========  ==============================================  ======================

The review also recomputed the following figures and found them sound:

* the word widths add up to 160, 80, 48 and 64 bits
* the slice needs about 15,800 um2 at 53%, and the die is about 680 x 272 um
* the spine has about 2,200 horizontal tracks on M4 and M6 at its centre
* the west edge holds its 900 pins within the span of the spine
* the SRAM read to the summary register takes about 0.58 ns, and the spine
  broadcast about 0.88 ns, which is tight
* the hash spreads raster sweeps of both ports without lockstep collisions
* dropping a return on a full update queue is safe

2. Second review
================

The fixed plan was reviewed again in the same way. The five cases in the
following table held for it, and their fixes are part of the specification.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
S1    An initialization is requested while a widened      serious   The ports and the return gate close, and the    init
      entry waits for its write-back, or a return waits             spine, queues, pipelines and in-flight tables
      in the update queue. The walk writes the row, and             drain before the walk writes the banks.
      the write-back or the return then overwrites it
      with the state from before the initialization.
S2    L1 on rast0 and L2 on rast1, both depth ALWAYS      serious   A tile moves to the other rasterizer port       directed, random
      with depth write, are accepted for one tile. res1             only after the backend has applied its
      delivers L2 first, the backend applies L2 and                 earlier results. The backend model asserts
      then L1, and the tile is left with L1's depth                 the rule.
      instead of L2's.
S3    A clear value is loaded and geometry is drawn.      serious   After each core reset the store is              init, resets
      A core reset alone reloads the clear value over               initialized to the widest summary. The clear
      the drawn buffer, and a later LESS quad behind                value is used only on a software request.
      the drawn geometry is wrongly accepted.
S4    Depth surely fails while the stencil test is        serious   A quad is rejected only if every stencil        directed
      undecided, with fail KEEP and depth-fail INCR.                operation that can still apply is KEEP or
      The rule does not say which operation the                     the write mask is 0.
      failure applies. Taking the fail operation
      rejects the quad and loses the increment on the
      pixels whose stencil passes.
S5    rst_n clears the reset synchronizer at once, so     serious   Two plain flops follow the reset                resets
      its output reaches the synchronous resets at any              synchronizer, so that the assertion also
      point in the cycle. Registers enter reset in                  arrives on a clock edge. Their two cycles
      different cycles, and a credit counter can clear              are included in the minimum reset length.
      while the queue that it guards still takes a
      tile.
====  ==================================================  ========  ==============================================  ======================

3. Protocol model findings
==========================

The pipeline model found one fault in the plan as written, and the slice RTL
found a second while it was checked against the reference model. Both changed
the slice's issue rule and are listed in the following table.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
P3    Returns keep hitting two tiles whose entries        serious   While the lookup at the head of a queue waits   pipeline model, and
      fill the in-flight table, and a lookup that needs             for a table entry or its bank port, no return   returns
      a table entry never issues.                                   issues.
L1    A lookup issues in the cycle after a return to      minor     A lookup that hits the entry of a return        workload, random
      the same entry and reaches the compare stage                  issued in the cycle before waits one cycle.
      before the return's tightening is merged. It
      compares against the older, wider value, which
      is safe but differs from the verdict that the
      specification fixes.
====  ==================================================  ========  ==============================================  ======================

4. Clock plan review
====================

The clock plan of the specification's clock tree section was reviewed on
its own against the requirements. The reviewer's cases and their state are
listed in the following table. The plan is not built yet, so each case is
covered by the next rebuild of the top and of the slice, and none by a run.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
C1    Port registers at 450 ps of latency with 5% OCV     serious   Port registers get a latency ceiling of 365 ps  next top rebuild,
      launch a result at 472.5 ps, and with 45 ps of                at SS derived from the port budgets, and the    sign-off slack
      clock-to-Q the 500 ps output budget fails by                  result registers sit at the foot of the centre
      47.5 ps before any wire. ft_in hold fails by                  channel.
      about 22 ps on 576 bits.
C2    Top registers must arrive 261 ps after their        minor     The padding is stated and counted in the OCV    next top rebuild
      tap, and a local tree gives about 100 ps, so                  budget, or the slice insertion is cut to
      each group needs about 160 ps of padding: a                   about 160 ps.
      delay chain in all but name.
C3    Boundary hold across a slice pin needs about        minor     Boundary registers on both sides are held to    next rebuild of both
      82 ps against about 60 ps available, on about                 20 ps of skew, and boundary hold is repaired    levels, sign-off slack
      2,400 bits.                                                   inside the slice.
C4    The feedthrough stages and the centre units sit     minor     A fifth tap at the spine's centre, and each     next top rebuild
      in the channels, outside every column's tap span,             stage named to a tap.
      and cross-tap hold needs 105 ps.
C5    The lockup latch's clock is not stated, and a       minor     The DLLx1 sits beside the launching flop on     next top rebuild, scan
      latch on the capture branch lets a late capture               its leaf net and is timed in shift mode; a      shift simulation
      clock race the data again.                                    long hop after it is buffered.
C6    The spine trunk is drawn on M7, which is the        minor     The spine trunk runs on M6, and M5 and M7 take  next top rebuild
      vertical layer.                                               the vertical runs.
C7    A 40 ps port skew less 25 ps of tap spread leaves   minor     Local trees of port register groups are built   next top rebuild
      15 ps to local trees, which the plan does not                 to 15 ps.
      allocate.
C8    The slew row is at TT while the table is at SS.     minor     The slew target is stated at SS and FF as well  sign-off clocks
C9    reg_clk has no insertion, skew or route target.     minor     A reg_clk row is added with its route from the  next top rebuild
                                                                    south pins.
====  ==================================================  ========  ==============================================  ======================

5. Clock mending review
=======================

The clock tree section was reviewed again once the steps that mend the tree
builder's tree were written into it (top_route_8), from the requirements
and that section alone. The cases are listed in the following table. A fix
marked open is not in the flow yet. Figures marked as estimates in the
cases were not read from a run.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
M1    A 210 ps trunk and a 240 ps slice insertion put     serious   Open. Port registers become a group of their    sign-off slack at SS on
      the boundary registers at 450 ps, 85 ps from the              own at 365 ps or earlier, and the skew limit    the result ports, port
      365 ps port register ceiling, beyond the 60 ps                is given for each group.                        register skew
      all-register skew limit; at 450 ps the result
      ports miss their 500 ps budget by 87.5 ps.
M2    The mending steps compare arrivals with a mean or   serious   Open. The stage checks absolute arrivals of     next top rebuild's
      a median only, so nothing sets the tree's                     the port registers, slice pins and boundary     clock arrival table,
      latency or ties the slice pins to the top's                   registers after the last step.                  sign-off slack
      registers through the slice insertion.
M3    A branch 45 ps late and one 35 ps early are both    serious   Open in part. Early branches are not mended,    sign-off port register
      left alone (80 ps of skew); a late sub-branch                 and the window stays at 50 ps.                  skew
      can hide in an on-time mean; a feed can
      overshoot and is not checked again.
M4    Delaying a slice clock pin to the median moves it   serious   Open. A slice pin is aligned with the top's     sign-off hold at SS and
      away from the top registers of its own column,                registers on its own boundary, early and late   FF, flat timing, top
      which costs hold on every top-to-slice bit of                 pins both.                                      hold buffer count
      that slice.
M5    A feed or a copy fed from the input of a clock      serious   Done for feeds: the search for a feed stops     sign-off equiv and
      gate bypasses the gate and clocks its registers               at a clock gate. Copies are made of buffers     gatesim
      every cycle.                                                  only. The five feeds of top_route_8 were read
                                                                    from its log, and none is above a gate.
M6    The lockup rule names taps that the mended tree     serious   Open in part. The chains are put in clock leaf  scan shift simulation,
      does not have; a chain hop between branches 75 ps             order after the tree (top_grt_9); no lockup     sign-off hold in shift
      apart misses shift hold at FF by about 24 ps                  latch is placed, and the copies on the global   mode
      (estimate).                                                   routes come after the restitch.
M7    Delay buffers matched at SS track the wire          minor     Open. The windows are checked at FF as well.    sign-off hold at FF
      differences they stand for less closely at FF.
M8    Clock pin slew is tested at SS against a TT         minor     Open. The test runs at TT against 60 ps less a  sign-off clock slew
      limit; a pin of mostly wire slew can pass at SS               margin, on every clock pin.                     at TT
      and miss at TT.
M9    A copy driving one register arrives earlier than    minor     Done in part. Far registers of one buffer       sign-off port register
      its driver's other registers, and many copies                 share one copy placed beside that buffer        skew, the copies'
      load the parent net.                                          (top_route_10); the copies' arrivals are        arrivals in the global
                                                                    logged, and port registers far from their       route repair's log
                                                                    mean move to a nearer leaf net after the
                                                                    copies. A gated tree's copies are not
                                                                    checked again. In top_route_11 the long
                                                                    wire on each copy's output broke the
                                                                    clock slew limit on 61 pins.
M10   A feed from an earlier net shortens the common      minor     Open. The feed is taken from the latest net     sign-off setup and hold
      clock path, so common path credit falls (10 ps                that meets the window.                          with common path
      for 100 ps less shared path).                                                                                 removal
====  ==================================================  ========  ==============================================  ======================

6. Second clock mending review
==============================

The clock tree section was reviewed again from the requirements and that
section alone once the mending steps had changed for top_route_12 (copies
placed toward their pins and one for each side, port register moves below
the same clock gate, removal of idle copies, and the ECO's hold and slew
buffers). The reviewer ran nothing, and every figure marked as an estimate
in the cases was worked out by hand. The cases and their state are listed in
the following table.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
R1    No step sets the port registers' absolute arrival:  serious   Answered in part. The port budgets count from   sign-off slack on the
      at the built 731 ps the result ports would miss               the mean arrival of each clock's port           port paths, the
      their 500 ps budget by about 383 ps and the input             registers (Integration Notes, section 2.3), so  integration notes'
      ports' hold by about 320 ps (estimates).                      the arrival sets the latency that the chip's    latency table
                                                                    tree matches and is not a miss at the ports.
                                                                    The plan's 365 ps ceiling stays unmet until
                                                                    the trunk is built (case M1).
R2    A gated port register may move to an ungated leaf   serious   Done. The step's wording was unclear. The step  sign-off equiv and
      and then load every cycle.                                    compares the gate above each leaf with the      gatesim
                                                                    register's own and moves a gated register only
                                                                    below the same gate, an ungated one only to an
                                                                    ungated leaf.
R3    A trigger at 40 ps either side of the mean leaves   serious   Answered in part. Sign-off limits each port     sign-off port register
      80 ps between the earliest and the latest port                register's distance from the mean (50 ps), so   skew at SS, TT and FF
      register; a move that gains 10 ps may still leave             the trigger keeps 10 ps for the estimate's
      a register outside; each move shifts the mean.                error. A register with no nearer leaf stays
                                                                    and is logged; no window check stops the flow.
R4    Nothing ties the top's registers to the slice       serious   Open (cases M2 and M4). The slice pins are      flat timing, sign-off
      registers: about 160 ps between them (estimate)               balanced among themselves only.                 hold at FF, top hold
      costs setup on the spine's broadcast and hold on                                                              buffer count
      slice-to-top paths.
R5    The restitch comes before the copies, and the port  serious   Open in part. The flow's constraints leave      sign-off hold in shift
      register moves change the chains' leaves; no                  scan_en free, so the repairs and the ECO's      mode, scan shift
      lockup latch; shift-mode hold is not named in the             hold buffers take the shift paths with the      simulation
      ECO.                                                          functional ones. No lockup latch is placed.
R6    The moves and the removal of idle copies undo the   serious   Open in part. The copies' arrivals are logged   sign-off clock slew at
      copies' balance and load leaf nets by up to a                 after the moves; no loop measures the slew and  TT, sign-off port
      third more, and nothing measures again; a leaf can            skew rules again or stops the flow.             register skew
      reach about 65 ps at TT (estimate).
R7    The copy trigger is 75 ps at SS on the global       serious   Open (case M8). The trigger stays at 75 ps at   sign-off clock slew at
      routes, where the limit is 60 ps at TT on the                 SS; a copy leaves at most 45 um of wire to its  TT
      extraction, and no later step repairs a clock pin.            pins' centre.
R8    The ECO's faster swaps have no SLVT cap, and its    serious   Done in part. Every swap round that makes hold  own SLVT share check,
      last swap pass can reopen hold after the hold                 at either corner or setup worse is undone, so   sign-off hold at FF
      buffers.                                                      the last pass cannot lower hold. The SLVT
                                                                    share is checked by an own script (at most
                                                                    35%), not capped in the ECO.
R9    All steps measure at SS; wire-heavy and buffer-     minor     Open (case M7).                                 sign-off port register
      heavy branches matched at SS drift apart at FF by                                                             skew and hold at FF
      about 25 to 30 ps (estimate).
R10   A copy's place on the line to its pins may lie      minor     Open in part. The copies are legalized by the   sign-off clock slew at
      over a slice and move in legalization; a pin                  detailed placer, and their places before it     TT and skew
      behind a clock gate gets a series buffer with a               are logged. A buffer whose loads are all far
      stage of delay; an all-far buffer keeps one side's            keeps one side's loads.
      far loads.
====  ==================================================  ========  ==============================================  ======================

The sign-off of top_route_12, with the mending steps above and the ECO's
threshold swaps, passed the checks named for R6, R7 and R10 (clock slew
43.9 ps at TT against 60 ps, port register skew 38.3 ps at SS against
50 ps) and for R2 (equiv and gatesim). Its hold missed by up to 4.3 ps
at SS on one input port path into a late port register of a gated tree,
a case that no row names. Flat timing and the scan shift simulation ran on
the same top (runs/top_route_12, section 6).

7. Third clock mending review
=============================

The clock tree section was reviewed again from the requirements and that
section alone once the repair on the global routes had changed after
top_route_12 (15 ps more hold margin for the clk input port paths, slew
repaired to 40% under the limit) and a delay chain at early clock gates
had been added. The reviewer ran nothing, and every figure marked as an
estimate in the cases was worked out by hand. The cases and their state
after release_run_1 are listed in the following table.

====  ==================================================  ========  ==============================================  ======================
Case  Failing case                                        Severity  Fix                                             Covered by
====  ==================================================  ========  ==============================================  ======================
S1    The steps tune skew around the built port register  serious   Open (cases M1 and R1). The trunk is not        sign-off slack on the
      mean of about 731 ps, not the plan's 365 ps                   built. The port budgets count from the mean     port paths, hold
      ceiling, and the 15 ps input hold margin may add              arrival (Integration Notes, section 2.3).       buffer count in the
      about one buffer to each of about 1,216 clk input             release_run_1's repair added 805 hold buffers   run records
      bits (estimate).                                              on the global routes.
S2    A register may lie up to 40 ps either side of the   serious   Done in part. Sign-off holds each port          sign-off port register
      mean, and the chain's stop rule, 40 ps short of the           register within 50 ps of the mean, so the       skew at SS, TT and FF
      mean's far side, reads two ways.                              40 ps trigger keeps 10 ps for the estimate's
                                                                    error. The specification now gives the stop
                                                                    rule as the gate's latest port register at
                                                                    most 40 ps after the mean.
S3    The 365 ps ceiling is worked out for one arrival,   serious   Open (case R1). The budgets count from the      sign-off slack on the
      and a result register 40 ps after the mean would              mean, so a late register costs its own slack,   result ports
      miss its output budget; the 45 ps clock-to-output             which sign-off times with the library's
      is assumed.                                                   figures at the real load.
S4    A chain delays every register below its gate, but   serious   Open in part. The chain is judged on the gate's sign-off setup and
      only the gate's port registers are judged; setup              port registers only; the repair rounds that     hold at SS, TT and FF,
      from them, hold into them and the gate's enable               follow time every path, the gate's enable       flat timing
      check move with it.                                           included, at SS and FF on the global routes.
S5    The chains are restitched before the copies, the    serious   Open (case R5). No lockup latch is placed; the  sign-off hold in shift
      gate chains and the leaf moves; a scan hop into a             flow's constraints leave scan_en free, so the   mode, scan shift
      delayed gate's flop sees the chain as hold skew               repairs take the shift paths with the           simulation
      (about 60 ps for three BUFx4f at SS, estimate).               functional ones.
S6    Each chain assumes 20 ps per BUFx4f at SS and is    serious   Open in part. The 20 ps comes from a first form sign-off port register
      judged on the global routes only; later leaf                  of the step, which gained 18 to 22 ps per       skew and hold at FF
      moves shift the mean it was sized to.                         buffer on release_run_1's global routes. No
                                                                    routed top has the step yet.
S7    The 15 ps hold margin rests on one path that        serious   Open. A try at 5 ps on release_run_1's global   sign-off hold at SS,
      sign-off read 14 ps worse, covers only clk input              routes inserted 264 hold buffers against 805;   TT and FF
      paths, and the ECO's hold step is off.                        the ECO's hold step stays off since its
                                                                    routing rebuilt the whole top.
S8    The 40% slew margin applies to every net, though    minor     Open in part. release_run_1's repair inserted   sign-off max slew, own
      the 1.46 ratio was read on long nets to the slice             1,206 slew buffers (top_route_12: 266). The     SLVT share check
      pins only; spine buffers and the SLVT share are               SLVT share is checked by an own script on the
      not measured after the repair.                                final builds, which release_run_1 did not
                                                                    reach.
====  ==================================================  ========  ==============================================  ======================

release_run_1 was stopped in detailed routing, so no check named in this
table ran on a top with these changes (runs/release_run_1).
