PIN_TABLE_CASES = tests/cases/pin_table

.PHONY: pin-table pin-table-fault

# The outlines and the top's pins must stay those of release 1.1 (doc/pins, written from its LEFs).
pin-table: $(HANDOFF)/lstm_engine/lstm_engine.lef
	python3 scripts/pin_table.py check $(HANDOFF)/lstm_engine/lstm_engine.lef doc/pins/lstm_engine.txt
	python3 scripts/pin_table.py check build/lstm_tile/views/lstm_tile.lef doc/pins/lstm_tile.txt

# The check must pass on the case's own LEF and fail on a moved pin, a pin on another layer, a
# missing pin and a wider outline.
pin-table-fault:
	@python3 scripts/pin_table.py check $(PIN_TABLE_CASES)/release.lef $(PIN_TABLE_CASES)/release.txt
	@for case in moved_pin other_layer missing_pin wider; do \
	  ! python3 scripts/pin_table.py check $(PIN_TABLE_CASES)/$$case.lef $(PIN_TABLE_CASES)/release.txt \
	    > build/pin_table_$$case.txt 2>&1 || { cat build/pin_table_$$case.txt; echo "pin_table missed $$case"; exit 1; }; \
	  tail -1 build/pin_table_$$case.txt; \
	done
