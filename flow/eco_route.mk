ECO_ROUTE = build/eco_route
ECO_ROUTE_INPUT ?= $(TILE)/6_final.odb
ECO_ROUTE_CHANGE ?= tests/cases/eco_route/buffer.tcl
ECO_ROUTE_THREADS ?= 4
ECO_ROUTE_RUN = FLOW_LEVEL=lstm_tile FLOW_BUILD=$(ECO_ROUTE) FLOW_DONT_USE='$(DONT_USE)' \
                openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit

.PHONY: tile-eco-route-check

# $(1) stage, $(2) script
define eco_route_session
	@echo "eco_route: $(1)"
	@start=$$(date +%s); \
	FLOW_STAGE=$(1) $(ECO_ROUTE_RUN) $(2) > $(ECO_ROUTE)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(ECO_ROUTE)/logs/runtime.txt; \
	grep -h -E '^eco:|Number of violations|\[ERROR' $(ECO_ROUTE)/logs/$(1).log; \
	test $$status -eq 0 || { tail -20 $(ECO_ROUTE)/logs/$(1).log; echo "eco_route: $(1) failed"; exit 1; }
endef

# $(1) database, $(2) DEF
define eco_route_def
	@DEF_DB=$(1) DEF_OUT=$(2) openroad -no_init -no_splash -threads 1 -exit flow/scripts/write_def.tcl \
	  > $(basename $(2))_def.log 2>&1 || { tail -20 $(basename $(2))_def.log; exit 1; }
endef

# The ECO's route step on a scripted change of a copy of the routed tile. It must end in one
# session with no marker and no router error, and every net that the change did not name must
# keep its wires (TAPER marks aside). Another database is checked with ECO_ROUTE_INPUT.
tile-eco-route-check:
	@test -s $(ECO_ROUTE_INPUT) || { echo "eco_route: $(ECO_ROUTE_INPUT) is missing"; exit 1; }
	@rm -rf $(ECO_ROUTE); mkdir -p $(ECO_ROUTE)/logs $(ECO_ROUTE)/reports
	cp $(ECO_ROUTE_INPUT) $(ECO_ROUTE)/6_eco_input.odb
	$(call eco_route_session,5_4_eco,$(ECO_ROUTE_CHANGE))
	$(call eco_route_session,5_4_eco_route,flow/scripts/tile_eco_route.tcl)
	@! grep -E '\[ERROR DRT-[0-9]+\]' $(ECO_ROUTE)/logs/5_4_eco_route.log
	@cat $(ECO_ROUTE)/reports/5_4_eco_route.txt
	@grep -qx 'drc_markers 0' $(ECO_ROUTE)/reports/5_4_eco_route.txt \
	  || { echo "eco_route: router markers left"; exit 1; }
	$(call eco_route_def,$(ECO_ROUTE)/6_eco_input.odb,$(ECO_ROUTE)/6_eco_input.def)
	$(call eco_route_def,$(ECO_ROUTE)/5_4_eco.odb,$(ECO_ROUTE)/5_4_eco.def)
	@python3 flow/probes/compare_def_wires.py $(ECO_ROUTE)/6_eco_input.def $(ECO_ROUTE)/5_4_eco.def \
	  $(ECO_ROUTE)/reports/5_4_eco_nets.txt > $(ECO_ROUTE)/reports/5_4_eco_wires.txt; status=$$?; \
	  cat $(ECO_ROUTE)/reports/5_4_eco_wires.txt; \
	  test $$status -eq 0 || { echo "eco_route: held nets with other wires"; exit 1; }
	@echo "eco_route: PASS, one session, 0 markers, held nets unchanged"

# The wire comparison must pass a net rewritten with the same wires but without its TAPER mark,
# and fail on a held net whose wire moved and on one left without wires.
ECO_ROUTE_FAULT = build/eco_route_fault
ECO_ROUTE_CASES = tests/cases/eco_route
ECO_ROUTE_COMPARE = python3 flow/probes/compare_def_wires.py $(ECO_ROUTE_CASES)/before.def

.PHONY: tile-eco-route-check-fault

tile-eco-route-check-fault:
	@rm -rf $(ECO_ROUTE_FAULT); mkdir -p $(ECO_ROUTE_FAULT)
	@for case in taper_only held_moved held_lost; do \
	  sed -f $(ECO_ROUTE_CASES)/$$case.sed $(ECO_ROUTE_CASES)/before.def > $(ECO_ROUTE_FAULT)/$$case.def; \
	  if cmp -s $(ECO_ROUTE_CASES)/before.def $(ECO_ROUTE_FAULT)/$$case.def; then \
	    echo "$$case: the case did not change the DEF"; exit 1; \
	  fi; \
	  $(ECO_ROUTE_COMPARE) $(ECO_ROUTE_FAULT)/$$case.def $(ECO_ROUTE_CASES)/changed_nets.txt > $(ECO_ROUTE_FAULT)/$$case.txt 2>&1; \
	  status=$$?; \
	  case $$case in \
	    taper_only) test $$status -eq 0 || { cat $(ECO_ROUTE_FAULT)/$$case.txt; echo "$$case: the comparison failed on TAPER marks"; exit 1; } ;; \
	    *) test $$status -eq 1 || { cat $(ECO_ROUTE_FAULT)/$$case.txt; echo "$$case: the comparison passed a held net that changed"; exit 1; } ;; \
	  esac; \
	  while read -r expected; do \
	    grep -Eq -- "$$expected" $(ECO_ROUTE_FAULT)/$$case.txt \
	      || { cat $(ECO_ROUTE_FAULT)/$$case.txt; echo "$$case: no line matches $$expected"; exit 1; }; \
	  done < $(ECO_ROUTE_CASES)/$$case.expect; \
	  echo "$$case: exit $$status, $$(tail -1 $(ECO_ROUTE_FAULT)/$$case.txt)"; \
	done
	@echo "the wire comparison passed the TAPER marks and failed on both held nets that changed, as it must"
