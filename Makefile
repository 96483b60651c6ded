.DEFAULT_GOAL := engine-place

include flow/Makefile.inc
include scripts/measure.mk
include scripts/power_split.mk
include scripts/handoff.mk
include scripts/tile_views.mk
include scripts/picture.mk
include scripts/keepout.mk
include scripts/pin_table.mk
include scripts/cell_causes.mk
include flow/eco_route.mk
include sim/gate/gate.mk

# continuous integration
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early model-selftest bench

model-selftest:
	python3 model/lstm_model.py --selftest

bench:
	sh sim/run_bench.sh

ci-function:
	signoff run signoff/lstm_tile.toml --only $(SIGNOFF_FUNCTION)
	signoff run signoff/lstm_engine.toml --only $(SIGNOFF_FUNCTION)

ci-early: tile-place
	$(MAKE) --no-print-directory engine-synth TILE_VIEWS_STAGE=4_place ENGINE_PLACE_VIEWS=views
	signoff run signoff/lstm_tile.toml --early $(TILE)/4_place.odb
	signoff run signoff/lstm_engine.toml --early $(ENGINE)/1_synth.v

# Symmetric h: the bench must fail each directed case on the RTL of release 1.0.1 (the clamp taken
# out again by a patch in tests/cases), at the beat that its script names, and the model must fail
# its own self-test with h let down to -128.
SYMMETRIC_FAULT = build/bench_symmetric_fault
SYMMETRIC_CASES = h_tie h_rounds h_far h_above h_stack

.PHONY: bench-symmetric-fault

bench-symmetric-fault:
	@rm -rf $(SYMMETRIC_FAULT); mkdir -p $(SYMMETRIC_FAULT)
	@! python3 model/lstm_model.py --selftest --fault-hidden > $(SYMMETRIC_FAULT)/selftest.log \
	  || { echo "the model's self-test passed with h at -128"; exit 1; }
	@tail -1 $(SYMMETRIC_FAULT)/selftest.log
	@cp -r rtl $(SYMMETRIC_FAULT)/rtl
	@patch -p1 -s -d $(SYMMETRIC_FAULT) --no-backup-if-mismatch -r - < tests/cases/h_symmetric/release_1_0_1_rtl.patch
	@rtl=$$(python3 -c 'import json; print(" ".join("$(SYMMETRIC_FAULT)/" + name for name in json.load(open("design.json"))["files"]))'); \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lstm_engine_tb \
	  --Mdir $(SYMMETRIC_FAULT)/obj $$rtl sim/models/*.sv tb/lstm_engine_tb.sv \
	  > $(SYMMETRIC_FAULT)/build.log 2>&1 || { grep -E '^%Error' $(SYMMETRIC_FAULT)/build.log | head -20; exit 1; }
	@for case in $(SYMMETRIC_CASES); do \
	  failure=$$(sed -n 's|^// failure on release 1.0.1: ||p' tests/cases/$$case/script.hex); \
	  test -n "$$failure" || { echo "$$case: its script names no failure"; exit 1; }; \
	  $(SYMMETRIC_FAULT)/obj/Vlstm_engine_tb +test=$$case +period_ns=0.833 > $(SYMMETRIC_FAULT)/$$case.log 2>&1; \
	  grep -q '^BENCH FAIL' $(SYMMETRIC_FAULT)/$$case.log && grep -qF "$$failure" $(SYMMETRIC_FAULT)/$$case.log \
	    || { echo "$$case: release 1.0.1's RTL did not fail with $$failure"; exit 1; }; \
	  echo "$$case: fails on release 1.0.1's RTL, $$(grep -c '^error' $(SYMMETRIC_FAULT)/$$case.log) errors, first $$failure"; \
	done

# Configuration beat at an opening: the bench must fail the config run on the embedding input of
# release 1.1, which made a configuration beat ready in the cycle that registers a sequence's opening
# step beat (put back by a patch in tests/cases), with the line that the script names.
CONFIG_FAULT = build/bench_config_fault

.PHONY: bench-config-fault

bench-config-fault:
	@rm -rf $(CONFIG_FAULT); mkdir -p $(CONFIG_FAULT)
	@cp -r rtl $(CONFIG_FAULT)/rtl
	@patch -p1 -s -d $(CONFIG_FAULT) --no-backup-if-mismatch -r - < tests/cases/config/release_1_1_rtl.patch
	@rtl=$$(python3 -c 'import json; print(" ".join("$(CONFIG_FAULT)/" + name for name in json.load(open("design.json"))["files"]))'); \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lstm_engine_tb \
	  --Mdir $(CONFIG_FAULT)/obj $$rtl sim/models/*.sv tb/lstm_engine_tb.sv \
	  > $(CONFIG_FAULT)/build.log 2>&1 || { grep -E '^%Error' $(CONFIG_FAULT)/build.log | head -20; exit 1; }
	@failure=$$(sed -n 's|^// failure on release 1.1: ||p' tests/cases/config/script.hex); \
	  test -n "$$failure" || { echo "config: its script names no failure"; exit 1; }; \
	  $(CONFIG_FAULT)/obj/Vlstm_engine_tb +test=config +period_ns=0.833 > $(CONFIG_FAULT)/config.log 2>&1; \
	  grep -q '^BENCH FAIL' $(CONFIG_FAULT)/config.log && grep -qF "$$failure" $(CONFIG_FAULT)/config.log \
	    || { echo "config: release 1.1's RTL did not fail with $$failure"; exit 1; }; \
	  echo "config: fails on release 1.1's RTL, $$(grep -c '^error' $(CONFIG_FAULT)/config.log) errors, first $$(grep -m 1 '^error' $(CONFIG_FAULT)/config.log)"

# Idle cycles inside a configuration packet: the bench must fail the config_gaps run on the
# embedding input with the one-line fault of tests/cases/config_gaps/fault_rtl.patch, which clears
# the packet beat count in every cycle without an accepted beat in place of on a step beat, with
# the line that the script names.
GAP_FAULT = build/bench_gap_fault

.PHONY: bench-gap-fault

bench-gap-fault:
	@rm -rf $(GAP_FAULT); mkdir -p $(GAP_FAULT)
	@cp -r rtl $(GAP_FAULT)/rtl
	@patch -p1 -s -d $(GAP_FAULT) --no-backup-if-mismatch -r - < tests/cases/config_gaps/fault_rtl.patch
	@rtl=$$(python3 -c 'import json; print(" ".join("$(GAP_FAULT)/" + name for name in json.load(open("design.json"))["files"]))'); \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lstm_engine_tb \
	  --Mdir $(GAP_FAULT)/obj $$rtl sim/models/*.sv tb/lstm_engine_tb.sv \
	  > $(GAP_FAULT)/build.log 2>&1 || { grep -E '^%Error' $(GAP_FAULT)/build.log | head -20; exit 1; }
	@failure=$$(sed -n 's|^// failure on fault_rtl.patch: ||p' tests/cases/config_gaps/script.hex); \
	  test -n "$$failure" || { echo "config_gaps: its script names no failure"; exit 1; }; \
	  $(GAP_FAULT)/obj/Vlstm_engine_tb +test=config_gaps +period_ns=0.833 > $(GAP_FAULT)/config_gaps.log 2>&1; \
	  grep -q '^BENCH FAIL' $(GAP_FAULT)/config_gaps.log && grep -m 1 '^error' $(GAP_FAULT)/config_gaps.log | grep -qF "$$failure" \
	    || { echo "config_gaps: the faulty RTL did not fail first with $$failure"; exit 1; }; \
	  echo "config_gaps: fails on the faulty RTL, $$(grep -c '^error' $(GAP_FAULT)/config_gaps.log) errors, first $$(grep -m 1 '^error' $(GAP_FAULT)/config_gaps.log)"

ci: model-selftest compare-builds-fault bench-symmetric-fault bench-config-fault bench-gap-fault pin-table-fault tile-eco-route-check-fault ci-function ci-flow ci-early

# sign-off
# A whole rebuild from a clean build folder to GDS, the top's ECO round included, then the sign-off
# run of each level and the project's own scripts. It takes hours and runs outside CI. The tile runs
# to its tree stage and writes views from it; the top's synthesis, floorplan, grid and placement
# then run on those views beside the tile's routing, and the top goes on to its tree stage once the
# routed tile's views are written. The tile's views from flat timing, its sign-off, its scan shift
# and the ECO route check run beside the top's later stages, and the gate-level activity,
# measurements and the top's scan shift beside the top's sign-off, with the power split and the
# cells by cause. The top's detailed route and its ECO round's route run at 14 threads, its other
# stages at 11. The top's GDS and timing reports are written once, after the ECO round. The second
# make of each pair is given the first one's targets as old (-o), so that the two never build the
# same file. Every part runs even when an earlier one fails, its wall time goes to
# build/signoff_times.txt, and the target fails if any part did.
SIGNOFF_TIMES = build/signoff_times.txt
SIGNOFF_TILE_THREADS ?= 14
SIGNOFF_ENGINE_THREADS ?= 11
SIGNOFF_ROUTE_THREADS ?= 14
SIGNOFF_JOBS ?= 3
SIGNOFF_TILE_VIEWS = -o build/lstm_tile/views_cts/lstm_tile.lef -o build/lstm_tile/views/lstm_tile.lef \
                     -o build/lstm_tile/6_final.gds

# $(1) part, $(2) command
define signoff_part
start=$$(date +%s); $(2) > build/signoff_$(1).log 2>&1; part=$$?; \
echo "$(1) $$(( $$(date +%s) - start )) s exit $$part" >> $(SIGNOFF_TIMES); \
tail -3 build/signoff_$(1).log; test $$part -eq 0
endef

.PHONY: signoff signoff-tile-flow signoff-tile-side signoff-engine-side

signoff:
	$(MAKE) --no-print-directory clean-flow
	@rm -rf build/signoff build/gate build/measure build/signoff_*.log; mkdir -p build; \
	date -u +"start %Y-%m-%dT%H:%M:%SZ" > $(SIGNOFF_TIMES); status=0; \
	$(call signoff_part,tile_tree,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_TILE_THREADS) tile-views-cts) || status=1; \
	$(MAKE) --no-print-directory signoff-tile-flow & tile_flow=$$!; \
	$(call signoff_part,engine_place,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ENGINE_THREADS) \
	  -o build/lstm_tile/views_cts/lstm_tile.lef engine-place) || status=1; \
	wait $$tile_flow || status=1; \
	$(MAKE) --no-print-directory signoff-tile-side & tile_side=$$!; \
	$(call signoff_part,engine_flow,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ENGINE_THREADS) \
	  ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) $(SIGNOFF_TILE_VIEWS) engine-eco) || status=1; \
	wait $$tile_side || status=1; \
	$(MAKE) --no-print-directory signoff-engine-side & engine_side=$$!; \
	$(call signoff_part,engine_signoff,signoff run signoff/lstm_engine.toml --record -j $(SIGNOFF_ENGINE_THREADS) --out build/signoff/lstm_engine) || status=1; \
	wait $$engine_side || status=1; \
	date -u +"end %Y-%m-%dT%H:%M:%SZ exit $$status" >> $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); exit $$status

# The flow parts of make signoff alone, at its thread counts, in a second checkout whose build
# folder is then compared stage by stage with the first (make compare-builds).
SIGNOFF_FLOW_ENGINE ?= engine-eco
REPEAT_BUILD ?=

.PHONY: signoff-flow compare-builds compare-builds-fault

signoff-flow:
	$(MAKE) --no-print-directory clean-flow
	@mkdir -p build; date -u +"start %Y-%m-%dT%H:%M:%SZ" > $(SIGNOFF_TIMES); status=0; \
	$(call signoff_part,tile_tree,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_TILE_THREADS) tile-views-cts) || status=1; \
	$(MAKE) --no-print-directory signoff-tile-flow & tile_flow=$$!; \
	$(call signoff_part,engine_place,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ENGINE_THREADS) \
	  -o build/lstm_tile/views_cts/lstm_tile.lef engine-place) || status=1; \
	wait $$tile_flow || status=1; \
	$(call signoff_part,engine_flow,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ENGINE_THREADS) \
	  ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) $(SIGNOFF_TILE_VIEWS) $(SIGNOFF_FLOW_ENGINE)) || status=1; \
	date -u +"end %Y-%m-%dT%H:%M:%SZ exit $$status" >> $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); exit $$status

compare-builds:
	@test -n "$(REPEAT_BUILD)" || { echo "REPEAT_BUILD must name the second build folder"; exit 1; }
	sh scripts/compare_builds.sh build $(REPEAT_BUILD)

compare-builds-fault:
	@sh scripts/compare_builds.sh tests/cases/compare_builds/first tests/cases/compare_builds/same
	@! sh scripts/compare_builds.sh tests/cases/compare_builds/first tests/cases/compare_builds/second \
	  || { echo "compare_builds missed a changed database"; exit 1; }
	@! sh scripts/compare_builds.sh tests/cases/compare_builds/first tests/cases/compare_builds/cell \
	  || { echo "compare_builds missed a changed cell in a netlist"; exit 1; }

signoff-tile-flow:
	@$(call signoff_part,tile_flow,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_TILE_THREADS) tile-gds tile-views tile-timing)

signoff-tile-side:
	@status=0; \
	$(call signoff_part,tile_views_flat,$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) tile-views-flat) || status=1; \
	$(call signoff_part,tile_signoff,signoff run signoff/lstm_tile.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/lstm_tile) || status=1; \
	$(call signoff_part,scan_shift_tile,$(MAKE) --no-print-directory scan-shift-tile GATE_JOBS=1) || status=1; \
	$(call signoff_part,eco_route_check,$(MAKE) --no-print-directory tile-eco-route-check) || status=1; \
	exit $$status

signoff-engine-side:
	@status=0; \
	$(call signoff_part,gate_activity,$(MAKE) --no-print-directory gate-activity GATE_JOBS=$(SIGNOFF_JOBS)) || status=1; \
	$(call signoff_part,measure,$(MAKE) --no-print-directory -k measure) || status=1; \
	$(call signoff_part,power_split,$(MAKE) --no-print-directory power-split) || status=1; \
	$(call signoff_part,cell_causes,$(MAKE) --no-print-directory cell-causes) || status=1; \
	$(call signoff_part,scan_shift_engine,$(MAKE) --no-print-directory scan-shift-engine GATE_JOBS=$(SIGNOFF_JOBS)) || status=1; \
	$(call signoff_part,reset_x,$(MAKE) --no-print-directory reset-x) || status=1; \
	$(call signoff_part,layout_picture,$(MAKE) --no-print-directory layout-picture) || status=1; \
	exit $$status
