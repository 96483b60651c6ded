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
	@touch $@
