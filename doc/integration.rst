..
   ============================================================================
   integration.rst : integration notes for chip integration
   ============================================================================

================================
Mataura-HIZ Integration Notes
================================

1. Delivery
===========

Mataura-HIZ is delivered as the hard block hiz_top, 697.464 x 286.470 um,
which contains eight placed copies of the hard macro hiz_slice and, inside
them, 64 fakeram_256x64 instances. The block is built on ASAP7 with the SRAM
release that withdraws fakeram_256x128. The build removes that macro from the
macro set that it reads from the kit, and a check confirms that no netlist,
macro list or GDS refers to it.

Figures in these notes are measured on the routed databases and name their
run. Top and slice figures come from run release_run_2, the release build:
one ``make signoff`` from a clean checkout at commit 90e3cba, with the
top's threshold-swap ECO (sign-off outputs in build/signoff/hiz_top and
build/signoff/hiz_slice), except where a figure names another run. The
slice signs off. The top does not: its sign-off misses setup by 36.9 ps
at SS on one input port path into a clock gate enable, hold by up to
25.2 ps at FF on 12 input port paths, the port register skew limit by
7.8 ps, the register clock slew limit at TT on 10 pins and the max slew
limit on 5 pins at SS (README, open items). Every timing, power and
IR-drop figure that involves the SRAM
rests on its typical-only model and is an estimate (section 6). The tables of
pins, scan chains, slice and bank places, feedthrough stages and clock
arrivals are printed from the databases by scripts/integration_figures.tcl.

2. Boundary of the block
========================

2.1 Pins
--------

Every signal pin of hiz_top is listed in the following table, by edge, with
its layer and the span of its pin centres along the edge. Coordinates are in
um from the lower left corner of the block in R0, so a west or east pin is
given by y and a north or south pin by x. The pins were read from the routed
database (run release_run_2).

=====  =================  ===  =======  =================
Edge   Pins               Dir  Layer    Span (um)
=====  =================  ===  =======  =================
West   ft_in[575:0]       in   M4 308,  y 113.168-170.988
                               M6 268
West   rast0_data[159:0]  in   M4 78,   y 122.384-173.200
                               M6 82
West   rast0_ready        out  M6       y 123.792
West   rast0_valid        in   M6       y 124.560
West   rast1_data[159:0]  in   M4 44,   y 122.256-172.816
                               M6 116
West   rast1_ready        out  M6       y 172.944
West   rast1_valid        in   M6       y 173.072
East   ft_out[575:0]      out  M4 308,  y 113.168-170.988
                               M6 268
North  rbe0_data[79:0]    in   M7       x 213.072-395.920
North  rbe0_valid         in   M7       x 397.200
North  rbe1_data[79:0]    in   M7       x 188.688-367.888
North  rbe1_valid         in   M7       x 400.272
North  rbe2_data[79:0]    in   M7       x 259.664-401.040
North  rbe2_valid         in   M7       x 401.296
North  rbe3_data[79:0]    in   M7       x 238.480-404.688
North  rbe3_valid         in   M7       x 402.832
South  clk                in   M7       x 348.688
South  csr_ack            out  M7       x 373.520
South  csr_addr[15:0]     in   M7       x 374.288-388.752
South  csr_rdata[31:0]    out  M7       x 367.376-389.008
South  csr_req            in   M7       x 386.384
South  csr_wdata[31:0]    in   M7       x 189.712-385.360
South  csr_we             in   M7       x 331.280
South  reg_clk            in   M7       x 331.024
South  reg_rst_n          in   M7       x 330.768
South  res0_data[47:0]    out  M7       x 275.344-297.936
South  res0_ready         in   M7       x 366.864
South  res0_valid         out  M7       x 367.120
South  res1_data[47:0]    out  M7       x 389.264-406.480
South  res1_ready         in   M7       x 391.824
South  res1_valid         out  M7       x 394.128
South  rst_n              in   M7       x 330.512
South  scan_en            in   M7       x 194.064
South  scan_in[3:0]       in   M7       x 86.096-87.632
South  scan_in[7:4]       in   M7       x 264.272-265.296
South  scan_in[11:8]      in   M7       x 438.288-439.568
South  scan_in[15:12]     in   M7       x 612.752-618.320
South  scan_in[19:16]     in   M7       x 86.352-87.888
South  scan_in[23:20]     in   M7       x 261.136-264.528
South  scan_in[27:24]     in   M7       x 438.032-439.824
South  scan_in[31:28]     in   M7       x 613.264-617.040
South  scan_in[34:32]     in   M7       x 188.688-189.200
South  scan_in[35]        in   M7       x 189.456
South  scan_out[3:0]      out  M7       x 88.400-89.424
South  scan_out[7:4]      out  M7       x 261.392-265.808
South  scan_out[11:8]     out  M7       x 440.080-443.472
South  scan_out[15:12]    out  M7       x 616.272-618.064
South  scan_out[19:16]    out  M7       x 88.144-91.472
South  scan_out[23:20]    out  M7       x 261.904-266.576
South  scan_out[27:24]    out  M7       x 440.336-442.960
South  scan_out[31:28]    out  M7       x 616.016-617.296
South  scan_out[34:32]    out  M7       x 245.520-253.456
South  scan_out[35]       out  M7       x 245.008
South  test_mode          in   M7       x 330.256
=====  =================  ===  =======  =================

The West, East, North and South edges carry 900, 576, 324 and 261 pins. The
layer entry M4 78, M6 82 means that 78 bits of the bus are on M4 and 82 on M6.
The scan pins of the slices of one column (slice k and slice k+4) stand
together on the south edge within that column's span. The block has no supply
pin in its database (section 4.1).

2.2 Port timing
---------------

An input budget is the part of the clock period that the chip may use before
the pin, and an output budget the part that the chip needs after the pin. The
budgets are given in the following table. P is 0 or 1 and N is 0 to 3.

====================================  =======  ==============  ==============
Ports                                 Clock    Input budget    Output budget
====================================  =======  ==============  ==============
rastP_valid, rastP_data               clk      450 ps
rastP_ready                           clk                      450 ps
rbeN_valid, rbeN_data                 clk      550 ps
resP_ready                            clk      500 ps
resP_valid, resP_data                 clk                      500 ps
ft_in                                 clk      400 ps
ft_out                                clk                      400 ps
scan_in[34:0], scan_en, test_mode     clk      40% of period
scan_out[34:0]                        clk                      40% of period
csr_req, csr_we, csr_addr, csr_wdata  reg_clk  4.5 ns
csr_ack, csr_rdata                    reg_clk                  4.5 ns
scan_in[35]                           reg_clk  4.0 ns
scan_out[35]                          reg_clk                  4.0 ns
====================================  =======  ==============  ==============

A budget applies to every signal of its row, so a ready output carries the
same figure as the inputs of its port. The scan and test budgets are 40% of
the core period, 400 ps in functional mode and 4.0 ns in shift mode, and
scan_en and test_mode are held at 0 in functional mode. In shift mode the
functional ports keep their functional budgets. Every minimum delay is 0, so
an input may change right at the clock edge and an output changes no earlier
than that edge. Each input is taken as driven by a BUFx4_ASAP7_75t_R cell and
each output as loaded with 5 fF.

Budgets count from the clock arrival at one reference register of the top
(section 2.3). Each port is registered at the block's edge with no logic
between the pin and its register. The exception is res0_ready and res1_ready,
which drive the load enable of their result port register and the pop of the
result merge directly. rst_n and reg_rst_n are asynchronous and have no
clocked budget. Each pin's path to its synchronizer, and in shift mode through
the bypass to the synchronous resets, is held within 1.0 ns.

2.3 Clocks and latency
----------------------

clk and reg_clk are asynchronous to each other. Their periods and
uncertainties are given in the Specification, section 2.1. The clk pin is at
the centre of the south edge. The block's clock tree is balanced inside the
block, including the slices' insertion delay, and there are no divided or
generated clocks at the boundary. reg_clk clocks only the register port.
reg_clk may stop while csr_req and csr_ack are 0 and reg_rst_n is high.

The port budgets count from the rising clock arrival at a reference register
of each clock, the top register whose arrival is nearest the mean arrival over
all of the top's registers of that clock at every corner. The slices'
registers are not part of that mean. Sign-off requires every port register to
arrive within 50 ps of the mean. The chip's tree must therefore deliver each
clock to the registers of the neighbouring blocks later than to the pin of
hiz_top by that mean arrival, and the pin is balanced as a sink with that
insertion delay. The latency is 723.7 ps at SS, 538.1 ps at TT and 433.5 ps at
FF for clk, and 203.8 ps, 148.3 ps and 118.4 ps for reg_clk. The arrivals were
taken on the routed database with the sign-off parasitics (run release_run_2)
and are given in the following table, where the last four columns give the
count and the mean, earliest and latest arrival of the port registers.

=======  ======  ===================  ==============  ========  ========  ========
Clock    Corner  Mean, all registers  Port registers  Mean      Minimum   Maximum
=======  ======  ===================  ==============  ========  ========  ========
clk      SS      723.7 ps             2,350           729.4 ps  695.7 ps  781.5 ps
clk      TT      538.1 ps             2,350           543.3 ps  515.2 ps  586.0 ps
clk      FF      433.5 ps             2,350           438.9 ps  413.4 ps  477.9 ps
reg_clk  SS      203.8 ps             74              204.7 ps  195.4 ps  211.5 ps
reg_clk  TT      148.3 ps             74              148.8 ps  143.3 ps  153.5 ps
reg_clk  FF      118.4 ps             74              118.7 ps  114.8 ps  122.2 ps
=======  ======  ===================  ==============  ========  ========  ========

Against the mean of all registers, the port registers of clk arrive from
-28.0 to +57.8 ps at SS, -22.9 to +47.9 ps at TT and -20.1 to +44.4 ps at
FF (this table), and the reg_clk port registers lie within 10 ps of their
mean at every corner. Sign-off read the same +57.8 ps at SS, with 9 of the
2,349 port registers of clk over the 50 ps limit, the latest
u_upd_router.g_return[1].data_pin_q[11], and 10 register clock pins over
the 60 ps slew limit at TT,
the worst at 77.2 ps (run release_run_2). In top_route_12 the spread was
38.3 ps and the worst clock slew 43.9 ps.

2.4 Resets and start-up
-----------------------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Their minimum low times and reasons are
given in the Specification, section 2.3, and the behaviour of each port
during reset in section 2.4. The chip brings the block up as follows:

1. Run clk and reg_clk, and hold scan_en and test_mode at 0. Both clocks must
   run during the resets, because the synchronizers bring the assertion to
   the registers on clock edges.
2. Assert rst_n and reg_rst_n, in either order.
3. Hold rst_n low for at least 64 clk cycles and reg_rst_n for at least 4
   reg_clk cycles.
4. Release both, in either order.
5. The store initialization after the core reset then runs. Counting the
   first clk edge that samples rst_n high as edge 1, rast0_ready and
   rast1_ready rise at edge 282 (Specification, section 5.1), and
   STATUS.INIT_BUSY reads 0 from then on.
6. Counting the first reg_clk edge that samples reg_rst_n high as edge 1, the
   register port leaves reset at edge 5 and takes a request that was high at
   edge 4. An access made while the core is still in reset waits and is
   performed when the core leaves reset.
7. Software sets CONTROL.RETURN_ENABLE once the render backend has drained
   its returns of the previous state (Interface Specification, section 9.3).

The core reset reaches the top's registers at the third clk edge after
rst_n falls, and the slices' registers three edges later, through the spine
reset pipeline and each slice's own reset register. Requests and returns
taken at the first three edges are lost with the rest of the traffic
(Interface Specification, section 10).

2.5 Feedthrough
---------------

The shader export's 576-bit bus to the render backends crosses the block
from ft_in on the west edge to ft_out on the east edge, with ft_out[i] facing
ft_in[i] at the same y. It passes three register stages, with no logic and no
reset, so ft_out in each cycle equals ft_in three clk cycles earlier. The
feedthrough runs through either reset. In scan shift its registers are part
of the top's clk chains, so its contents are lost.

The floorplan gives each stage a fence 12 um wide over the full height of the
spine, centred at one quarter, one half and three quarters of the core width
(x = 175.4, 348.7 and 522.0 um). A fence binds the stage's 576 flops and lets
other cells share its area. Global placement did not hold the fences, and the
routed top draws the three stages together, with their flops at a mean x of
382.6, 442.1 and 489.3 um. Only 140 of the 1,728 stage flops stand inside their
fence. The place of each stage in the routed database is given in the
following table, as the centres of its 576 flops (run release_run_2).

=====  =====================  =====  ===============  ===============  ===========  ===============  ========
Stage  Register               Flops  Fence x (um)     Flops at x (um)  Mean x (um)  Flops at y (um)  In fence
=====  =====================  =====  ===============  ===============  ===========  ===============  ========
1      stage_quarter_q        576    169.446-181.446  249.777-530.793  382.599      116.235-169.695  0
2      stage_half_q           576    342.732-354.732  323.703-535.437  442.099      116.235-169.695  21
3      stage_three_quarter_q  576    516.018-528.018  368.145-539.541  489.276      115.965-169.695  119
       (named after ft_out)
=====  =====================  =====  ===============  ===============  ===========  ===============  ========

The first stage is the input register of ft_in and the third the output
register of ft_out, so the input and output budgets of 400 ps cover the wire
from the pin to the stage. The third stage stands about 220 um from the east
edge on average. Every output of the block meets setup at SS: the one
setup miss of release_run_2's sign-off is the input path from res0_ready
to a clock gate's enable (section 2.2). In top_route_11 the worst output
path, to ft_out[547], had 114.4 ps of slack at SS.

2.6 Scan
--------

Scan is inserted by the flow, which swaps every flop for an SDFH cell and
stitches the chains by location after global placement. Once the clock tree is
built, the top's flow puts each of its own chains in the order of the tree's
leaves (TOP_SCAN_RESTITCH), which keeps the chain's flops and ports. No lockup
latch is placed. scan_out is tied to 0 in the RTL and scan_in is unused there.
The chains are listed in the following table. The lengths were counted by
tracing each chain from its scan_in pin to its scan_out pin in the final
databases (run release_run_2) and agree with the stitch
reports of the flows.

==============  ======================  =======  ==========  ==============
Scan port bits  Chain                   Clock    Scan flops  scan_out gives
==============  ======================  =======  ==========  ==============
[4k+0]          chain 0 of slice k      clk      1,013       inverted
                (u_slicek), k = 0 to 7
[4k+1]          chain 1 of slice k      clk      1,014       as shifted in
                (u_slicek), k = 0 to 7
[4k+2]          chain 2 of slice k      clk      1,013       inverted
                (u_slicek), k = 0 to 7
[4k+3]          chain 3 of slice k      clk      1,013       inverted
                (u_slicek), k = 0 to 7
[32]            top                     clk      2,375       inverted
[33]            top                     clk      2,375       inverted
[34]            top                     clk      2,375       inverted
[35]            top                     reg_clk  81          inverted
==============  ======================  =======  ==========  ==============

The block holds 39,630 scan flops, 4,053 in each slice and 7,206 in the top.
The four flops of the top outside the chains are the asynchronous-clear
stages of the two reset synchronizers, which test_mode bypasses. The first
stage of each synchronizer of the register port is a scan flop and is always
followed by its second stage in the chain.

The SDFH cell has a QN output only, and every chain runs from the QN pin of
one flop to the SI pin of the next, through buffers only. Each flop therefore
inverts, and a chain of odd length gives its scan_in pattern back inverted at
scan_out. A test pattern for a flop in position n of a chain (the first flop
being 1) is shifted in inverted when n is even.

Shift runs at 100 MHz on both clocks, with scan_en and test_mode at 1 and
both resets held high. The chains of clk shift on clk and the chain of
reg_clk on reg_clk, and no chain crosses between the two clocks. A full load
of the longest chain takes 2,375 cycles (23.75 us).

3. Hash and memory map
======================

3.1 Hash
--------

The distributor maps each tile one to one onto a slice and an entry index:

* slice[2:0] = tile_x[2:0] ^ tile_y[2:0] ^ {tile_x[6], tile_y[4], tile_y[3]}
* index[10:0] = {tile_y[6:0], tile_x[6:3]}

tile_x and tile_y are the tile coordinates of the request and return words
(bits [6:0] and [13:7]), so the 128 x 128 tiles fill the 8 x 2,048 entries
exactly. A raster sweep visits all eight slices in each group of eight
consecutive tiles, and two ports sweeping adjacent rows do not hit one slice
in lockstep. The update router uses the same hash for returns.

3.2 Banks and rows
------------------

Each slice stores its 2,048 entries in eight fakeram_256x64 banks, one entry
to a word. The old plan used four fakeram_256x128 macros with two entries to
a word. The capacity is 131,072 bits in both. The role of each index bit in
both maps is given in the following table.

============  ===========  ========================  =============================
Index bits    Tile bits    New map, 8 x 256x64       Old map, 4 x 256x128
============  ===========  ========================  =============================
[1:0]         tile_x[4:3]  bank[1:0]                 macro[1:0]
[2]           tile_x[5]    bank[2]                   word[0]
[3]           tile_x[6]    row[0]                    word[1]
[9:4]         tile_y[5:0]  row[6:1]                  word[7:2]
[10]          tile_y[6]    row[7]                    half, [63:0] at 0 and
                                                     [127:64] at 1
============  ===========  ========================  =============================

The bank is therefore index[2:0] = tile_x[5:3] and the row index[10:3] =
{tile_y[6:0], tile_x[6]}. Tiles that follow each other on one slice fall in
different banks. Every combination of slice, bank and row holds exactly one
tile. The word at row r of bank b in slice s holds the tile given by:

* tile_y = r[7:1]
* tile_x[6] = r[0] and tile_x[5:3] = b
* tile_x[2:0] = s ^ tile_y[2:0] ^ {r[0], tile_y[4], tile_y[3]}

In the netlists, bank b of slice s is the instance u_store.u_bankb.u_macro
inside u_slices (for example u_slice3/u_store.u_bank5.u_macro), behind the
wrapper hiz_sram_256x64. The first and last rows of every bank are reached by
the tiles in the following table, for slice s = 0 to 7.

====  ================================  ================  ==================
Bank  Instance in slice s               Row 0             Row 255
====  ================================  ================  ==================
0     u_slices/u_store.u_bank0.u_macro  tile (s, 0)       tile (64 + s, 127)
1     u_slices/u_store.u_bank1.u_macro  tile (8 + s, 0)   tile (72 + s, 127)
2     u_slices/u_store.u_bank2.u_macro  tile (16 + s, 0)  tile (80 + s, 127)
3     u_slices/u_store.u_bank3.u_macro  tile (24 + s, 0)  tile (88 + s, 127)
4     u_slices/u_store.u_bank4.u_macro  tile (32 + s, 0)  tile (96 + s, 127)
5     u_slices/u_store.u_bank5.u_macro  tile (40 + s, 0)  tile (104 + s, 127)
6     u_slices/u_store.u_bank6.u_macro  tile (48 + s, 0)  tile (112 + s, 127)
7     u_slices/u_store.u_bank7.u_macro  tile (56 + s, 0)  tile (120 + s, 127)
====  ================================  ================  ==================

In each slice the banks stand in one row along the edge away from the spine,
in pairs that face a shared pin channel, as the following table shows in
slice coordinates (run release_run_2).

====  ===============  ============  ===========  ============
Bank  x (um)           y (um)        Orientation  Pins facing
====  ===============  ============  ===========  ============
0     0.000-16.720     0.000-42.000  MY           east, bank 1
1     24.516-41.236    0.000-42.000  R0           west, bank 0
2     41.256-57.976    0.000-42.000  MY           east, bank 3
3     65.772-82.492    0.000-42.000  R0           west, bank 2
4     82.512-99.232    0.000-42.000  MY           east, bank 5
5     107.028-123.748  0.000-42.000  R0           west, bank 4
6     123.768-140.488  0.000-42.000  MY           east, bank 7
7     148.284-165.004  0.000-42.000  R0           west, bank 6
====  ===============  ============  ===========  ============

Every bank spans y 0 to 42 um of the slice. The slices of the north row are
placed in MX, which mirrors these places in y (section 5.1).

3.3 Entry word
--------------

The 64-bit entry is stored unchanged in its bank word. Its fields are given in
the Interface Specification, section 4.4. Their places in the new and the old
words, and the two values that an initialization writes, are given in the
following table.

=============  ==========  =====================  =====================  =========  ==========================
Field          256x64      256x128, index[10]=0   256x128, index[10]=1   Widest     Clear value
=============  ==========  =====================  =====================  =========  ==========================
depth min20    [19:0]      [19:0]                 [83:64]                0x00000    CLEAR_DEPTH.DEPTH
depth max20    [39:20]     [39:20]                [103:84]               0xFFFFF    CLEAR_DEPTH.DEPTH
stencil AND    [47:40]     [47:40]                [111:104]              0x00       CLEAR_STENCIL.STENCIL
stencil OR     [55:48]     [55:48]                [119:112]              0xFF       CLEAR_STENCIL.STENCIL
generation     [63:56]     [63:56]                [127:120]              0x00       0x00
=============  ==========  =====================  =====================  =========  ==========================

The widest summary is the word 0x00FF_00FF_FFF0_0000.

3.4 Bank accesses
-----------------

Each bank has one enable (ce_in), one write enable (we_in), an 8-bit row
address (addr_in), 64 bits of write data (wd_in) and 64 bits of read data
(rd_out). The pins that each operation of the slice drives are given in the
following table, as the RTL of the summary store drives them, with the old
plan's access beside them.

=======================  ===============  =====  ===========  ==================  ===================================
Operation                ce_in            we_in  addr_in      Data                Old plan, 4 x 256x128
=======================  ===============  =====  ===========  ==================  ===================================
Lookup, miss             bank index[2:0]  0      index[10:3]  rd_out, one cycle   macro index[1:0], word index[9:2],
                         only                                 later               half index[10] of the 128 bits read
Return, miss             bank index[2:0]  0      index[10:3]  rd_out, one cycle   as a lookup
                         only                                 later
Lookup or return, hit    none             0                   the in-flight       none
                                                              table's value
Write-back               bank index[2:0]  1      index[10:3]  wd_in, the entry    macro index[1:0], word index[9:2],
                         only                                 from the table      all 128 bits
Walk, cycle r            all eight banks  1      r            wd_in, widest or    all four macros, word r, the value
                                                              clear value         in both halves
Slice in reset, idle     none             0
=======================  ===============  =====  ===========  ==================  ===================================

A miss is a lookup or return whose entry is not held in the in-flight table,
and a hit one whose entry is. A lookup changes its entry when it widens, and a
return when its generation matches, even if both of its valid bits are 0.
Every change of an entry while it is held in the in-flight table ends in one
write-back, made once no lookup or return is pending on that entry, so merges
that follow each other while the entry is held give one write. In one cycle a
bank sees at most one access. A read and a write-back can run in the same
cycle on two different banks, and a read whose bank is being written back
waits a cycle.

The walk after a core reset is armed while the slice is in reset and writes
row 0 in the first cycle after the slice's reset ends. A requested walk starts
in the cycle after the slice samples init_req. Either walk writes row r of all
eight banks in its cycle r (r = 0 to 255), for 256 cycles, and no read or
write-back runs during it. The withdrawn macro has no write mask, so in the
old plan a write-back of one entry also wrote the other entry of its word.

3.5 Examples
------------

Some tiles and their places are given in the following table.

=============  =====  =====  ====  ===  ======  ====  ======
Tile (x, y)    Slice  Index  Bank  Row  Old     Word  Half
                                        macro
=============  =====  =====  ====  ===  ======  ====  ======
(0, 0)         0      0      0     0    0       0     0
(8, 1)         1      17     1     2    1       4     0
(13, 5)        0      81     1     10   1       20    0
(19, 9)        3      146    2     18   2       36    0
(27, 11)       1      179    3     22   3       44    0
(64, 24)       7      392    0     49   0       98    0
(100, 37)      5      604    4     75   0       151   0
(43, 15)       5      245    5     30   1       61    0
(51, 17)       0      278    6     34   2       69    0
(59, 19)       2      311    7     38   3       77    0
(90, 70)       0      1131   3     141  3       26    1
(127, 127)     7      2047   7     255  3       255   1
=============  =====  =====  ====  ===  ======  ====  ======

4. Power
========

4.1 Supply and bumps
--------------------

The block has one supply domain, VDD and VSS, at the ASAP7 nominal 0.7 V. Its
routed database has no supply port (run top_route_11), and the supply enters
only through C4 bumps on the M9 straps. The grid is listed in the following
table.

======  ==============  =========  ============================================
Layer   Direction       Width      Pitch of each rail
======  ==============  =========  ============================================
M1, M2  horizontal      0.018 um   0.54 um, cell rails outside the slices
M5      vertical        0.12 um    5.4 um, outside the slices
M6      horizontal      0.288 um   5.4 um, outside the slices
M7      vertical        0.544 um   10.8 um, also over the slices, landing on
                                   their M6 supply pins
M8      horizontal      1.6 um     8 um
M9      vertical        1.6 um     8 um, VSS at x = 4.16 + 8n, VDD at
                                   x = 8.16 + 8n
======  ==============  =========  ============================================

Each bump pad is 16 um wide and covers two M9 straps of its rail. The pad
pattern is given in the following table as pad centres.

=====  ====  ==========================================  ====================================
Rail   Pads  Columns, x (um)                             Rows, y (um)
=====  ====  ==========================================  ====================================
VDD    84    12.16, 60.16, 108.16, 164.16, 212.16,       18.235, 68.235, 118.235, 168.235,
             260.16, 308.16, 364.16, 412.16, 460.16,     218.235, 268.235
             508.16, 564.16, 612.16, 660.16
VSS    70    40.16, 88.16, 136.16, 184.16, 240.16,       43.235, 93.235, 143.235, 193.235,
             288.16, 336.16, 384.16, 440.16, 488.16,     243.235
             536.16, 584.16, 640.16, 688.16
=====  ====  ==========================================  ====================================

The rows of each rail are 50 um apart, and the VSS rows lie halfway between
the VDD rows. Sign-off takes each pad as eight source points on its two M9
straps (672 for VDD and 560 for VSS).

4.2 Power on the workload
-------------------------

The power drawn on the testbench's workload run (two tiles per cycle) at TT
and 1.0 GHz is given in the following table. The activity comes from a
simulation without cell delays, so glitch power is left out, and the SRAM
power comes from its model, so all figures are estimates.

==============================  =========  =================================================  ===============
Part                            Power      Content                                            Run
==============================  =========  =================================================  ===============
Top's own cells                 35.3 mW    internal 15.1 mW, switching 20.1 mW,               release_run_2
                                           leakage 0.11 mW
Each slice                      48.19 mW   of which 42.6 mW in its eight SRAM macros          release_run_2
Eight slices                    385.5 mW   eight times the slice's own figure                 release_run_2
Block                           420.8 mW   about 0.60 A at 0.7 V                              release_run_2
==============================  =========  =================================================  ===============

4.3 IR-drop share
-----------------

The static IR-drop limit of 3% per rail holds for the hierarchy, and the drops
of the levels add. The specification gives 0.5% to each slice and 2.5% to the
top (Specification, section 7). Both levels are analysed with ideal supplies,
the slice at its M6 pins and the top at its bump points. The measured drops
and the share that they leave to the chip, from the bumps back to the
package, are given in the following table.

================================  ==============  ==============  ===============================
Item                              VDD             VSS             Source
================================  ==============  ==============  ===============================
Slice                             0.36% (2.5 mV)  0.39% (2.7 mV)  run release_run_2
Top                               1.27% (8.9 mV)  1.39% (9.7 mV)  run release_run_2
Sum of the levels                 1.63%           1.78%           scripts/ir_sum.py, release_run_2
Left to the chip, of 3%           1.37% (9.6 mV)  1.22% (8.6 mV)  3% less the sum
================================  ==============  ==============  ===============================

The drops rest on the SRAM power model and are estimates. The worst points
are over u_slice5 for VDD and over u_slice1 for VSS.

5. Slice macro
==============

5.1 Placement
-------------

hiz_slice measures 165.024 x 110.970 um (run release_run_2). It is placed in
R0 in the south row and in MX in the north row, so that its pins face the
spine. The places are given in the following table (run release_run_2).

========  ===========  ==================  ==================
Instance  Orientation  Lower left (um)     Upper right (um)
========  ===========  ==================  ==================
u_slice0  R0           (2.160, 2.160)      (167.184, 113.130)
u_slice1  R0           (177.984, 2.160)    (343.008, 113.130)
u_slice2  R0           (354.240, 2.160)    (519.264, 113.130)
u_slice3  R0           (530.064, 2.160)    (695.088, 113.130)
u_slice4  MX           (2.160, 173.340)    (167.184, 284.310)
u_slice5  MX           (177.984, 173.340)  (343.008, 284.310)
u_slice6  MX           (354.240, 173.340)  (519.264, 284.310)
u_slice7  MX           (530.064, 173.340)  (695.088, 284.310)
========  ===========  ==================  ==================

Its signal pins are on the spine edge only, on M3 and M5, with the clock pin
on M5 at the centre of that edge. It has 63 VDD and 63 VSS pins on M6. It
routes on M1 to M6, and the top crosses it on M7 only. The slice is signed off
on its own, before the top.

5.2 Ports
---------

The slice ports are listed in the following table. P is 0 or 1 and U is 0 to 3.

============  =========  =====  ===============================================================
Signal        Direction  Width  Function
============  =========  =====  ===============================================================
clk           in         1      core clock
rst_n         in         1      core reset, synchronous, from the top's reset pipeline and
                                registered again in the slice
scan_en       in         1      scan shift enable
scan_in       in         4      scan chain inputs
scan_out      out        4      scan chain outputs, 0 in the RTL
reqP_valid    in         1      request valid on bus P
reqP_data     in         157    [10:0] entry index, [156:11] request bits [159:14]
req_credit    out        2      bit P pulses for one cycle per tile dequeued from input queue P
updU_valid    in         1      update valid on bus U
updU_data     in         77     update word, table below
resP_valid    out        1      result valid for port P
resP_data     out        48     result word
res_credit    in         2      bit P pulses for one cycle when the merge frees an entry of
                                this slice's buffer for port P
init_req      in         1      one-cycle pulse that starts an initialization walk
init_value    in         64     initial entry, stable from init_req until store_busy falls
store_busy    out        1      1 during each walk, including the one after reset
drained       out        1      input queues, pipeline, update queue and in-flight table
                                empty, and no walk running
ev_applied    out        1      one-cycle pulse per return that tightened an entry
ev_stale      out        1      one-cycle pulse per stale return
ev_full       out        3      returns dropped on a full update queue in this cycle, 0 to 4
============  =========  =====  ===============================================================

The update word is laid out as the following table shows.

==========  ===================
Bits        Field
==========  ===================
[10:0]      entry index
[18:11]     generation
[38:19]     depth min20
[58:39]     depth max20
[66:59]     stencil AND
[74:67]     stencil OR
[75]        depth valid
[76]        stencil valid
==========  ===================

Each input queue holds 4 tiles and the update queue 8 returns. The result
merge holds 4 entries for each slice and port, so a slice has at most 4
results of port P outstanding and issues a tile of bus P only when it holds a
credit for port P.

6. SRAM model
=============

The fakeram_256x64 macro measures 16.72 x 42 um (702.24 um2). All its pins are
on its left edge on M4, and it blocks M1 to M4. Its read latency is one cycle.
The release gives it a typical timing view only, so sign-off derates that view
by 10% at each corner, and every path through the SRAM rests on that view and
is an estimate. The model needs about 50 ps of hold at all corners. Power is
taken as 2.5 mW for each active macro. The kit has no layout of the macro, so
the GDS holds it as an empty cell.

The kit's behavioural model of the macro ORs the written data into the stored
word, so the testbench uses a corrected model of the project (tb/models/). The
macro is instantiated only through the wrapper hiz_sram_256x64.

7. Hand-off views
=================

The hand-off views are built by make views (scripts/collect_views.sh) from
the final databases of both levels and the output of their last sign-off
runs, and are written to build/views/hiz_top and build/views/hiz_slice. The
target stops before writing anything unless each level's sign-off report
lists the digest of the same 6_final.odb, so that the netlists, parasitics
and constraints belong to the database that the other views come from. The
views are listed in the following table, where CORNER is slow, typical or
fast and MODE is func or shift.

=======  ==================  ========================  ================================================
View     Level               Files                     Made by
=======  ==================  ========================  ================================================
GDS      hiz_top             hiz_top.gds               the flow's GDS merge of the final database with
                                                       the kit's cell layouts and the slice's GDS
GDS      hiz_slice           hiz_slice.gds             the flow's GDS merge of the final slice, whose
                                                       SRAM cells are empty
LEF      hiz_top             hiz_top.lef               OpenROAD's abstract writer on the final
                                                       database, then VDD and VSS pins on the M8 and
                                                       M9 straps and obstructions on M1 to M7 only
LEF      hiz_slice           hiz_slice.lef             the abstract that the top's flow reads, written
                                                       from the slice's database
Liberty  hiz_top             hiz_top_CORNER.lib,       a pair a corner (late and early), one corner a
                             hiz_top_CORNER_min.lib    session on the final database with its SPEF
                                                       and propagated clocks
Liberty  hiz_slice           hiz_slice_CORNER.lib      the timing view that the top's flow reads, one
                                                       corner a session
Verilog  hiz_top, hiz_slice  LEVEL.v, LEVEL.pg.v       the netlists that sign-off wrote, once without
                                                       and once with the VDD and VSS connections
SPEF     hiz_top, hiz_slice  LEVEL_CORNER.spef         sign-off's extraction of the final database
SDC      hiz_top, hiz_slice  LEVEL_MODE_CORNER.sdc     sign-off's constraints of each mode and corner,
                                                       with a set_units line for its ns, fF and kOhm
=======  ==================  ========================  ================================================

The 35 files and their sources are listed in build/views/views.txt. The
netlist of hiz_top instantiates hiz_slice as a macro, and the slice's views
are delivered with the top's for flat timing and gate-level simulation.

Every arc of the top's Liberty views holds the clock latency at its port
register. Input checks include the block's 5% OCV, and output arcs come from
the routed top at swept port loads. Output pins carry no capacitance because
the port wire is inside the tables, and the output and clock arcs take the
chip's own derates. The scan outputs' arcs run through a slice, whose share
of them holds the part of the top's factors for the slices' arcs that the
chip's derates leave out (0.87 / 0.95 early at SS). The late Liberty file of a corner is read with -max and
the early one with -min.

Each slice Liberty view is written once a corner from the routed slice at
input transitions of 0, 50, 100, 200 and 320 ps, and the five models are
merged into setup and hold tables over the constrained pin transition,
because every slice input enters through a buffer whose delay grows with the
edge (about 30 ps at 100 ps and 62 ps at 320 ps, SS). Every data input
carries a max_transition of 320 ps, so the top buffers its nets to the slices
to that limit. ASAP7 gives one set of extraction rules, so the SPEF is the
same at every corner. Timing that passes through the SRAM rests on its
typical-only view and is an estimate.

The setup and hold checks of the slice's inputs include the slice's own OCV,
5% on cells and nets and 10% on the SRAM, because they are taken from models
written on delays that carry these derates. The clock-to-output arcs hold the
slice's latest arrival without OCV, and the integrator derates them by 1.05
late and, early, by 0.87 at SS and 0.89 at TT and FF, as the top's
constraints do for each corner's view. The early factors are below 0.95
because the slice's earliest arrival with OCV at an output is as low as 0.879
of the arc at SS, 0.893 at TT and 0.894 at FF. The flow checks each corner's
factors against the slice's own arrivals with OCV at every output when it
writes that corner's view. A timing session that reads several corners takes
the factors of the corner read first for every corner.

make views reads each view once by its consumer, as the following table
shows, and fails when any read fails.

==============================  ==============================================================
Read                            Check
==============================  ==============================================================
scripts/read_views.tcl          one session a corner, the top's abstract (pin edges and layers,
                                supply pins, obstructions) and Liberty pair in a wrapper
                                against the routed top's port timing within 4 ps, and the
                                slice's views
scripts/read_gds_views.py       both GDS files against their abstracts
scripts/read_netlist_views.tcl  each netlist with its SPEF and functional SDC, and with the
                                shift SDC, at each corner
yosys                           each power-aware netlist, every cell and macro on VDD and VSS
==============================  ==============================================================

The model's port timing agreed with the routed top within the tolerance of
4 ps at all three corners, 1.47 ps at worst (make views on the build of
run release_run_2). These views are of a top that is not signed off.
