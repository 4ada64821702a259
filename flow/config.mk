# ------------------------------------------------------------------
# config.mk: ORFS synthesis settings for whinchat_hdr
# ------------------------------------------------------------------

export DESIGN_NAME     = whinchat_hdr
export DESIGN_NICKNAME = whinchat_hdr
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

# Every view comes from the kit itself, not from the platform's copies,
# so that the flow and sign-off read the same LEF and Liberty files.
KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR = $(KIT_DIR)/sg13g2_stdcell
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export TECH_LEF = $(CELL_DIR)/lef/sg13g2_tech.lef
export SC_LEF   = $(CELL_DIR)/lef/sg13g2_stdcell.lef

export ADDITIONAL_LEFS      = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)

export SLOW_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export GDS_FILES      = $(CELL_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

export CORNERS = slow fast

# map at the corner that sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) is missing, so the RTL file list is unknown)
endif
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 8340

# ABC's area script maps for delay, and on this kit it gives faster logic
# than the default script.
export ABC_AREA = 1
