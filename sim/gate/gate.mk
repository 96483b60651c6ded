FLOW_HOME ?= /opt/orfs/flow
GATE = build/gate
GATE_JOBS ?= 4

# netlists
# Each netlist is written from its level's database, the final one unless GATE_STAGE names another
# (4_place while the layout is unfinished). The flow's databases are read, never rebuilt from here,
# because the flow runs on its own.
GATE_STAGE ?= 6_final
GATE_TILE_STAGE ?= $(GATE_STAGE)
GATE_ENGINE_STAGE ?= $(GATE_STAGE)
GATE_TILE_NETLIST = $(GATE)/netlists/lstm_tile_$(GATE_TILE_STAGE).v
GATE_ENGINE_NETLIST = $(GATE)/netlists/lstm_engine_$(GATE_ENGINE_STAGE).v

.PHONY: gate-cells scan-shift scan-shift-tile scan-shift-engine scan-shift-fault
.PHONY: reset-x reset-x-fault gate-activity gate-activity-tile gate-activity-engine gate-activity-fault FORCE

define write_netlist
	@test -f build/$(1)/$(2).odb || { echo "build/$(1)/$(2).odb not found"; exit 1; }
	@mkdir -p $(@D)
	@GATE_ODB=build/$(1)/$(2).odb GATE_NETLIST=$@.new \
	  openroad -no_init -no_splash -threads 1 -exit sim/gate/write_netlist.tcl > $(@D)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(1)_$(2).log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ written from build/$(1)/$(2).odb"; fi
endef

$(GATE)/netlists/lstm_tile_%.v: FORCE
	$(call write_netlist,lstm_tile,$*)

$(GATE)/netlists/lstm_engine_%.v: FORCE
	$(call write_netlist,lstm_engine,$*)

# cell models
# Functions come from the typical Liberty files of every threshold voltage. Clock gates have no
# function there, and sim/models holds their model.
GATE_CELLS = $(GATE)/cells/asap7_cells.v
GATE_LIBERTY = $(sort $(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_2*.lib) \
  $(foreach group,SIMPLE AO OA INVBUF, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))))

gate-cells: $(GATE_CELLS)

$(GATE_CELLS):
	@test $(words $(GATE_LIBERTY)) -eq 15 || { echo "expected 15 Liberty files, found: $(GATE_LIBERTY)"; exit 1; }
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(GATE_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.tmp" && mv $@.tmp $@

# scan shift
scan-shift: scan-shift-tile scan-shift-engine

scan-shift-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	python3 scripts/scan_shift.py check --level lstm_tile --netlist $(GATE_TILE_NETLIST) \
	  --report build/lstm_tile/reports/4_scan_chains.txt --cells $(GATE_CELLS) --jobs $(GATE_JOBS)

scan-shift-engine: $(GATE_CELLS) $(GATE_TILE_NETLIST) $(GATE_ENGINE_NETLIST)
	python3 scripts/scan_shift.py check --level lstm_engine --netlist $(GATE_ENGINE_NETLIST) \
	  --report build/lstm_engine/reports/4_scan_chains.txt --tile-netlist $(GATE_TILE_NETLIST) \
	  --tile-report build/lstm_tile/reports/4_scan_chains.txt --cells $(GATE_CELLS) --jobs $(GATE_JOBS)

# Each case cuts or bypasses one SI pin in a copy of the tile netlist, and the check must name
# the chain both in its trace and in its shift.
SCAN_FAULTS = cut_si bypass_flop

scan-shift-fault: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	@for fault in $(SCAN_FAULTS); do \
	  case=tests/cases/scan_shift/$$fault.txt; \
	  python3 scripts/scan_shift.py break --level lstm_tile --netlist $(GATE_TILE_NETLIST) \
	    --cells $(GATE_CELLS) --case $$case --output $(GATE)/scan_fault/$$fault.v || exit 1; \
	  python3 scripts/scan_shift.py check --level lstm_tile --netlist $(GATE)/scan_fault/$$fault.v \
	    --report build/lstm_tile/reports/4_scan_chains.txt --cells $(GATE_CELLS) --jobs $(GATE_JOBS) \
	    --build $(GATE)/scan_fault/$$fault > $(GATE)/scan_fault/$$fault.log 2>&1; \
	  status=$$?; \
	  grep '^FAIL' $(GATE)/scan_fault/$$fault.log; \
	  test $$status -ne 0 || { echo "scan_shift passed the $$fault netlist"; exit 1; }; \
	  sed -n 's/^expect //p' $$case | while read -r line; do \
	    grep -q "^$$line" $(GATE)/scan_fault/$$fault.log \
	      || { echo "scan_shift did not report '$$line' on the $$fault netlist"; exit 1; }; \
	  done || exit 1; \
	done
	@echo "scan_shift failed on every broken netlist, as it must"

# four-state reset
reset-x:
	sh scripts/reset_x_sim.sh

# The patch removes the reset of emb_tready's register, which the check must see.
reset-x-fault:
	@mkdir -p $(GATE)
	@sh scripts/reset_x_sim.sh tests/cases/reset_x/emb_tready_no_reset.patch \
	  > $(GATE)/reset_x_fault.log 2>&1; \
	  status=$$?; \
	  grep '^FAIL' $(GATE)/reset_x_fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL emb_tready unknown' $(GATE)/reset_x_fault.log \
	  || { echo "reset_x missed the register without reset"; exit 1; }
	@echo "reset_x failed on the register without reset, as it must"

# switching activity for power
# gate-activity runs both netlists together. Each of the other two runs one level's netlist with
# the other level in RTL, so that a level's activity can be had without the whole engine.
GATE_RUNS = workload partial idle

gate-activity: $(GATE_CELLS) $(GATE_TILE_NETLIST) $(GATE_ENGINE_NETLIST)
	sh scripts/gate_activity.sh --cells $(GATE_CELLS) --tile-netlist $(GATE_TILE_NETLIST) \
	  --engine-netlist $(GATE_ENGINE_NETLIST) --output $(GATE)/activity --jobs $(GATE_JOBS) $(GATE_RUNS)

gate-activity-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	sh scripts/gate_activity.sh --cells $(GATE_CELLS) --tile-netlist $(GATE_TILE_NETLIST) \
	  --output $(GATE)/activity/tile --jobs $(GATE_JOBS) $(GATE_RUNS)

gate-activity-engine: $(GATE_CELLS) $(GATE_ENGINE_NETLIST)
	sh scripts/gate_activity.sh --cells $(GATE_CELLS) --engine-netlist $(GATE_ENGINE_NETLIST) \
	  --output $(GATE)/activity/engine --jobs $(GATE_JOBS) $(GATE_RUNS)

# The config run never reaches a steady state, and the script must refuse to take a window from it.
gate-activity-fault: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	@sh scripts/gate_activity.sh --cells $(GATE_CELLS) --tile-netlist $(GATE_TILE_NETLIST) \
	  --output $(GATE)/activity_fault --jobs $(GATE_JOBS) config > $(GATE)/activity_fault.log 2>&1; \
	  status=$$?; \
	  grep '^FAIL' $(GATE)/activity_fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL config: the RTL run gives no steady-state window' $(GATE)/activity_fault.log \
	  || { echo "gate_activity took a window from a run without a steady state"; exit 1; }
	@echo "gate_activity refused the run without a steady state, as it must"
