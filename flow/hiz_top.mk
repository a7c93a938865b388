# ============================================================================
# hiz_top.mk : flow configuration of the cull unit top
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME     = hiz_top
export DESIGN_NICKNAME = hiz_top

TOP_SCRIPTS = $(PROJECT_ROOT)/flow/top

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# Written from the placed or routed slice by slice_abstract.tcl, one timing
# view per corner.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow_top/slice_views

export ADDITIONAL_LEFS = $(SLICE_VIEWS)/hiz_slice.lef

# The SRAM's view only lets synthesis resolve the slice's memory wrapper,
# which the top does not build. The timing corners leave it out.
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/hiz_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hiz_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hiz_slice_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slice is a hard macro whose module comes from its timing view, so its
# own RTL file stays out. Its units are read but not built.
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/hiz_pkg.sv \
                          $(filter-out %/hiz_pkg.sv %/hiz_slice.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# Unpacked arrays of registers behind clock gates (the skid and result
# buffers) came out of slang as memories that memory_map leaves unmapped,
# so memory inference is limited to arrays that ask for it.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE         = $(PROJECT_ROOT)/flow/constraints/hiz_top.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four slices with a spine between them and equal channels
# between the slices of a row. outline.tcl sizes the die from the slice
# abstract. The spine's 60 um hold about 2,200 tracks on M4 and M6 for the
# 1,500 nets at its centre, and the 11 um channels leave a track of margin
# under the 12 um limit. The placed slice abstract gives a die of about
# 697 x 286 um, 2.43 to 1.
export TOP_CHANNEL = 11
export TOP_SPINE   = 60
export TOP_MARGIN  = 2.16

export PRE_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/slices.tcl
export IO_CONSTRAINTS      = $(TOP_SCRIPTS)/pins.tcl
export PDN_TCL             = $(TOP_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Pins on the west and east edges use M4 and M6. Pins on the north and south
# edges use M7, the only layer on which the top crosses the slices.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine is about 10% full, but the placer gathered the units that talk
# to all eight slices into its centre (x = 270 to 390 um) at 60 to 80% after
# the tree's repair, against 2 to 10% elsewhere. Detailed routing spent its
# late passes there and stalled at 45 violations in top_route_4. A target
# density of 0.35 spreads that cluster over about twice the width.
export PLACE_DENSITY = 0.35

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/spine.tcl
export PRE_IO_PLACEMENT_TCL         = $(TOP_SCRIPTS)/pin_straps.tcl

export POST_IO_PLACEMENT_TCL        = $(TOP_SCRIPTS)/pin_spread.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_flops.tcl swaps the flops in a stage of its own after the power grid,
# and scan_chains.tcl stitches them once they are placed. Three chains on
# clk and one on reg_clk. The first stage of each hiz_sync stays next to its
# second stage, so that no chain ends on it.
export SCAN_CHAINS           = clk {32 33 34} reg_clk {35}
export SCAN_SYNC_FIRST       = u_regs.u_*_sync.stage1*
export SCAN_BUFFER_CELL      = $(MIN_BUF_CELL_AND_PORTS)
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_chains.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree is built from the clk pin at the south edge's centre. Timing is
# repaired once the constraints have been read again on the tree.
export TOP_SDC                = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Arguments of the tree builder, in place of the flow's own. The trees
# behind clock gates were left to the builder's own clustering, which gave
# them no leaf buffers: in top_route_5 a branch buffer of the update
# router's bus_clk sat 110 um from its six registers, whose clock slew read
# 115.8 ps at TT against 60 ps. Sinks are now clustered in groups of at
# most 10 within 30 um, the group size that the builder chose for the
# ungated registers, at a smaller diameter than its 50 um. In top_route_6
# the builder kept its own choice for the gated trees (still no leaf
# buffers there); the far clock pins are split on the global routes
# (flow/top/grt_repair.tcl), and clock slew at sign-off fell to one pin.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
                  -buf_list {$(CTS_BUF_LIST)}
# Clock gates over this many registers are cloned before the tree, 0 for
# none (flow/top/cts_pre.tcl)
export TOP_GATE_CLONE_LIMIT  ?= 0
# Branches of the built tree whose registers arrive more than this many ps
# after the registers' mean, and slice clock pins more than this many ps
# before the slice pins' median, are mended (flow/top/clock_balance.tcl)
export TOP_LATE_BRANCH_PS    ?= 50
export TOP_SLICE_CLOCK_PS    ?= 20
# Scan chains put in clock leaf order after the tree, 0 for off (on since
# top_route_10)
export TOP_SCAN_RESTITCH     ?= 1
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/cts_pre.tcl
# The ECO's routing scope and the halo of its changed cells (flow/top.mk)
export TOP_ECO_REROUTE       ?= changed
export TOP_ECO_HALO_UM       ?= 0.5
# Port registers more than this many ps from their mean arrival move to a
# nearer leaf net in the global route's repair, and in the ECO when
# TOP_ECO_PORT_MOVES is 1 (flow/top/grt_repair.tcl, flow/top/eco_swap.tcl;
# sign-off's limit 50 ps)
export TOP_PORT_SKEW_PS      ?= 40
# Largest distance in um from a far clock pins' copy to the centre of its
# pins (flow/top/repair_procs.tcl)
export TOP_CLOCK_COPY_REACH  ?= 45
export TOP_ECO_PORT_MOVES    ?= 0
# Setup slack in ps to which the ECO's threshold swaps repair
# (flow/top/eco_swap.tcl)
export TOP_ECO_SETUP_MARGIN_PS ?= 5
# Target in ps of the ECO's judged clock cell swaps for port register skew
# (flow/top/clock_flavours.tcl). The flow's port registers (2,775 on
# release_run_2) have their mean about 10 ps later than sign-off's (2,349):
# on release_run_2's routed top the flow read it at 779.3 ps at SS, and the
# register nearest sign-off's mean arrives at 768.4 ps in the same
# extraction. So 30 ps here is about 38 ps late at sign-off (limit 50).
export TOP_ECO_SKEW_JUDGED_PS  ?= 30
# Register clock pins over this slew in ps at SS (about 60 ps at TT, the
# limit: 91.1 ps at SS read 77.2 ps at TT on release_run_2) have their
# buffer tried in the fastest flavour by the ECO's swaps
export TOP_ECO_CLOCK_SWAP_SLEW_PS ?= 68
# Hold margin in ps added for the clk input ports' paths in the repair on
# the global routes, and the slew margin in percent of the limit to which
# that repair works (flow/top/grt_repair.tcl)
export TOP_PORT_HOLD_MARGIN_PS ?= 15
export TOP_GRT_SLEW_MARGIN     ?= 40
# Longest wire in um that the same repair leaves unbuffered. The two nets
# over the slew limit in release_run_4's sign-off were the longest of the
# top, each from one buffer to a pair of slices (270.1 and 241.7 um routed;
# 40 nets over 200 um): the second read 0.164 ns on the global routes and
# 0.391 ns after the detailed route, which laid 65 um of it on M2 to M4.
export TOP_GRT_MAX_WIRE_UM     ?= 200
# Clock gates whose earliest port register of clk lies more than this
# (ps) before the port registers' mean get delay buffers at their clock
# input on the global routes (flow/top/clock_balance.tcl); 0 leaves them.
# Added after release_run_1, which ran without it, and judged only on that
# run's global routes (release_run_1, section 8)
export TOP_EARLY_GATE_PS       ?= 40
# Database that the ECO's extraction and swaps read (flow/top.mk)
export TOP_ECO_DB            ?= 5_3_fillcell.odb
export POST_CTS_TCL           = $(TOP_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 5
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M8 and M9 carry the bump mesh only. The global router is given M8 with
# no capacity (grt_pre.tcl), and the detailed router stops at M7
# (drt_pre.tcl).
export MAX_ROUTING_LAYER     = M7

# The layer assignment otherwise takes the lowest layer with room, which
# sent north and south port nets down the channels on M3 (36 ohm/um, 0.45 ns
# of slew at SS) rather than over the slices on M7 (13 ohm/um).
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_SCRIPTS)/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_SCRIPTS)/drt_pre.tcl

# Detailed routing ends after this many passes, with whatever violations
# are left, so that a run that does not converge still reaches the ECO,
# the finish and sign-off, which then report the violations. top_route_12
# routed clean after 8 passes in 1 h 17 min; release_run_1 stood at 7
# violations from its 16th pass to its 19th, after 3 h 05 min, and was
# stopped with no routed database.
export DETAILED_ROUTE_END_ITERATION ?= 20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The slice's layout is merged into the top's. The banks inside it have no
# layout of their own.
export ADDITIONAL_GDS       = $(PROJECT_ROOT)/build/flow_slice/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram_256x64
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_pre.tcl
