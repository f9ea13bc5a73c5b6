FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# threads for every step
THREADS ?= 7
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(THREADS)

results = build/flow/results/ihp-sg13g2/pingtung_af/base

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-damaged early clean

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
	$(orfs) do-route

final:
	$(orfs) do-finish

# floorplan and scan check on the placed design
check-floorplan:
	CHECK_DESIGN=$(results)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a copy with work bank W2 turned by 90 degrees, which it must reject
damaged = build/flow/damaged/3_place_rotated.def

check-floorplan-damaged:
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

early:
	signoff run signoff/pingtung_af.toml --early $(results)/3_place.odb --out build/flow/early

clean:
	rm -rf build/flow

# bench and tests
.PHONY: test test-function test-flow model-check

# what continuous integration runs: function checks beside the flow through placement
test: model-check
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

# layout picture of a database: make picture DB=... PNG=...
picture:
	DB=$(DB) PPM=$(PNG:.png=.ppm) openroad -no_init -exit scripts/layout_picture.tcl
	python3 scripts/ppm_to_png.py $(PNG:.png=.ppm) $(PNG)
	rm -f $(PNG:.png=.ppm)
