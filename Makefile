.DEFAULT_GOAL := engine-place

include flow/Makefile.inc
include flow/eco.mk
include scripts/measure.mk
include scripts/handoff.mk
include scripts/tile_views.mk
include scripts/picture.mk
include scripts/keepout.mk
include sim/gate/gate.mk

# continuous integration
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco ci-early model-selftest bench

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

# Release 1.1 is checked where its change is, at the tile: the patched design, its bench and mutants.
SIGNOFF_ECO_FUNCTION = lock,design,bench,mutants

ci-eco: eco-sources eco-bench-fault
	signoff run signoff/lstm_tile_eco.toml --only $(SIGNOFF_ECO_FUNCTION) --out build/signoff/lstm_tile_eco_function

ci: model-selftest compare-builds-fault ci-function ci-eco ci-flow ci-early

# sign-off
# A whole rebuild from a clean build folder: release 1.0.1 to GDS with the top's ECO round, then
# the ECO of release 1.1 on the routed tile (flow/eco.mk), the sign-off run of both levels of
# release 1.1 and the project's own scripts on the released design in build/eco. It takes hours and
# runs outside CI. The tile runs to its tree stage and writes views from it; the top's synthesis,
# floorplan, grid and placement then run on those views beside the tile's routing, and the top goes
# on to its tree stage once the routed tile's views are written. The tile's ECO, its views for the
# top's sign-off, its sign-off and its scan shift run beside the top's later stages, and the
# gate-level activity, measurements and the top's scan shift beside the top's sign-off. The top's
# detailed route and its ECO round's route run at 14 threads, its other stages at 11, and the
# tile's ECO at 4 beside them. The top's GDS and timing reports are written once, after the ECO
# round. The second make of each pair is given the first one's targets as old (-o), so that the two
# never build the same file. Every part runs even when an earlier one fails, its wall time goes to
# build/signoff_times.txt, and the target fails if any part did. The sign-off of release 1.0.1's
# own configurations runs on the same build with make signoff-base.
SIGNOFF_TIMES = build/signoff_times.txt
SIGNOFF_TILE_THREADS ?= 14
SIGNOFF_ENGINE_THREADS ?= 11
SIGNOFF_ROUTE_THREADS ?= 14
SIGNOFF_ECO_THREADS ?= 4
SIGNOFF_JOBS ?= 3
SIGNOFF_TILE_VIEWS = -o build/lstm_tile/views_cts/lstm_tile.lef -o build/lstm_tile/views/lstm_tile.lef \
                     -o build/lstm_tile/6_final.gds

# $(1) part, $(2) command
define signoff_part
start=$$(date +%s); $(2) > build/signoff_$(1).log 2>&1; part=$$?; \
echo "$(1) $$(( $$(date +%s) - start )) s exit $$part" >> $(SIGNOFF_TIMES); \
tail -3 build/signoff_$(1).log; test $$part -eq 0
endef

.PHONY: signoff signoff-base signoff-tile-flow signoff-tile-side signoff-engine-side

signoff:
	$(MAKE) --no-print-directory clean-flow
	@rm -rf $(ECO) build/signoff build/gate build/measure build/signoff_*.log; mkdir -p build; \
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
	$(call signoff_part,eco_engine,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ENGINE_THREADS) eco-engine) || status=1; \
	$(MAKE) --no-print-directory signoff-engine-side & engine_side=$$!; \
	$(call signoff_part,engine_signoff,signoff run signoff/lstm_engine_eco.toml --record -j $(SIGNOFF_ENGINE_THREADS) --out build/signoff/lstm_engine_eco) || status=1; \
	wait $$engine_side || status=1; \
	date -u +"end %Y-%m-%dT%H:%M:%SZ exit $$status" >> $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); exit $$status

# release 1.0.1's own configurations, on the build of make signoff
signoff-base:
	@status=0; \
	$(call signoff_part,tile_signoff_base,signoff run signoff/lstm_tile.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/lstm_tile) || status=1; \
	$(call signoff_part,engine_signoff_base,signoff run signoff/lstm_engine.toml --record -j $(SIGNOFF_ENGINE_THREADS) --out build/signoff/lstm_engine) || status=1; \
	exit $$status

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
	$(call signoff_part,eco_bench_fault,$(MAKE) --no-print-directory eco-bench-fault) || status=1; \
	$(call signoff_part,eco_tile,$(MAKE) --no-print-directory THREADS=$(SIGNOFF_ECO_THREADS) eco-tile) || status=1; \
	$(call signoff_part,tile_signoff,signoff run signoff/lstm_tile_eco.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/lstm_tile_eco) || status=1; \
	$(call signoff_part,scan_shift_tile,$(ECO_MAKE) scan-shift-tile GATE_JOBS=1) || status=1; \
	exit $$status

signoff-engine-side:
	@status=0; \
	$(call signoff_part,gate_activity,$(ECO_MAKE) gate-activity GATE_JOBS=$(SIGNOFF_JOBS)) || status=1; \
	$(call signoff_part,measure,$(ECO_MAKE) -k measure) || status=1; \
	$(call signoff_part,scan_shift_engine,$(ECO_MAKE) scan-shift-engine GATE_JOBS=$(SIGNOFF_JOBS)) || status=1; \
	$(call signoff_part,reset_x,$(ECO_MAKE) reset-x) || status=1; \
	$(call signoff_part,layout_picture,$(ECO_MAKE) layout-picture) || status=1; \
	exit $$status
