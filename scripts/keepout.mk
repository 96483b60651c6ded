KEEPOUT = build/handoff_work/keepout
KEEPOUT_FIGURES = doc/keepout_figures.txt
KEEPOUT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
KEEPOUT_LEVELS ?= lstm_engine lstm_tile
KEEPOUT_CASES = tests/cases/keepout
KEEPOUT_CHECK = tclsh scripts/keepout_check.tcl $(KEEPOUT_FIGURES) $(KEEPOUT_TECH_LEF)
KEEPOUT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: handoff-keepout handoff-keepout-fault handoff-keepout-edges

# The abstracts are read where make handoff wrote them and never rebuilt from here, so a missing
# one fails the check instead of starting a session on the routed database.
handoff-keepout:
	@mkdir -p $(KEEPOUT)
	@$(KEEPOUT_CHECK) $(foreach level,$(KEEPOUT_LEVELS),$(level)=build/handoff/$(level)/$(level).lef) \
	  > $(KEEPOUT)/check.txt 2>&1; status=$$?; cat $(KEEPOUT)/check.txt; exit $$status

# Each case edits the engine's abstract with its sed script, and the check must fail with every
# line of its .expect file. The check must also fail on an abstract that does not exist.
KEEPOUT_FAULT_CASES = $(basename $(notdir $(wildcard $(KEEPOUT_CASES)/*.sed)))

# Each bump case edits the pads of the bump file, and the figures are pointed at the edited copy.
KEEPOUT_PADS = signoff/lstm_engine_bumps_pads.toml
KEEPOUT_BUMP_CASES = $(basename $(notdir $(wildcard $(KEEPOUT_CASES)/bumps/*.sed)))

handoff-keepout-fault:
	@mkdir -p $(KEEPOUT)/fault
	@test -s build/handoff/lstm_engine/lstm_engine.lef || { echo "build/handoff/lstm_engine/lstm_engine.lef is missing"; exit 1; }
	@test -n "$(KEEPOUT_FAULT_CASES)" || { echo "no cases in $(KEEPOUT_CASES)"; exit 1; }
	@for case in $(KEEPOUT_FAULT_CASES); do \
	  sed -f $(KEEPOUT_CASES)/$$case.sed build/handoff/lstm_engine/lstm_engine.lef > $(KEEPOUT)/fault/$$case.lef; \
	  if cmp -s build/handoff/lstm_engine/lstm_engine.lef $(KEEPOUT)/fault/$$case.lef; then \
	    echo "$$case: the case did not change the abstract"; exit 1; \
	  fi; \
	  $(KEEPOUT_CHECK) lstm_engine=$(KEEPOUT)/fault/$$case.lef > $(KEEPOUT)/fault/$$case.txt 2>&1 \
	    && { cat $(KEEPOUT)/fault/$$case.txt; echo "$$case: keepout_check passed a wrong abstract"; exit 1; }; \
	  while read -r expected; do \
	    grep -Eq -- "$$expected" $(KEEPOUT)/fault/$$case.txt \
	      || { cat $(KEEPOUT)/fault/$$case.txt; echo "$$case: no line matches $$expected"; exit 1; }; \
	  done < $(KEEPOUT_CASES)/$$case.expect; \
	  echo "$$case:"; grep -h "^FAIL" $(KEEPOUT)/fault/$$case.txt | sed 's/^/  /'; \
	done
	@rm -f $(KEEPOUT)/fault/absent.lef; $(KEEPOUT_CHECK) lstm_engine=$(KEEPOUT)/fault/absent.lef > $(KEEPOUT)/fault/absent.txt 2>&1 \
	  && { cat $(KEEPOUT)/fault/absent.txt; echo "absent: keepout_check passed a missing abstract"; exit 1; }; \
	  grep -q "^FAIL lstm_engine: .*absent.lef is missing" $(KEEPOUT)/fault/absent.txt \
	  || { cat $(KEEPOUT)/fault/absent.txt; echo "absent: the missing abstract was not reported"; exit 1; }
	@echo "absent:"; grep -h "^FAIL" $(KEEPOUT)/fault/absent.txt | sed 's/^/  /'
	@echo "keepout_check failed on all $(words $(KEEPOUT_FAULT_CASES)) wrong abstracts and the missing one, as it must"
	@test -n "$(KEEPOUT_BUMP_CASES)" || { echo "no cases in $(KEEPOUT_CASES)/bumps"; exit 1; }
	@for case in $(KEEPOUT_BUMP_CASES); do \
	  sed -f $(KEEPOUT_CASES)/bumps/$$case.sed $(KEEPOUT_PADS) > $(KEEPOUT)/fault/$$case.toml; \
	  if cmp -s $(KEEPOUT_PADS) $(KEEPOUT)/fault/$$case.toml; then \
	    echo "$$case: the case did not change the bump file"; exit 1; \
	  fi; \
	  sed "s#$(KEEPOUT_PADS)#$(KEEPOUT)/fault/$$case.toml#" $(KEEPOUT_FIGURES) > $(KEEPOUT)/fault/$$case.figures; \
	  tclsh scripts/keepout_check.tcl $(KEEPOUT)/fault/$$case.figures $(KEEPOUT_TECH_LEF) lstm_engine=build/handoff/lstm_engine/lstm_engine.lef \
	    > $(KEEPOUT)/fault/$$case.txt 2>&1 \
	    && { cat $(KEEPOUT)/fault/$$case.txt; echo "$$case: keepout_check passed a wrong bump file"; exit 1; }; \
	  while read -r expected; do \
	    grep -Eq -- "$$expected" $(KEEPOUT)/fault/$$case.txt \
	      || { cat $(KEEPOUT)/fault/$$case.txt; echo "$$case: no line matches $$expected"; exit 1; }; \
	  done < $(KEEPOUT_CASES)/bumps/$$case.expect; \
	  echo "$$case:"; grep -h "^FAIL" $(KEEPOUT)/fault/$$case.txt | sed 's/^/  /'; \
	done
	@echo "keepout_check failed on all $(words $(KEEPOUT_BUMP_CASES)) wrong bump files, as it must"

# shapes that the engine's obstruction hides near its outline, from the hand-off GDS
handoff-keepout-edges:
	@mkdir -p $(KEEPOUT)
	@$(KEEPOUT_PYTHON) scripts/keepout_edges.py build/handoff/lstm_engine/lstm_engine.gds build/handoff/lstm_engine/lstm_engine.lef \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(KEEPOUT)/edges.txt 2>&1; status=$$?; cat $(KEEPOUT)/edges.txt; exit $$status
