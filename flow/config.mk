# Synthesis set-up

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = channel_estimator
export DESIGN_NICKNAME = channel_estimator

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/synth.sdc

# SRAM and pad views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PROJECT_ROOT)/build/flow/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
export CORNERS = slow fast

# Mapping
# Keep ABC off the pad cells, which it otherwise takes for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# Let the twiddle table through
# The 128-entry twiddle table is read-only and maps to logic, but Yosys
# reports it as a 6,400-bit memory, over the flow's 4,096-bit guard.
export SYNTH_MEMORY_MAX_BITS = 8192
