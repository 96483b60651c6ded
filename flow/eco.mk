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
