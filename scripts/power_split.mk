POWER_SPLIT = build/power_split
POWER_SPLIT_STA = sta -no_init -no_splash -threads 2 -exit
# the power_ratio reports that each load's classes must add up to
POWER_SPLIT_RATIO ?= $(MEASURE)/power_%.rpt

.PHONY: power-split power-split-fault

# $(1) case, $(2) VCD files, $(3) power_ratio report
power_split_env = $(call flat_env,TT,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,TT)) MEASURE_CASE=$(1) \
                  MEASURE_VCD="$(2)" MEASURE_SCOPE=$(POWER_SCOPE) POWER_SPLIT_RATIO=$(3)

# standard-cell power of each load by level, unit and class, on the databases that measure-power reads
power-split: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,power_split)
	@mkdir -p $(POWER_SPLIT)
	@start=$$(date +%s); failed=; \
	for case in $(POWER_CASES); do \
	  $(call measure_run,power_split_$$case,$(call power_split_env,$$case,$(subst %,$$case,$(POWER_VCDS)),$(subst %,$$case,$(POWER_SPLIT_RATIO))),$(POWER_SPLIT_STA) scripts/power_split.tcl,$(POWER_SPLIT)); \
	  tail -1 $(POWER_SPLIT)/power_split_$$case.rpt; \
	done; \
	echo "power_split $$(( $$(date +%s) - start )) s" >> $(POWER_SPLIT)/runtime.txt; \
	test -z "$$failed"

# The split must fail on a power_ratio report that stopped before its total, when its classes miss
# the reported total, here the full load of the build of runs/signoff_3.rst (110.2872 mW), and when
# the eight tiles take more than a limit, here 1.0 mW.
power-split-fault: $(MEASURE_STAGE_NETLISTS)
	$(call measure_start,power_split on wrong inputs)
	@mkdir -p $(POWER_SPLIT)/fault
	@failed=; $(call measure_run,power_split_workload,$(call power_split_env,workload,$(subst %,workload,$(POWER_VCDS)),tests/cases/power_split/no_total.rpt),$(POWER_SPLIT_STA) scripts/power_split.tcl,$(POWER_SPLIT)/fault); \
	  test -n "$$failed" && grep -q "^FAIL reference: " $(POWER_SPLIT)/fault/power_split_workload.rpt \
	  || { cat $(POWER_SPLIT)/fault/power_split_workload.rpt; echo "power_split missed the report without a total"; exit 1; }
	@grep -h "^FAIL reference" $(POWER_SPLIT)/fault/power_split_workload.rpt
	@failed=; $(call measure_run,power_split_workload,$(call power_split_env,workload,$(subst %,workload,$(POWER_VCDS)),tests/cases/power_split/other_total.rpt) \
	  POWER_SPLIT_TILES_LIMIT=1.0,$(POWER_SPLIT_STA) scripts/power_split.tcl,$(POWER_SPLIT)/fault); \
	  test -n "$$failed" && grep -q "^FAIL reference_total: " $(POWER_SPLIT)/fault/power_split_workload.rpt \
	  && grep -q "^PASS session_total: " $(POWER_SPLIT)/fault/power_split_workload.rpt \
	  && grep -q "^FAIL tiles_full_load: " $(POWER_SPLIT)/fault/power_split_workload.rpt \
	  || { cat $(POWER_SPLIT)/fault/power_split_workload.rpt; echo "power_split missed the other total or the tiles over 1.0 mW"; exit 1; }
	@grep -h "^FAIL reference_total\|^FAIL tiles_full_load" $(POWER_SPLIT)/fault/power_split_workload.rpt
	@echo "power_split failed on both wrong inputs, as it must"
