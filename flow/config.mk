# Synthesis of bira in OpenROAD-flow-scripts, on the restricted libraries

export DESIGN_NAME = bira
export DESIGN_NICKNAME = bira
export PLATFORM = asap7

export VERILOG_FILES = $(BIRA_RTL_FILES)
export SDC_FILE = $(BIRA_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Restricted copies carry the kit's file names, so the platform's lists resolve to them
export LIB_DIR = $(BIRA_BUILD)/libs
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export ADDITIONAL_LEFS = $(BIRA_BUILD)/libs/fakeram_256x128.lef $(BIRA_BUILD)/libs/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(BIRA_BUILD)/libs/fakeram_256x128.lib $(BIRA_BUILD)/libs/fakeram_256x64.lib

# The stock adder map brings in FAx1 and HAxp5 chains, and the early generic
# ABC pass hides structure from the final delay-driven mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Own synthesis script: the stock one, with register names kept through flop mapping
export SYNTH_SCRIPT = $(BIRA_ROOT)/flow/synth.tcl
