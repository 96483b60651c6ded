HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_LEVELS ?= lstm_tile lstm_engine
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_ROLES = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-compare handoff-compare-fault $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(HANDOFF)/MANIFEST.txt

# inputs
# The routed databases are read, never rebuilt from here. A stamp of their checksums and of the
# scripts lets a second run redo only the views whose inputs changed.
handoff_inputs = build/$(1)/6_final.odb build/$(1)/6_final.gds $(foreach role,$(HANDOFF_ROLES),build/$(1)/6_final_$(role).spef) \
                 $(if $(filter lstm_engine,$(1)),$(foreach role,$(HANDOFF_ROLES),build/lstm_tile/views/lstm_tile_$(role).lib)) \
                 $(if $(filter lstm_tile,$(1)),build/lstm_tile/views/lstm_tile.lef)
HANDOFF_SCRIPTS = flow/scripts/handoff_views.tcl flow/scripts/session.tcl

# $(1) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pwr.v \
                $(foreach role,$(HANDOFF_ROLES),_$(role).lib _$(role).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# $(1) level, $(2) session, $(3) environment, $(4) files that the session writes
define handoff_session
@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF)/$(1)
@echo "$(1): $(2)"
@rm -f $(4)
@start=$$(date +%s); \
$(3) FLOW_LEVEL=$(1) HANDOFF_OUTPUT=$(HANDOFF)/$(1) $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl \
  > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2).log; rm -f $(4); exit 1; }; \
echo "$(1)_$(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
@! grep -E 'WARNING STA-[0-9]+\].* not found' $(HANDOFF_WORK)/logs/$(1)_$(2).log || { rm -f $(4); exit 1; }
@for file in $(4); do test -s $$file || { echo "$(1): $(2) did not write $$file"; exit 1; }; done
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
	$$(call handoff_session,$(1),abstract,HANDOFF_VIEW=abstract,$(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pwr.v))

# one corner a session, because with several loaded the timing model mixes them
$(HANDOFF)/$(1)/$(1)_slow.lib: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),liberty_SS,HANDOFF_VIEW=liberty FLOW_CORNER=SS,$$@)

$(HANDOFF)/$(1)/$(1)_typical.lib: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),liberty_TT,HANDOFF_VIEW=liberty FLOW_CORNER=TT,$$@)

$(HANDOFF)/$(1)/$(1)_fast.lib: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),liberty_FF,HANDOFF_VIEW=liberty FLOW_CORNER=FF,$$@)

# constraints of each mode at the slow corner
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).sig
	$$(call handoff_session,$(1),constraints_$$*,HANDOFF_VIEW=constraints FLOW_CORNER=SS SIGNOFF_MODE=$$*,$$@)

handoff-$(1): $(call handoff_files,$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The manifest is written on every run, because the commit can change without any view changing.
$(HANDOFF)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) scripts/handoff_manifest.py FORCE
	@echo "manifest"
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --output $@ \
	  --sources $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) \
	  --files $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# top's Liberty against flat timing
# Each corner's flat session is the project's own (scripts/flat_session.tcl) in functional mode,
# with both final netlists, the top's SPEF and the tile's own for every copy.
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TOP_LIBERTY = $(HANDOFF)/lstm_engine/lstm_engine_slow.lib $(HANDOFF)/lstm_engine/lstm_engine_fast.lib
HANDOFF_FLAT_INPUTS = $(MEASURE_ENGINE_NETLIST) $(MEASURE_TILE_NETLIST) \
                      $(foreach corner,SS FF,$(call measure_spef,lstm_engine,$(corner)) $(call measure_spef,lstm_tile,$(corner)))

$(HANDOFF_COMPARE)/ports_%_paths.rpt: $(HANDOFF_FLAT_INPUTS) scripts/handoff_ports.tcl scripts/flat_session.tcl \
                                      flow/constraints/lstm_engine.sdc
	@mkdir -p $(@D)
	@echo "flat timing of the ports at $*"
	@start=$$(date +%s); \
	$(call flat_env,$*,$(MEASURE_TILE_NETLIST),$(call measure_spef,lstm_tile,$*)) MEASURE_REPORT=$(HANDOFF_COMPARE)/ports_$*.rpt \
	  $(HANDOFF_STA) scripts/handoff_ports.tcl > $(HANDOFF_COMPARE)/ports_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_COMPARE)/ports_$*.log; rm -f $@; exit 1; }; \
	echo "ports_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt

handoff-compare: $(HANDOFF_TOP_LIBERTY) $(HANDOFF_COMPARE)/ports_SS_paths.rpt $(HANDOFF_COMPARE)/ports_FF_paths.rpt
	@tclsh scripts/handoff_compare.tcl SS $(word 1,$(HANDOFF_TOP_LIBERTY)) $(HANDOFF_COMPARE)/ports_SS_paths.rpt \
	  FF $(word 2,$(HANDOFF_TOP_LIBERTY)) $(HANDOFF_COMPARE)/ports_FF_paths.rpt > $(HANDOFF_COMPARE)/compare.txt; \
	  status=$$?; cat $(HANDOFF_COMPARE)/compare.txt; exit $$status

# The comparison must fail on a port that the Liberty lacks and on a report line that it cannot read.
HANDOFF_FAULT_CASES = tests/cases/handoff

handoff-compare-fault: $(word 1,$(HANDOFF_TOP_LIBERTY))
	@mkdir -p $(HANDOFF_COMPARE)/fault
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/unknown_port.rpt > $(HANDOFF_COMPARE)/fault/unknown_port.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL SS wgt_tkeep: in the flat report, not in the Liberty" $(HANDOFF_COMPARE)/fault/unknown_port.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/unknown_port.txt; echo "handoff_compare missed the unknown port"; exit 1; }
	@grep -h "^FAIL SS wgt_tkeep" $(HANDOFF_COMPARE)/fault/unknown_port.txt
	@tclsh scripts/handoff_compare.tcl SS $< $(HANDOFF_FAULT_CASES)/garbled_line.rpt > $(HANDOFF_COMPARE)/fault/garbled_line.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL paths SS: cannot parse" $(HANDOFF_COMPARE)/fault/garbled_line.txt \
	  || { cat $(HANDOFF_COMPARE)/fault/garbled_line.txt; echo "handoff_compare missed the garbled line"; exit 1; }
	@grep -h "^FAIL paths SS" $(HANDOFF_COMPARE)/fault/garbled_line.txt
	@echo "handoff_compare failed on both bad reports, as it must"
