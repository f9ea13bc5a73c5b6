export DESIGN_NAME = pingtung_af
export DESIGN_NICKNAME = pingtung_af
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_dir := $(project)/flow

export VERILOG_FILES = $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/design.json))
export SDC_FILE = $(project)/constraints/func.sdc

# the mode SDC read again once the clock tree is built
export MODE_SDC_FILE = $(project)/constraints/func.sdc

# memories, by path from the kit
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(macros),$(sram)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(macros),$(sram)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# floorplan: core of 1,737.60 x 1,156.68 um (3,620 sites by 306 rows) inside a 9.6 um and 11.34 um margin,
# derived in the specification's Floorplan section
export DIE_AREA = 0 0 1756.80 1179.36
export CORE_AREA = 9.60 11.34 1747.20 1168.02
export MAKE_TRACKS = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL = $(flow_dir)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# Wire estimates fitted to the sign-off extraction (make layer-rc). The platform's figures put Metal5 at
# 0.086 fF/um where the crossbar-filled Metal5 of this block extracts at 0.222, so that repair at global
# route saw the long Metal5 nets of route-7 about 2 ns faster than sign-off did.
export LAYER_PARASITICS_FILE = $(flow_dir)/layer_rc.tcl
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(flow_dir)/blockages.tcl
export TAPCELL_TCL = $(flow_dir)/rows.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/supply_pins.tcl

# placement
# The placer's target density sets how far the logic spreads. At 0.68 it filled 82% of the free area, a
# sixth of the band's logic went south of the work banks, and 870 nets crossed the south work row where
# the middle gap and the TopMetal1 tracks over W2 and W3 offer about 1,192 (run grt-15). At 0.80 the logic
# held together in the band and the middle gaps, but the global route still overflowed by 1 to 5 at the
# south channel's ends (grt-16, route-5, route-6), and at 0.82 it did not (route-7).
export PLACE_DENSITY = 0.82
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl

# scan chains stitched by location, tie cells shared and spare groups placed, all after global placement
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
export PRE_RESIZE_TCL = $(flow_dir)/scan_enable.tcl

# cells added by repair join the supply nets before the placed database is written
export POST_DETAIL_PLACE_TCL = $(flow_dir)/connect_supplies.tcl

# clock tree, with the SDC read again before repair
# The arguments are given in full to build the tree without non-default rules, so that repair after the tree
# does not stop on ODB-0445. Left to choose, the builder used sg13g2_buf_16 alone (route-12: 953 of them,
# 43,228 um2 and 19.1 mW). Leaves are sg13g2_buf_4 and branches sg13g2_buf_8 with a buffer every 200 um,
# which at the tree stage gave 150 ps of clock-pin slew at slow and a smaller port register spread than the
# larger tree. Without the builder's dummy loads the spread was no larger, so none are used.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 \
	-apply_ndr none -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
	-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export PRE_CTS_TCL = $(flow_dir)/macro_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
export SHIFT_SDC_FILE = $(project)/constraints/shift.sdc
# Route-7 repaired hold to 0.05 ns and still missed by 0.034 ns at the fast corner on the S0 address.
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/post_global_route.tcl

# Repair keeps below the slew and capacitance limits by the spread of the extraction over the global route's
# estimate. On route-12's nets of 200 um and more, extraction over estimate has a 95th percentile of 1.22 in
# slew and 1.20 in capacitance, which needs margins of 18% and 17%.
export SLEW_MARGIN = 18
export CAP_MARGIN = 17

# A global route that ends with overflow is kept, so that its congestion can be read and judged before
# detailed routing, instead of stopping the flow. Fifty extra iterations cover the 45 that grt-20 needed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose -allow_congestion

# Antenna repair at global route stopped in its incremental route after the first diodes (no output for
# 27 minutes), so antennas are repaired after detailed routing alone.
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(flow_dir)/decap.tcl
# Antennas are repaired after detailed routing by the project's own rounds (make detail-route runs
# antennas.tcl), which make room for the diodes beside the pins that they guard, in place of the flow's round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing: plain fill cells after routing; metal, Activ and top-metal fill is added to the GDS by
# scripts/fill.py
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 0
