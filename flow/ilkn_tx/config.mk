export DESIGN_NAME = ilkn_tx
export PLATFORM = asap7

export VERILOG_FILES ?= $(filter-out rtl/fakeregfile_128x64.v,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
export SDC_FILE = constraints/ilkn_tx.func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC

# arrays become flops as the RTL is read, so that each flop keeps its array element's name
export SYNTH_CANONICALIZE_TCL = flow/ilkn_tx/canonicalize.tcl

# the lanes are hardened apart and placed from their own views, so synthesis sees only their ports
export SYNTH_BLACKBOXES = ilkn_lane

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the datapath runs on clk_div4, and the top's core_clk registers drive the lane pins without logic between
export ABC_CLOCK_PERIOD_IN_PS = 3765

export ASAP7_USE_VT = LVT RVT
