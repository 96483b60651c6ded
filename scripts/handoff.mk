HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_LEVELS ?= lstm_tile lstm_engine
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_ROLES = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-compare handoff-compare-fault handoff-liberty-fault handoff-factors handoff-tile-compare $(addprefix handoff-,$(HANDOFF_LEVELS))
.PHONY: handoff-parent handoff-parent-fault

handoff: $(HANDOFF)/MANIFEST.txt

# inputs
# The routed databases are read, never rebuilt from here. A stamp of their checksums and of the
# scripts lets a second run redo only the views whose inputs changed. The Liberty of a level is
# timed flat, so it reads the netlist and parasitics of every block inside it as well.
handoff_blocks = $(if $(filter lstm_engine,$(1)),lstm_tile)
handoff_inputs = build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v \
                 $(foreach role,$(HANDOFF_ROLES),build/$(1)/6_final_$(role).spef) \
                 $(foreach block,$(call handoff_blocks,$(1)),build/$(block)/6_final.v \
                   $(foreach role,$(HANDOFF_ROLES),build/$(block)/6_final_$(role).spef build/$(block)/views/$(block)_$(role).lib)) \
                 $(if $(filter lstm_tile,$(1)),build/lstm_tile/views/lstm_tile.lef)
HANDOFF_SCRIPTS = flow/scripts/handoff_views.tcl flow/scripts/session.tcl scripts/port_figures.tcl

# $(1) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pwr.v \
                $(foreach role,$(HANDOFF_ROLES),_$(role).lib _$(role).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                $(if $(filter lstm_engine,$(1)),$(foreach role,$(HANDOFF_ROLES),_$(role)_early.lib)))

# $(1) level, $(2) session, $(3) environment, $(4) files that the session writes, $(5) tool
define handoff_session
@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF)/$(1)
@echo "$(1): $(2)"
@rm -f $(4)
@start=$$(date +%s); \
$(3) FLOW_LEVEL=$(1) HANDOFF_OUTPUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) $(5) flow/scripts/handoff_views.tcl \
  > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2).log; rm -f $(4); exit 1; }; \
echo "$(1)_$(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
@! grep -E 'WARNING STA-[0-9]+\].* not found|^Warning [0-9]+: .* not found' $(HANDOFF_WORK)/logs/$(1)_$(2).log || { rm -f $(4); exit 1; }
@for file in $(4); do test -s $$file || { echo "$(1): $(2) did not write $$file"; exit 1; }; done
endef

# Loads of each level's form (write_timing_model's index), counted from the smallest. The tile's
# forms join two indices, 0.72 to 46.08 fF and 1.44 to 92.16 fF. The top's of release 1.2 join
# 1.44 to 92.16 fF and, at the odd scan_out ports that a tile's scan_out drives, 5.76 to 368.64 fF.
# handoff_liberty.tcl stops when a load of the form has no session or a session no load.
HANDOFF_LOAD_POINTS_lstm_tile = 1 2 3 4 5 6 7 8
HANDOFF_LOAD_POINTS_lstm_engine = 1 2 3 4 5 6 7 8 9

# The Liberty of each corner is written from the form and figures of its session at the budgets'
# 10 fF and from one session at each load of the form's index, in which the outputs are timed with
# that load in the SDC. One corner a session, because with several loaded the timing model mixes
# them.
# $(1) level, $(2) corner, $(3) role
define handoff_liberty
$(HANDOFF_WORK)/liberty/$(1)_$(3).form.lib $(HANDOFF_WORK)/liberty/$(1)_$(3).figures.txt &: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),liberty_$(2),HANDOFF_VIEW=liberty FLOW_CORNER=$(2),$(HANDOFF_WORK)/liberty/$(1)_$(3).form.lib $(HANDOFF_WORK)/liberty/$(1)_$(3).figures.txt,$(HANDOFF_STA))

$(HANDOFF_WORK)/liberty/$(1)_$(3)_load%.txt: $(HANDOFF_WORK)/liberty/$(1)_$(3).form.lib
	$$(call handoff_session,$(1),liberty_$(2)_load$$*,HANDOFF_VIEW=liberty_load FLOW_CORNER=$(2) HANDOFF_LOAD_POINT=$$* HANDOFF_LOAD_FIGURES=$$@,$$@,$(HANDOFF_STA))

$(HANDOFF)/$(1)/$(1)_$(3).lib: $(HANDOFF_WORK)/liberty/$(1)_$(3).form.lib $(HANDOFF_WORK)/liberty/$(1)_$(3).figures.txt \
                               $(foreach point,$(HANDOFF_LOAD_POINTS_$(1)),$(HANDOFF_WORK)/liberty/$(1)_$(3)_load$(point).txt) \
                               scripts/handoff_liberty.tcl scripts/port_figures.tcl
	@mkdir -p $$(@D)
	tclsh scripts/handoff_liberty.tcl $$(wordlist 1,2,$$^) $$@ $(HANDOFF_WORK)/liberty/$(1)_$(3).output_spread.txt \
	  $(foreach point,$(HANDOFF_LOAD_POINTS_$(1)),$(HANDOFF_WORK)/liberty/$(1)_$(3)_load$(point).txt) > $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_write.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_write.log; rm -f $$@; exit 1; }
	@cat $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_write.log
endef

# The top's early Liberty of each corner is written from the same form and figures, with the
# earliest clock-to-output delays. A parent reads it with read_liberty -min beside the late file.
# $(1) level, $(2) corner, $(3) role
define handoff_early_liberty
$(HANDOFF)/$(1)/$(1)_$(3)_early.lib: $(HANDOFF_WORK)/liberty/$(1)_$(3).form.lib $(HANDOFF_WORK)/liberty/$(1)_$(3).figures.txt \
                                     $(foreach point,$(HANDOFF_LOAD_POINTS_$(1)),$(HANDOFF_WORK)/liberty/$(1)_$(3)_load$(point).txt) \
                                     scripts/handoff_liberty.tcl scripts/port_figures.tcl
	@mkdir -p $$(@D)
	tclsh scripts/handoff_liberty.tcl -early $$(wordlist 1,2,$$^) $$@ \
	  $(foreach point,$(HANDOFF_LOAD_POINTS_$(1)),$(HANDOFF_WORK)/liberty/$(1)_$(3)_load$(point).txt) > $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_early_write.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_early_write.log; rm -f $$@; exit 1; }
	@cat $(HANDOFF_WORK)/logs/$(1)_liberty_$(2)_early_write.log
endef

define handoff_level
$(HANDOFF_WORK)/$(1).sig: FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_inputs,$(1)); do \
	  test -s $$$$file || { echo "$(1): input $$$$file is missing"; exit 1; }; \
	done
	@sha1sum $(call handoff_inputs,$(1)) $(HANDOFF_SCRIPTS) flow/$(1)/settings.tcl flow/constraints/$(1).sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# merged layout and parasitics, as the flow wrote them
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).sig
	@mkdir -p $$(@D)
	cp build/$(1)/6_final.gds $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).sig
	@mkdir -p $$(@D)
	cp build/$(1)/6_final_$$*.spef $$@

# abstract and netlists
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pwr.v &: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),abstract,HANDOFF_VIEW=abstract,$(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pwr.v),$(HANDOFF_OPENROAD))

# constraints of each mode at the slow corner
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),constraints_$$*,HANDOFF_VIEW=constraints FLOW_CORNER=SS SIGNOFF_MODE=$$*,$$@,$(HANDOFF_OPENROAD))

handoff-$(1): $(call handoff_files,$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS TT FF,$(eval $(call handoff_liberty,$(level),$(corner),$(call measure_role,$(corner))))))
$(foreach corner,SS TT FF,$(eval $(call handoff_early_liberty,lstm_engine,$(corner),$(call measure_role,$(corner)))))

# The manifest is written on every run, because the commit can change without any view changing.
$(HANDOFF)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) scripts/handoff_manifest.py FORCE
	@echo "manifest"
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --output $@ $(if $(HANDOFF_COMMIT),--commit "$(HANDOFF_COMMIT)") \
	  --sources $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))) \
	  --files $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# top's Liberty against flat timing
# Each corner's flat session is the project's own (scripts/flat_session.tcl) in functional mode,
# with both final netlists, the top's SPEF and the tile's own for every copy. Each corner is timed
# at the budgets' 10 fF and again at two loads of the Liberty's own index, 2.88 fF and 46.08 fF,
# which lie inside the tables on either side of 10 fF without being their end points. There the
# table's stored values are read without interpolation. The late file is held to the flat setup,
# hold and latest output figures, the early file to the flat hold and earliest output figures.
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_CORNERS = SS TT FF
HANDOFF_COMPARE_LOADS = 2.88 46.08
handoff_top_liberty = $(HANDOFF)/lstm_engine/lstm_engine_$(call measure_role,$(1)).lib
HANDOFF_TOP_LIBERTY = $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(call handoff_top_liberty,$(corner)))
handoff_top_early = $(HANDOFF)/lstm_engine/lstm_engine_$(call measure_role,$(1))_early.lib
HANDOFF_TOP_EARLY = $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(call handoff_top_early,$(corner)))
HANDOFF_FLAT_INPUTS = $(MEASURE_ENGINE_NETLIST) $(MEASURE_TILE_NETLIST) \
                      $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(call measure_spef,lstm_engine,$(corner)) $(call measure_spef,lstm_tile,$(corner)))
HANDOFF_COMPARE_REPORTS = $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/ports_$(corner)_paths.rpt \
                            $(foreach load,$(HANDOFF_COMPARE_LOADS),$(HANDOFF_COMPARE)/ports_$(corner)_$(load)_paths.rpt))

# The stem is the corner, or the corner and the output load in fF.
$(HANDOFF_COMPARE)/ports_%_paths.rpt: $(HANDOFF_FLAT_INPUTS) scripts/handoff_ports.tcl scripts/flat_session.tcl \
                                      scripts/port_figures.tcl flow/constraints/lstm_engine.sdc
	@mkdir -p $(@D)
	@echo "flat timing of the ports at $*"
	@start=$$(date +%s); \
	$(call flat_env,$(firstword $(subst _, ,$*)),$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,$(firstword $(subst _, ,$*)))) \
	  HANDOFF_LOAD=$(word 2,$(subst _, ,$*)) MEASURE_REPORT=$(HANDOFF_COMPARE)/ports_$*.rpt \
	  $(HANDOFF_STA) scripts/handoff_ports.tcl > $(HANDOFF_COMPARE)/ports_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_COMPARE)/ports_$*.log; rm -f $@; exit 1; }; \
	echo "ports_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt

# $(1) corners, $(2) loads besides the SDC's
handoff_compare_pair = $(1) $(call handoff_top_liberty,$(1)) $(2) -early $(1) $(call handoff_top_early,$(1)) $(2)
handoff_compare_inputs = $(foreach corner,$(1),$(call handoff_compare_pair,$(corner),$(HANDOFF_COMPARE)/ports_$(corner)_paths.rpt) \
                           $(foreach load,$(2),$(call handoff_compare_pair,$(corner),$(HANDOFF_COMPARE)/ports_$(corner)_$(load)_paths.rpt)))

handoff-compare: $(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_EARLY) $(HANDOFF_COMPARE_REPORTS)
	@tclsh scripts/handoff_compare.tcl \
	  $(call handoff_compare_inputs,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE_LOADS)) > $(HANDOFF_COMPARE)/compare.txt; \
	  status=$$?; cat $(HANDOFF_COMPARE)/compare.txt; exit $$status

# parts of the difference
# Flat sessions that take the derates and then the budgets' driving cells away one after another,
# against the top's Liberty of each corner (HANDOFF_FACTORS_SS and _FF name another).
HANDOFF_FACTORS_SS ?= $(call handoff_top_liberty,SS)
HANDOFF_FACTORS_FF ?= $(call handoff_top_liberty,FF)

$(HANDOFF_COMPARE)/factors_%.txt: $(HANDOFF_FLAT_INPUTS) scripts/handoff_factors.tcl scripts/port_figures.tcl FORCE
	@mkdir -p $(@D)
	@echo "parts of the difference at $*"
	@start=$$(date +%s); \
	$(call flat_env,$*,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,$*)) MEASURE_REPORT=$(HANDOFF_COMPARE)/factors_$*.rpt \
	  HANDOFF_FACTORS_LIBERTY=$(HANDOFF_FACTORS_$*) $(HANDOFF_STA) scripts/handoff_factors.tcl > $(HANDOFF_COMPARE)/factors_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_COMPARE)/factors_$*.log; rm -f $@; exit 1; }; \
	echo "factors_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt

handoff-factors: $(HANDOFF_COMPARE)/factors_SS.txt $(HANDOFF_COMPARE)/factors_FF.txt
	@cat $^

# tile pins inside the top
# Slack through every tile pin, flat and under the flow's tile views (as the top's sign-off reads
# them) and under the hand-off's tile Liberty.
HANDOFF_TILE_PINS = $(HANDOFF_WORK)/tile_pins

$(HANDOFF_TILE_PINS)/flat_%.txt: $(HANDOFF_FLAT_INPUTS) scripts/tile_pin_slacks.tcl
	@mkdir -p $(@D)
	@echo "tile pins flat at $*"
	@$(call flat_env,$*,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,$*)) MEASURE_REPORT=$(HANDOFF_TILE_PINS)/flat_$*.rpt \
	  TILE_PIN_MODEL=flat TILE_PIN_OUTPUT=$@ $(HANDOFF_STA) scripts/tile_pin_slacks.tcl > $(HANDOFF_TILE_PINS)/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_TILE_PINS)/flat_$*.log; rm -f $@; exit 1; }

# HANDOFF_TILE_VIEWS names another folder of tile views to stand where the flow's stand, and its
# slacks and rows take the folder's name (views_flat for make tile-views-flat).
HANDOFF_TILE_VIEWS ?= build/lstm_tile/views
HANDOFF_TILE_LABEL = $(notdir $(HANDOFF_TILE_VIEWS))

$(HANDOFF_TILE_PINS)/$(HANDOFF_TILE_LABEL)_%.txt: $(HANDOFF_TILE_VIEWS)/lstm_tile_slow.lib $(HANDOFF_TILE_VIEWS)/lstm_tile_fast.lib \
                                                 scripts/tile_pin_slacks.tcl
	@mkdir -p $(@D)
	@echo "tile pins under $(HANDOFF_TILE_VIEWS) at $*"
	@TILE_PIN_MODEL=$(HANDOFF_TILE_VIEWS) TILE_PIN_OUTPUT=$@ FLOW_CORNER=$* $(HANDOFF_OPENROAD) scripts/tile_pin_slacks.tcl \
	  > $(HANDOFF_TILE_PINS)/$(HANDOFF_TILE_LABEL)_$*.log 2>&1 || { tail -20 $(HANDOFF_TILE_PINS)/$(HANDOFF_TILE_LABEL)_$*.log; rm -f $@; exit 1; }

$(HANDOFF_TILE_PINS)/handoff_%.txt: $(HANDOFF)/lstm_tile/lstm_tile_slow.lib $(HANDOFF)/lstm_tile/lstm_tile_fast.lib scripts/tile_pin_slacks.tcl
	@mkdir -p $(@D)
	@echo "tile pins under $(HANDOFF)/lstm_tile at $*"
	@TILE_PIN_MODEL=$(HANDOFF)/lstm_tile TILE_PIN_OUTPUT=$@ FLOW_CORNER=$* $(HANDOFF_OPENROAD) scripts/tile_pin_slacks.tcl \
	  > $(HANDOFF_TILE_PINS)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF_TILE_PINS)/handoff_$*.log; rm -f $@; exit 1; }

# HANDOFF_TILE_MARGINS names a margins file, with which the rows of that model fail beyond them
# (doc/tile_view_margins.txt for the views of make tile-views-flat).
HANDOFF_TILE_MARGINS ?=

handoff-tile-compare: $(foreach model,flat $(HANDOFF_TILE_LABEL) handoff,$(foreach corner,SS FF,$(HANDOFF_TILE_PINS)/$(model)_$(corner).txt))
	@status=0; for corner in SS FF; do \
	  tclsh scripts/tile_pin_compare.tcl $(if $(HANDOFF_TILE_MARGINS),-margins $(HANDOFF_TILE_MARGINS) $(HANDOFF_TILE_LABEL)) \
	    $$corner $(HANDOFF_TILE_PINS)/flat_$$corner.txt \
	    $(HANDOFF_TILE_LABEL) $(HANDOFF_TILE_PINS)/$(HANDOFF_TILE_LABEL)_$$corner.txt handoff $(HANDOFF_TILE_PINS)/handoff_$$corner.txt || status=1; \
	done > $(HANDOFF_TILE_PINS)/compare.txt; cat $(HANDOFF_TILE_PINS)/compare.txt; exit $$status

# a parent's hold check at the outputs
# A parent of one engine whose registers capture every output bit, timed with the top's Liberty
# pair (the late file read as max, the early file with read_liberty -min) and flat, at SS and FF.
# Its hold slack at each output group must be no larger under the Liberty pair than flat.
HANDOFF_PARENT = $(HANDOFF_WORK)/parent
HANDOFF_PARENT_CORNERS = SS FF

$(HANDOFF_PARENT)/flat_%.txt: $(HANDOFF_FLAT_INPUTS) scripts/handoff_parent.tcl
	@mkdir -p $(@D)
	@echo "parent flat at $*"
	@start=$$(date +%s); \
	PARENT_MODEL=flat FLOW_CORNER=$* PARENT_OUTPUT=$@ $(HANDOFF_STA) scripts/handoff_parent.tcl > $(HANDOFF_PARENT)/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_PARENT)/flat_$*.log; rm -f $@; exit 1; }; \
	echo "parent_flat_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
	@! grep -E '^Warning [0-9]+: .* not found' $(HANDOFF_PARENT)/flat_$*.log || { rm -f $@; exit 1; }

$(HANDOFF_PARENT)/liberty_%.txt: $(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_EARLY) scripts/handoff_parent.tcl
	@mkdir -p $(@D)
	@echo "parent with the Liberty pair at $*"
	@PARENT_MODEL=liberty FLOW_CORNER=$* PARENT_OUTPUT=$@ PARENT_LATE=$(call handoff_top_liberty,$*) \
	  PARENT_EARLY=$(call handoff_top_early,$*) $(HANDOFF_STA) scripts/handoff_parent.tcl > $(HANDOFF_PARENT)/liberty_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_PARENT)/liberty_$*.log; rm -f $@; exit 1; }
	@! grep -E '^Warning [0-9]+: .* not found' $(HANDOFF_PARENT)/liberty_$*.log || { rm -f $@; exit 1; }

handoff-parent: $(foreach corner,$(HANDOFF_PARENT_CORNERS),$(HANDOFF_PARENT)/flat_$(corner).txt $(HANDOFF_PARENT)/liberty_$(corner).txt) \
                scripts/handoff_parent_compare.tcl
	@status=0; for corner in $(HANDOFF_PARENT_CORNERS); do \
	  tclsh scripts/handoff_parent_compare.tcl $(HANDOFF_PARENT)/flat_$$corner.txt $(HANDOFF_PARENT)/liberty_$$corner.txt || status=1; \
	done > $(HANDOFF_PARENT)/compare.txt; cat $(HANDOFF_PARENT)/compare.txt; exit $$status

# With the late file read as the minimum library too, the parent's hold check reads the latest
# delay, and the comparison must fail on every output group.
handoff-parent-fault: $(HANDOFF_PARENT)/flat_SS.txt $(call handoff_top_liberty,SS) scripts/handoff_parent.tcl scripts/handoff_parent_compare.tcl
	@mkdir -p $(HANDOFF_PARENT)/fault
	@PARENT_MODEL=liberty FLOW_CORNER=SS PARENT_OUTPUT=$(HANDOFF_PARENT)/fault/late_as_early_SS.txt \
	  PARENT_LATE=$(call handoff_top_liberty,SS) PARENT_EARLY=$(call handoff_top_liberty,SS) \
	  $(HANDOFF_STA) scripts/handoff_parent.tcl > $(HANDOFF_PARENT)/fault/late_as_early_SS.log 2>&1 \
	  || { tail -20 $(HANDOFF_PARENT)/fault/late_as_early_SS.log; exit 1; }
	@tclsh scripts/handoff_parent_compare.tcl $(HANDOFF_PARENT)/flat_SS.txt $(HANDOFF_PARENT)/fault/late_as_early_SS.txt \
	  > $(HANDOFF_PARENT)/fault/late_as_early.txt 2>&1; \
	  test $$? -ne 0 && test $$(grep -c "^FAIL SS .*: the Liberty pair shows" $(HANDOFF_PARENT)/fault/late_as_early.txt) -eq 6 \
	  || { cat $(HANDOFF_PARENT)/fault/late_as_early.txt; echo "handoff_parent_compare missed the late file read as the minimum library"; exit 1; }
	@grep -h "^FAIL" $(HANDOFF_PARENT)/fault/late_as_early.txt
	@echo "handoff_parent_compare failed on the late file read as the minimum library, as it must"

# The comparison must fail on a port that the Liberty lacks, on a report line that it cannot read,
# on a report without the clk pin's references or with one later than a path's own clk load,
# on an arc shifted to be optimistic, and on an arc optimistic only above 10 fF, which the
# comparison at 10 fF alone passes. The early file must fail where it is too late only above
# 10 fF, and the late file must fail where it is given as the early one.
HANDOFF_FAULT_CASES = tests/cases/handoff

handoff-compare-fault: $(call handoff_top_liberty,SS) $(HANDOFF_COMPARE)/ports_SS_paths.rpt \
                       $(HANDOFF_COMPARE)/ports_SS_46.08_paths.rpt $(call handoff_top_early,SS)
	@mkdir -p $(HANDOFF_COMPARE)/fault
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/unknown_port.rpt > $(HANDOFF_COMPARE)/fault/unknown_port.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL SS wgt_tkeep: in the flat report, not in the Liberty" $(HANDOFF_COMPARE)/fault/unknown_port.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/unknown_port.txt; echo "handoff_compare missed the unknown port"; exit 1; }
	@grep -h "^FAIL SS wgt_tkeep" $(HANDOFF_COMPARE)/fault/unknown_port.txt
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/garbled_line.rpt > $(HANDOFF_COMPARE)/fault/garbled_line.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL paths SS: cannot parse" $(HANDOFF_COMPARE)/fault/garbled_line.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/garbled_line.txt; echo "handoff_compare missed the garbled line"; exit 1; }
	@grep -h "^FAIL paths SS" $(HANDOFF_COMPARE)/fault/garbled_line.txt
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/no_clock_reference.rpt > $(HANDOFF_COMPARE)/fault/no_clock_reference.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL paths SS: .* where a clock_reference line belongs" $(HANDOFF_COMPARE)/fault/no_clock_reference.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/no_clock_reference.txt; echo "handoff_compare missed the report without a clock reference"; exit 1; }
	@grep -h "^FAIL paths SS" $(HANDOFF_COMPARE)/fault/no_clock_reference.txt
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/late_clock_reference.rpt > $(HANDOFF_COMPARE)/fault/late_clock_reference.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL paths SS: .* lies beyond the setup reference" $(HANDOFF_COMPARE)/fault/late_clock_reference.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/late_clock_reference.txt; echo "handoff_compare missed the clock reference after a path's own clk load"; exit 1; }
	@grep -h "^FAIL paths SS" $(HANDOFF_COMPARE)/fault/late_clock_reference.txt
	@awk -f $(HANDOFF_FAULT_CASES)/shifted_arc.awk $< > $(HANDOFF_COMPARE)/fault/shifted_arc.lib
	@! cmp -s $< $(HANDOFF_COMPARE)/fault/shifted_arc.lib || { echo "shifted_arc.awk changed nothing"; exit 1; }
	@tclsh scripts/handoff_compare.tcl SS $(HANDOFF_COMPARE)/fault/shifted_arc.lib \
	  $(HANDOFF_COMPARE)/ports_SS_paths.rpt > $(HANDOFF_COMPARE)/fault/shifted_arc.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL SS wgt_tready output: the Liberty is optimistic" $(HANDOFF_COMPARE)/fault/shifted_arc.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/shifted_arc.txt; echo "handoff_compare missed the shifted arc"; exit 1; }
	@grep -h "^FAIL SS wgt_tready" $(HANDOFF_COMPARE)/fault/shifted_arc.txt
	@awk -f $(HANDOFF_FAULT_CASES)/faster_above_10fF.awk $< > $(HANDOFF_COMPARE)/fault/faster_above_10fF.lib
	@! cmp -s $< $(HANDOFF_COMPARE)/fault/faster_above_10fF.lib || { echo "faster_above_10fF.awk changed nothing"; exit 1; }
	@tclsh scripts/handoff_compare.tcl SS $(HANDOFF_COMPARE)/fault/faster_above_10fF.lib \
	  $(HANDOFF_COMPARE)/ports_SS_paths.rpt > $(HANDOFF_COMPARE)/fault/faster_above_10fF_at_10fF.txt 2>&1 \
	  || { cat $(HANDOFF_COMPARE)/fault/faster_above_10fF_at_10fF.txt; echo "faster_above_10fF.awk changed the tables at 10 fF"; exit 1; }
	@tclsh scripts/handoff_compare.tcl SS $(HANDOFF_COMPARE)/fault/faster_above_10fF.lib \
	  $(HANDOFF_COMPARE)/ports_SS_paths.rpt SS $(HANDOFF_COMPARE)/fault/faster_above_10fF.lib $(HANDOFF_COMPARE)/ports_SS_46.08_paths.rpt \
	  > $(HANDOFF_COMPARE)/fault/faster_above_10fF.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL SS wgt_tready output: the Liberty is optimistic by .* at 46.08 fF" $(HANDOFF_COMPARE)/fault/faster_above_10fF.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/faster_above_10fF.txt; echo "handoff_compare missed the arc optimistic above 10 fF"; exit 1; }
	@grep -h "^FAIL SS wgt_tready" $(HANDOFF_COMPARE)/fault/faster_above_10fF.txt
	@awk -f $(HANDOFF_FAULT_CASES)/later_above_10fF.awk $(call handoff_top_early,SS) > $(HANDOFF_COMPARE)/fault/later_above_10fF.lib
	@! cmp -s $(call handoff_top_early,SS) $(HANDOFF_COMPARE)/fault/later_above_10fF.lib || { echo "later_above_10fF.awk changed nothing"; exit 1; }
	@tclsh scripts/handoff_compare.tcl -early SS $(HANDOFF_COMPARE)/fault/later_above_10fF.lib \
	  $(HANDOFF_COMPARE)/ports_SS_paths.rpt > $(HANDOFF_COMPARE)/fault/later_above_10fF_at_10fF.txt 2>&1 \
	  || { cat $(HANDOFF_COMPARE)/fault/later_above_10fF_at_10fF.txt; echo "later_above_10fF.awk changed the tables at 10 fF"; exit 1; }
	@tclsh scripts/handoff_compare.tcl -early SS $(HANDOFF_COMPARE)/fault/later_above_10fF.lib $(HANDOFF_COMPARE)/ports_SS_paths.rpt \
	  -early SS $(HANDOFF_COMPARE)/fault/later_above_10fF.lib $(HANDOFF_COMPARE)/ports_SS_46.08_paths.rpt \
	  > $(HANDOFF_COMPARE)/fault/later_above_10fF.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL SS wgt_tready output_min: the early Liberty is optimistic by .* at 46.08 fF" $(HANDOFF_COMPARE)/fault/later_above_10fF.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/later_above_10fF.txt; echo "handoff_compare missed the early arc too late above 10 fF"; exit 1; }
	@grep -h "^FAIL SS wgt_tready" $(HANDOFF_COMPARE)/fault/later_above_10fF.txt
	@tclsh scripts/handoff_compare.tcl -early SS $< $(HANDOFF_COMPARE)/ports_SS_paths.rpt > $(HANDOFF_COMPARE)/fault/late_as_early.txt 2>&1; \
	  test $$? -ne 0 && test $$(grep -c "^FAIL SS .* output_min: the early Liberty is optimistic" $(HANDOFF_COMPARE)/fault/late_as_early.txt) -eq 6 \
	  || { cat $(HANDOFF_COMPARE)/fault/late_as_early.txt; echo "handoff_compare missed the late file given as the early one"; exit 1; }
	@grep -h "^FAIL SS out_tdata output_min" $(HANDOFF_COMPARE)/fault/late_as_early.txt
	@echo "handoff_compare failed on the six bad inputs, as it must"

# The Liberty writer must stop on a load of the form without its figures and on figures at a load
# that the form does not index.
HANDOFF_LIBERTY_FAULT = $(HANDOFF_WORK)/liberty/fault
handoff_liberty_loads = $(foreach point,$(HANDOFF_LOAD_POINTS_lstm_engine),$(HANDOFF_WORK)/liberty/lstm_engine_slow_load$(point).txt)

handoff-liberty-fault: $(call handoff_top_liberty,SS) scripts/handoff_liberty.tcl
	@mkdir -p $(HANDOFF_LIBERTY_FAULT)
	@tclsh scripts/handoff_liberty.tcl $(HANDOFF_WORK)/liberty/lstm_engine_slow.form.lib $(HANDOFF_WORK)/liberty/lstm_engine_slow.figures.txt \
	  $(HANDOFF_LIBERTY_FAULT)/missing_load.lib $(HANDOFF_LIBERTY_FAULT)/missing_load_spread.txt \
	  $(filter-out %_load3.txt,$(handoff_liberty_loads)) > $(HANDOFF_LIBERTY_FAULT)/missing_load.txt 2>&1; \
	  test $$? -ne 0 && grep -q "no outputs timed at 5.76000 fF" $(HANDOFF_LIBERTY_FAULT)/missing_load.txt \
	  && test ! -e $(HANDOFF_LIBERTY_FAULT)/missing_load.lib \
	  || { cat $(HANDOFF_LIBERTY_FAULT)/missing_load.txt; echo "handoff_liberty missed the load without figures"; exit 1; }
	@grep -h -m1 "no outputs timed" $(HANDOFF_LIBERTY_FAULT)/missing_load.txt
	@tclsh scripts/handoff_liberty.tcl $(HANDOFF_WORK)/liberty/lstm_engine_slow.form.lib $(HANDOFF_WORK)/liberty/lstm_engine_slow.figures.txt \
	  $(HANDOFF_LIBERTY_FAULT)/outside_index.lib $(HANDOFF_LIBERTY_FAULT)/outside_index_spread.txt \
	  $(handoff_liberty_loads) $(HANDOFF_FAULT_CASES)/load_outside_index.txt > $(HANDOFF_LIBERTY_FAULT)/outside_index.txt 2>&1; \
	  test $$? -ne 0 && grep -q "10.00000 fF is not a load of" $(HANDOFF_LIBERTY_FAULT)/outside_index.txt \
	  && test ! -e $(HANDOFF_LIBERTY_FAULT)/outside_index.lib \
	  || { cat $(HANDOFF_LIBERTY_FAULT)/outside_index.txt; echo "handoff_liberty missed the load outside the index"; exit 1; }
	@grep -h -m1 "is not a load of" $(HANDOFF_LIBERTY_FAULT)/outside_index.txt
	@echo "handoff_liberty stopped on both bad inputs, as it must"
