..
   ============================================================================
   protocol_models.rst : Murphi models of the summary update protocol
   ============================================================================

=====================================
Mataura-HIZ Protocol Models
=====================================

1. Models
=========

The summary update protocol is checked with two Murphi models in model/murphi/,
before the slice's store and merge RTL is written. hiz_messages.m holds the
messages of one tile: lookups that widen, backend returns that tighten out of
order, generations that saturate, RETURN_ENABLE, core reset and requested
initialization. hiz_pipeline.m holds the slice pipeline cycle by cycle: input
queue, issue with table search, single-port bank, in-flight table with pending
user counts, merge unit, forward into the summary register and update queue.
Each model runs at the smallest size at which requests collide. make model runs
both through scripts/run_models.sh, which generates C with rumur, compiles it
with gcc -O2 -mcx16 and fails on any error or a missing tool. Idle fields are
undefined in both models, so that empty slots do not multiply the states.

2. Message model
================

2.1 Contents
------------

The true tile state of the render backend is a set of values, and the summary is
a set that must contain it. One field stands for the depth range and the stencil
bounds, because both follow the same widening, tightening and generation rules,
and a return's valid bits only leave a field as it was. The value domain is
reduced to two values. A lookup widens with a write set, which is empty for a
lookup that writes nothing or whose covered quads are all rejected. The backend
applies results of the tile in order and lets every pixel keep its value or take
one from the write set. It sends returns at any time, labelled with the
generation of the last result it applied, and returns may be lost or arrive in
any order.

The sizes of the message model are given in the following table.

========================================  =====================================
Item                                      Size
========================================  =====================================
Tiles                                     1
Generation                                2 bits, saturating at 3
Lookups accepted and not yet merged       1
Results and clears held by the backend    2
Returns in flight                         2
Update queue                              1
========================================  =====================================

A core reset may occur in every state. An initialization may be requested with
the widest summary or with a clear value, and a clearing initialization places
a clear of the tile in the backend's order when the walk starts. Everything that
the backend holds when a reset occurs or a walk starts is marked as belonging
to the replaced state.

2.2 Properties
--------------

The checked properties are listed in the following table.

====================================  =========================================
Property                              Check
====================================  =========================================
Safety (data)                         Outside the walk, the summary contains
                                      every value the tile can hold when the
                                      backend applies the next lookup's result,
                                      that is the tile's values joined with
                                      every pending write set, restarted at a
                                      pending clear.
Replaced state                        A return that belongs to a replaced state
                                      never tightens the entry.
Unexpected message                    A lookup or a return that reaches the
                                      merge during the walk is an error.
Progress                              From every state, returns can be enabled
                                      again, and the unit and backend can drain
                                      (rumur liveness).
Deadlock                              Stuttering deadlock detection.
====================================  =========================================

2.3 Result
----------

The run below was made with rumur v2025.02.02 and two threads.

==============  ================  ==========  ========
Model           States            Time        Result
==============  ================  ==========  ========
hiz_messages    2,418,278         36 s        pass
==============  ================  ==========  ========

A first version with two lookups in the pipeline, three backend items and
separate depth and stencil fields ran past ten minutes and was cut down to the
sizes above.

3. Pipeline model
=================

3.1 Contents
------------

Three tiles share one single-port bank and a two-entry in-flight table, so every
read can meet a write-back and a full table. Summary values are not carried.
Every copy of an entry, in the bank or in the table, carries a flag that says
whether it holds the tile's newest value, and a lookup or return is drawn at
arrival as one that changes its entry or not. Each cycle one lookup and one
return may arrive.

The stages of the model follow the schedule of the Specification, section 4.1,
as given in the following table.

=====  ===============================  =========================================
Edge   Stage                            Action at that edge
=====  ===============================  =========================================
1      input queue head                 lookup waits to issue
2      address stage                    table search, entry allocated on a miss,
                                        bank read
3      summary stage                    summary register loaded from the table,
                                        with the merge that lands at this edge
                                        forwarded
4      verdict stage                    compare
5      merge                            merge unit reads the table entry and
                                        writes the new value, pending count
                                        decremented
=====  ===============================  =========================================

The sizes of the pipeline model are given in the following table.

========================================  =====================================
Item                                      Size
========================================  =====================================
Tiles                                     3, all in one bank
In-flight table                           2 entries
Input queue                               1
Update queue                              1
Merge order ticket                        1 bit for each table entry
========================================  =====================================

3.2 Properties
--------------

The checked properties are listed in the following table.

====================================  =========================================
Property                              Check
====================================  =========================================
Data                                  A bank read on a miss returns the newest
                                      value. A lookup's summary register takes
                                      the newest value, and no earlier widening
                                      of its tile is still unmerged when it is
                                      loaded.
Order                                 Merges to one table entry are applied in
                                      issue order.
Pending count                         A valid entry's count equals the number
                                      of operations in the pipeline that use it.
One entry per tile                    A tile is never in the table twice.
No leak                               An entry with no pending user is released
                                      within 3 cycles.
No starvation                         A lookup at the head of the input queue
                                      issues within 8 cycles.
Deadlock                              Stuttering deadlock detection.
====================================  =========================================

3.3 Result
----------

The run below was made with rumur v2025.02.02 and two threads.

==============  ================  ==========  ========
Model           States            Time        Result
==============  ================  ==========  ========
hiz_pipeline    2,134,909         108 s       pass
==============  ================  ==========  ========

The first versions with an input queue of two entries, an update queue of two
entries and a 2-bit ticket ran past five minutes and were cut down to the sizes
above.

4. Counterexamples
==================

Each protocol rule was checked by removing it from the model and running it
again. The following table lists every change that gave a counterexample, with
the property that failed and the states explored up to the error. A removal
that gave no error is listed in section 5.

====  ==========================================  ======================================  =========
Case  Rule removed                                Property that failed                    States
====  ==========================================  ======================================  =========
M1    a saturated entry is not tightened          summary bounds the tile                 170,383
M2    every widening increments the generation,   summary bounds the tile                 1,347
      even when the values do not change
M3    the walk waits until no lookup is left      lookup met the initialization walk      307
M4    the walk waits until the update queue is    return met the initialization walk      1,796
      empty
M5    an initialization request clears            return of a replaced state tightened    4,696
      RETURN_ENABLE at once
M6    software sets RETURN_ENABLE only while      return of a replaced state tightened    4,590
      INIT_BUSY is 0
M7    the backend has drained only after it has   summary bounds the tile                 8,128
      applied its own clear
P1    forward of a merge into the summary         summary register took a stale entry     76,657
      register that loads at the same edge
P2    entries with no pending user and no         idle entry not released                 1,588,552
      change are released
P3    a waiting lookup holds returns back         lookup starved at the table             3,026,513
====  ==========================================  ======================================  =========

P3 was found with the pipeline as the plan first stated it, and the hold-back
is now part of the model. In the model the table has two entries, fewer than
the three operations in flight, so returns that hit two tiles hold the table
full. At eight entries one issue per cycle cannot hold the table full this way.
A stream of tightening returns to tiles of one bank can still keep that bank's
port busy with write-backs every cycle and hold a miss back in the same way.
This second form follows from the port priority and was not run, and the
hold-back covers both.

5. Decisions
============

The models needed the following decisions, which the specification must state.

1. Every widening increments the generation, including one that leaves the
   values unchanged (M2).
2. An entry at the maximum generation is never tightened until the next
   initialization (M1).
3. A tightening leaves the generation unchanged. With the tightening
   incrementing it instead, the message model explored 2,442,826 states without
   error, so the increment is not needed for safety. It would make later
   returns of the same generation stale, because the backend does not see the
   increment.
4. A requested initialization clears RETURN_ENABLE when it is written (M5),
   and the walk starts only after every lookup accepted before it has merged
   and the update queue is empty (M3, M4).
5. The replaced state ends when the walk starts, not when COMMAND.INIT is
   written, because lookups that drain after the write still produce results.
   Software must read STATUS.INIT_BUSY = 0 and wait for the backend to drain
   before it sets RETURN_ENABLE (M6). The return gate is closed while
   INIT_BUSY is 1, whatever RETURN_ENABLE holds.
6. For an initialization with a clear value, the backend clears its own copy of
   the tile after every result produced before the walk and before any later
   result, and its drain includes that clear. It must not report the tile at
   generation 0 before its clear is applied (M7). The model places the clear
   when the walk starts and did not check an earlier placement.
7. A write of COMMAND.INIT while INIT_BUSY is 1 is not modelled. Its outcome
   is given in the Interface Specification, section 10.3.
8. A return reads the table's value at the merge unit, so it sees every merge
   to its entry that was issued before it, and compares its generation with
   that value.
9. Every lookup and every return holds its table entry from its issue to its
   merge slot, three cycles after issue, whether or not it changes the entry.
   A read-only lookup or a stale return passes the merge unit without a write.
10. An entry is released at the first edge at which it has no pending user and
    no unwritten change, unless an operation to the same tile hits it in that
    cycle, which keeps it. A changed entry is released in the cycle after its
    write-back and stays readable from the table until then (P2).
11. A merge that lands at the edge at which a following lookup of the same
    tile loads its summary register is forwarded into that register (P1).
12. Lookups and returns share one issue slot per cycle. A lookup issues first,
    at most once every two cycles, and a return takes a cycle in which no
    lookup issues. While the head lookup waits for a free table entry or for
    the bank port, no return issues, and returns wait in the update queue or
    are dropped when it is full (P3).
13. A write-back takes the bank port ahead of a read, and a miss that meets a
    write-back waits one cycle.

6. Limits
=========

The models leave out the following, which the testbench must cover:

* more than one tile in the message model, and more than one bank, the second
  request bus and the result credits in the pipeline model
* the verdict and widening arithmetic, which the reference model checks
* lookups that issue less than two cycles apart, which the input queue of the
  pipeline model never produces, so the need for a second forward is not checked
* a write-back buffer that frees an entry before its write-back, which was not
  modelled
* the register port crossing, reset lengths and the drop of returns on a full
  update queue, which is safe because a return can only tighten
* generations wider than 2 bits, where the same saturation rule applies at 255

7. Cases for the testbench
==========================

Each counterexample gives one directed case. The cases below use one tile T
and, for the pipeline, tiles T, U and V of one slice in one bank. Generations are
the full 8-bit values of the design.

M1. Saturation. Initialize so that T is widest, then set RETURN_ENABLE. Send
widening lookups to T until its generation reads 255 in the results, and let
the backend apply them. Send one more widening lookup that writes depths outside
all earlier writes, and hold its result in the backend. Send a return for T at
generation 255 reporting the tile without that write. The return must be counted
stale, and a following lookup must not accept or reject a quad against the
narrower range.

M2. Widening with no change. With T widest at generation g, send a lookup that
writes depths already inside the range. Its result must carry generation g+1.
Before the backend applies it, send a return at generation g that reports only
the old depths. The return must be stale.

M3. Initialization behind a lookup. Send a widening lookup to T and write
COMMAND.INIT in the same cycle that the lookup is accepted. The lookup's result
must still appear, and T must read the initial value after the walk.

M4. Initialization behind a return. With RETURN_ENABLE set, send a matching
return for T and write COMMAND.INIT before the return is merged. The return
must be merged before the walk, and T must read the initial value afterwards.

M5. Return across an initialization. With RETURN_ENABLE set, the backend sends a
return for T at generation 0 and holds it. Write COMMAND.INIT, wait for the
walk to end, then release the return. RETURN_ENABLE must read 0 and the return
must be counted in CNT_RET_DISABLED.

M6. RETURN_ENABLE written during an initialization. Hold a return for T at
generation 0, write COMMAND.INIT, and write RETURN_ENABLE = 1 while INIT_BUSY is
1. Release the return after the walk. This sequence breaks the software rule,
and the case checks that the return gate stays closed until INIT_BUSY falls.
The return must not tighten T during the walk.

M7. Clear applied after a report. Request an initialization with a clear value
that differs from T's pixels. Let the backend report T at generation 0 before it
applies its own clear, then clear, set RETURN_ENABLE and deliver the return. The
testbench's backend model must flag the report as a breach of the backend
assumptions, and the same case with the report after the clear must tighten T.

P1. Forward. Send a widening lookup A to T and, two cycles later, a lookup B
to T whose quads would be rejected against the old range and are ambiguous
against the widened one. B's verdicts must see A's widening, and B's latency
must stay within 8 cycles. Repeat with a matching return to T in place of A.
B's latency is then 9 cycles, because a lookup that hits the entry of a return
issued in the cycle before waits one cycle (Specification, section 9.2).

P2. Read-only release. After initialization, send read-only lookups to more
than eight distinct tiles of one slice, then stale returns to eight more.
Every lookup must complete and no credit may be lost.

P3. Return storm. Keep the update queue of one slice fed every cycle with
matching returns for four tiles of one bank, so that a write-back is due in
almost every cycle, and send a lookup to a fifth tile of the same bank that
misses the table. The lookup must issue once the operations ahead of it have
merged and the write-backs then due are done. The 8-cycle bound of the model
holds for its two-entry table only, so the testbench reports the longest wait
that it sees. The returns that the hold-back keeps waiting may be dropped on
a full update queue and must then be counted in CNT_RET_FULL.
