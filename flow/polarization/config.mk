include $(PROJECT_ROOT)/flow/common/platform.mk

# DESIGN
export DESIGN_NAME     = xpic_polarization
export DESIGN_NICKNAME = polarization
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/polarization/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/xpic_polarization_func.sdc

# SRAMS
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS_slow)

# Map at the slow corner, where the design is closed.
export LIB_FILES = $(CELL_LIB_slow) $(SRAM_LIBS_slow)

# SYNTHESIS
# The area script maps for delay and met the period where the speed script missed it.
# Constants are carried across the kept module boundaries: without that, every constant
# operand of a multiplier or adder tree stayed a gate with a tie cell on its input.
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 1
export SYNTH_OPT_HIER      = 1
export ABC_AREA            = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SKIP_REPORT_METRICS = 1
