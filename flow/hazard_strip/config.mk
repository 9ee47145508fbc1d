# hazard_strip synthesis settings for OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hazard_strip
export DESIGN_NICKNAME = hazard_strip
export NUM_CORES = 4

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LIBRARY := $(PROJECT)/build/library
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifeq ($(wildcard $(LIBRARY)/dont_use.txt),)
  $(error no approved library in $(LIBRARY): run make library first)
endif

# Sources
# The file list is the one of designs/hazard_strip.json, so that synthesis and sign-off read the same RTL.
export VERILOG_FILES := $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/hazard_strip.json))
export SDC_FILE = $(PROJECT)/flow/constraints/hazard_strip.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

# Approved library
# The kit ships its memories' fast views at -55 C beside the cells' -40 C, and these are the ones paired.
export SLOW_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export DONT_USE_CELLS := $(shell cat $(LIBRARY)/dont_use.txt)

# Synthesis
# The flow cannot read the period from the SDC, which picks it by mode.
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export REMOVE_ABC_BUFFERS = 1

# Routing layers
# Signals stay on Metal2 to Metal5; TopMetal1 carries the strip's supply pins.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
