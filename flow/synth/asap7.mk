export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).flow.sdc

# libraries
# Synthesis maps at the slow corner. The first threshold voltage gives the flops and the clock buffers.
# SLVT is left to timing repair after placement: mapped with SLVT, the slice came out at 38% SLVT
# cells, over the specification's 35%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# mapping
# The stock adder map and the early ABC pass give slow adders and compares at 909 ps, so both are off
# and the one ABC run maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# hierarchy
# Every module keeps its instance, so placement, scan and the checks can find units by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Queues, tables and buffers are flop arrays by design (the RAMs are kit macros), so the size check
# that guards against unmapped memories is raised above the largest of them.
export SYNTH_MEMORY_MAX_BITS = 16384
