.DEFAULT_GOAL := engine-place

include flow/Makefile.inc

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

ci-early: tile-place engine-synth
	signoff run signoff/lstm_tile.toml --early $(TILE)/4_place.odb
	signoff run signoff/lstm_engine.toml --early $(ENGINE)/1_synth.v

ci: model-selftest ci-function ci-flow ci-early
