CELL_CAUSES = build/cell_causes
CELL_CAUSES_ENGINE ?= build/lstm_engine
CELL_CAUSES_TILE ?= build/lstm_tile
# a tile build folder with an ECO round of its own (release 1.1's was build/eco/build/lstm_tile)
CELL_CAUSES_TILE_ECO ?=
# release 1.2 logs at most half of release 1.1's 11,656 hold buffers at the top (runs/cell_causes_1.rst)
CELL_CAUSES_HOLD_LIMITS ?= lstm_engine:5828
CELL_CAUSES_STAGES = 2_floorplan 3_pdn 3_scan 4_global 4_place 5_1_cts_tree 5_1_cts 5_2_grt 5_3_route 5_4_eco 6_final
CELL_CAUSES_CASES = tests/cases/cell_causes
CELL_CAUSES_PYTHON = $(or $(PYTHON_EXE),python3)
CELL_CAUSES_RUN = openroad -no_init -no_splash -threads 1 -exit

.PHONY: cell-causes cell-causes-fault

# $(1) level, $(2) list prefix, $(3) build folder
define cell_causes_lists
for stage in $(CELL_CAUSES_STAGES); do \
  test -f $(3)/$$stage.odb || continue; \
  CELL_DB=$(3)/$$stage.odb CELL_LIST=$(CELL_CAUSES)/lists/$(2)_$$stage.txt \
    $(CELL_CAUSES_RUN) scripts/stage_cells.tcl > $(CELL_CAUSES)/lists/$(2)_$$stage.log 2>&1 \
    || { cat $(CELL_CAUSES)/lists/$(2)_$$stage.log; exit 1; }; \
done
endef

# Stage databases are read where the flow wrote them and never rebuilt from here. A stage that
# the level's flow has but whose database or log is missing fails the script.
cell-causes:
	@rm -rf $(CELL_CAUSES)/lists; mkdir -p $(CELL_CAUSES)/lists
	@$(call cell_causes_lists,lstm_engine,lstm_engine,$(CELL_CAUSES_ENGINE))
	@$(call cell_causes_lists,lstm_tile,lstm_tile,$(CELL_CAUSES_TILE))
	@$(if $(CELL_CAUSES_TILE_ECO),$(call cell_causes_lists,lstm_tile,lstm_tile_eco,$(CELL_CAUSES_TILE_ECO)))
	@CELL_DB=$(CELL_CAUSES_ENGINE)/6_final.odb HOLD_LIST=$(CELL_CAUSES)/lists/lstm_engine_hold.txt \
	  $(CELL_CAUSES_RUN) scripts/hold_buffers.tcl > $(CELL_CAUSES)/lists/lstm_engine_hold.log 2>&1 \
	  || { cat $(CELL_CAUSES)/lists/lstm_engine_hold.log; exit 1; }
	@CELL_DB=$(or $(CELL_CAUSES_TILE_ECO),$(CELL_CAUSES_TILE))/6_final.odb HOLD_LIST=$(CELL_CAUSES)/lists/lstm_tile_hold.txt \
	  $(CELL_CAUSES_RUN) scripts/hold_buffers.tcl > $(CELL_CAUSES)/lists/lstm_tile_hold.log 2>&1 \
	  || { cat $(CELL_CAUSES)/lists/lstm_tile_hold.log; exit 1; }
	@$(CELL_CAUSES_PYTHON) scripts/cell_causes.py --lists $(CELL_CAUSES)/lists --out $(CELL_CAUSES)/report.txt \
	  --level lstm_engine:$(CELL_CAUSES_ENGINE) --level lstm_tile:$(CELL_CAUSES_TILE):$(CELL_CAUSES_TILE_ECO) \
	  $(addprefix --hold-limit ,$(CELL_CAUSES_HOLD_LIMITS))

# Each case edits one log of the top, named on the first line of its sed script, in a copy of the
# top's logs beside links to its databases and reports, and the script must fail with the line of
# its .expect file. It must also fail on a log that is not there. The lists of make cell-causes
# are reused.
CELL_CAUSES_FAULT_CASES = $(basename $(notdir $(wildcard $(CELL_CAUSES_CASES)/*.sed)))
CELL_CAUSES_FAULT = $(CELL_CAUSES)/fault

cell-causes-fault:
	@test -s $(CELL_CAUSES)/lists/lstm_engine_hold.txt || { echo "$(CELL_CAUSES)/lists is empty, run make cell-causes first"; exit 1; }
	@test -n "$(CELL_CAUSES_FAULT_CASES)" || { echo "no cases in $(CELL_CAUSES_CASES)"; exit 1; }
	@engine=$$(cd $(CELL_CAUSES_ENGINE) && pwd); \
	for case in $(CELL_CAUSES_FAULT_CASES) missing_log; do \
	  copy=$(CELL_CAUSES_FAULT)/$$case; rm -rf $$copy; mkdir -p $$copy/logs; \
	  ln -s $$engine/reports $$copy/reports; \
	  for database in $$engine/*.odb; do ln -s $$database $$copy/; done; \
	  cp $$engine/logs/*.log $$copy/logs/; \
	  if [ $$case = missing_log ]; then \
	    rm $$copy/logs/5_3_route.log; expected="FAIL log \S+/5_3_route.log is missing"; \
	  else \
	    log=$$(sed -n '1s/^# log //p' $(CELL_CAUSES_CASES)/$$case.sed); \
	    sed -f $(CELL_CAUSES_CASES)/$$case.sed $$engine/logs/$$log > $$copy/logs/$$log; \
	    if cmp -s $$engine/logs/$$log $$copy/logs/$$log; then echo "$$case: the case did not change $$log"; exit 1; fi; \
	    expected=$$(cat $(CELL_CAUSES_CASES)/$$case.expect); \
	  fi; \
	  $(CELL_CAUSES_PYTHON) scripts/cell_causes.py --lists $(CELL_CAUSES)/lists --out $$copy/report.txt \
	    --level lstm_engine:$$copy > $$copy/result.txt 2>&1 \
	    && { cat $$copy/result.txt; echo "$$case: cell_causes passed a wrong log"; exit 1; }; \
	  grep -Eq -- "$$expected" $$copy/result.txt \
	    || { cat $$copy/result.txt; echo "$$case: no line matches $$expected"; exit 1; }; \
	  grep -E -- "$$expected" $$copy/result.txt; \
	done; \
	echo "cell_causes failed on every wrong log, as it must"

# Hold timing at FF behind every hold buffer tree of the final databases, in the flow's constraint
# mode and in sign-off's func mode, and the causes by endpoint class. It reads the lists of make
# cell-causes.
HOLD_CAUSES_THREADS ?= 3
HOLD_CAUSES_TILE_VIEWS ?= $(CELL_CAUSES_TILE)/views
.PHONY: hold-causes

# $(1) level, $(2) final database folder, $(3) hold margin of the level's settings
define hold_causes_level
for mode in flow func; do \
  FLOW_LEVEL=$(1) FLOW_CORNER=SS SIGNOFF_MODE=$$mode FLOW_TILE_VIEWS=$(HOLD_CAUSES_TILE_VIEWS) \
  CELL_DB=$(2)/6_final.odb CELL_SPEF=$(2)/6_final_fast.spef CELL_SPEF_SLOW=$(2)/6_final_slow.spef \
  HOLD_LIST=$(CELL_CAUSES)/lists/$(1)_hold.txt HOLD_TIMING=$(CELL_CAUSES)/$(1)_hold_timing_$$mode.txt \
    openroad -no_init -no_splash -threads $(HOLD_CAUSES_THREADS) -exit scripts/hold_timing.tcl \
    > $(CELL_CAUSES)/$(1)_hold_timing_$$mode.log 2>&1 || { tail -20 $(CELL_CAUSES)/$(1)_hold_timing_$$mode.log; exit 1; }; \
done; \
$(CELL_CAUSES_PYTHON) scripts/hold_causes.py --level $(1) --margin $(3) --hold $(CELL_CAUSES)/lists/$(1)_hold.txt \
  --flow $(CELL_CAUSES)/$(1)_hold_timing_flow.txt --func $(CELL_CAUSES)/$(1)_hold_timing_func.txt \
  > $(CELL_CAUSES)/$(1)_hold_causes.txt || { cat $(CELL_CAUSES)/$(1)_hold_causes.txt; exit 1; }; \
tail -12 $(CELL_CAUSES)/$(1)_hold_causes.txt
endef

hold-causes:
	@test -s $(CELL_CAUSES)/lists/lstm_engine_hold.txt || { echo "$(CELL_CAUSES)/lists is empty, run make cell-causes first"; exit 1; }
	@$(call hold_causes_level,lstm_engine,$(CELL_CAUSES_ENGINE),$(shell sed -n 's/^set hold_margin //p' flow/lstm_engine/settings.tcl))
	@$(call hold_causes_level,lstm_tile,$(or $(CELL_CAUSES_TILE_ECO),$(CELL_CAUSES_TILE)),$(shell sed -n 's/^set hold_margin //p' flow/lstm_tile/settings.tcl))
