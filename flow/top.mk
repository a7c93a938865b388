# ============================================================================
# top.mk : top level flow targets
# ============================================================================

TOP_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))

export FLOW_HOME ?= /opt/orfs/flow

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

TOP_BUILD   = $(PROJECT_ROOT)/build/flow_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/hiz_top/base
TOP_VIEWS   = $(TOP_BUILD)/slice_views
TOP_LOGS    = $(TOP_BUILD)/logs/asap7/hiz_top/base

TOP_FLOW    = $(MAKE) -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hiz_top.mk \
                WORK_HOME=$(TOP_BUILD) \
                SLICE_VIEWS=$(TOP_VIEWS) \
                DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Thread counts are fixed, so that each stage repeats exactly. Routing
# and the ECO take most of the top's time and run alone, on 14 of the 15
# cores (12 until release_run_2).
TOP_THREADS       = 4
TOP_ROUTE_THREADS = 14
TOP_ECO_THREADS   = 14

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# Taken from the slice's latest database from placement onwards
SLICE_DB ?= $(lastword $(sort $(wildcard $(PROJECT_ROOT)/build/flow_slice/[3-6]_*.odb)))

TOP_VIEW_FILES = $(TOP_VIEWS)/hiz_slice.lef \
                 $(foreach corner,slow typical fast,$(TOP_VIEWS)/hiz_slice_$(corner).lib)

$(TOP_VIEW_FILES) &: $(SLICE_DB) flow/top/slice_abstract.tcl flow/top/slice_view_tables.py flow/top/sdf_derate.tcl \
                     flow/constraints/hiz_slice.sdc flow/constraints/hiz_top.sdc
	@test -n "$(SLICE_DB)" || { echo "top-slice-views: no slice database yet"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
	  SLICE_DB=$(SLICE_DB) SLICE_SDC=$(PROJECT_ROOT)/flow/constraints/hiz_slice.sdc \
	  TOP_SDC=$(PROJECT_ROOT)/flow/constraints/hiz_top.sdc \
	  SLICE_VIEWS=$(TOP_VIEWS) SLICE_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit -threads 4 -log $(TOP_VIEWS)/abstract_$$corner.log \
	    flow/top/slice_abstract.tcl > $(TOP_VIEWS)/abstract_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^slice_abstract: [0-9]* outputs\|FAIL\|Error" $(TOP_VIEWS)/abstract_*.out; \
	if [ $$status -ne 0 ]; then rm -f $(TOP_VIEWS)/hiz_slice*.lib; exit 1; fi

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
.PHONY: top-slice-views top-synth top-floorplan top-place top-checks top-bumps top-picture

top-slice-views: $(TOP_VIEW_FILES)

top-synth: $(TOP_VIEW_FILES)
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) synth

# The scan stage follows the power grid and hands its database and SDC to
# placement under the floorplan's names, which ORFS placement reads.
top-floorplan: top-synth
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) floorplan
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(TOP_RESULTS)/2_5_scan_swap.odb

$(TOP_RESULTS)/2_5_scan_swap.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb flow/top/scan_flops.tcl \
                                  flow/scan/scan_swap.tcl flow/constraints/hiz_top.sdc
	rm -f $@
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/scan_flops.tcl RUN_LOG_NAME_STEM=2_5_scan_swap
	test -f $@
	cp $@ $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/2_5_scan_swap.sdc $(TOP_RESULTS)/2_floorplan.sdc

top-place: top-floorplan
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) place
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-checks

# Later stages run the flow's own steps without its date checks, which
# would start again from synthesis whenever the slice views are rewritten.
# Each stage reads the views of the latest slice.
# Global routing is a stage of its own, so that it can be judged before
# detailed routing starts.
.PHONY: top-cts top-grt top-grt-repair top-route top-eco top-final
top-cts:
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-cts

top-grt:
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_1_grt_flow.sdc
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-grt-repair

# Slew, clock slew, setup and hold repair on the global routes, from the
# flow's global-routed database (kept as 5_1_grt_flow.odb), written as
# 5_1_grt.odb for detailed routing
top-grt-repair:
	test -f $(TOP_RESULTS)/5_1_grt_flow.odb
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

top-route:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO on the routed top, from its own extraction (flow/top/extract.tcl):
# threshold swaps for setup, hold and slew and port register moves, with no
# new, resized or moved cell (flow/top/eco_swap.tcl). With no moved
# register it writes 5_route.odb itself; otherwise the clock nets that the
# registers left and joined are routed again by top-eco-route. The placing
# ECO of top_eco_8 (flow/top/eco.tcl), whose rerouted nets came back slow,
# stays as top-eco-place. TOP_ECO_REROUTE = all routes every signal net
# again (about 2 h); changed routes only the changed cells' nets and their
# neighbours', and the routing step is tried again, up to TOP_ECO_TRIES
# times, with the net of each pin that the router stops on (DRT-1231).
# Nets whose wires on M1 to M3 pass within TOP_ECO_WIRE_HALO_UM of a
# changed cell are routed again with them (flow/top/eco_route.tcl). The
# stages rewrite 5_route.odb from the filled database, so they can run
# again.
TOP_ECO_REROUTE ?= changed
TOP_ECO_HALO_UM ?= 0.5
TOP_ECO_WIRE_HALO_UM ?= 0.5
TOP_ECO_TRIES   ?= 8
TOP_ECO_FILES    = $(addprefix $(TOP_RESULTS)/,5_3_fillcell.spef 5_5_eco_placed.odb \
                     5_5_eco_placed.sdc 5_5_eco_cells.txt 5_5_eco_extra_pins.txt 5_5_eco_nets.txt \
                     5_5_eco_hold_routed.odb)
# With TOP_ECO_HOLD = 1, hold buffers then go in where the swaps leave hold
# at either corner unmet (flow/top/eco_hold.tcl), to this margin, and
# top-eco-route routes their nets; the routed result is extracted and
# swapped again. It is off: on top_route_12 that routing started from
# about 32,000 violations, as a full detailed route does, and its
# extraction read setup -97.6 ps against +13.0 ps after the swaps alone.
TOP_ECO_HOLD           ?= 0
TOP_ECO_HOLD_MARGIN_PS ?= 5
# With TOP_ECO_FIX = 1, the swaps are followed by the ECO with new and
# resized cells (flow/top/eco_fix.tcl): slow clock pins, clock gate
# enables, slew and hold, routed again only where pins changed. It is off
# in make signoff, which must end within a working session: in
# release_run_3 its first pass had 302 nets to route and its detailed
# router, walking the whole die in about 20 minutes a pass, stood at 1,800
# violations after four passes (2,277, 887, 4,517, 1,800) when the run was
# stopped. It is tried
# again with the nets of the pins that the router stops on (DRT-1231), up
# to TOP_ECO_FIX_TRIES times; its result is extracted and swapped once
# more, and written as 5_route.odb. On a copy of release_run_2's routed top
# (top_eco_10) it took sign-off from setup -36.9 ps and hold -25.2 ps at FF
# to setup -1.8 ps and hold +1.2 ps, and port register skew from 57.8 to
# 42.1 ps. The copies of slow clock pins' buffers follow the slew rule
# alone (TOP_ECO_CLOCK_FAR_UM 1000): release_run_2's top has 48 register
# clock pins over 45 um from their buffers, and a copy changes its
# driver's net, whose estimate then moves the arrivals below it. Feeds one
# level up (TOP_ECO_FIX_RETAP) made top_eco_9 worse and stay off. Hold
# buffers go beside their registers (TOP_ECO_FIX_HOLD_MODE loads).
export TOP_ECO_FIX                 ?= 0
export TOP_ECO_FIX_SKEW_PS         ?= 35
export TOP_ECO_CLOCK_SLEW_PS       ?= 65
export TOP_ECO_CLOCK_FAR_UM        ?= 1000
export TOP_ECO_CLOCK_REJOIN_UM     ?= 30
export TOP_ECO_CLOCK_REJOIN_PS     ?= 8
export TOP_ECO_FIX_SLEW_MARGIN     ?= 10
export TOP_ECO_FIX_RETAP           ?= 0
export TOP_ECO_FIX_HOLD_MODE       ?= loads
export TOP_ECO_FIX_HOLD_SETUP_PS   ?= 40
export TOP_ECO_FIX_HOLD_MARGIN_PS  ?= 5
export TOP_ECO_FIX_PORT_HOLD_PS    ?= 0
export TOP_ECO_FIX_PIN_HALO_UM     ?= 1.0
export TOP_ECO_FIX_RETRIES         ?= 4
export TOP_ECO_FIX_NO_ROUTE        ?= 0
export TOP_ECO_FIX_HOLD_ROUNDS     ?= 5
TOP_ECO_FIX_TRIES ?= 3
TOP_ECO_FIX_FILES = $(addprefix $(TOP_RESULTS)/,5_7_eco_fix.odb 5_7_eco_fix.sdc 5_7_eco_fix_extra_pins.txt \
                      5_7_eco_fix_clean)
.PHONY: top-eco-route top-eco-place top-eco-hold top-eco-fix
top-eco:
	rm -f $(TOP_ECO_FILES)
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) TOP_ECO_DB=5_3_fillcell.odb \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	test -f $(TOP_RESULTS)/5_3_fillcell.spef
	$(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_DB=5_3_fillcell.odb \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap
	if test -f $(TOP_RESULTS)/5_5_eco_placed.odb; then \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-eco-route; \
	fi
	if test "$(TOP_ECO_HOLD)" = 1; then \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-eco-hold; \
	fi
	if test "$(TOP_ECO_FIX)" = 1; then \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-eco-fix \
	  || echo "top-eco-fix: FAILED, the last swapped top (5_route.odb) goes on to the finish"; \
	fi

# The ECO with new cells reads the swapped top (5_route.odb), whose wires
# are those of the extraction 5_3_fillcell.spef. It runs TOP_ECO_FIX_PASSES
# times, each on the last one's extracted and swapped result: the nets that
# a pass routes again can come back slower than their estimate (top_eco_10's
# first pass left 9 pins over the slew limit and one setup miss of 1.8 ps
# on such nets), and the next pass repairs them on the extraction. A pass
# that changes nothing ends them.
TOP_ECO_FIX_PASSES ?= 2
top-eco-fix:
	test -f $(TOP_RESULTS)/5_route.odb
	test -f $(TOP_RESULTS)/5_3_fillcell.spef
	for pass in $$(seq 1 $(TOP_ECO_FIX_PASSES)); do \
	  rm -f $(TOP_ECO_FIX_FILES); \
	  for try in $$(seq 1 $(TOP_ECO_FIX_TRIES)); do \
	    $(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_FIX_DB=5_route.odb TOP_ECO_FIX_SPEF=5_3_fillcell.spef \
	      TOP_ECO_FIX_EXTRA=$(TOP_RESULTS)/5_7_eco_fix_extra_pins.txt TOP_ECO_FIX_LOG=$(TOP_LOGS)/5_7_eco_fix_$${pass}_$$try.log \
	      run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=5_7_eco_fix_$${pass}_$$try && break; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(TOP_LOGS)/5_7_eco_fix_$${pass}_$$try.log | sort -u); \
	    test -n "$$pins" || exit 1; \
	    test $$try -lt $(TOP_ECO_FIX_TRIES) || { echo "top-eco-fix: routing stopped on a pin without access point $(TOP_ECO_FIX_TRIES) times"; exit 1; }; \
	    echo "$$pins" >> $(TOP_RESULTS)/5_7_eco_fix_extra_pins.txt; \
	  done; \
	  if test -f $(TOP_RESULTS)/5_7_eco_fix_clean; then echo "top-eco-fix: pass $$pass found nothing to mend"; break; fi; \
	  test -f $(TOP_RESULTS)/5_7_eco_fix.odb || exit 1; \
	  $(TOP_FLOW) NUM_CORES=$(TOP_THREADS) TOP_ECO_DB=5_7_eco_fix.odb \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_8_extract_$$pass || exit 1; \
	  $(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_DB=5_7_eco_fix.odb TOP_ECO_PORT_MOVES=0 \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=5_8_eco_swap_$$pass || exit 1; \
	done

top-eco-hold:
	test -f $(TOP_RESULTS)/5_route.odb
	test -f $(TOP_RESULTS)/5_3_fillcell.spef
	rm -f $(addprefix $(TOP_RESULTS)/,5_5_eco_placed.odb 5_5_eco_cells.txt 5_5_eco_extra_pins.txt 5_5_eco_nets.txt)
	$(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold
	if test -f $(TOP_RESULTS)/5_5_eco_placed.odb; then \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-eco-route && \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_eco_hold_routed.odb && \
	  $(TOP_FLOW) NUM_CORES=$(TOP_THREADS) TOP_ECO_DB=5_5_eco_hold_routed.odb \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_6_extract && \
	  $(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_DB=5_5_eco_hold_routed.odb TOP_ECO_PORT_MOVES=0 \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_eco_swap || exit 1; \
	fi

top-eco-place:
	rm -f $(TOP_ECO_FILES)
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	test -f $(TOP_RESULTS)/5_3_fillcell.spef
	$(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	if test -f $(TOP_RESULTS)/5_5_eco_placed.odb; then \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-eco-route; \
	fi

# The ECO's routing, tried again with the nets of all pins that the router
# stops on (DRT-1231), read from the try's log: the first try of
# top_route_12's hold ECO stopped on three pins at once
top-eco-route:
	test -f $(TOP_RESULTS)/5_5_eco_placed.odb
	for try in $$(seq 1 $(TOP_ECO_TRIES)); do \
	  $(TOP_FLOW) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_REROUTE=$(TOP_ECO_REROUTE) TOP_ECO_HALO_UM=$(TOP_ECO_HALO_UM) TOP_ECO_WIRE_HALO_UM=$(TOP_ECO_WIRE_HALO_UM) \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$try && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(TOP_LOGS)/5_5_eco_route_$$try.log | sort -u); \
	  test -n "$$pins" || exit 1; \
	  echo "$$pins" >> $(TOP_RESULTS)/5_5_eco_extra_pins.txt; \
	done; \
	echo "top-eco-route: routing stopped on a pin without access point $(TOP_ECO_TRIES) times"; exit 1

top-final:
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-finish
	$(TOP_FLOW) NUM_CORES=$(TOP_THREADS) do-gds GDS_ALLOW_EMPTY=fakeram_256x64
	scripts/check_withdrawn_macro.sh $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds

# Layout picture of the latest routed or final top
TOP_PICTURE_DB ?= $(lastword $(wildcard $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb))
top-picture:
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DB=$(TOP_PICTURE_DB) TOP_PICTURE=$(TOP_BUILD)/top.png \
	  openroad -no_splash -exit -threads 4 flow/top/picture.tcl

# Floorplan and scan targets on the placed database
top-checks:
	scripts/check_channels.tcl $(TOP_RESULTS)/3_place.odb
	scripts/check_top_floorplan $(TOP_RESULTS)/3_place.odb flow/hiz_top.mk

# Bump source points of the sign-off configuration, from the placed grid
top-bumps:
	scripts/top_bumps.tcl $(TOP_RESULTS)/3_place.odb signoff/hiz_top.toml
