include $(PROJECT_ROOT)/flow/common/platform.mk

# DESIGN
export DESIGN_NAME     = ratsnake_xpic
export DESIGN_NICKNAME = top
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/polarization/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/ratsnake_xpic_func.sdc

# PARTITION
# The partition is hardened on its own and placed as a macro, so synthesis reads only its
# ports and keeps its four instances as black boxes. Its RTL still names the SRAMs, which the
# reader knows from their Liberty views.
export SYNTH_BLACKBOXES = xpic_polarization
export ADDITIONAL_LIBS   = $(SRAM_LIBS_slow)

export LIB_FILES = $(CELL_LIB_slow) $(SRAM_LIBS_slow)

# SYNTHESIS
# Module names survive into the netlist, which the floorplan uses to find the spine's units.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SKIP_REPORT_METRICS    = 1
