PICTURE = build/picture
PICTURE_DB ?= $(ENGINE)/6_final.odb
PICTURE_DETAIL ?= u_tile_4
PICTURE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: layout-picture

# The routed top is read as it stands and never rebuilt from here, so the target has no
# prerequisites and always redraws.
layout-picture:
	@test -s $(PICTURE_DB) || { echo "layout picture: $(PICTURE_DB) is missing"; exit 1; }
	@mkdir -p $(PICTURE)
	@start=$$(date +%s); \
	FLOW_LEVEL=lstm_engine FLOW_HOME=$(FLOW_HOME) PICTURE_DB=$(PICTURE_DB) PICTURE_DATA=$(PICTURE)/lstm_engine.txt \
	  $(PICTURE_OPENROAD) scripts/layout_picture.tcl > $(PICTURE)/layout_picture.log 2>&1 \
	  || { tail -20 $(PICTURE)/layout_picture.log; exit 1; }; \
	grep '^picture data' $(PICTURE)/layout_picture.log; \
	$(PICTURE_PYTHON) scripts/layout_picture.py --detail-macro $(PICTURE_DETAIL) $(PICTURE)/lstm_engine.txt \
	  $(PICTURE)/engine_layout.png $(PICTURE)/engine_layout_detail.png || exit 1; \
	echo "layout picture: $(PICTURE)/engine_layout.png and engine_layout_detail.png in $$(( $$(date +%s) - start )) s"
