# hazard_engine synthesis settings for OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hazard_engine
export DESIGN_NICKNAME = hazard_engine
export NUM_CORES = 4

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LIBRARY := $(PROJECT)/build/library
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifeq ($(wildcard $(LIBRARY)/dont_use.txt),)
  $(error no approved library in $(LIBRARY): run make library first)
endif

# Sources
# The file list is the one of designs/hazard_engine.json, which holds the strip's RTL too.
export VERILOG_FILES := $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/hazard_engine.json))
export SDC_FILE = $(PROJECT)/flow/constraints/hazard_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# The top holds no memory of its own, but the strip's views name the kit's, so the top carries them too.
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_SLOW = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_TYP = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# Hardened strip
# Synthesis keeps the strip a black box, which gives the same netlist as its views would; the project's
# own stages read the strip's abstract and timing views after that.
export SYNTH_BLACKBOXES = hazard_strip
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/hazard_engine/strip_parameters.tcl

# Approved library
# The kit ships its memories' fast views at -55 C beside the cells' -40 C, and these are the ones paired.
export SLOW_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW)
export FAST_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST)
export TYP_LIB_FILES = $(LIBRARY)/sg13g2_stdcell_typ_1p20V_25C.lib $(MACRO_TYP)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export DONT_USE_CELLS := $(shell cat $(LIBRARY)/dont_use.txt)

# Synthesis
# The flow cannot read the period from the SDC, which picks it by mode.
export ABC_CLOCK_PERIOD_IN_PS = 8470
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export REMOVE_ABC_BUFFERS = 1
