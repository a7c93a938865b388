..
   ============================================================================
   interface.rst : ports, words, rules and registers of the cull unit
   ============================================================================

======================================
Mataura-HIZ Interface Specification
======================================

1. Ports
========

Mataura-HIZ takes tile requests on two rasterizer ports, answers each on the
result port of the same number, and takes summary updates from four
render-backend return ports. A register port on a separate clock controls it, and
a 576-bit bus of the neighbouring shader export passes through it. The top
ports are listed in the following table. Signals are active high unless their
name ends in _n.

==================  =========  =====  ========  ==========================================
Signal              Direction  Width  Clock     Function
==================  =========  =====  ========  ==========================================
clk                 in         1                core clock
reg_clk             in         1                register port clock
rst_n               in         1                core reset
reg_rst_n           in         1                register port reset
scan_en             in         1                scan shift enable
test_mode           in         1                static test control, 0 in operation
scan_in             in         36     both      scan chain inputs
scan_out            out        36     both      scan chain outputs
rast0_valid         in         1      clk       request valid, port 0
rast0_ready         out        1      clk       request ready, port 0
rast0_data          in         160    clk       request word (section 4.1), port 0
rast1_valid         in         1      clk       request valid, port 1
rast1_ready         out        1      clk       request ready, port 1
rast1_data          in         160    clk       request word, port 1
rbeN_valid          in         1      clk       return valid, ports N = 0 to 3
rbeN_data           in         80     clk       return word (section 4.3), ports N = 0 to 3
res0_valid          out        1      clk       result valid, port 0
res0_ready          in         1      clk       result ready, port 0
res0_data           out        48     clk       result word (section 4.2), port 0
res1_valid          out        1      clk       result valid, port 1
res1_ready          in         1      clk       result ready, port 1
res1_data           out        48     clk       result word, port 1
csr_req             in         1      reg_clk   register request
csr_we              in         1      reg_clk   register write (1) or read (0)
csr_addr            in         16     reg_clk   register byte address
csr_wdata           in         32     reg_clk   register write data
csr_ack             out        1      reg_clk   register acknowledge
csr_rdata           out        32     reg_clk   register read data
ft_in               in         576    clk       feedthrough input
ft_out              out        576    clk       feedthrough output
==================  =========  =====  ========  ==========================================

scan_out is 0 in the RTL, because the chains are stitched after synthesis. The
feedthrough, the scan ports, the port timing budgets and the pin edges are
described in the Integration Notes.

2. Transfers, throughput and latency
====================================

A request is transferred at a rising edge of clk at which rastP_valid and
rastP_ready are both high, and it is taken only at a transfer. rastP_valid may
fall and rastP_data may change at any edge without a transfer. A result is
transferred at a rising edge at which resP_valid and resP_ready are both high.
Once resP_valid is high, resP_valid and resP_data stay unchanged until the
transfer. A return is taken at each rising edge at which rbeN_valid is high.
The return ports have no ready.

Result port P carries the results of the requests taken on rasterizer port P,
one result for each request, with the request's tag. The figures that the
testbench measures are given in the following table.

=================================================  =================================
Figure                                             Bound
=================================================  =================================
Sustained throughput, both ports, uniform hash     2 tiles per cycle
Throughput of one port, other result port stalled  at least 0.95 tiles per cycle
Request transfer to result transfer                at most 8 cycles
=================================================  =================================

The throughput holds with both rasterizer ports offering a tile in each cycle,
both result ports ready, and each port sweeping a separate screen region in raster
order. The latency bound holds without contention, meaning that the result port
is ready, no other request or return is queued in the slice ahead of the
request, no other request to its slice was transferred at the edge before it,
no return to its tile was sampled two edges before it, and no write-back holds
the bank of its entry. It includes a lookup two edges behind a widening lookup
of the same tile.

3. Number formats
=================

3.1 Depth
---------

A full-precision depth D is an unsigned 32-bit integer, with 0 at the near
plane and 2^32-1 at the far plane. The summary holds 20-bit buckets, where
bucket(D) = D >> 12. A summary depth range [min20, max20] stands for all
depths D with min20 <= (D >> 12) <= max20, so min20 is rounded down and max20 is
rounded up to the end of its bucket. The widest summary has min20 = 0 and
max20 = 0xFFFFF.

3.2 Depth plane
---------------

z0 is an unsigned 32-bit depth at the tile origin, the top-left corner of pixel
(0, 0). dzdx and dzdy are signed 24-bit two's complement values in units of 64
depth steps per pixel. Pixel (x, y) of the tile has x and y in 0 to 7, with x
growing to the east and y to the south. Its depth, taken at the pixel centre, is
computed with exact integer arithmetic as::

    z(x, y) = clamp(z0 + 32 * (dzdx * (2x + 1) + dzdy * (2y + 1)))

where clamp limits the value to [0, 2^32-1].

3.3 Quads
---------

Quad q (0 to 15) has qx = q mod 4 and qy = q / 4 (rounded down), and holds the
pixels with x in {2qx, 2qx+1} and y in {2qy, 2qy+1}. Its depth range is formed
from the value at the quad centre::

    zc     = z0 + 64 * (dzdx * (2qx + 1) + dzdy * (2qy + 1))
    half   = 32 * (|dzdx| + |dzdy|)
    qmin   = clamp(zc - half)
    qmax   = clamp(zc + half)
    qmin20 = qmin >> 12
    qmax20 = qmax >> 12

zc - half and zc + half are the smallest and largest of the quad's four pixel
depths before clamping.

3.4 Stencil and generation
--------------------------

Stencil values are 8 bits wide. The summary keeps the AND and the OR of the
tile's 64 stored values. A bit is known to be 1 where AND is 1, known to be 0
where OR is 0, and unknown otherwise. The widest summary has AND = 0x00 and
OR = 0xFF. The generation is an 8-bit count that saturates at 255.

4. Words
========

Bit 0 is the least significant bit of all words.

4.1 Request
-----------

The 160-bit request word is laid out as the following table shows.

==========  ==============================  ==========================
Bits        Field                           Format
==========  ==============================  ==========================
[6:0]       tile_x                          unsigned
[13:7]      tile_y                          unsigned
[21:14]     tag                             returned in the result
[53:22]     z0                              unsigned 32-bit
[77:54]     dzdx                            signed 24-bit
[101:78]    dzdy                            signed 24-bit
[104:102]   depth function                  section 5.1
[105]       depth test enable
[106]       depth write enable
[107]       stencil enable
[110:108]   stencil function                section 5.1
[118:111]   stencil reference
[126:119]   stencil read mask
[134:127]   stencil write mask
[137:135]   stencil fail operation          section 5.2
[140:138]   stencil depth-fail operation    section 5.2
[143:141]   stencil pass operation          section 5.2
[159:144]   quad coverage                   bit q for quad q
==========  ==============================  ==========================

4.2 Result
----------

The 48-bit result word is laid out as the following table shows.

==========  ==================================================================
Bits        Field
==========  ==================================================================
[31:0]      verdicts, quad q at [2q+1:2q]
[39:32]     tag of the request
[47:40]     generation of the entry after this lookup
==========  ==================================================================

The verdict codes are given in the following table.

====  ==========  ==========================================================
Code  Verdict     Meaning
====  ==========  ==========================================================
0     ambiguous   the quad must be tested per pixel
1     accept      every pixel of the quad surely passes depth and stencil
2     reject      every pixel surely fails and needs no stencil update
3     empty       the quad is not covered
====  ==========  ==========================================================

4.3 Return
----------

The 80-bit return word is laid out as the following table shows.

==========  ==================================================================
Bits        Field
==========  ==================================================================
[6:0]       tile_x
[13:7]      tile_y
[21:14]     generation
[41:22]     depth min20
[61:42]     depth max20
[69:62]     stencil AND
[77:70]     stencil OR
[78]        depth valid, min20 and max20 are reported
[79]        stencil valid, AND and OR are reported
==========  ==================================================================

4.4 Summary entry
-----------------

Each tile has one 64-bit summary entry, laid out as the following table shows.

==========  ==================================================================
Bits        Field
==========  ==================================================================
[19:0]      depth min20, rounded down
[39:20]     depth max20, rounded up
[47:40]     stencil AND
[55:48]     stencil OR
[63:56]     generation
==========  ==================================================================

The widest summary is 0x00FF_00FF_FFF0_0000. An entry made from the clear
value has generation 0, min20 = max20 = CLEAR_DEPTH.DEPTH and
AND = OR = CLEAR_STENCIL.STENCIL.

5. Tests and operations
=======================

5.1 Compare functions
---------------------

The depth and stencil functions share the codes in the following table.

====  =========
Code  Function
====  =========
0     NEVER
1     LESS
2     EQUAL
3     LEQUAL
4     GREATER
5     NOTEQUAL
6     GEQUAL
7     ALWAYS
====  =========

A pixel passes the depth test if z(x, y) FUNC D, where D is the stored depth. It
passes the stencil test if (reference & read mask) FUNC (stored & read mask).
With depth test enable at 0, the depth test always passes and depth is not
written. With stencil enable at 0, the stencil test always passes and stencil
is not written.

5.2 Stencil operations
----------------------

The stencil operation codes are given in the following table, with the value
op(s) that each forms from the stored value s.

====  ===========  ==========================================
Code  Operation    op(s)
====  ===========  ==========================================
0     KEEP         s
1     ZERO         0
2     REPLACE      stencil reference
3     INCR         s + 1, saturating at 255
4     DECR         s - 1, saturating at 0
5     INVERT       ~s
6     INCR_WRAP    (s + 1) mod 256
7     DECR_WRAP    (s - 1) mod 256
====  ===========  ==========================================

The value written is (s & ~write mask) | (op(s) & write mask). Each pixel is
tested in the usual order, as the following table shows.

=============  ===========  ==================  ==========  ==============================
Stencil test   Depth test   Operation applied   Pixel       Depth written
=============  ===========  ==================  ==========  ==============================
fails          any          fail                fails       no
passes         fails        depth-fail          fails       no
passes         passes       pass                passes      if depth write enable is 1
=============  ===========  ==================  ==========  ==============================

6. Quad decision
================

For each covered quad the compare stage forms a depth outcome and a stencil
outcome, each one of pass, fail or unknown, against the summary as it stands
after all earlier merges to the tile. Both outcomes are pass when their test
is disabled.

The depth outcome compares the quad's buckets with the summary range
[smin, smax], as the following table shows. All other cases are unknown.

================  ===================================  ===================================
Depth function    Sure pass                            Sure fail
================  ===================================  ===================================
NEVER             never                                always
LESS, LEQUAL      qmax20 < smin                        qmin20 > smax
GREATER, GEQUAL   qmin20 > smax                        qmax20 < smin
EQUAL             never                                qmax20 < smin or qmin20 > smax
NOTEQUAL          qmax20 < smin or qmin20 > smax       never
ALWAYS            always                               never
================  ===================================  ===================================

The stencil outcome uses the following terms, with m the read mask:

* r = reference & m
* lo = AND & m and hi = OR & m
* known = AND | ~OR
* differs is true when ((AND ^ reference) & known & m) is not 0
* same is true when lo = hi and lo = r

The stencil outcome is then given by the following table. All other cases are
unknown, and r, lo and hi are compared as unsigned numbers.

================  ==============  ==============
Stencil function  Sure pass       Sure fail
================  ==============  ==============
NEVER             never           always
LESS              r < lo          r >= hi
LEQUAL            r <= lo         r > hi
GREATER           r > hi          r <= lo
GEQUAL            r >= hi         r < lo
EQUAL             same            differs
NOTEQUAL          differs         same
ALWAYS            always          never
================  ==============  ==============

An operation can still apply to a quad under the conditions in the following
table, with S the stencil outcome and D the depth outcome.

==========================  ======================================
Operation                   Can still apply when
==========================  ======================================
fail                        S is not pass
depth-fail                  S is not fail and D is not pass
pass                        S is not fail and D is not fail
==========================  ======================================

An operation writes when stencil enable is 1, the write mask is not 0 and the
operation is not KEEP. The verdict of a covered quad is then:

* accept, when S and D are both pass
* reject, when S or D is fail and no operation that can still apply writes
* ambiguous, otherwise

An uncovered quad gets code 3. A quad that surely fails with a possible stencil
write is ambiguous, so that the backend still applies the operation.

7. Widening and tightening
==========================

7.1 Widening by lookups
-----------------------

A lookup writes if depth test enable and depth write enable are both 1, or if
stencil enable is 1 and the write mask is not 0. A writing lookup widens its
entry when at least one covered quad is not rejected. A lookup with no covered
quad does not widen. A widening changes the entry as follows:

* Depth, only if depth test enable and depth write enable are both 1:
  min20 becomes min(min20, Umin20) and max20 becomes max(max20, Umax20), where
  Umin20 and Umax20 bound the union of qmin20 to qmax20 over all covered quads,
  whatever their verdicts.
* Stencil, only if stencil enable is 1 and the write mask w is not 0: each of
  the fail, depth-fail and pass operations gives bounds AND' and OR' from the
  table below, whether or not it can still apply. The new AND is the AND of the
  old AND with the three AND' values, and the new OR is the OR of the old OR
  with the three OR' values.
* Generation: it becomes min(generation + 1, 255) on each widening, even when
  no value changes.

The bounds of each operation are given in the following table.

=======================================  ==========================  ==========================
Operation                                AND'                        OR'
=======================================  ==========================  ==========================
KEEP                                     AND                         OR
ZERO                                     AND & ~w                    OR & ~w
REPLACE                                  (AND & ~w) | (ref & w)      (OR & ~w) | (ref & w)
INVERT                                   (AND & ~w) | (~OR & w)      (OR & ~w) | (~AND & w)
INCR, DECR, INCR_WRAP, DECR_WRAP         AND & ~w                    OR | w
=======================================  ==========================  ==========================

The result carries the generation after the lookup, which is unchanged when
the lookup does not widen.

7.2 Tightening by returns
-------------------------

A return is applied at the slice's merge unit, in update-queue order. It
tightens its entry when all of the following hold:

* RETURN_ENABLE was 1 and no initialization was in progress when the return
  arrived at the top
* its generation equals the entry's current generation, including a value still
  held in the in-flight table
* that generation is not 255

The depth min20 and max20 are then replaced if depth valid is 1, and AND and OR
if stencil valid is 1. The generation is unchanged. A matching return with both
valid bits at 0 changes nothing and is counted as applied. Any other return is
dropped and counted in one counter, as the following table shows.

=====================================================  ==================
Return                                                 Counter
=====================================================  ==================
tightened its entry                                    CNT_RET_APPLIED
generation differs, or entry generation is 255         CNT_RET_STALE
update queue of its slice full on arrival              CNT_RET_FULL
RETURN_ENABLE 0 or initialization in progress          CNT_RET_DISABLED
=====================================================  ==================

A saturated entry is not tightened again until the next initialization,
because a wrapped generation would let a very late return match.

8. Render-backend assumptions
=============================

The block relies on the render backend for the following rules, which the
testbench's backend model keeps and asserts:

1. A return reports the tile's stored state, with min20 and max20 the buckets
   of the smallest and largest depth of its 64 pixels, and AND and OR over
   their stencil values.
2. A return with generation g reports the tile after every result of that tile
   with a generation up to g has been applied, across both result ports.
3. A tile moves to the other rasterizer port only after the backend has applied
   every earlier result of that tile.
4. Software sets RETURN_ENABLE only after the backend has drained the returns
   of the state before the last core reset or initialization.

9. Registers
============

9.1 Register port protocol
--------------------------

The register port is a four-phase handshake on reg_clk:

1. The host raises csr_req with csr_we, csr_addr and csr_wdata stable.
2. The block performs the access and raises csr_ack. For a read, csr_rdata is
   valid while csr_ack is 1.
3. The host drops csr_req.
4. The block drops csr_ack.

With both sides out of reset and the clocks at their rated periods, csr_ack
rises at the sixth reg_clk edge that samples csr_req high, and falls at the
second edge that samples it low, but not before the third edge after it rose.
Each synchronizer can add one edge in silicon. The next request may start in
the cycle after csr_ack falls. The behaviour of the port while either side is
in reset is given in the Specification, section 2.5.

9.2 Register map
----------------

Registers are 32 bits wide at byte addresses. Addresses that are not listed,
including those with csr_addr[1:0] not 0, read 0 and ignore writes. Bits not
listed read 0 and ignore writes. The access types are given in the following
table.

======  ================================================
Access  Meaning
======  ================================================
RO      read only, writes are ignored
RW      read and write
WO      write only, reads 0
RW0     read, and any write clears the whole register
======  ================================================

The registers are listed in the following table. Reset values are those after
a core reset. reg_rst_n changes no register.

=======  ================  ======  ============  ==================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ==================================================
0x0000   ID                RO      0x4D48_5A01   [31:0] block identifier
0x0004   CONTROL           RW      0x0000_0000   [0] RETURN_ENABLE, cleared also when a requested
                                                 initialization starts, but the walk after a core
                                                 reset does not clear it
0x0008   COMMAND           WO      0x0000_0000   [0] INIT, a write of 1 starts an initialization
0x000C   STATUS            RO      0x0000_0001   [0] INIT_BUSY, 1 from the INIT write or the
                                                 reset until two clk edges before the ports
                                                 reopen after the walk,
                                                 [1] RETURN_ENABLE, a copy of CONTROL[0]
0x0010   CLEAR_DEPTH       RW      0x0000_0000   [19:0] DEPTH, bucket used for min20 and max20,
                                                 [31] VALID
0x0014   CLEAR_STENCIL     RW      0x0000_0000   [7:0] STENCIL, used for AND and OR
0x0020   CNT_REQUESTS      RW0     0x0000_0000   [31:0] requests taken on both rasterizer ports
0x0024   CNT_RESULTS       RW0     0x0000_0000   [31:0] results sent on both result ports
0x0028   CNT_RET_APPLIED   RW0     0x0000_0000   [31:0] returns that tightened an entry
0x002C   CNT_RET_STALE     RW0     0x0000_0000   [31:0] returns dropped as stale
0x0030   CNT_RET_FULL      RW0     0x0000_0000   [31:0] returns dropped on a full update queue
0x0034   CNT_RET_DISABLED  RW0     0x0000_0000   [31:0] returns dropped while closed
=======  ================  ======  ============  ==================================================

The counters wrap. STATUS reads 0x0000_0000 from two clk edges before the ports
reopen after the walk that follows the reset.

9.3 Initialization
------------------

A write of 1 to COMMAND.INIT clears RETURN_ENABLE and sets INIT_BUSY at once.
Both rasterizer ports drop ready within a few cycles of the write and keep it
at 0 until they reopen after the walk. Results already produced keep leaving on the result
ports. When INIT_BUSY
falls, all entries hold the clear value if CLEAR_DEPTH.VALID was 1, else the
widest summary, with generation 0. The walk and the drain before it are
described in the Specification, section 5. Software initializes the store in
the following steps:

1. Write CLEAR_DEPTH and CLEAR_STENCIL, or leave CLEAR_DEPTH.VALID at 0 for the
   widest summary.
2. Write 1 to COMMAND.INIT.
3. Read STATUS until INIT_BUSY is 0.
4. Write 1 to CONTROL.RETURN_ENABLE once the backend has drained its returns of
   the previous state.

10. Where requests meet
=======================

The outcome wherever two requests can meet on one tile, entry, bank, queue,
port or register is given in the tables of this section. Where the order is
free, the block may take either order, and each order gives safe verdicts. The
column Decided by names the module of the RTL and the register or condition in
it that settles each case.

A register access is performed at one clk edge, called its access edge below,
which comes after csr_req rises and before csr_ack rises. The access edge is
the third clk edge after the third reg_clk edge that samples csr_req high. The
synchronizer can add one clk edge in silicon. Traffic before the
rise of csr_req meets the old value and traffic after the rise of csr_ack the
new one, and either outcome is allowed in between. This interval is called the
window of the access. A request counts at its transfer and a return at the clk
edge that samples its rbeN_valid.

10.1 Tiles and entries
----------------------

Lookups and returns to one tile meet in the slice that holds the tile. The
slice issues at most one of them in each cycle and merges them in issue order,
one merge per cycle, so each is merged against the entry that all earlier
merges left. The outcomes are given in the following table.

======================================  ========================================================  ==========================
Requests that meet                      Outcome                                                   Decided by
======================================  ========================================================  ==========================
Two lookups to one tile on one port     Processed in request order. The later lookup is compared  hiz_skid_buffer,
                                        against the entry after the earlier one's widening, and   hiz_input_queue and
                                        the results leave in request order.                       hiz_result_fifo, each
                                                                                                  first in, first out
Two lookups to one tile on two ports    The order between the ports is free, also when both are   hiz_issue preferred_port
                                        transferred at one edge. The lookup processed second
                                        sees the other's widening, and each result carries the
                                        generation after its own lookup. Requests transferred at
                                        one edge on both ports reach their slice in the same
                                        cycle. When both reach the slice in one cycle, the slice
                                        first issues the bus other than that of its previous
                                        lookup. The backend keeps rule 3 of section 8.
A lookup behind a merge to its tile     The compare sees every merge to the tile that was issued  hiz_issue forward and
                                        before the lookup. A merge in the cycle in which the      lookup_behind_return,
                                        lookup loads its summary register is forwarded into that  hiz_compare summary
                                        register, and an earlier one is read from the in-flight
                                        table. A lookup is not issued in the cycle right after a
                                        return to its tile, so that the return's merge is
                                        forwarded to it.
A lookup and a return to one tile       The order is free, whether they arrive at one edge or     hiz_issue lookup_ready
                                        one of them is still queued, and they are merged in the   ahead of return_ready,
                                        order in which the slice issues them. A return merged     hiz_merge generation_match
                                        first is checked against the generation before the
                                        lookup and tightens the entry, and the lookup sees the
                                        tightened entry. A return merged after a widening is
                                        stale. A read-only lookup keeps the generation, so the
                                        return tightens in either order. On an idle slice a
                                        return reaches the issue stage one cycle later than a
                                        lookup transferred at the same edge, and the lookup goes
                                        first when both are ready, so the return is merged first
                                        only when it arrives at least two edges before the
                                        lookup.
Two returns to one tile                 Applied in arrival order, each against the generation at  hiz_update_queue, first
                                        its merge. Both can tighten, because tightening keeps     in, first out
                                        the generation, and the later one's values stand.
Returns to one tile on several ports    Returns sampled at one edge are queued and applied in     hiz_update_queue rank
                                        port order, the lowest port number first. When all match
                                        the generation, all tighten and the values of the
                                        highest-numbered port stand.
A return of another generation          Dropped and counted in CNT_RET_STALE (section 7.2),       hiz_merge generation_match
                                        whether its generation is older or newer than the
                                        entry's, and always when the entry's generation is 255.
                                        The entry and the lookups to it are unaffected.
A read and a write-back on one bank     The write-back takes the bank. The read of an entry that  hiz_issue bank_blocked
                                        the in-flight table does not hold waits while a
                                        write-back uses its bank. A lookup or return that hits
                                        the table needs no read and does not wait.
A read and a full in-flight table       The read waits until an entry is released. The schedule   hiz_issue table_full
                                        never fills the table (Specification, section 4.3).
Lookups to different tiles              The order is free, on one port or on two. Results of one  hiz_res_merge
                                        port can leave in another order than their requests, and
                                        each carries its request's tag.
======================================  ========================================================  ==========================

10.2 Ports, buses and queues
----------------------------

Requests that compete for a port, a bus, a queue or the issue slot of a slice
meet as the following table shows.

======================================  ========================================================  ==========================
Requests that meet                      Outcome                                                   Decided by
======================================  ========================================================  ==========================
Both request buses on one slice         The slice takes the two buses alternately while both      hiz_issue preferred_port
                                        hold tiles for it and both of its result buffers have
                                        room. A bus whose head tile waits for a bank or an
                                        in-flight table entry keeps its turn.
Lookups and returns in one slice        A slice issues at most one operation per cycle. A lookup  hiz_issue lookup_ready and
                                        goes first, at most once every two cycles, and returns    return_pop
                                        take the other cycles. While a lookup waits for a bank
                                        or a table entry, no return issues. A lookup whose port
                                        has no result credit is not a candidate and holds no
                                        return back. How long a return waits in the update
                                        queue, and so whether a later return finds the queue
                                        full, is free.
Returns and a full update queue         The update queue of a slice holds 8 returns from their    hiz_update_queue free and
                                        arrival until their merge. A return that finds it         rank
                                        without room is dropped and counted in CNT_RET_FULL.
                                        When several arrive at one slice in one cycle and only
                                        some fit, those of the lowest-numbered ports are taken.
Results of slices on one port           While no result of the port waits in the result merge,    hiz_res_merge bypass and
                                        an arriving result goes straight to the port register,    priority_q
                                        the lowest-numbered slice first, and the others wait.
                                        Waiting results are taken round robin over the slices.
Both result ports                       Independent. A stall on one never stops the other, and    hiz_res_merge, one arbiter
                                        the order between the ports is free.                      and register for each port
A result port held not ready            Each slice has at most 4 tiles of that port between its   hiz_result_buffer credits,
                                        issue and the result port register, and then issues no    hiz_dist credit_q,
                                        further tile of that port. Later tiles of the port wait   hiz_skid_buffer ready_q
                                        in the slice's input queue and then in the distributor,
                                        which sends the tiles of one port in order, so a tile
                                        that waits for one slice also holds back the tiles
                                        behind it. rastP_ready falls when the port's buffer is
                                        full. With every tile of the port in one slice, the port
                                        takes 11 requests before rastP_ready falls, one in the
                                        result port register, 4 between the slice's issue and
                                        that register, 4 in the slice's input queue and 2 in the
                                        skid buffer. The other port keeps its rate.
======================================  ========================================================  ==========================

10.3 Registers
--------------

The register port carries one access at a time, so two register accesses never
meet. An access meets the traffic and the initialization sequence as the
following table shows.

======================================  ========================================================  ==========================
Requests that meet                      Outcome                                                   Decided by
======================================  ========================================================  ==========================
A register write and a read             The port performs one access for each handshake, so a     hiz_regs port_state_q
                                        write and a read never share a cycle. A read started
                                        after the acknowledge of a write returns the written
                                        value.
A read and a change by the block        The read returns the register as it stood before its      hiz_regs rdata_hold_q
                                        access edge. A change by the block at that edge, such as
                                        a counter step, INIT_BUSY falling or RETURN_ENABLE
                                        cleared at the start of a requested walk, is seen by the
                                        next read.
A counter read and counted events       The count holds every event before the rise of csr_req    hiz_regs accepted_q and
                                        and none after the rise of csr_ack, and either outcome    sent_q, hiz_event_counter
                                        is allowed in between. Requests and results are counted   step_q
                                        within 3 clk edges of their transfer, so a read of
                                        CNT_REQUESTS holds the requests transferred up to the
                                        fourth edge before its access edge.
A counter write and counted events      An event in the window of the write may or may not be     hiz_event_counter, clear
                                        counted. A clear and a step at one edge leave 0.          ahead of step_q
                                        Requests and results count at their transfer, and
                                        returns dropped on a full queue or while closed at their
                                        arrival. Applied and stale returns count when the merge
                                        unit decides them, which can be many cycles after their
                                        arrival.
RETURN_ENABLE written against returns   A return is taken or dropped by the value of              hiz_regs gate_open_q,
                                        RETURN_ENABLE at its arrival. The new value applies to    hiz_upd_router gate_q
                                        returns sampled from the second clk edge after the
                                        access edge. A host that does not know the access edge
                                        sees either outcome in the window of the write. A return
                                        taken before a write of 0 is still processed as usual.
A return and an INIT write              Returns sampled up to the access edge of the write are    hiz_regs write_init and
                                        taken, reach the merge unit before the walk and are then  gate_open_q
                                        overwritten by it. Later ones are dropped and counted in
                                        CNT_RET_DISABLED. A host that does not know the access
                                        edge sees either outcome in the window of the write.
A return during the walk                Dropped and counted in CNT_RET_DISABLED, also after a     hiz_regs init_state_q and
                                        write of 1 to RETURN_ENABLE during the walk. From the     gate_open_q
                                        reopening of the ports after the walk, returns are taken
                                        if RETURN_ENABLE is 1.
A lookup and an INIT write              The last request is transferred at the first clk edge     hiz_regs port_open_q,
                                        after the access edge of the write, before csr_ack        hiz_skid_buffer ready_q
                                        rises, and rastP_ready is 0 from that edge until the
                                        ports reopen after the walk. Every request transferred
                                        before ready falls is processed before the walk, and its
                                        result is delivered.
A result port and an initialization     The walk starts only when no tile waits in a slice or in  hiz_regs drained_q and
                                        the distributor, and a slice issues a tile only with      spine_idle_q
                                        room for its result. A result port held not ready can
                                        therefore hold off the walk, and INIT_BUSY stays 1 until
                                        the port takes results. Results that wait in the result
                                        merge leave during and after the walk.
A return from an earlier state          A return that the backend issued before a core reset or   hiz_merge generation_match
                                        an initialization can match the generation of an entry
                                        that was widened after the walk, and would then tighten
                                        it with old values. The block drops returns only until
                                        software sets RETURN_ENABLE again, so the backend must
                                        have drained such returns by then (section 8, rule 4).
Clear value written while INIT_BUSY     The walk in progress uses the new CLEAR_DEPTH or          hiz_regs init_start, which
                                        CLEAR_STENCIL if the access edge of the write comes       loads init_depth_q and
                                        before the walk starts, which the ports do not show. The  init_stencil_q
                                        value holds for later initializations.
RETURN_ENABLE written while INIT_BUSY   During a requested initialization, a write of 1 whose     hiz_regs init_start, which
                                        access edge comes before the walk starts is cleared       clears return_enable_q
                                        again when the walk starts. A later one stands, and
                                        returns stay dropped until the ports reopen after the
                                        walk and are taken from then on.
COMMAND.INIT written while INIT_BUSY    The write joins the initialization in progress if its     hiz_regs init_pending_q
                                        walk has not started, or else starts one more after it.
                                        INIT_BUSY stays 1 until two clk edges before the ports
                                        reopen after the last walk.
A STATUS read and an INIT write         A read started after the acknowledge of the write         hiz_regs init_busy
                                        returns INIT_BUSY at 1 until two clk edges before the
                                        ports reopen after the last walk.
A core reset and an initialization      The reset ends the walk in progress and drops an          hiz_regs init_state_q,
                                        initialization that was requested and not yet started.    hiz_summary_store
                                        The walk after the reset writes the widest summary.       walk_widest
======================================  ========================================================  ==========================

10.4 Resets and test inputs
---------------------------

A reset of one clock domain, or a change of the test inputs, meets the traffic
and the register port as the following table shows. The effect of each reset
alone is given in the Specification, section 2.3.

======================================  ========================================================  ==========================
Requests that meet                      Outcome                                                   Decided by
======================================  ========================================================  ==========================
rst_n falling during transfers          The ports keep working until the third clk edge after     hiz_reset_sync delay1 and
                                        rst_n falls, because the synchronizer brings the          delay2
                                        assertion to the registers on clk edges. Requests and
                                        returns transferred at those edges are lost, and results
                                        transferred there are delivered. After that edge,
                                        rastP_ready and resP_valid are 0 until the reset ends.
A register access and rst_n             An access not yet acknowledged when rst_n falls is        hiz_regs u_ack_sync,
                                        performed once the core is out of reset, so its effect    cleared by rst_n
                                        and read data follow the reset. csr_ack never rises
                                        while rst_n is low.
reg_rst_n and core traffic              Unaffected. Requests, returns, results, the register      reset of the reg_clk side
                                        file, the counters and the stores carry on.               only
A register access and reg_rst_n         csr_ack falls by the third reg_clk edge after reg_rst_n   hiz_regs port_state_q and
                                        falls, and the access may or may not have taken effect.   request_level_q
                                        The host starts it again after the reset.
scan_en or test_mode in operation       Not allowed. Both are held at 0 in functional mode        hiz_clock_gate
                                        (Integration Notes, section 2.2). scan_en opens every     test_enable,
                                        clock gate, so that enabled registers load out of turn,   hiz_reset_sync test_mode
                                        and in the netlist it shifts every scan flop. test_mode
                                        connects the reset pins straight to the synchronous
                                        resets. The state of both domains, the registers, the
                                        summary entries and all traffic in flight are then
                                        undefined. After scan, the block is brought up again as
                                        the Integration Notes, section 2.4, describe, and the
                                        walk after the core reset rewrites every entry.
======================================  ========================================================  ==========================

A request, return or register access in the first cycle after a reset ends
finds its port in the state that the Specification, section 2.4, gives. A
request offered then waits for ready, which rises when the walk after the reset
ends. A register access is acknowledged once both sides are out of reset.
