TILE_VIEWS_FLAT ?= build/lstm_tile/views_flat
TILE_VIEWS_FLAT_WORK = $(TILE_VIEWS_FLAT)/work
TILE_VIEWS_STA = sta -no_init -no_splash -threads 1 -exit

.PHONY: tile-views-flat tile-views-flat-fault

# index points
# The clk slews span those of the top's tree at the eight tile pins (19 to 29 ps over the corners)
# and the data slews those of the top's nets at the tile inputs (8 to 483 ps, the slowest on the
# cfg_ nets). The form session and the clock-tree figures take the middle clk slew.
TILE_VIEWS_CLOCK_SLEWS = 16 24 32
TILE_VIEWS_FORM_CLOCK_SLEW = 24
TILE_VIEWS_DATA_SLEWS = 8 16 32 64 128 256 512
# the eight loads of the form, 0.72 to 92.16 fF (the tile's two write_timing_model indices joined)
TILE_VIEWS_LOAD_POINTS = 1 2 3 4 5 6 7 8
# the OCV derate that the top's SDC puts on every cell, the tile's arcs included
TILE_VIEWS_DERATE = 0.05

# The tile's final netlist and parasitics are read, never rebuilt from here. A stamp of their
# checksums and of the scripts lets a second run redo only what changed.
TILE_VIEWS_INPUTS = build/lstm_tile/6_final.v $(foreach role,slow typical fast,build/lstm_tile/6_final_$(role).spef) \
                    build/lstm_tile/views/lstm_tile.lef
TILE_VIEWS_SCRIPTS = flow/scripts/tile_views_flat.tcl scripts/port_figures.tcl flow/lstm_tile/settings.tcl \
                     flow/constraints/lstm_tile.sdc
TILE_VIEWS_SIG = $(TILE_VIEWS_FLAT_WORK)/inputs.sig

tile-views-flat: $(TILE_VIEWS_FLAT)/lstm_tile.lef $(foreach role,slow typical fast,$(TILE_VIEWS_FLAT)/lstm_tile_$(role).lib)

$(TILE_VIEWS_SIG): FORCE
	@mkdir -p $(@D)
	@for file in $(TILE_VIEWS_INPUTS); do test -s $$file || { echo "tile views: input $$file is missing"; exit 1; }; done
	@sha1sum $(TILE_VIEWS_INPUTS) $(TILE_VIEWS_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the abstract is the flow's, which the ECO keeps
$(TILE_VIEWS_FLAT)/lstm_tile.lef: $(TILE_VIEWS_SIG)
	cp build/lstm_tile/views/lstm_tile.lef $@

# $(1) name, $(2) environment, $(3) file that the session writes
define tile_views_session
@mkdir -p $(TILE_VIEWS_FLAT_WORK)/logs
@rm -f $(3)
@echo "tile views: $(1)"
@$(2) TILE_VIEWS_FIGURES=$(3) $(TILE_VIEWS_STA) flow/scripts/tile_views_flat.tcl > $(TILE_VIEWS_FLAT_WORK)/logs/$(1).log 2>&1 \
  || { tail -20 $(TILE_VIEWS_FLAT_WORK)/logs/$(1).log; rm -f $(3); exit 1; }
@! grep -E 'WARNING STA-[0-9]+\].* not found|^Warning [0-9]+: .* not found' $(TILE_VIEWS_FLAT_WORK)/logs/$(1).log || { rm -f $(3); exit 1; }
@test -s $(3) || { echo "tile views: $(1) did not write $(3)"; exit 1; }
endef

# Each corner has a form session, one session for each clk slew and data slew, in which every input
# is timed, and one for each clk slew and load, in which every output is timed with that load in
# the SDC. One corner a session, because with several loaded the timing model mixes them.
# $(1) corner, $(2) role
define tile_views_corner
$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.txt &: $(TILE_VIEWS_SIG)
	$$(call tile_views_session,$(2)_form,FLOW_CORNER=$(1) TILE_VIEWS_SESSION=form TILE_VIEWS_CLOCK_SLEW=$(TILE_VIEWS_FORM_CLOCK_SLEW) \
	  TILE_VIEWS_FORM=$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib,$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.txt)

tile_views_figures_$(2) = $(foreach clock,$(TILE_VIEWS_CLOCK_SLEWS),\
    $(foreach slew,$(TILE_VIEWS_DATA_SLEWS),$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2)_clk$(clock)_in$(slew).txt) \
    $(foreach point,$(TILE_VIEWS_LOAD_POINTS),$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2)_clk$(clock)_load$(point).txt))

$(TILE_VIEWS_FLAT)/lstm_tile_$(2).lib: $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.txt \
                                       $$(tile_views_figures_$(2)) scripts/tile_views_liberty.tcl scripts/port_figures.tcl
	@tclsh scripts/tile_views_liberty.tcl $(TILE_VIEWS_DERATE) $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib \
	  $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.txt $$@ $$(tile_views_figures_$(2)) > $(TILE_VIEWS_FLAT_WORK)/logs/$(2)_write.log 2>&1 \
	  || { cat $(TILE_VIEWS_FLAT_WORK)/logs/$(2)_write.log; rm -f $$@; exit 1; }
	@cat $(TILE_VIEWS_FLAT_WORK)/logs/$(2)_write.log
endef

# $(1) corner, $(2) role, $(3) clk slew, $(4) data slew
define tile_views_inputs
$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2)_clk$(3)_in$(4).txt: $(TILE_VIEWS_SIG)
	$$(call tile_views_session,$(2)_clk$(3)_in$(4),FLOW_CORNER=$(1) TILE_VIEWS_SESSION=inputs TILE_VIEWS_CLOCK_SLEW=$(3) \
	  TILE_VIEWS_SLEW=$(4),$$@)
endef

# $(1) corner, $(2) role, $(3) clk slew, $(4) load point
define tile_views_outputs
$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2)_clk$(3)_load$(4).txt: $(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib
	$$(call tile_views_session,$(2)_clk$(3)_load$(4),FLOW_CORNER=$(1) TILE_VIEWS_SESSION=outputs TILE_VIEWS_CLOCK_SLEW=$(3) \
	  TILE_VIEWS_LOAD_POINT=$(4) TILE_VIEWS_FORM=$(TILE_VIEWS_FLAT_WORK)/lstm_tile_$(2).form.lib,$$@)
endef

$(foreach corner,SS TT FF,$(eval $(call tile_views_corner,$(corner),$(call measure_role,$(corner)))) \
  $(foreach clock,$(TILE_VIEWS_CLOCK_SLEWS), \
    $(foreach slew,$(TILE_VIEWS_DATA_SLEWS),$(eval $(call tile_views_inputs,$(corner),$(call measure_role,$(corner)),$(clock),$(slew)))) \
    $(foreach point,$(TILE_VIEWS_LOAD_POINTS),$(eval $(call tile_views_outputs,$(corner),$(call measure_role,$(corner)),$(clock),$(point))))))

# The views rest on OpenSTA taking the latest of parallel arcs for max paths and the earliest for
# min paths. The case must pass, and fail with the earliest delays of both edges in one group,
# which OpenSTA drops as a duplicate. The writer must stop on a missing load session and on an
# inputs session without figures, and the comparison must fail on a row beyond its margin.
TILE_VIEWS_CASES = tests/cases/tile_views
TILE_VIEWS_FAULT = $(TILE_VIEWS_FLAT_WORK)/fault
tile_views_slow_figures = $(foreach clock,$(TILE_VIEWS_CLOCK_SLEWS),\
    $(foreach slew,$(TILE_VIEWS_DATA_SLEWS),$(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow_clk$(clock)_in$(slew).txt) \
    $(foreach point,$(TILE_VIEWS_LOAD_POINTS),$(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow_clk$(clock)_load$(point).txt))

tile-views-flat-fault: $(TILE_VIEWS_FLAT)/lstm_tile_slow.lib
	@mkdir -p $(TILE_VIEWS_FAULT)
	@PARALLEL_ARCS_LIB=$(TILE_VIEWS_CASES)/parallel_arcs.lib $(TILE_VIEWS_STA) $(TILE_VIEWS_CASES)/parallel_arcs.tcl \
	  > $(TILE_VIEWS_FAULT)/parallel_arcs.txt 2>&1 || { cat $(TILE_VIEWS_FAULT)/parallel_arcs.txt; exit 1; }
	@grep -h "^PASS parallel_arcs" $(TILE_VIEWS_FAULT)/parallel_arcs.txt
	@PARALLEL_ARCS_LIB=$(TILE_VIEWS_CASES)/parallel_arcs_merged.lib $(TILE_VIEWS_STA) $(TILE_VIEWS_CASES)/parallel_arcs.tcl \
	  > $(TILE_VIEWS_FAULT)/parallel_arcs_merged.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL parallel_arcs: min rise" $(TILE_VIEWS_FAULT)/parallel_arcs_merged.txt \
	  || { cat $(TILE_VIEWS_FAULT)/parallel_arcs_merged.txt; echo "parallel_arcs missed the merged earliest arcs"; exit 1; }
	@grep -h -m1 "^FAIL parallel_arcs" $(TILE_VIEWS_FAULT)/parallel_arcs_merged.txt
	@tclsh scripts/tile_views_liberty.tcl $(TILE_VIEWS_DERATE) $(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow.form.lib \
	  $(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow.form.txt $(TILE_VIEWS_FAULT)/missing_load.lib \
	  $(filter-out %_clk24_load3.txt,$(tile_views_slow_figures)) > $(TILE_VIEWS_FAULT)/missing_load.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^loads at clk 24.00000 ps are" $(TILE_VIEWS_FAULT)/missing_load.txt \
	  && test ! -e $(TILE_VIEWS_FAULT)/missing_load.lib \
	  || { cat $(TILE_VIEWS_FAULT)/missing_load.txt; echo "tile_views_liberty missed the missing load"; exit 1; }
	@grep -h -m1 "^loads at clk" $(TILE_VIEWS_FAULT)/missing_load.txt
	@tclsh scripts/tile_views_liberty.tcl $(TILE_VIEWS_DERATE) $(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow.form.lib \
	  $(TILE_VIEWS_FLAT_WORK)/lstm_tile_slow.form.txt $(TILE_VIEWS_FAULT)/empty_inputs.lib \
	  $(filter-out %_clk24_in512.txt,$(tile_views_slow_figures)) $(TILE_VIEWS_CASES)/empty_inputs.txt \
	  > $(TILE_VIEWS_FAULT)/empty_inputs.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^no figure for .* at clk 24.00000 ps, point 512.00000" $(TILE_VIEWS_FAULT)/empty_inputs.txt \
	  && test ! -e $(TILE_VIEWS_FAULT)/empty_inputs.lib \
	  || { cat $(TILE_VIEWS_FAULT)/empty_inputs.txt; echo "tile_views_liberty missed the inputs session without figures"; exit 1; }
	@grep -h -m1 "^no figure for" $(TILE_VIEWS_FAULT)/empty_inputs.txt
	@tclsh scripts/tile_pin_compare.tcl -margins doc/tile_view_margins.txt views_flat SS $(TILE_VIEWS_CASES)/optimistic_flat.txt \
	  views_flat $(TILE_VIEWS_CASES)/optimistic_model.txt > $(TILE_VIEWS_FAULT)/optimistic_model.txt 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL views_flat SS feed_valid setup: 6.2 ps optimistic" $(TILE_VIEWS_FAULT)/optimistic_model.txt \
	  || { cat $(TILE_VIEWS_FAULT)/optimistic_model.txt; echo "tile_pin_compare missed the row beyond its margin"; exit 1; }
	@grep -h "^FAIL views_flat" $(TILE_VIEWS_FAULT)/optimistic_model.txt
	@echo "parallel_arcs, tile_views_liberty and tile_pin_compare failed on their four bad inputs, as they must"
