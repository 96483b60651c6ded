export DESIGN_NAME = lstm_engine
export DESIGN_NICKNAME = lstm_engine
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['inc']))"))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/lstm_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# hardened tile and SRAMs, blackboxed by their Liberty views; the project's make passes the tile's
# views of its tree stage as TILE_VIEWS
TILE_VIEWS ?= $(PROJECT_ROOT)/build/lstm_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/lstm_tile.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/lstm_tile_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
# SLVT is left out of mapping, which gave 41% SLVT cells against the limit of 35%, and is left to repair
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 833
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the embedding buffer is 8,192 bits of flip-flops by design, above the stock memory check
export SYNTH_MEMORY_MAX_BITS = 8192

# the stock adder map (FAx1, HAxp5) gives slow carry chains at 833 ps, so adders are left to ABC
export ADDER_MAP_FILE =
