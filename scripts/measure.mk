MEASURE = build/measure
MEASURE_STA = sta -no_init -no_splash -threads 2 -exit
MEASURE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
MEASURE_TOP ?= lstm_engine

.PHONY: measure measure-fault measure-stage-netlists
.PHONY: measure-flat-timing measure-path-classes measure-clock-tree measure-power measure-gating measure-vt
.PHONY: measure-floorplan
.PHONY: measure-flat-timing-fault measure-path-classes-fault measure-clock-tree-fault measure-power-fault
.PHONY: measure-gating-fault measure-vt-fault measure-floorplan-fault

measure: measure-flat-timing measure-path-classes measure-clock-tree measure-power measure-gating measure-vt \
         measure-floorplan
measure-fault: measure-flat-timing-fault measure-path-classes-fault measure-clock-tree-fault measure-power-fault \
               measure-gating-fault measure-vt-fault measure-floorplan-fault

# inputs
# The final databases are measured by default. MEASURE_FROM=4_place (or another stage) measures that
# stage's databases instead, with netlists and placement-estimated parasitics written under
# build/measure/STAGE, and with ideal clocks for flat timing unless MEASURE_CLOCKS=propagated.
# MEASURE_TOP=lstm_tile times the tile alone, before the top exists.
MEASURE_FROM ?= final
measure_role = $(subst SS,slow,$(subst TT,typical,$(subst FF,fast,$(1))))
ifeq ($(MEASURE_FROM),final)
MEASURE_PARASITICS ?= extracted
MEASURE_CLOCKS ?= propagated
measure_netlist = build/$(1)/6_final.v
measure_spef = build/$(1)/6_final_$(call measure_role,$(2)).spef
measure_db = build/$(1)/6_final.odb
MEASURE_STAGE_NETLISTS =
else
MEASURE_PARASITICS ?= estimated
MEASURE_CLOCKS ?= ideal
measure_netlist = $(MEASURE)/$(MEASURE_FROM)/$(1).v
measure_spef = $(MEASURE)/$(MEASURE_FROM)/$(1).spef
measure_db = build/$(1)/$(MEASURE_FROM).odb
MEASURE_STAGE_NETLISTS = measure-stage-netlists
endif
MEASURE_TILE_NETLIST ?= $(call measure_netlist,lstm_tile)
MEASURE_ENGINE_NETLIST ?= $(call measure_netlist,lstm_engine)
MEASURE_TILE_DB ?= $(call measure_db,lstm_tile)
MEASURE_ENGINE_DB ?= $(call measure_db,lstm_engine)

measure-stage-netlists:
	@mkdir -p $(MEASURE)/logs
	@for level in lstm_tile $(filter-out lstm_tile,$(MEASURE_TOP)); do \
	  odb=build/$$level/$(MEASURE_FROM).odb; \
	  if [ ! -f $$odb ]; then echo "$$odb missing"; exit 1; fi; \
	  if [ $$odb -nt $(MEASURE)/$(MEASURE_FROM)/$$level.spef ]; then \
	    echo "$$level: netlist and estimated parasitics of $(MEASURE_FROM)"; \
	    FLOW_LEVEL=$$level MEASURE_STAGE=$(MEASURE_FROM) MEASURE_OUTPUT=$(MEASURE)/$(MEASURE_FROM) \
	      $(MEASURE_OPENROAD) scripts/stage_netlist.tcl > $(MEASURE)/logs/netlist_$$level.log 2>&1 \
	      || { tail -20 $(MEASURE)/logs/netlist_$$level.log; exit 1; }; \
	  fi; \
	done

# $(1) corner, $(2) tile netlist, $(3) tile parasitics
ifeq ($(MEASURE_TOP),lstm_tile)
flat_env = MEASURE_TOP=lstm_tile MEASURE_CORNER=$(1) MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_CLOCKS=$(MEASURE_CLOCKS) \
           MEASURE_NETLISTS="$(2)" MEASURE_SPEF="$(3)" MEASURE_BLOCK_SPEF=
else
flat_env = MEASURE_TOP=$(MEASURE_TOP) MEASURE_CORNER=$(1) MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_CLOCKS=$(MEASURE_CLOCKS) \
           MEASURE_NETLISTS="$(MEASURE_ENGINE_NETLIST) $(2)" MEASURE_SPEF="$(call measure_spef,$(MEASURE_TOP),$(1))" \
           MEASURE_BLOCK_SPEF="$(3)"
endif

# One run writes build/measure/NAME.rpt, whose last line is 'PASS NAME: ...' or 'FAIL NAME: ...'.
# A run that stops before that line gets a FAIL line of its own, so a crash never reads as a pass.
# $(1) name, $(2) environment, $(3) tool and script, $(4) folder
define measure_run
rm -f $(4)/$(1).rpt; \
$(2) MEASURE_REPORT=$(4)/$(1).rpt $(3) > $(4)/$(1).log 2>&1 || failed=1; \
grep -Eq "^(PASS|FAIL) $(1):" $(4)/$(1).rpt 2>/dev/null \
  || { echo "FAIL $(1): stopped before its verdict, see $(4)/$(1).log" >> $(4)/$(1).rpt; failed=1; }
endef

measure_empty :=
measure_space := $(measure_empty) $(measure_empty)

# $(1) name, $(2) parts
define measure_summary
cat $(foreach part,$(2),$(MEASURE)/$(part).rpt) > $(MEASURE)/$(1).rpt; \
figures=$$(grep -hE '^(PASS|FAIL) ($(subst $(measure_space),|,$(strip $(2)))):' $(foreach part,$(2),$(MEASURE)/$(part).rpt) \
  | sed 's/^[A-Z]* [^:]*: //' | paste -sd ';' | sed 's/;/; /g'); \
echo "$$([ -z "$$failed" ] && echo PASS || echo FAIL) $(1): $$figures" >> $(MEASURE)/$(1).rpt; \
tail -1 $(MEASURE)/$(1).rpt
endef

define measure_start
@mkdir -p $(MEASURE)/logs $(MEASURE)/fault
@echo "$(1)"
endef

define measure_time
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(MEASURE)/runtime.txt
endef

# flat timing through both levels, setup at SS and hold at FF in a session each
measure-flat-timing: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,flat_timing)
	@start=$$(date +%s); failed=; \
	$(call measure_run,flat_timing_SS,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,SS)),$(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)); \
	$(call measure_run,flat_timing_FF,$(call flat_env,FF,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,FF)),$(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)); \
	$(call measure_summary,flat_timing,flat_timing_SS flat_timing_FF); \
	$(call measure_time,flat_timing); \
	test -z "$$failed"

# The check must fail on a missing SPEF and on a tile netlist with one flip-flop's clock removed.
measure-flat-timing-fault: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,flat_timing on wrong inputs)
	@failed=; $(call measure_run,flat_timing_SS,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(MEASURE)/fault/absent.spef) \
	  MEASURE_PARASITICS=extracted,$(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL inputs: missing.*absent.spef" $(MEASURE)/fault/flat_timing_SS.rpt \
	  || { cat $(MEASURE)/fault/flat_timing_SS.rpt; echo "flat_timing missed the absent SPEF"; exit 1; }
	@grep -h "^FAIL inputs" $(MEASURE)/fault/flat_timing_SS.rpt
	@FAULT_NETLIST=$(MEASURE_TILE_NETLIST) FAULT_TOP=lstm_tile FAULT_OUTPUT=$(MEASURE)/fault/lstm_tile_unclocked.v \
	  $(MEASURE_STA) tests/cases/flat_timing/unclock_register.tcl > $(MEASURE)/logs/fault_unclock_register.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_unclock_register.log; exit 1; }
	@grep -h "^FAULT" $(MEASURE)/logs/fault_unclock_register.log
	@failed=; $(call measure_run,flat_timing_SS,$(call flat_env,SS,$(MEASURE)/fault/lstm_tile_unclocked.v,$(call measure_spef,lstm_tile,SS)),$(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL constrained_SS: [1-9]" $(MEASURE)/fault/flat_timing_SS.rpt \
	  || { cat $(MEASURE)/fault/flat_timing_SS.rpt; echo "flat_timing missed the unclocked flip-flop"; exit 1; }
	@grep -h "^FAIL constrained" $(MEASURE)/fault/flat_timing_SS.rpt
	@echo "flat_timing failed on both wrong inputs, as it must"

# worst slack of each path class in the same flat session, setup at SS and hold at FF
measure-path-classes: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,path_classes)
	@start=$$(date +%s); failed=; \
	$(call measure_run,path_classes_SS,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,SS)),$(MEASURE_STA) scripts/path_classes.tcl,$(MEASURE)); \
	$(call measure_run,path_classes_FF,$(call flat_env,FF,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,FF)),$(MEASURE_STA) scripts/path_classes.tcl,$(MEASURE)); \
	$(call measure_summary,path_classes,path_classes_SS path_classes_FF); \
	$(call measure_time,path_classes); \
	test -z "$$failed"

# The check must fail on a missing SPEF, and on output budgets raised past the outputs' slack,
# where it must name the outputs' class alone.
measure-path-classes-fault: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,path_classes on wrong inputs)
	@failed=; $(call measure_run,path_classes_SS,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(MEASURE)/fault/absent.spef) \
	  MEASURE_PARASITICS=extracted,$(MEASURE_STA) scripts/path_classes.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL inputs: missing.*absent.spef" $(MEASURE)/fault/path_classes_SS.rpt \
	  || { cat $(MEASURE)/fault/path_classes_SS.rpt; echo "path_classes missed the absent SPEF"; exit 1; }
	@grep -h "^FAIL inputs" $(MEASURE)/fault/path_classes_SS.rpt
	@failed=; $(call measure_run,path_classes_SS,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,SS)) \
	  MEASURE_EXTRA_SDC=tests/cases/path_classes/output_budget.sdc,$(MEASURE_STA) scripts/path_classes.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL classes_SS: .*negative: outputs -[0-9.]* ps$$" $(MEASURE)/fault/path_classes_SS.rpt \
	  || { cat $(MEASURE)/fault/path_classes_SS.rpt; echo "path_classes missed the outputs' class"; exit 1; }
	@grep -h "^outputs \|^FAIL classes" $(MEASURE)/fault/path_classes_SS.rpt
	@echo "path_classes failed on both wrong inputs, as it must"

# insertion delay and skew through the hierarchy, at SS
measure-clock-tree: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,clock_tree)
	@start=$$(date +%s); failed=; \
	$(call measure_run,clock_tree,$(call flat_env,SS,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,SS)) MEASURE_CLOCKS=propagated,$(MEASURE_STA) scripts/clock_tree_report.tcl,$(MEASURE)); \
	tail -1 $(MEASURE)/clock_tree.rpt; \
	$(call measure_time,clock_tree); \
	test -z "$$failed"

# The check must fail when a string of delay cells clocks one flip-flop late, and must name it.
measure-clock-tree-fault: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,clock_tree on a wrong input)
	@FAULT_NETLIST=$(MEASURE_TILE_NETLIST) FAULT_TOP=lstm_tile FAULT_OUTPUT=$(MEASURE)/fault/lstm_tile_delayed.v \
	  $(MEASURE_STA) tests/cases/clock_tree_report/delay_register_clock.tcl > $(MEASURE)/logs/fault_delay_register_clock.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_delay_register_clock.log; exit 1; }
	@grep -h "^FAULT" $(MEASURE)/logs/fault_delay_register_clock.log
	@failed=; $(call measure_run,clock_tree,$(call flat_env,SS,$(MEASURE)/fault/lstm_tile_delayed.v,$(call measure_spef,lstm_tile,SS)) MEASURE_CLOCKS=propagated,$(MEASURE_STA) scripts/clock_tree_report.tcl,$(MEASURE)/fault); \
	  pin=$$(sed -n 's/^FAULT delayed //p' $(MEASURE)/logs/fault_delay_register_clock.log); \
	  test -n "$$failed" && grep "^FAIL clock_skew:" $(MEASURE)/fault/clock_tree.rpt | grep -qF "$$pin, limit" \
	  || { cat $(MEASURE)/fault/clock_tree.rpt; echo "clock_tree missed the late flip-flop"; exit 1; }
	@grep -h "^FAIL clock_skew" $(MEASURE)/fault/clock_tree.rpt
	@echo "clock_tree failed on the late flip-flop, as it must"

# standard-cell power at TT from the testbench's activity
# The gate-level runs write one VCD for each case, or one for each level and case where the levels
# are simulated apart (POWER_VCDS = "build/gate/activity/tile/%.vcd build/gate/activity/engine/%.vcd").
# Full load runs first, because idle and partial load are measured as its shares.
POWER_CASES = workload idle partial
POWER_VCDS ?= build/gate/activity/%.vcd
# the scope of the VCDs that scripts/gate_activity.sh writes from its replay bench
POWER_SCOPE ?= TOP/activity_replay_tb/dut

# $(1) case, $(2) VCD files, $(3) folder
power_env = $(call flat_env,TT,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,TT)) MEASURE_CASE=$(1) \
            MEASURE_VCD="$(2)" MEASURE_SCOPE=$(POWER_SCOPE) MEASURE_FULL_REPORT=$(3)/power_workload.rpt

measure-power: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,power_ratio)
	@start=$$(date +%s); failed=; \
	for case in $(POWER_CASES); do \
	  $(call measure_run,power_$$case,$(call power_env,$$case,$(subst %,$$case,$(POWER_VCDS)),$(MEASURE)),$(MEASURE_STA) scripts/power_ratio.tcl,$(MEASURE)); \
	done; \
	$(call measure_summary,power_ratio,$(addprefix power_,$(POWER_CASES))); \
	$(call measure_time,power_ratio); \
	test -z "$$failed"

# The check must fail when the activity is missing, and when the VCD belongs to another design.
measure-power-fault: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,power_ratio on wrong inputs)
	@failed=; $(call measure_run,power_idle,$(call power_env,idle,$(MEASURE)/fault/absent/idle.vcd,$(MEASURE)),$(MEASURE_STA) scripts/power_ratio.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL inputs: missing.*absent/idle.vcd" $(MEASURE)/fault/power_idle.rpt \
	  || { cat $(MEASURE)/fault/power_idle.rpt; echo "power_ratio missed the absent VCD"; exit 1; }
	@grep -h "^FAIL inputs" $(MEASURE)/fault/power_idle.rpt
	@failed=; $(call measure_run,power_workload,$(call power_env,workload,tests/cases/power_ratio/foreign_scope.vcd,$(MEASURE)/fault) \
	  MEASURE_SCOPE=TOP/lstm_engine_tb/dut,$(MEASURE_STA) scripts/power_ratio.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL annotation_workload" $(MEASURE)/fault/power_workload.rpt \
	  || { cat $(MEASURE)/fault/power_workload.rpt; echo "power_ratio missed the foreign VCD"; exit 1; }
	@grep -h "^FAIL annotation" $(MEASURE)/fault/power_workload.rpt
	@echo "power_ratio failed on both wrong inputs, as it must"

# clock gating and Vt share, per level and for the whole engine
measure-gating:
	$(call measure_start,gating_coverage)
	@start=$$(date +%s); failed=; \
	$(call measure_run,gating_coverage,MEASURE_TILE_DB=$(MEASURE_TILE_DB) MEASURE_ENGINE_DB=$(MEASURE_ENGINE_DB),$(MEASURE_OPENROAD) scripts/gating_coverage.tcl,$(MEASURE)); \
	tail -1 $(MEASURE)/gating_coverage.rpt; \
	$(call measure_time,gating_coverage); \
	test -z "$$failed"

# The check must fail on a tile whose clock gates are bypassed.
measure-gating-fault:
	$(call measure_start,gating_coverage on a wrong input)
	@FAULT_DB=$(MEASURE_TILE_DB) FAULT_OUTPUT=$(MEASURE)/fault/lstm_tile_ungated.odb \
	  $(MEASURE_OPENROAD) tests/cases/gating_coverage/bypass_clock_gates.tcl > $(MEASURE)/logs/fault_bypass_clock_gates.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_bypass_clock_gates.log; exit 1; }
	@grep -h "^FAULT" $(MEASURE)/logs/fault_bypass_clock_gates.log
	@failed=; $(call measure_run,gating_coverage,MEASURE_TILE_DB=$(MEASURE)/fault/lstm_tile_ungated.odb MEASURE_ENGINE_DB=$(MEASURE_ENGINE_DB),$(MEASURE_OPENROAD) scripts/gating_coverage.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL gating_lstm_tile" $(MEASURE)/fault/gating_coverage.rpt \
	  || { cat $(MEASURE)/fault/gating_coverage.rpt; echo "gating_coverage missed the bypassed gates"; exit 1; }
	@grep -h "^FAIL gating_lstm_tile" $(MEASURE)/fault/gating_coverage.rpt
	@echo "gating_coverage failed on the ungated tile, as it must"

measure-vt:
	$(call measure_start,vt_share)
	@start=$$(date +%s); failed=; \
	$(call measure_run,vt_share,MEASURE_TILE_DB=$(MEASURE_TILE_DB) MEASURE_ENGINE_DB=$(MEASURE_ENGINE_DB),$(MEASURE_OPENROAD) scripts/vt_share.tcl,$(MEASURE)); \
	tail -1 $(MEASURE)/vt_share.rpt; \
	$(call measure_time,vt_share); \
	test -z "$$failed"

# The check must fail on a tile swapped to SLVT.
measure-vt-fault:
	$(call measure_start,vt_share on a wrong input)
	@FAULT_DB=$(MEASURE_TILE_DB) FAULT_OUTPUT=$(MEASURE)/fault/lstm_tile_slvt.odb \
	  $(MEASURE_OPENROAD) tests/cases/vt_share/swap_to_slvt.tcl > $(MEASURE)/logs/fault_swap_to_slvt.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_swap_to_slvt.log; exit 1; }
	@grep -h "^FAULT" $(MEASURE)/logs/fault_swap_to_slvt.log
	@failed=; $(call measure_run,vt_share,MEASURE_TILE_DB=$(MEASURE)/fault/lstm_tile_slvt.odb MEASURE_ENGINE_DB=$(MEASURE_ENGINE_DB),$(MEASURE_OPENROAD) scripts/vt_share.tcl,$(MEASURE)/fault); \
	  test -n "$$failed" && grep -q "^FAIL slvt_lstm_tile" $(MEASURE)/fault/vt_share.rpt \
	  || { cat $(MEASURE)/fault/vt_share.rpt; echo "vt_share missed the SLVT tile"; exit 1; }
	@grep -h "^FAIL slvt_lstm_tile" $(MEASURE)/fault/vt_share.rpt
	@echo "vt_share failed on the SLVT tile, as it must"

# Starting utilization and tile channels are items of check_floorplan, which holds the floorplan
# and placement databases of each level to every floorplan target.
FLOORPLAN_LEVELS ?= lstm_tile lstm_engine

# $(1) level, $(2) build folder, $(3) report
define floorplan_run
FLOW_LEVEL=$(1) FLOW_BUILD=$(2) $(MEASURE_OPENROAD) scripts/check_floorplan.tcl > $(basename $(3)).log 2>&1 || failed=1; \
grep -E '^(PASS|FAIL|check_floorplan)' $(basename $(3)).log > $(3); \
grep -q '^check_floorplan: ' $(3) || { echo "FAIL check_floorplan: stopped before its verdict, see $(basename $(3)).log" >> $(3); failed=1; }
endef

measure-floorplan:
	$(call measure_start,floorplan)
	@start=$$(date +%s); failed=; \
	for level in $(FLOORPLAN_LEVELS); do \
	  $(call floorplan_run,$$level,build/$$level,$(MEASURE)/floorplan_$$level.rpt); \
	done; \
	cat $(foreach level,$(FLOORPLAN_LEVELS),$(MEASURE)/floorplan_$(level).rpt) > $(MEASURE)/floorplan.rpt; \
	figures=$$(for level in $(FLOORPLAN_LEVELS); do \
	  grep -hE '^(PASS|FAIL) (starting_utilization|tile_channels):' $(MEASURE)/floorplan_$$level.rpt \
	    | sed "s/^\([A-Z]*\) \([^:]*\): /$$level \2 \1, /"; \
	done | paste -sd ';' | sed 's/;/; /g'); \
	echo "$$([ -z "$$failed" ] && echo PASS || echo FAIL) floorplan: $$figures" >> $(MEASURE)/floorplan.rpt; \
	tail -1 $(MEASURE)/floorplan.rpt; \
	$(call measure_time,floorplan); \
	test -z "$$failed"

# The check must fail on a tile floorplan that lost its northern rows, and on a top whose east tile
# has moved out of its channel.
measure-floorplan-fault:
	$(call measure_start,floorplan on wrong inputs)
	@mkdir -p $(MEASURE)/fault/lstm_engine $(MEASURE)/fault/lstm_tile
	@FAULT_DB=build/lstm_tile/2_floorplan.odb FAULT_OUTPUT=$(MEASURE)/fault/lstm_tile/2_floorplan.odb \
	  $(MEASURE_OPENROAD) tests/cases/check_floorplan/drop_rows.tcl > $(MEASURE)/logs/fault_drop_rows.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_drop_rows.log; exit 1; }
	@cp build/lstm_tile/4_place.odb $(MEASURE)/fault/lstm_tile/4_place.odb
	@grep -h "^FAULT" $(MEASURE)/logs/fault_drop_rows.log
	@failed=; $(call floorplan_run,lstm_tile,$(MEASURE)/fault/lstm_tile,$(MEASURE)/fault/floorplan_lstm_tile.rpt); \
	  test -n "$$failed" && grep -q "^FAIL starting_utilization" $(MEASURE)/fault/floorplan_lstm_tile.rpt \
	  || { cat $(MEASURE)/fault/floorplan_lstm_tile.rpt; echo "check_floorplan missed the lost rows"; exit 1; }
	@grep -h "^FAIL starting_utilization" $(MEASURE)/fault/floorplan_lstm_tile.rpt
	@FAULT_DB=build/lstm_engine/4_place.odb FAULT_OUTPUT=$(MEASURE)/fault/lstm_engine/4_place.odb \
	  $(MEASURE_OPENROAD) tests/cases/check_floorplan/move_tile.tcl > $(MEASURE)/logs/fault_move_tile.log 2>&1 \
	  || { tail -20 $(MEASURE)/logs/fault_move_tile.log; exit 1; }
	@cp build/lstm_engine/2_floorplan.odb $(MEASURE)/fault/lstm_engine/2_floorplan.odb
	@grep -h "^FAULT" $(MEASURE)/logs/fault_move_tile.log
	@failed=; $(call floorplan_run,lstm_engine,$(MEASURE)/fault/lstm_engine,$(MEASURE)/fault/floorplan_lstm_engine.rpt); \
	  test -n "$$failed" && grep -q "^FAIL tile_channels" $(MEASURE)/fault/floorplan_lstm_engine.rpt \
	  || { cat $(MEASURE)/fault/floorplan_lstm_engine.rpt; echo "check_floorplan missed the moved tile"; exit 1; }
	@grep -h "^FAIL tile_channels" $(MEASURE)/fault/floorplan_lstm_engine.rpt
	@echo "check_floorplan failed on both wrong inputs, as it must"
