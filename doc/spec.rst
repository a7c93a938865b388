..
   ============================================================================
   spec.rst : specification of the Mataura-HIZ cull unit
   ============================================================================

===========================
Mataura-HIZ Specification
===========================

1. Design
=========

Mataura-HIZ is the hierarchical depth and stencil cull unit of one raster
engine. It takes 8x8 pixel tiles from two rasterizer ports, looks up a 64-bit
summary of each tile and reports, for each of the tile's 16 quads, whether the
depth and stencil tests will surely pass, surely fail or cannot be decided.
Render-backend returns tighten the summaries after shading. The block is
implemented on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with the SRAM release in
which the 256x128 single-port macro (fakeram_256x128) is withdrawn. All
summary stores are built from 256x64 macros (fakeram_256x64).

The ports, word formats, decision rules and registers are specified in the
Interface Specification. The hand-off views, the memory map and the slice macro
are described in the Integration Notes.

The sizes, pipeline schedule, floorplan and power figures in this document are
first cuts derived from the planned cell counts. They stand until RTL freeze,
when the outline is fixed from the measured slice area and the figures are
replaced by measured ones.

1.1 Levels and sizes
--------------------

The design is built and signed off at two levels, listed in the following
table.

=========  ==========  =========================  ==================  =========================
Level      Module      Instances                  Planned cells       Macros
=========  ==========  =========================  ==================  =========================
Slice      hiz_slice   8 (u_slice0 to u_slice7)   25,000 each         8 fakeram_256x64 each
Top        hiz_top     1                          17,000 of its own   the 8 hardened slices
=========  ==========  =========================  ==================  =========================

The block holds about 217,000 placed cells and 64 SRAM macros. The number of
quad lanes in a slice, LANES, is a constant of the package hiz_pkg, because a
hardened block is instantiated without a parameter override. LANES is 8, and
only 8 and 16 are allowed. At 4 the compare takes four cycles, which moves the
result handshake to edge 10, and eight slices would offer exactly the two tiles
per cycle that the ports bring, with no margin for bank or merge stalls.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
are given in the following table.

=========  ===========================================  ===============  ================
Clock      Domain                                       Functional mode  Scan shift mode
=========  ===========================================  ===============  ================
clk        the slices and the top's datapath            1.0 ns           10.0 ns
reg_clk    register port and its side of the crossing   10.0 ns          10.0 ns
=========  ===========================================  ===============  ================

reg_clk may have any phase to clk and a period from 10 ns up to, but not
including, 16 ns, at which the 64-cycle core reset still spans four reg_clk
cycles. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in
both modes. The only crossing between the domains is the register port handshake
(section 2.5). Clock gates (ICG cells) are placed in the RTL on each enabled
register group, through the wrapper hiz_clock_gate. Synchronizers and SRAMs
are likewise instantiated only through their wrappers (hiz_sync,
hiz_reset_sync and hiz_sram_256x64).

2.2 Modes
---------

The two modes are set by the static test inputs, as the following table shows.

========  ================  =======  =========  =====================================================
Mode      Name in the SDC   scan_en  test_mode  Purpose
========  ================  =======  =========  =====================================================
Function  func              0        0          normal operation
Shift     shift             1        1          scan shift at 100 MHz on both clocks
========  ================  =======  =========  =====================================================

scan_en is also the test enable of all clock gates. test_mode selects the
reset pins in place of the synchronized resets, so that scan controls all
flops.

2.3 Resets
----------

Both resets are active low. Each is asserted asynchronously and released
through hiz_reset_sync, which holds two flops with asynchronous clear followed
by two plain flops. The plain flops bring the assertion to the synchronous
resets on a clock edge as well, so that no register sees the reset change
inside its setup window. The other registers have a synchronous reset from that
output, and only control registers are reset. Datapath registers, the
feedthrough and the request synchronizer of the register port have no reset.
The acknowledge synchronizer is cleared asynchronously by rst_n (section 2.5).
The core reset is carried to the slices through two pipeline registers in the
spine, and each slice registers its rst_n input once more.

The minimum length of each reset is given in the following table.

==========  ===========  ========================  ==================================================
Reset       Domain       Minimum low time          Reason
==========  ===========  ========================  ==================================================
rst_n       clk          64 clk cycles             covers the two plain flops, the spine reset pipeline
                                                   and the slice input stage (under 10 cycles)
reg_rst_n   reg_clk      4 reg_clk cycles          covers the two plain flops and the edges that
                                                   clear csr_ack and the request level, so that the
                                                   clk side sees the request low before the reg_clk
                                                   side leaves reset
==========  ===========  ========================  ==================================================

Each reset's effect, when it is asserted alone, is listed in the following
table. When both are asserted, both effects apply.

==========  ================================================================================
Reset       Effect
==========  ================================================================================
rst_n       Clears the control registers of the clk domain. This includes the skid buffers,
            input queues, pipelines, in-flight tables, update queues, credit counters, result
            buffers and the register file, so CONTROL, the clear values and the counters
            return to their reset values and RETURN_ENABLE is 0. Once the reset ends, each
            slice initializes its store to the widest summary (section 5). The clear value is
            not used after a reset. Results and returns in flight are lost. The feedthrough
            keeps running.
reg_rst_n   Clears the reg_clk side of the register port (csr_ack and the handshake state).
            Core traffic, the register file and the stores are unaffected. An access whose
            acknowledge is lost to this reset may have taken effect.
==========  ================================================================================

2.4 Ports during reset and initialization
-----------------------------------------

No port accepts a transfer while the logic behind it is in reset or while the
summary stores are being initialized. The behaviour of each port is given in
the following table.

=====================  =============================  ===============================  ==============================
Port                   rst_n low                      Initialization in progress       reg_rst_n low
=====================  =============================  ===============================  ==============================
rast0, rast1           ready is 0 from the third clk  ready is 0                       unaffected
                       edge after rst_n falls
rbe0 to rbe3           returns sampled up to that     returns dropped and counted      unaffected
                       edge are lost, later ones      in CNT_RET_DISABLED
                       dropped and not counted
res0, res1             valid is 0 from the third clk  results already produced drain   unaffected
                       edge after rst_n falls
csr                    csr_ack is not given, the      accesses are performed           csr_ack is 0, csr_req is
                       access waits for the core                                       ignored
ft_in, ft_out          runs, fixed latency of 3       runs                             runs
=====================  =============================  ===============================  ==============================

The initialization after a core reset runs from the end of the reset until the
rasterizer ports reopen after the walk of section 5 and the 16-cycle stability
wait of section 5.1, and STATUS.INIT_BUSY is 1 until two clk edges before the
ports reopen. Counting the first clk edge that samples rst_n high as edge 1,
the walk ends at edge 263 and the ports reopen at edge 282. A read with its
access edge (Interface Specification, section 10) at edge 280 returns INIT_BUSY
at 1, and one at edge 281 returns 0.
A return is taken only if it is sampled from edge 282 on with RETURN_ENABLE at
1, and the others that arrive after the core leaves reset are counted in
CNT_RET_DISABLED. A return in the first 8 clk cycles after rst_n rises may be
dropped without being counted.

2.5 Register port crossing
--------------------------

The register port is a four-phase handshake on reg_clk. The reg_clk side
registers the request and holds csr_we, csr_addr and csr_wdata in registers
while its request level is high. The level crosses to clk through hiz_sync, the
clk side performs the access on the register file and raises a level
acknowledge, which crosses back through hiz_sync. The read data is held in a
clk-domain register without reset while the acknowledge is high, so it is
stable when the reg_clk side samples it. The protocol at the pins is given in
the Interface Specification, section 9.

While rst_n is low, the clk side gives no acknowledge. The acknowledge
synchronizer on reg_clk is cleared as soon as rst_n falls and held clear
until it rises, so an acknowledge that the clk side raised before the reset
is never taken once rst_n is low. The request level stays high, and the
access is performed again once the core is out of reset, so its effect and
any read data follow the reset. An access acknowledged before rst_n fell is
complete, and the reset then clears its effect like any other register
state. While reg_rst_n is low, csr_ack is 0 and requests are
ignored. An access that the clk side had already started completes there, and
its acknowledge is discarded.

3. Top units
============

The top contains five units and the spine pipeline registers between them and
the slices. They are listed in the following table.

===================  ===============  ==================================================================
Unit                 Module           Function
===================  ===============  ==================================================================
Request distributor  hiz_dist         skid buffers of at least two entries, tile hash to slice and
                                      index, one credit counter per slice and port, two request buses
                                      along the spine with one-hot slice valids
Update router        hiz_upd_router   registers the four returns, applies the return gate, hashes them
                                      and drives four update buses along the spine with one-hot valids
Result merge         hiz_res_merge    result buffers of 4 entries per slice and port with credits,
                                      round-robin arbitration onto each result port
Register block       hiz_regs         handshake across to clk, control, clear values, status,
                                      event counters and the initialization sequence
Feedthrough          hiz_feedthrough  three register stages of 576 bits, fixed latency of 3 cycles,
                                      no reset and no logic
===================  ===============  ==================================================================

Each top port is registered with no logic between the pin and its register.
The exception is res0_ready and res1_ready, which drive the load enable of
their result port register and the pop of the merge buffer directly. A
registered ready there would allow only one result every two cycles and halve
the block's throughput. The rasterizer ready outputs come from registers, so
each rasterizer port has a skid buffer of at least two entries.

Each slice keeps one input queue of 4 tiles for each request bus and returns a
credit for each tile that it dequeues. A slice issues a tile of bus p only when
it holds a result credit for port p. With a queue and a credit per port, a
stall on one result port cannot stop the other. The return ports have no ready.
A return that finds its slice's update queue full is dropped and counted, which
is safe because a return can only tighten a summary. The hash that spreads
tiles over the slices is given in the Integration Notes, section 3.

4. Slice pipeline
=================

A slice takes one tile every 16/LANES cycles. At LANES = 8 it offers 0.5 tiles
per cycle against an average load of 0.25 when the block carries two tiles per
cycle. The slice is made of the following units:

* two input queues, one for each request bus
* the plane evaluator, with LANES lanes that compute each quad's depth range
  with shifts and adds only, and the union over all covered quads
* the summary store of 8 banks (section 5)
* the in-flight table of 8 entries
* the compare stage, with LANES lanes of depth compare, masked stencil test and
  verdict
* the merge unit, which widens and tightens in one cycle
* the update queue, with four write ports and one read port
* one result buffer for each port

4.1 Schedule
------------

The following table is the first cut of the schedule of one request with no
contention. Edge 0 is the handshake at the rasterizer port, and the bound on
the result handshake is given in the Interface Specification, section 2.

====  ================================================================  ======================
Edge  Register                                                          Place
====  ================================================================  ======================
0     rasterizer skid buffer                                            top, west edge
1     slice input queue head, after the spine broadcast in one cycle    slice, spine edge
2     SRAM address and in-flight table search                           slice, banks
3     summary register after bank and forward mux, first plane ranges   slice, centre
4     verdicts for quads 0 to LANES-1                                   slice, centre
5     verdicts for the other quads, result assembled, merge lands       slice, spine edge
6     result merge buffer                                               spine centre
7     result port register                                              top, south edge
====  ================================================================  ======================

A spine stage may move from the result side to the request side where placed
timing shows that the 600 um broadcast to the far slices does not fit in one
cycle, as long as the total stays within the bound. The RTL reports the final
schedule, and the testbench measures the latency (section 9).

4.2 In-flight table and forwarding
----------------------------------

An entry is held in the in-flight table from its SRAM read until its last
pending lookup or return has finished, and until its write-back when its value
changed. Any read of the same entry in that window takes the table's value.
Each table entry counts its pending users, so read-only lookups and stale
returns release it without a write-back. A full table stops new reads until an
entry is released.

The merge unit reads the table's newest value and writes the new one in the
same cycle, so merges to one entry run at one per cycle. The depth widening is
the union that the plane evaluator formed before the summary arrived, so the
merge is one compare and select for each bound. A widening lands at edge 5 and
is forwarded straight into the summary register of a following lookup to the
same tile, which therefore also meets the latency bound. The compare stage of a
lookup always sees all earlier merges to its tile. Write-backs have priority
over reads on each single-port bank.

The rules for the verdict, the widening and the tightening are given in the
Interface Specification, sections 6 and 7.

4.3 In-flight table occupancy
-----------------------------

The table never holds more than five valid entries, so entries 6 and 7
(numbered from 0) are never allocated and a full table never stops a read.
The bound follows from the schedule.

At most one operation, a lookup or a return, issues in a cycle. It takes its
hit entry, or the lowest free entry on a miss. For an operation issued in
cycle s, the entry's user count rises at edge s+1 and falls at edge s+4,
after the merge in cycle s+3. When no later operation touches the entry, it
is held as the following table shows.

=========================================  ===============  ====================
Entry after its last merge                 Write-back       Valid in cycles
=========================================  ===============  ====================
Unchanged since its last write-back        none             s+1 to s+4
Changed                                    cycle s+4        s+1 to s+5
=========================================  ===============  ====================

A write-back is never delayed. An entry becomes ready for write-back (valid,
changed and without users) only in the cycle after a merge to it, and one
merge takes place per cycle, so at most one entry becomes ready in a cycle
and it is written back in that cycle. An entry that is valid in cycle c was
therefore last touched in one of the five cycles c-5 to c-1, which hold at
most five operations. A miss in cycle c then finds at least one of entries 0
to 5 free and takes entry 5 at the highest, when entries 0 to 4 are all
valid. The bound is reached in the generation run of the testbench, where
widening lookups and matching returns alternate on one slice.

This is a known weakness. Entries 6 and 7, with their comparators, and the
full-table stall are unused under this schedule, and no testbench run can
exercise the full-table rule. A stuck user count or dirty bit of entry 6 or
7 changes no port, because the entry is never touched, filled or merged, and
its write-back request also needs its valid bit, which stays 0 after reset.

4.4 Status terms covered by other terms
---------------------------------------

Three terms of the issue and status logic change no port of the block,
because other terms cover them in every cycle after reset. The mutation
check of the sign-off therefore counts stuck versions of them as survivors.

The pipeline-empty term of the slice's drained output is covered by the
table-empty term. An operation in stage 1, 2 or 3 holds its table entry
from the edge after its issue until its merge, so the table is not empty
while any stage holds an operation.

The store-busy term of return issue is covered by the update queue, which
is empty during every walk. The walk after a core reset starts while the
slice is in reset, which also empties the queue, and the return gate stays
closed from the reset until after that walk (section 5.1). A requested walk
starts only after every update queue and the update router have been empty
for 16 cycles in a row with the gate closed since the INIT write, and the
gate opens again only after the walk.

The input-valid term of drained is covered by the spine's idle status. The
register block samples drained and the spine's idle status through one
register each and requires both for 16 cycles in a row. A request or update
on a slice input in cycle t comes from a spine register, so the spine is busy
in cycle t and the drain condition is false in cycle t+1. The queue holds
the tile or return in cycle t+1, so drained is 0 in cycle t+2 and the
condition is false in cycle t+3. Without the term, the condition can only
be true in cycle t+2, between two false cycles, which never completes the
wait.

5. Summary store
================

Each slice stores 2,048 entries of 64 bits in eight fakeram_256x64 banks
(u_bank0 to u_bank7), one entry to a word. The store holds the same 131,072
bits as the four 256x128 macros that it replaces, and the read latency is one
cycle, as before. Consecutive entries of one slice fall in different banks. The
old and new memory maps are given in the Integration Notes, section 3.

An initialization writes all 256 rows of the eight banks in parallel and takes
256 cycles. It runs after each core reset with the widest summary, and on a
write of COMMAND.INIT with the clear value when CLEAR_DEPTH.VALID is 1,
otherwise with the widest summary. A requested initialization runs in the
following steps:

1. RETURN_ENABLE is cleared, both rasterizer ports close and the return gate
   closes.
2. The spine stages, each slice's input queues, pipeline, update queue and
   in-flight table drain. Each slice reports when it is drained, and results
   keep draining to the result ports.
3. The register block starts the walk in all slices with the initial value,
   which it holds stable until the walk ends.
4. The ports and the return gate reopen. RETURN_ENABLE stays 0 until software
   sets it.

The drain comes first so that no pending write-back, and no return already in an
update queue, can overwrite a row after the walk has written it.

5.1 Reopening after a core reset
--------------------------------

The register block ends each wait of its initialization sequencer once the
condition has held for 16 cycles in a row, because the slice status reaches
it a few cycles late. After a core reset, rast0_ready and rast1_ready rise
together at a fixed edge, counted from the first clk edge that samples
rst_n high as edge 1. The edge is derived in the following table, and the
testbench checks it after every core reset.

=====================================================  =====
Step                                                   Edges
=====================================================  =====
Reset synchronizer, two stages and two delay flops     4
Spine reset pipeline and slice reset register          3
Initialization walk                                    256
store_busy register in the register block              1
Stability wait                                         16
Port open register and skid-buffer ready register      2
Ready rises at edge                                    282
=====================================================  =====

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle about 2.5 times as wide as it is tall. The slices are
placed as hard macros in two rows of four, the south row in R0 and the north
row in MX, so that the pins of all slices face the central spine. The spine
runs west to east. It holds the distributor at its west end, the update router
and result merge at its centre, the register block and the reg_clk logic near
the south pins, the feedthrough stages at about one quarter, one half and three
quarters of the width, and the repeaters and pipeline registers of the request,
update and result buses.

The main sizes are derived in the following table. Utilization is the
standard-cell area after scan insertion plus the macro area, over the core area.

===============================  =================  ==============================================
Item                             First cut          Derivation
===============================  =================  ==============================================
Slice standard cells             2,750 um2          25,000 cells at about 0.11 um2
Slice SRAM                       5,618 um2          8 x 702.24 um2 (16.72 x 42 um each)
Slice area at 53%                15,790 um2         (2,750 + 5,618) / 0.53
Slice                            160 x 99 um        15,840 um2, 52.8% utilization
Bank row                         133.8 x 42 um      8 x 16.72 um along the far edge
Pin channels in the bank row     about 6 um each    160 - 133.8 = 26.2 um over four channels
                                                    and the two edges
Slice logic zone                 160 x 57 um        99 - 42 um, 30% cell density
Channel between slices in a row  8 um, at most 12   top repeaters and vertical routes only
Spine                            about 60 um        section 6.3
Die width                        680 um             4 x 160 + 3 x 8 + 2 x 8 um margin
Die height                       272 um             2 x 99 + 60 + 2 x 7 um margin
Aspect ratio                     2.5 to 1           680 / 272
===============================  =================  ==============================================

Inside the slice, the eight banks stand in one row along the edge away from the
spine, as four pairs. One bank of a pair is placed in R0 and the other in MY,
so that their pins face a shared pin channel. The banks block M1 to M4 only, so
the bank signals also reach the logic over the banks on M5. The queues, plane
evaluator, compare lanes and merge unit lie between the banks and the spine
edge. The top's 17,000 cells (about 1,900 um2) fill under 5% of the spine,
which is sized by its wires rather than its cells.

6.2 RTL freeze and outline
--------------------------

The RTL is frozen at commit e7e23d5. After freeze, an RTL change needs a
reason from a report, a review finding or a failing test, recorded in the
run records. The outline is fixed from the synthesized slice of that commit,
as the following table shows. Areas are those of the cells' LEF, as the
placer counts them.

===============================  ====================  ==============================================
Item                             Fixed value           Derivation
===============================  ====================  ==============================================
Slice standard cells             3,972.9 um2           after scan insertion, before placement
Slice SRAM                       5,617.9 um2           8 x 16.72 x 42.0 um
Slice core at exactly 53%        18,096 um2            (3,972.9 + 5,617.9) / 0.53
Slice outline                    165.024 x 110.970 um  18,313 um2, 52.37% starting utilization
Channels between slices          10.800 and 11.232 um  at most 12 um, columns on a 0.432 um grid
Spine                            60 um                 section 6.3
Die                              697.464 x 286.470 um  2.43 to 1
===============================  ====================  ==============================================

The slice keeps the outline of the trial netlist, which lies 0.63 points
under 53%, within the one point that the floorplan check allows. A slice
sized to exactly 53% would be 1.3 um lower and would move the die by 2.6 um,
which changes no channel or pin edge. The width holds the bank row with its
7.8 um pin channels, and the height is a whole number of rows. Slice
columns start on a common multiple of the M3 and M5 track pitches and the
site width (0.432 um), so that the slice pins land on the top's tracks,
which makes the middle channel 11.232 um and the outer ones 10.800 um.

6.3 Spine
---------

The spine height is set by the horizontal nets at its centre, where the result
buses of one half meet the merge. The count is derived in the following table.

===========================================  ==========
Nets crossing the spine centre               Count
===========================================  ==========
Feedthrough                                  576
Two request buses, valids and credits        330
Four update buses and valids                 324
Result buses and credits of four slices      400
Initialization value, status and events      96
Total                                        about 1,730
===========================================  ==========

A 60 um spine offers 1,250 tracks on M4 (48 nm pitch) and 937 on M6 (64 nm
pitch), about 2,190 in all, which puts the centre at about 80% of its
horizontal tracks. M2 is left to the cells. The height is confirmed by global
routing of the first placement and fixed at RTL freeze.

6.4 Pins
--------

The pins of each interface are placed on one edge of the die, as the following
table shows.

======  =====================================================================  =========
Edge    Interfaces                                                             Pins
======  =====================================================================  =========
West    rasterizer ports 0 and 1, ft_in                                        900
East    ft_out                                                                 576
North   render-backend returns 0 to 3                                          324
South   result ports 0 and 1, register port, clocks, resets, scan and test     261
======  =====================================================================  =========

The 900 west pins fit the 60 um span of the spine on M4 and M6. Slice pins are
on the spine edge only, with the clock pin at its centre. The slice has about
810 signal pins, one every 0.2 um of its 160 um edge.

6.5 Routing layers
------------------

The use of each metal layer is given in the following table.

======  ==========================================  ==========================================
Layer   Slice                                       Top
======  ==========================================  ==========================================
M1      signals, standard-cell rails                signals, standard-cell rails
M2-M4   signals                                     signals
M5-M6   signals, power straps, supply pins on M6    signals
M7      not used                                    signals, power straps over the slices,
                                                    the only layer that crosses the slices
M8-M9   not used                                    power only
======  ==========================================  ==========================================

The top crosses the slices on M7 for the returns from the north pins and for
the results and register port to the south pins.

7. Power grid
=============

Each slice has M1 rails and M5 and M6 straps over its whole area, and its supply
pins are on M6. The top adds M7 straps that land on the slice pins, and M8 and
M9 meshes. The top is fed from C4 bumps, with each rail's bumps at most 50 um
apart over the slices. Sign-off is given each bump as source points along the
M9 straps under its pad, rather than as all the straps.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the power assumed are given in the following
table.

===================================  ===================================================
Item                                 Value
===================================  ===================================================
IR-drop share of each slice          0.5% per rail
IR-drop share of the top             2.5% per rail
Power of each active SRAM macro      2.5 mW
SRAM power density in a slice        1.3 W/mm2 (8 x 2.5 mW over 0.0158 mm2)
Slice power density                  about 1.9 W/mm2, about 30 mW per slice
===================================  ===================================================

The slice share is small because a slice feeds its cells from its M6 pins over
short distances. The top carries about 240 mW for the eight slices to those
pins, which is why its bumps are dense.

8. Clock tree and scan
======================

The clk pin is at the centre of the south edge. The top's tree runs up the
centre channel to the spine and branches along it to the eight slice clock pins
and the top's register groups. It is balanced against the slice insertion delay
that the slice timing view gives, so that registers on both sides of each slice
boundary see the same arrival. Inside the slice, the SRAM clock pins hang on the
register tree. reg_clk drives only the register port logic near the south pins.

8.1 Clock plan
--------------

The tree of each level is built to the figures in the following table, all
at SS with propagated clocks. The column "Built" gives the figure of the
current layout and its run. Where the two differ, the plan is the target of
the next rebuild of that level.

=====================================  ===========================  ===============================
Figure                                 Plan                         Built
=====================================  ===========================  ===============================
Slice insertion, clk pin to registers  240 ps, spread 60 ps         238 ps, skew 56 ps (slice_route_2)
Slice clock gate latency               at least 60% of its leaves   127 ps against 285 ps (slice_route_1)
Registers behind one slice clock gate  at most 32                   one gate for each enable
Slice hold buffers                     under 1,500                  about 6,000 (slice_route_2)
Top trunk to each slice clk pin        210 ps, spread 25 ps         330 ps (top_route_1)
Top port register arrival              at most 365 ps               731 ps, mean of clk (top_route_8)
Top skew, port registers of clk        at most 40 ps                93.4 ps at SS (top_route_8)
Top skew, all registers                at most 60 ps                149 ps (top_route_2)
Top hold buffers                       under 1,000                  11,421 to global route (top_route_8), 4,607 in leaf order (top_grt_9)
Clock slew at register pins, TT        at most 60 ps                no pin over (top_route_8)
=====================================  ===========================  ===============================

The top's trunk is built by script ahead of the tree builder. A BUFx12f
trunk runs from the clk pin up the centre channel on M5 to the middle of the
spine, and along the spine east and west on M6 with buffers at most
120 um apart. It has one tap at each slice column, which feeds the north and
south slice clk pins of that column and the top's register groups within the
column's span. Each top register group then gets its own tree from its tap
(clock_tree_synthesis with the tap nets listed), and the trunk is balanced by
hand so that every tap arrives within 25 ps of the others. The top's
register arrival then follows from the slice insertion with no delay chain,
which also shrinks the latency that the 5% derate is charged on. The port
registers' ceiling of 365 ps follows from the 500 ps output budget of the
result ports: 1.05 x 365 ps plus 45 ps of clock-to-Q and 40 ps of wire
leaves the 30 ps of uncertainty.

Inside the slice, each clock gate is cloned so that it drives at most 32
registers and is placed at the centre of those registers, so that the gate's
enable path is timed against a late clock and does not sit near the root.
Each bank's clock pin gets a BUFx4 beside it, fed from the net that drives
the nearest leaf buffer of the ungated flops, so that a bank arrives with the
flops that capture its data.

The scan chains are stitched again once the tree is built, in the order of
the clock leaves, so that consecutive flops of a chain share a leaf buffer.
Where a chain must pass from one tap's branch to another, a DLLx1 lockup
latch is placed between the two flops. Shift-mode hold then needs buffers
only where a chain crosses within one branch.

The trunk above is not built yet. The top's tree is the tree builder's,
mended in the following steps (flow/top/clock_balance.tcl and
flow/top/repair_procs.tcl, first run in top_route_8, in this form since
top_route_12), and finished by the ECO on the routed top:

- After the tree, each topmost branch whose registers arrive on their mean
  more than 50 ps after the mean of the clk registers gets a BUFx12f feed
  of its own from an earlier net of the same tree, beside the ancestor
  whose output arrival takes out most of the lateness. A feed is never
  taken from above a clock gate. The tree stage's estimate, with the clock
  wires at M5's resistance, reads each register's arrival relative to the
  mean within 2.9 ps of sign-off's extraction at the median (top_route_6).
- After the tree, the scan chains are stitched again in clock leaf order.
- On the global routes, every slice clock pin more than 20 ps before the
  median of the eight gets delay buffers beside it until it is within
  20 ps.
- On the global routes, the register clock pins of one buffer that lie
  more than 45 um from it, or have over 75 ps of slew at SS, share one copy
  of that buffer for each side (west or east) of it, fed from the buffer's
  input net. The copy stands on the line from the buffer to the centre of
  its pins, at least halfway and at most 45 um short of that centre, so
  that the register pins see a short wire and the copy's single input takes
  the rest. A buffer whose loads are all far keeps those of one side. A pin
  behind a clock gate gets a buffer in series halfway to it.
- On the global routes, once the copies stand, each clock gate whose
  earliest port register of clk arrives more than 40 ps before the port
  registers' mean gets a chain of BUFx4f delay buffers at its clock input,
  one for each 20 ps that takes that register within 40 ps, as long as the
  gate's latest port register stays at most 40 ps after the mean (added after
  release_run_1, judged on its global routes only).
- On the global routes, a port register of clk whose arrival lies more than
  40 ps from the mean of the port registers joins a leaf net within 60 um
  whose registers arrive nearer that mean by at least 10 ps. A register
  below a clock gate moves only to a leaf net below the same gate, and a
  register below none only to a leaf net below none. A leaf net takes at
  most a third of its own count (at least four). A copy left without a
  register is removed.
- On the global routes, the repair works to 40% under the slew limit and
  to 10 ps of hold slack, and paths from the clk input ports get 15 ps
  more hold margin (their minimum input delay lowered for the repair
  alone), since sign-off read one of them 14 ps worse than the global
  routes and long nets to the slice pins up to 1.46 times the slew
  (top_route_12); first run in release_run_1.
- On the routed top, the ECO first swaps the flavours of clock cells that
  serve only port registers more than 40 ps after the port registers' mean
  (all registers below them more than 20 ps late) to a faster one, and
  those that serve only early ones to a slower one, up to three rounds;
  cells above a slice clock pin keep theirs. It then swaps the flavours of
  logic cells for setup (to 15 ps of slack), hold and slew. A swap keeps
  the cell's layout, so no wire moves in the ECO. A further step that
  inserts hold buffers (to 5 ps, with the slices' clock-to-output arcs at
  an early derate of 0.91) and buffers for slew, routes the changed nets
  again and swaps once more on a new extraction is written but off: on
  top_route_12 its routing started from about 32,000 violations, as a full
  detailed route does, and left setup at -97.6 ps.

Scan is added by the project's scan script, which swaps flops for SDFH cells and
stitches chains by location. The chains are listed in the following table.

========  ========  ======  ===================================
Level     Clock     Chains  Top scan ports
========  ========  ======  ===================================
Slice k   clk       4       scan_in and scan_out [4k+3:4k]
Top       clk       3       scan_in and scan_out [34:32]
Top       reg_clk   1       scan_in and scan_out [35]
========  ========  ======  ===================================

Chains of clk and reg_clk are separate, and a chain never ends on a
synchronizer's first stage. The asynchronous-clear flops of the reset
synchronizers are not scan flops and are bypassed by test_mode.

9. Verification
===============

The specification and the reference model (model/hiz_ref_pkg.sv, a
SystemVerilog package) come before the RTL. The self-checking top-level
testbench (tb/hiz_tb.sv) is written from the specification, independently of
the RTL. It acts as the render backend with a per-pixel depth and stencil
buffer, keeps and asserts the backend assumptions of the Interface
Specification, section 8, and checks each verdict for safety against its
buffer. In ordered phases it also checks each result exactly against the
reference model. The SRAMs are simulated with the project's model of
fakeram_256x64 (tb/models/).

9.1 Testbench runs
------------------

Each run is selected by the plusarg +test=NAME, as listed in the following
table.

============  =========================================================================================
Run           Stimulus and check
============  =========================================================================================
workload      both ports sweep separate screen regions in raster order with the result ports always
              ready and returns delayed at random, prints FIGURE tiles_per_cycle over a window of 3,000
              cycles, and gives the activity for power
latency       single requests to an idle block, including a lookup two edges behind a widening lookup
              of the same tile, prints FIGURE latency_cycles as the largest seen
random        random traffic on hot tiles that move between the ports, with random result readiness,
              then each result port stalled in turn for 2,000 cycles while the other keeps its rate
directed      stencil operations on failing quads (shadow volumes, then a lighting pass), quads whose
              depth surely fails while the stencil is undecided, each stencil operation in each of
              the three slots on every slice with each bit's bounds read back, and one tile widened
              on both ports with its results delivered in the other order
init          returns in flight and write-backs pending across a core reset and across COMMAND.INIT
              in mid-traffic, with a clear value loaded before, and INIT written at each offset
              into lookups and returns
generation    260 widening lookups to one tile while an old return is held back, read-only lookups
              to twelve tiles of one slice, and widening lookups interleaved with matching returns
              on each slice, which merge one operation per cycle and hit tiles whose entries are
              still held in the in-flight table
returns       returns while RETURN_ENABLE is 0, matching and stale returns, returns of old and new
              generations, and all four return ports flooding one slice, with the counters checked
resets        each reset alone in mid-traffic and both together, at their minimum lengths, with
              accesses in the first cycle after each, and each reset started in each cycle of a
              register transfer
registers     each register's reset value and access type, unmapped addresses and counter clears
store         clear values and tightened bounds checked at their edges in every bank of every slice,
              and coverage patterns with the union of the covered quads checked exactly
arbitration   both ports flooding each slice in turn with lookups, widenings to one bank and mixes
              of both, checking that the slice takes the two request buses alternately (Interface
              Specification, section 10)
============  =========================================================================================

Only the workload run prints tiles_per_cycle and only the latency run prints
latency_cycles.

9.2 Protocol models
-------------------

The update protocol of section 4 is checked with two small Murphi models
(model/murphi/), run by make model outside CI. One models the messages:
lookups that widen and returns that tighten, out of order, with generation
saturation, the return enable, core reset and requested initialization. The
other models the slice pipeline cycle by cycle, with the in-flight table, one
single-port bank and only the stalls and forwards stated in section 4. Both run
at the smallest size at which requests collide, with a 2-bit generation, and
check the summary's safety, data, order and deadlock. Their contents, results
and limits are given in Mataura-HIZ protocol models, sections 2 to 6.

The models fix the following rules, which this specification adopts:

* A tightening leaves the generation unchanged.
* The state that an initialization replaces ends when its walk starts. Software
  sets RETURN_ENABLE only after INIT_BUSY reads 0 and the render backend has
  drained, and for an initialization with a clear value the drain includes the
  backend's own clear.
* A return reads the in-flight table's newest value at the merge unit, and every
  lookup and return holds its table entry from issue to its merge slot.
* A table entry is released at the first edge with no pending user and no
  unwritten change. A changed entry is released only after its write-back.
* Lookups and returns share one issue slot. Lookups go first, at most once every
  two cycles, and returns take the other cycles. While the lookup at the head
  of a queue waits for a table entry or its bank port, no return issues, because
  returns that keep hitting the table can otherwise starve that lookup.
* A lookup that hits the entry of a return issued in the cycle before waits one
  cycle, so that its compare sees that return's tightening.

Each counterexample is written up as a testbench case in Mataura-HIZ protocol
models, section 7.

9.3 Project scripts and sign-off
--------------------------------

The project's scripts cover what the sign-off command does not measure:

* a scan shift simulation through all chains
* a four-state simulation (Icarus) in which no control output is unknown after
  reset
* flat timing over both levels
* the SLVT share, the channel widths and the starting utilization
* the sum of both levels' IR drops on each rail
* the absence of fakeram_256x128 from the netlists, macro lists and GDS

In CI, a script holds the placed design and the flow's settings to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). The signoff command checks each level,
the slice first and then the top.
