# release 1.1
# The change of release 1.1 is made as an ECO on the routed databases of release 1.0.1, which the
# rest of the flow still builds unchanged. The patches in eco/ are applied to a copy of the project
# in build/eco, and that copy's make builds and measures the released design in build/eco/build:
# its lstm_tile is the ECO'd tile, and its lstm_engine is the top of release 1.0.1 with the ECO'd
# tile's layout streamed in.
ECO = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREE = Makefile design.json designs doc flow model rtl scripts signoff sim tb tests
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f 2>/dev/null)

.PHONY: eco-sources

eco-sources: $(ECO)/sources.done

$(ECO)/sources.sig: $(ECO_TREE_FILES) $(ECO_PATCHES) FORCE
	$(stamp)

# The copy's own build folder is kept, so that a change of the sources alone does not throw away
# the ECO'd databases.
$(ECO)/sources.done: $(ECO)/sources.sig
	@echo "eco: sources of release 1.1 in $(ECO)"
	@mkdir -p $(ECO)/build
	@for item in $(ECO_TREE); do rm -rf $(ECO)/$$item; cp -r $$item $(ECO)/$$item; done
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 -s -d $(ECO) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@echo "eco: model self-test and test cases of release 1.1 in $(ECO)/tests/cases"
	@cd $(ECO) && python3 model/lstm_model.py --selftest
	@cd $(ECO) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { cat gen_cases.log; exit 1; }
	@touch $@

# The bench of release 1.1 is built on the frozen RTL and must fail each case of symmetric h at
# the beat that its script names, the first at which release 1.0.1 gives -128. The model of
# release 1.1 must fail its own self-test with h let down to -128.
ECO_BENCH_FAULT = build/eco_bench_fault
ECO_SYMMETRIC_CASES = h_tie h_rounds h_far h_above h_stack

.PHONY: eco-bench-fault

eco-bench-fault: $(ECO)/sources.done
	@mkdir -p $(ECO_BENCH_FAULT)
	@! python3 $(ECO)/model/lstm_model.py --selftest --fault-hidden > $(ECO_BENCH_FAULT)/selftest.log \
	  || { echo "the model's self-test passed with h at -128"; exit 1; }
	@tail -1 $(ECO_BENCH_FAULT)/selftest.log
	@rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lstm_engine_tb \
	  --Mdir $(ECO_BENCH_FAULT)/obj $$rtl sim/models/*.sv $(ECO)/tb/lstm_engine_tb.sv \
	  > $(ECO_BENCH_FAULT)/build.log 2>&1 || { grep -E '^%Error' $(ECO_BENCH_FAULT)/build.log | head -20; exit 1; }
	@for case in $(ECO_SYMMETRIC_CASES); do \
	  failure=$$(sed -n 's|^// failure on release 1.0.1: ||p' $(ECO)/tests/cases/$$case/script.hex); \
	  test -n "$$failure" || { echo "$$case: its script names no failure"; exit 1; }; \
	  $(ECO_BENCH_FAULT)/obj/Vlstm_engine_tb +test=$$case +cases=$(ECO)/tests/cases +period_ns=0.833 \
	    > $(ECO_BENCH_FAULT)/$$case.log 2>&1; \
	  grep -q '^BENCH FAIL' $(ECO_BENCH_FAULT)/$$case.log && grep -qF "$$failure" $(ECO_BENCH_FAULT)/$$case.log \
	    || { echo "$$case: the frozen RTL did not fail with $$failure"; exit 1; }; \
	  echo "$$case: fails on the frozen RTL, $$(grep -c '^error' $(ECO_BENCH_FAULT)/$$case.log) errors, first $$failure"; \
	done

# The ECO's own stages run inside the copy, where build/lstm_tile and build/lstm_engine are the
# released design's folders and the 1.0.1 databases lie beside the copy, in ECO_BASE.
ECO_BASE ?= ..

# Inside the copy the flow's own stage files are never remade: the copy's synthesis is of the
# patched RTL, and every later stage of release 1.0.1 would be rebuilt from it. Every make in the
# copy therefore takes the released design's files and the ECO's as old.
ECO_OLD = $(addprefix -o ,$(foreach stage,2_floorplan 3_pdn 3_scan 4_global 4_place 5_1_cts 5_2_grt 5_3_route 6_final, \
            $(TILE)/$(stage).odb $(ENGINE)/$(stage).odb) \
            $(TILE)/6_final.gds $(ENGINE)/6_final.gds $(TILE)/views/lstm_tile.lef $(TILE)/views_cts/lstm_tile.lef \
            $(TILE)/reports/6_final_timing_func.rpt $(ENGINE)/reports/6_final_timing_func.rpt \
            $(ENGINE)/1_synth.v $(TILE)/reports/4_place_timing_func.rpt $(ENGINE)/reports/4_place_timing_func.rpt)
# The copy is no checkout, so its hand-off manifest names the project's commit from here.
ECO_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO) $(ECO_OLD) HANDOFF_COMMIT="$(ECO_COMMIT) with the patches of eco/"
ECO_STAGE = $(ECO_MAKE) THREADS=$(THREADS)

.PHONY: eco-tile eco-engine eco-tile-stage eco-engine-stage

eco-tile: eco-sources
	@for file in 6_final.odb 6_final_slow.spef 6_final_fast.spef views/lstm_tile.lef; do \
	  test -s $(TILE)/$$file || { echo "eco: $(TILE)/$$file of release 1.0.1 is missing"; exit 1; }; \
	done
	$(ECO_STAGE) tile-synth eco-tile-stage
	$(ECO_STAGE) -j $(THREADS) tile-views-flat

eco-engine: eco-tile
	@test -s $(ENGINE)/6_final.odb || { echo "eco: $(ENGINE)/6_final.odb of release 1.0.1 is missing"; exit 1; }
	$(ECO_STAGE) eco-engine-stage

# Files of release 1.0.1 that the ECO leaves as they are appear in the copy's folders as links,
# so that every script reads the released design there.
define eco_links
	@mkdir -p $(2)
	@cd $(ECO_BASE)/$(1) && find . -type f | grep -v -E '$(3)' | while read -r file; do \
	  mkdir -p "$(CURDIR)/$(2)/$$(dirname $$file)"; \
	  target="$(CURDIR)/$(2)/$$file"; \
	  test -e "$$target" || ln -s "$$(pwd)/$$file" "$$target"; \
	done
endef

# ECO of the tile
# The change goes into the routed tile of release 1.0.1 (flow/scripts/tile_eco.tcl), which then
# goes through the flow's final stage, stream and views as the released tile did.
ECO_TILE_WRITES = ^\./(1_synth|5_4_eco|6_final|6_gds|eco)|^\./(orfs|logs|views)/|^\./reports/(1_synth|5_4_eco|6_final)

$(TILE)/eco.sig: $(ECO_BASE)/lstm_tile/6_final.odb $(ECO_BASE)/lstm_tile/6_final_slow.spef \
                 $(ECO_BASE)/lstm_tile/6_final_fast.spef flow/scripts/tile_eco.tcl flow/scripts/tile_eco_paths.tcl \
                 flow/scripts/tile_eco_timing.tcl flow/scripts/tile_eco_route.tcl flow/scripts/final.tcl \
                 flow/scripts/tile_views.tcl flow/scripts/final_timing.tcl flow/constraints/lstm_tile.sdc \
                 flow/lstm_tile/settings.tcl $(ROUTE_TCL) FORCE
	$(stamp)

$(TILE)/eco.done: $(TILE)/eco.sig
	$(call openroad_stage,lstm_tile,5_4_eco,flow/scripts/tile_eco.tcl,ECO_BASE=$(ECO_BASE)/lstm_tile)
	@grep '^eco:' $(TILE)/logs/5_4_eco.log
	@rm -f $(TILE)/5_4_eco.odb; \
	for round in 0 1 2 3; do \
	  echo "lstm_tile: 5_4_eco_route round $$round"; \
	  start=$$(date +%s); \
	  ECO_ROUND=$$round FLOW_LEVEL=lstm_tile FLOW_STAGE=5_4_eco_route FLOW_DONT_USE='$(DONT_USE)' $(OPENROAD_RUN) \
	    flow/scripts/tile_eco_route.tcl > $(TILE)/logs/5_4_eco_route_$$round.log 2>&1 \
	    || { tail -40 $(TILE)/logs/5_4_eco_route_$$round.log; exit 1; }; \
	  echo "5_4_eco_route_$$round $$(( $$(date +%s) - start )) s" >> $(TILE)/logs/runtime.txt; \
	  grep '^eco:' $(TILE)/logs/5_4_eco_route_$$round.log; \
	  if grep -q '^clean$$' $(TILE)/reports/5_4_eco_round$$round.txt; then \
	    cp $(TILE)/5_4_eco_round$$round.odb $(TILE)/5_4_eco.odb; break; \
	  fi; \
	done; \
	test -f $(TILE)/5_4_eco.odb || { echo "eco: router markers on changed nets after four rounds"; exit 1; }
	$(call openroad_stage,lstm_tile,6_final,flow/scripts/final.tcl,FLOW_FINAL_INPUT=5_4_eco)
	$(call klayout_stream,lstm_tile)
	$(call openroad_stage,lstm_tile,5_views_FF,flow/scripts/tile_views.tcl,FLOW_CORNER=FF SIGNOFF_MODE=views)
	$(call openroad_stage,lstm_tile,5_views_TT,flow/scripts/tile_views.tcl,FLOW_CORNER=TT SIGNOFF_MODE=views)
	$(call openroad_stage,lstm_tile,5_views_SS,flow/scripts/tile_views.tcl,FLOW_CORNER=SS SIGNOFF_MODE=views)
	@cmp $(TILE)/views/lstm_tile.lef $(ECO_BASE)/lstm_tile/views/lstm_tile.lef \
	  || { echo "eco: the ECO'd tile's abstract differs from release 1.0.1's"; exit 1; }
	$(call openroad_stage,lstm_tile,6_final_timing_func,flow/scripts/final_timing.tcl,SIGNOFF_MODE=func)
	$(call openroad_stage,lstm_tile,6_final_timing_shift,flow/scripts/final_timing.tcl,SIGNOFF_MODE=shift)
	$(call openroad_stage,lstm_tile,6_final_eco_paths,flow/scripts/tile_eco_timing.tcl)
	@touch $@

eco-tile-stage: $(TILE)/eco.done
	$(call eco_links,lstm_tile,$(TILE),$(ECO_TILE_WRITES))

# The top of release 1.0.1 with the ECO'd tile
# The top's own layout is not changed: its files are links to the released top's, its database a
# copy, which the sign-off's frozen check compares with the released one, and only the merged GDS
# is streamed again, with the ECO'd tile's layout.
$(ENGINE)/eco.sig: $(ECO_BASE)/lstm_engine/6_final.odb $(ECO_BASE)/lstm_engine/6_final.def \
                   $(TILE)/6_final.gds $(TILE)/views/lstm_tile.lef FORCE
	$(stamp)

$(ENGINE)/eco.done: $(ENGINE)/eco.sig
	@rm -f $(ENGINE)/6_final.gds $(ENGINE)/6_final.odb
	$(call eco_links,lstm_engine,$(ENGINE),^\./(6_final\.gds|6_final\.odb|6_gds\.sig|eco\.)|^\./(logs|orfs)/)
	cp $(ECO_BASE)/lstm_engine/6_final.odb $(ENGINE)/6_final.odb
	$(call klayout_stream,lstm_engine,$(TILE)/views/lstm_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(TILE)/6_final.gds,fakeram.*)
	@touch $@

eco-engine-stage: $(ENGINE)/eco.done

# any target of the copy, on the released design: make eco-run ECO_TARGETS="measure handoff"
ECO_TARGETS ?=

.PHONY: eco-run

eco-run:
	@test -n "$(ECO_TARGETS)" || { echo "ECO_TARGETS must name the copy's targets"; exit 1; }
	$(ECO_MAKE) $(ECO_TARGETS)
