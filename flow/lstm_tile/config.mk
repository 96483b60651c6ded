export DESIGN_NAME = lstm_tile
export DESIGN_NICKNAME = lstm_tile
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/lstm_tile.json'))['files']))"))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/lstm_tile.json'))['inc']))"))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/lstm_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
# SLVT is left out of mapping, which gave 41% SLVT cells against the limit of 35%, and is left to repair
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 833
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the stock adder map (FAx1, HAxp5) gives slow carry chains at 833 ps, so adders are left to ABC
export ADDER_MAP_FILE =
