.DEFAULT_GOAL := engine-place

include flow/Makefile.inc
include scripts/measure.mk
include sim/gate/gate.mk

# continuous integration
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early model-selftest bench

model-selftest:
	python3 model/lstm_model.py --selftest

bench:
	sh sim/run_bench.sh

ci-function:
	signoff run signoff/lstm_tile.toml --only $(SIGNOFF_FUNCTION)
	signoff run signoff/lstm_engine.toml --only $(SIGNOFF_FUNCTION)

ci-early: tile-place
	$(MAKE) --no-print-directory engine-synth TILE_VIEWS_STAGE=4_place
	signoff run signoff/lstm_tile.toml --early $(TILE)/4_place.odb
	signoff run signoff/lstm_engine.toml --early $(ENGINE)/1_synth.v

ci: model-selftest ci-function ci-flow ci-early

# sign-off
# A whole rebuild from a clean build folder to GDS, then sign-off of each level and the project's
# own measurement scripts. It takes hours and runs outside CI. Every step runs even when an earlier
# one fails, and the target fails if any did.
SIGNOFF_SCRIPTS = measure

.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory tile-gds tile-views tile-timing engine-gds engine-timing
	@status=0; \
	signoff run signoff/lstm_tile.toml --out build/signoff/lstm_tile || status=1; \
	signoff run signoff/lstm_engine.toml --out build/signoff/lstm_engine || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -k $$target || status=1; \
	done; \
	exit $$status
