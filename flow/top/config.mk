include $(PROJECT_ROOT)/flow/common/platform.mk

# DESIGN
export DESIGN_NAME     = ratsnake_xpic
export DESIGN_NICKNAME = top
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ratsnake_xpic_func.sdc

# PARTITION
# The partition is a hardened macro, so synthesis maps the top against its Liberty view and its
# four instances stay black boxes without parameters, as the netlist readers need them. The
# common wrappers name the SRAMs, which the reader knows from their own views.
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB) $(SRAM_LIBS_slow)
export LIB_FILES       = $(CELL_LIB_slow) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Module names survive into the netlist, which the floorplan uses to find the spine's units.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SKIP_REPORT_METRICS    = 1
