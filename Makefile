FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# threads for every step, and the flow's work folder
THREADS ?= 8
WORK ?= build/flow
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(THREADS)

results = $(WORK)/results/ihp-sg13g2/pingtung_af/base
checks = $(WORK)/checks

.PHONY: synth floorplan place cts route grt detail-route eco final gds views final-sims final-sims-damaged own-checks \
	own-checks-damaged strict-antennas signoff check-floorplan check-floorplan-damaged early clean

# flow, each stage from the saved database of the one before
synth:
	$(orfs) do-yosys-canonicalize do-yosys do-1_synth

floorplan:
	$(orfs) do-floorplan

place:
	$(orfs) do-place

cts:
	$(orfs) do-cts

route:
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory detail-route

# global route alone, to judge congestion and timing before detailed routing
grt:
	$(orfs) do-5_1_grt

# detailed routing, antenna repair and fill cells on the saved global route
# The router's first pass is kept as 5_2_route_first_pass.odb, and the antenna rounds (flow/antennas.tcl) write
# 5_2_route.odb. ROUTE_ITERATIONS=N ends the router after N iterations and skips the antenna repair, for a trial
# layout that reaches sign-off while the full route is not yet clean.
detail-route:
	$(orfs) $(if $(ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS)) do-5_2_route
	cp $(results)/5_2_route.odb $(results)/5_2_route_first_pass.odb
	$(if $(ROUTE_ITERATIONS),,ANTENNA_DESIGN=$(results)/5_2_route_first_pass.odb ANTENNA_OUTPUT=$(results)/5_2_route.odb \
		ANTENNA_REPORTS=$(WORK)/reports/ihp-sg13g2/pingtung_af/base/antennas \
		openroad -threads $(THREADS) -no_init -no_splash -exit flow/antennas.tcl)
	$(orfs) do-5_3_fillcell do-5_route do-5_route.sdc

# repair against the routed design's own extraction, rerouting only what changed; the database as routed is
# kept as 5_route_pre_eco.odb and is the ECO's input until a new route replaces it
# The repair estimates the nets that it changes, and the first round's estimate was 0.22 ns optimistic on them,
# so each further round repairs again against the extraction of the round before.
eco_dir = $(WORK)/eco
# The last two rounds also move clock pins: after three rounds the repair stalls near -0.13 ns on paths whose
# launching register sits on a late leaf of the tree.
ECO_ROUNDS ?= 5
ECO_SKEW_FROM ?= 4

eco:
	mkdir -p $(eco_dir)
	if [ ! -f $(eco_dir)/done ] || [ $(results)/5_route.odb -nt $(eco_dir)/done ]; then \
		cp $(results)/5_route.odb $(results)/5_route_pre_eco.odb; fi
	rm -f $(eco_dir)/done
	design=$(results)/5_route_pre_eco.odb; \
	for round in $$(seq $(ECO_ROUNDS)); do \
		skew=$$([ $$round -ge $(ECO_SKEW_FROM) ] && echo 1 || echo 0); \
		ECO_DESIGN=$$design ECO_OUTPUT=$(eco_dir)/round_$$round.odb ECO_WORK=$(eco_dir)/round_$$round \
			ECO_SKEW=$$skew ECO_THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -no_splash -exit flow/eco.tcl || exit 1; \
		design=$(eco_dir)/round_$$round.odb; \
	done; \
	cp $$design $(results)/5_route.odb
	touch $(eco_dir)/done

final:
	$(orfs) do-finish

gds:
	$(orfs) do-gds
	python3 scripts/fill.py $(results)/6_1_merged.gds $(results)/6_final.gds pingtung_af --jobs $(THREADS)

# hand-off views of the final layout in build/views, each corner's timing in an openroad session of its own
# The small views are committed under views/ as copies of these. views_run names the layout in the generated
# figures of the integration notes, and the abstract check must reject a copy with a supply pin on TopMetal2.
views_dir = build/views
views_run ?= the final layout at commit $(shell git rev-parse --short HEAD)
views_design = $(results)/6_final.odb
views_tool = VIEWS_DESIGN=$(views_design) VIEWS_OUT=$(views_dir) openroad -no_init -exit scripts/views.tcl
abstract_check = ABSTRACT_DESIGN=$(views_design) openroad -python -no_init -exit scripts/abstract_lef.py

views:
	mkdir -p $(views_dir)
	cp $(results)/6_final.gds $(views_dir)/pingtung_af.gds
	cp $(results)/6_final.v $(views_dir)/pingtung_af.v
	VIEWS_STEP=parasitics $(views_tool)
	VIEWS_STEP=abstract $(views_tool)
	ABSTRACT_RAW=$(views_dir)/pingtung_af_abstract.lef ABSTRACT_OUT=$(views_dir)/pingtung_af.lef $(abstract_check)
	sed '0,/LAYER TopMetal1 ;/s//LAYER TopMetal2 ;/' $(views_dir)/pingtung_af_abstract.lef \
		> $(views_dir)/damaged_abstract.lef
	! ABSTRACT_RAW=$(views_dir)/damaged_abstract.lef ABSTRACT_OUT=$(views_dir)/damaged.lef $(abstract_check)
	for mode in func bist shift; do VIEWS_STEP=constraints VIEWS_MODE=$$mode $(views_tool) || exit 1; done
	for corner in slow typ fast; do VIEWS_STEP=corner VIEWS_CORNER=$$corner $(views_tool) || exit 1; done
	for corner in slow typ fast; do \
		for step in arcs budgets; do \
			COMPARE_STEP=$$step COMPARE_CORNER=$$corner COMPARE_DESIGN=$(views_design) COMPARE_VIEWS=$(views_dir) \
				openroad -no_init -exit scripts/compare_liberty.tcl || exit 1; \
		done; \
	done
	python3 scripts/integration_doc.py --run "$(views_run)" --check checksums pins supply clocks budgets liberty

# memory BIST and scan shift on the final netlist with the delays of the slow and the fast view
sims = $(views_dir)/sims

final-sims:
	mkdir -p $(sims)
	status=0; \
	for corner in slow fast; do \
		python3 scripts/gate_sim.py bist --netlist $(results)/6_final.v --sdf $(views_dir)/pingtung_af_$$corner.sdf \
			--out $(sims)/bist_$$corner > $(sims)/bist_$$corner.log || status=1; \
		cat $(sims)/bist_$$corner.log; \
		python3 scripts/scan_shift.py --netlist $(results)/6_final.v --sdf $(views_dir)/pingtung_af_$$corner.sdf \
			--out $(sims)/scan_$$corner > $(sims)/scan_$$corner.log || status=1; \
		tail -n 1 $(sims)/scan_$$corner.log; \
	done; \
	python3 scripts/integration_doc.py --run "$(views_run)" chains simulations || status=1; \
	exit $$status

# the same on a planted memory fault, a chain cut by a scan enable tied low and an SDF file left unread, each of
# which must fail
final-sims-damaged:
	mkdir -p $(sims)
	! python3 scripts/gate_sim.py bist --netlist $(results)/6_final.v --sdf $(views_dir)/pingtung_af_slow.sdf \
		--out $(sims)/bist_slow_fault --inject-fault W2B
	! python3 scripts/scan_shift.py --netlist $(results)/6_final.v --sdf $(views_dir)/pingtung_af_slow.sdf \
		--out $(sims)/scan_slow_cut --damage enable
	! python3 scripts/scan_shift.py --netlist $(results)/6_final.v --sdf $(views_dir)/pingtung_af_slow.sdf \
		--out $(sims)/scan_slow_unread --damage annotation
	@echo "every final-netlist simulation rejected its damaged input"

# floorplan and scan check on the placed design
check-floorplan:
	CHECK_DESIGN=$(results)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a copy with work bank W2 turned by 90 degrees, which it must reject
damaged = $(WORK)/damaged/3_place_rotated.def

check-floorplan-damaged: check-floorplan-cut-chain
	mkdir -p $(dir $(damaged))
	printf '%s\n' 'read_db $(results)/3_place.odb' \
		'set macro [[ord::get_db_block] findInst {g_work\[2\].u_bank.u_macro}]' \
		'$$macro setPlacementStatus PLACED' '$$macro setOrient R90' \
		'write_def $(damaged)' | openroad -no_init
	if CHECK_DESIGN=$(damaged) openroad -no_init -exit scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
		echo "check_floorplan rejected the damaged floorplan"; \
	fi

# and on a copy with the scan data input of one flop, the 200th outside the spare groups, disconnected, which
# it must reject for that chain alone
.PHONY: check-floorplan-cut-chain

cut_chain = build/tests/floorplan/3_place_cut_chain.odb

check-floorplan-cut-chain:
	mkdir -p $(dir $(cut_chain))
	printf '%s\n' 'read_db $(results)/3_place.odb' 'set count 0' \
		'foreach inst [[ord::get_db_block] getInsts] { set scd [$$inst findITerm SCD]; if {$$scd ne "NULL" && ![string match spare* [$$inst getName]] && [incr count] == 200} { puts "cut before [$$inst getName]"; $$scd disconnect } }' \
		'write_db $(cut_chain)' | openroad -no_init
	if CHECK_DESIGN=$(cut_chain) openroad -no_init -exit scripts/check_floorplan.tcl > $(cut_chain:.odb=.log); then \
		echo "check_floorplan passed a cut scan chain"; exit 1; \
	fi
	grep '^FAIL' $(cut_chain:.odb=.log)
	test "$$(grep -c '^FAIL' $(cut_chain:.odb=.log))" = 2 && test "$$(grep -c '^FAIL  scan chain' $(cut_chain:.odb=.log))" = 2
	echo "check_floorplan rejected the cut scan chain"

early:
	signoff run signoff/pingtung_af.toml --early $(results)/3_place.odb --out $(WORK)/early

# antenna ratios of the filled GDS with the memories' own metal and gates, a diode counted only from the layer
# that joins it, since signoff's antenna check reads the router's view of the memories, which has neither
strict_antennas = build/strict_antennas

strict-antennas:
	python3 scripts/antenna_strict.py check --gds $(results)/6_final.gds --top pingtung_af --out $(strict_antennas) \
		--threads 4

# own checks on the final layout and netlist: utilization, decap, spares, memory edge diodes, memory clock lead
# at both corners, scan shift, four-state reset and memory BIST in simulation, and the bench's candidate period
gate = build/gate
signoff_report = build/signoff/full/report.json

own-checks:
	status=0; \
	CHECK_DESIGN=$(results)/6_final.odb openroad -no_init -exit scripts/check_utilization.tcl || status=1; \
	CHECK_DESIGN=$(results)/6_final.odb openroad -no_init -exit scripts/check_decap.tcl || status=1; \
	CHECK_DESIGN=$(results)/6_final.odb openroad -no_init -exit scripts/check_spares.tcl || status=1; \
	CHECK_DESIGN=$(results)/6_final.odb openroad -no_init -exit scripts/check_macro_diodes.tcl || status=1; \
	CHECK_DESIGN=$(results)/6_final.odb CHECK_CORNER=slow openroad -no_init -exit scripts/check_clock_lead.tcl || status=1; \
	CHECK_DESIGN=$(results)/6_final.odb CHECK_CORNER=fast openroad -no_init -exit scripts/check_clock_lead.tcl || status=1; \
	python3 scripts/scan_shift.py --netlist $(results)/6_final.v --out $(gate)/scan || status=1; \
	python3 scripts/gate_sim.py reset --netlist $(results)/6_final.v --out $(gate)/reset || status=1; \
	python3 scripts/gate_sim.py bist --netlist $(results)/6_final.v --out $(gate)/bist || status=1; \
	python3 scripts/check_bench_period.py $(signoff_report) || status=1; \
	exit $$status

# each own check on an input that it must reject: 2,000 sg13g2_buf_16 added (90,720 um2, 7.5% of the core less
# the macros), the layout before decap, the layout without the decap that stands wholly under a placement
# blockage (built again in it from the boxes that decap kept), one spare group removed, the layout without the
# diodes on work bank W1's nets, an inverter whose input takes 400 um of Metal2 with no diode, the placed design
# before the clock tree, a cut scan chain, a control flop without its reset, a stuck memory bit, and a candidate
# period one cycle over the bound
own-checks-damaged:
	mkdir -p $(checks)
	printf '%s\n' 'read_db $(results)/6_final.odb' \
		'set master [[ord::get_db] findMaster sg13g2_buf_16]' \
		'for {set index 0} {$$index < 2000} {incr index} { odb::dbInst_create [ord::get_db_block] $$master extra_buffer_$$index }' \
		'write_db $(checks)/6_final_with_extra_cells.odb' | openroad -no_init
	printf '%s\n' 'read_db $(results)/6_final.odb' \
		'foreach box [[odb::dbStringProperty_find [ord::get_db_block] placement_blockages] getValue] { odb::dbBlockage_create [ord::get_db_block] {*}$$box }' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match sg13g2_decap_* [[$$inst getMaster] getName]]} { set box [$$inst getBBox]; foreach blockage [[ord::get_db_block] getBlockages] { set area [$$blockage getBBox]; if {[$$box xMin] >= [$$area xMin] && [$$box xMax] <= [$$area xMax] && [$$box yMin] >= [$$area yMin] && [$$box yMax] <= [$$area yMax]} { odb::dbInst_destroy $$inst; break } } } }' \
		'write_db $(checks)/6_final_without_channel_decap.odb' | openroad -no_init
	printf '%s\n' 'read_db $(results)/6_final.odb' \
		'set macro [[ord::get_db_block] findInst {g_work\[1\].u_bank.u_macro}]' \
		'foreach iterm [$$macro getITerms] { set net [$$iterm getNet]; if {$$net eq "NULL" || [$$net isSpecial]} { continue }; foreach other [$$net getITerms] { if {[[[$$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { odb::dbInst_destroy [$$other getInst] } } }' \
		'write_db $(checks)/6_final_without_w1_diodes.odb' | openroad -no_init
	printf '%s\n' 'read_db $(results)/6_final.odb' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match spare_2_* [$$inst getName]]} { $$inst setDoNotTouch 0; foreach iterm [$$inst getITerms] { if {[$$iterm getNet] ne "NULL"} { [$$iterm getNet] setDoNotTouch 0 } }; odb::dbInst_destroy $$inst } }' \
		'write_db $(checks)/6_final_without_spare_2.odb' | openroad -no_init
	! CHECK_DESIGN=$(checks)/6_final_with_extra_cells.odb openroad -no_init -exit scripts/check_utilization.tcl
	! CHECK_DESIGN=$(results)/5_1_grt.odb openroad -no_init -exit scripts/check_decap.tcl
	! CHECK_DESIGN=$(checks)/6_final_without_channel_decap.odb openroad -no_init -exit scripts/check_decap.tcl
	! CHECK_DESIGN=$(checks)/6_final_without_spare_2.odb openroad -no_init -exit scripts/check_spares.tcl
	! CHECK_DESIGN=$(checks)/6_final_without_w1_diodes.odb openroad -no_init -exit scripts/check_macro_diodes.tcl
	python3 scripts/antenna_strict.py sample --gds $(checks)/antenna_sample.gds
	! python3 scripts/antenna_strict.py check --gds $(checks)/antenna_sample.gds --top antenna_sample \
		--out $(checks)/antenna_sample --threads 2 > $(checks)/antenna_sample.log
	grep '^FAIL  strict antennas: [1-9][0-9]* gates flagged' $(checks)/antenna_sample.log
	! CHECK_DESIGN=$(results)/3_place.odb CHECK_CORNER=slow openroad -no_init -exit scripts/check_clock_lead.tcl
	! python3 scripts/scan_shift.py --netlist $(results)/6_final.v --out $(gate)/scan_damaged --damage
	! python3 scripts/gate_sim.py reset --netlist $(results)/6_final.v --out $(gate)/reset_damaged --damage
	! python3 scripts/gate_sim.py bist --netlist $(results)/6_final.v --out $(gate)/bist_damaged --inject-fault
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["bench_max_candidate_cycles"] = 4129; json.dump(report, open(sys.argv[2], "w"))' \
		$(signoff_report) $(checks)/report_slow_candidate.json
	! python3 scripts/check_bench_period.py $(checks)/report_slow_candidate.json
	@echo "every own check rejected its damaged input"

# from a clean checkout to the filled GDS and the hand-off views, then the sign-off command and the own checks,
# with the strict antenna check beside them
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory strict-antennas > build/strict_antennas.log 2>&1 & strict=$$!; \
	signoff run signoff/pingtung_af.toml -D flow=$(WORK) --out build/signoff/full --record || status=1; \
	$(MAKE) --no-print-directory own-checks own-checks-damaged || status=1; \
	$(MAKE) --no-print-directory final-sims final-sims-damaged || status=1; \
	wait $$strict || status=1; \
	cat build/strict_antennas.log; \
	exit $$status

clean:
	rm -rf $(WORK)

# bench and tests
.PHONY: test test-function test-flow model-check

# what continuous integration runs: function checks, the memory fault test, the reset skew test and the four-lane
# runs beside the flow through placement
test: model-check memory-fault reset-skew four-lanes
	$(MAKE) --no-print-directory -j2 test-function test-flow

model-check:
	python3 model/gen_cases.py --check

test-function:
	signoff run signoff/pingtung_af.toml --only lock,design,bench,coverage,mutants --out build/ci/function

test-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j1 check-floorplan check-floorplan-damaged early

# memory fault test, then every testbench run, each with the assertions of tb/assertions bound in, which the
# sign-off bench may not carry; FAULT_RTL=DIR takes the RTL from a copy
.PHONY: memory-fault

FAULT_RTL ?= rtl
FAULT_OUT ?= build/tests/memory_fault

memory-fault:
	rm -rf $(FAULT_OUT)
	python3 tests/faults/memory_fault.py --rtl $(FAULT_RTL) --out $(FAULT_OUT)

# the reset_edges run on copies of the RTL in which the other domain's reset state reaches one block 0.3 ns
# after the rest, each way round
.PHONY: reset-skew

reset-skew:
	rm -rf build/tests/reset_skew
	python3 tests/faults/reset_skew.py --rtl $(FAULT_RTL) --out build/tests/reset_skew

# the testbench runs whose checks hold at any lane count, and the workload judged by the four-lane period, on a
# copy of the RTL built with four lanes
.PHONY: four-lanes

four-lanes:
	rm -rf build/tests/lanes
	python3 tests/lanes/four_lanes.py --rtl $(FAULT_RTL) --out build/tests/lanes

# per-layer wire capacitance and resistance for the flow's estimates, fitted to a sign-off extraction of a
# routed layout: make layer-rc RC_DB=... RC_SPEF=... RC_RUN="..."
RC_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: layer-rc
layer-rc:
	mkdir -p build/rc
	LIBS="$(RC_LIBS)" DB=$(RC_DB) SPEF=$(RC_SPEF) OUT=build/rc/nets.csv openroad -no_init -exit -threads $(THREADS) scripts/rc_nets.tcl
	python3 scripts/correlate_rc.py build/rc/nets.csv flow/layer_rc.tcl --source "$(RC_RUN)"

# layout picture of a database: make picture DB=... PNG=...
picture:
	DB=$(DB) PPM=$(PNG:.png=.ppm) openroad -no_init -exit scripts/layout_picture.tcl
	python3 scripts/ppm_to_png.py $(PNG:.png=.ppm) $(PNG)
	rm -f $(PNG:.png=.ppm)
