export DESIGN_NAME = ilkn_lane
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("designs/ilkn_lane.json"))["files"])')
export SDC_FILE = constraints/ilkn_lane.func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC

# ABC maps for the clk_div2 period, which holds the deepest logic (the RS parity update)
export ABC_CLOCK_PERIOD_IN_PS = 1882

# flops and clock buffers take the first threshold, and SLVT is left for repair within its 35% share
export ASAP7_USE_VT = LVT RVT
