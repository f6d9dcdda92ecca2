include flow/common/platform.mk

.PHONY: polarization-synth polarization-floorplan polarization-place polarization-timing polarization-cts \
        polarization-grt polarization-route polarization-eco polarization-final polarization-early-abstract \
        polarization-tree-abstract polarization-final-image \
        polarization-abstract polarization-image

POLARIZATION_BUILD   := build/polarization
POLARIZATION_SCRIPTS := flow/polarization
POLARIZATION_THREADS := 6
# Clock tree and routing run on more threads; each stage repeats exactly at its own count.
POLARIZATION_ROUTE_THREADS := 8
POLARIZATION_RUN      = $(POLARIZATION_SCRIPTS)/run_stage.sh
POLARIZATION_SDC     := constraints/xpic_polarization_func.sdc constraints/xpic_polarization_shift.sdc
POLARIZATION_COMMON  := flow/common/platform.mk flow/common/views.tcl flow/common/tracks.tcl \
                        flow/common/routing.tcl flow/common/dont_use.tcl $(POLARIZATION_RUN)

POLARIZATION_SYNTH_NETLIST := $(POLARIZATION_BUILD)/synth.v
POLARIZATION_FLOORPLAN_ODB := $(POLARIZATION_BUILD)/2_1_floorplan.odb
POLARIZATION_SCAN_ODB      := $(POLARIZATION_BUILD)/2_2_scan.odb
POLARIZATION_PDN_ODB       := $(POLARIZATION_BUILD)/2_3_pdn.odb
POLARIZATION_GLOBAL_ODB    := $(POLARIZATION_BUILD)/3_1_global.odb
POLARIZATION_PLACED_ODB    := $(POLARIZATION_BUILD)/3_2_placed.odb
POLARIZATION_ABSTRACT      := $(POLARIZATION_BUILD)/abstract

# A step runs when the content of its inputs, or its own command, differs from the hash kept
# beside its output. File dates are not used, so a fresh checkout rebuilds nothing that is
# already built from the same content.
# $(1) output, $(2) input files, $(3) command
define polarization_step
	@mkdir -p $(dir $(1)) $(POLARIZATION_BUILD)/logs $(POLARIZATION_BUILD)/reports
	@sum=$$( { echo "$(subst ",\",$(subst $(CURDIR)/,,$(3)))"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1).sha256 && $(3) && echo "$$sum" > $(1).sha256; \
	fi
endef

# SYNTHESIS
POLARIZATION_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/polarization/*.sv))
POLARIZATION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(POLARIZATION_SCRIPTS)/config.mk PROJECT_ROOT=$(CURDIR) \
    WORK_HOME=$(CURDIR)/$(POLARIZATION_BUILD)/orfs NUM_CORES=1 YOSYS_MAX_THREADS=1 \
    OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
POLARIZATION_ORFS_RESULTS = $(POLARIZATION_BUILD)/orfs/results/$(PLATFORM)/polarization/base

polarization-synth:
	$(call polarization_step,$(POLARIZATION_SYNTH_NETLIST), \
	    $(POLARIZATION_RTL) $(POLARIZATION_SCRIPTS)/config.mk $(POLARIZATION_SDC) flow/common/platform.mk, \
	    $(POLARIZATION_ORFS) clean_synth >/dev/null && \
	    $(POLARIZATION_ORFS) synth > $(POLARIZATION_BUILD)/logs/synth.log 2>&1 && \
	    cp $(POLARIZATION_ORFS_RESULTS)/1_2_yosys.v $(POLARIZATION_SYNTH_NETLIST) && \
	    cp $(POLARIZATION_BUILD)/orfs/reports/$(PLATFORM)/polarization/base/synth_stat.txt \
	       $(POLARIZATION_BUILD)/synth_stat.txt)

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
polarization-floorplan: polarization-synth
	$(call polarization_step,$(POLARIZATION_FLOORPLAN_ODB), \
	    $(POLARIZATION_SYNTH_NETLIST) $(POLARIZATION_SCRIPTS)/floorplan.tcl $(POLARIZATION_SDC) \
	    $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) floorplan $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/floorplan.tcl \
	        NETLIST=$(POLARIZATION_SYNTH_NETLIST) OUTPUT=$(POLARIZATION_FLOORPLAN_ODB) READ_LEF=1)
	$(call polarization_step,$(POLARIZATION_SCAN_ODB), \
	    $(POLARIZATION_FLOORPLAN_ODB) $(POLARIZATION_SCRIPTS)/scan_replace.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) scan_replace $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/scan_replace.tcl \
	        INPUT=$(POLARIZATION_FLOORPLAN_ODB) OUTPUT=$(POLARIZATION_SCAN_ODB))
	$(call polarization_step,$(POLARIZATION_PDN_ODB), \
	    $(POLARIZATION_SCAN_ODB) $(POLARIZATION_SCRIPTS)/pdn.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) pdn $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/pdn.tcl \
	        INPUT=$(POLARIZATION_SCAN_ODB) OUTPUT=$(POLARIZATION_PDN_ODB))

# PLACEMENT AND SCAN STITCHING
polarization-place: polarization-floorplan
	$(call polarization_step,$(POLARIZATION_GLOBAL_ODB), \
	    $(POLARIZATION_PDN_ODB) $(POLARIZATION_SCRIPTS)/place.tcl $(POLARIZATION_SCRIPTS)/channel_buffers.tcl \
	    $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) place $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/place.tcl \
	        INPUT=$(POLARIZATION_PDN_ODB) OUTPUT=$(POLARIZATION_GLOBAL_ODB))
	$(call polarization_step,$(POLARIZATION_PLACED_ODB), \
	    $(POLARIZATION_GLOBAL_ODB) $(POLARIZATION_SCRIPTS)/scan_stitch.tcl \
	    $(POLARIZATION_SCRIPTS)/channel_buffers.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) scan_stitch $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/scan_stitch.tcl \
	        INPUT=$(POLARIZATION_GLOBAL_ODB) OUTPUT=$(POLARIZATION_PLACED_ODB) \
	        REPORT=$(POLARIZATION_BUILD)/reports/scan_chains.txt)

# PLACED TIMING AND UTILIZATION
POLARIZATION_REPORTS := $(POLARIZATION_BUILD)/reports

polarization-timing: polarization-place
	$(call polarization_step,$(POLARIZATION_REPORTS)/timing_func.rpt, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/timing.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) timing_func $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/timing.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) MODE=func OUTPUT=$(POLARIZATION_REPORTS)/timing_func.rpt)
	$(call polarization_step,$(POLARIZATION_REPORTS)/timing_shift.rpt, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/timing.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) timing_shift $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/timing.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) MODE=shift OUTPUT=$(POLARIZATION_REPORTS)/timing_shift.rpt)
	$(call polarization_step,$(POLARIZATION_REPORTS)/congestion.log, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/congestion.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) congestion $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/congestion.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) OUTPUT=$(POLARIZATION_REPORTS)/congestion && \
	    cp $(POLARIZATION_BUILD)/logs/congestion.log $(POLARIZATION_REPORTS)/congestion.log)
	$(call polarization_step,$(POLARIZATION_REPORTS)/ir_drop.log, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/ir_drop.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) ir_drop $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/ir_drop.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) CORNER=typ OUTPUT=$(POLARIZATION_REPORTS)/ir_drop && \
	    cp $(POLARIZATION_BUILD)/logs/ir_drop.log $(POLARIZATION_REPORTS)/ir_drop.log)
	$(call polarization_step,$(POLARIZATION_REPORTS)/floorplan.txt, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/report_floorplan.py, \
	    python3 $(POLARIZATION_SCRIPTS)/report_floorplan.py $(POLARIZATION_PLACED_ODB) \
	        $(POLARIZATION_REPORTS)/floorplan.txt)

# PLACED ABSTRACT
# The top's early flow in CI starts from the placed partition. One session a corner, so that
# each view has its own corner's clock-to-output.
POLARIZATION_EARLY_ABSTRACT := $(POLARIZATION_BUILD)/abstract_placed
POLARIZATION_EARLY_VIEW_INPUTS = $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/abstract.tcl $(POLARIZATION_SDC) \
                                 $(POLARIZATION_COMMON)

polarization-early-abstract: polarization-place
	$(call polarization_step,$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization.lef,$(POLARIZATION_EARLY_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) early_abstract_lef $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) VIEW=lef OUTPUT=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization.lef)
	$(call polarization_step,$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_slow.lib,$(POLARIZATION_EARLY_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) early_abstract_slow $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) VIEW=liberty CORNER=slow \
	        OUTPUT=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_slow.lib)
	$(call polarization_step,$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_typ.lib,$(POLARIZATION_EARLY_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) early_abstract_typ $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) VIEW=liberty CORNER=typ \
	        OUTPUT=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_typ.lib)
	$(call polarization_step,$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_fast.lib,$(POLARIZATION_EARLY_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) early_abstract_fast $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) VIEW=liberty CORNER=fast \
	        OUTPUT=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_fast.lib)

# LAYOUT PICTURE
# The picture is cut to 64 colors, which keeps it small enough to commit.
polarization-image: polarization-place
	$(call polarization_step,doc/images/xpic_polarization_placed.png, \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/image.tcl, \
	    $(POLARIZATION_RUN) image $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/image.tcl \
	        QT_QPA_PLATFORM=offscreen INPUT=$(POLARIZATION_PLACED_ODB) \
	        OUTPUT=$(POLARIZATION_BUILD)/reports/placed.png && \
	    convert $(POLARIZATION_BUILD)/reports/placed.png -colors 64 \
	        -set comment "Generated by make polarization-image from the placed partition" \
	        doc/images/xpic_polarization_placed.png)

# CLOCK TREE AND POST-TREE REPAIR
# Slow and fast corners are loaded together, so that hold is repaired at the fast corner.
POLARIZATION_CTS_ODB := $(POLARIZATION_BUILD)/4_cts.odb

polarization-cts: polarization-place
	$(call polarization_step,$(POLARIZATION_CTS_ODB), \
	    $(POLARIZATION_PLACED_ODB) $(POLARIZATION_SCRIPTS)/cts.tcl flow/common/clock_tree.tcl \
	    $(POLARIZATION_SCRIPTS)/channel_buffers.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) cts $(POLARIZATION_ROUTE_THREADS) $(POLARIZATION_SCRIPTS)/cts.tcl \
	        INPUT=$(POLARIZATION_PLACED_ODB) OUTPUT=$(POLARIZATION_CTS_ODB) CORNERS="slow fast")

# GLOBAL ROUTE, ANTENNAS AND FILL
POLARIZATION_GRT_ODB   := $(POLARIZATION_BUILD)/5_1_grt.odb
POLARIZATION_ROUTE_ODB := $(POLARIZATION_BUILD)/5_2_route.odb

polarization-grt: polarization-cts
	$(call polarization_step,$(POLARIZATION_GRT_ODB), \
	    $(POLARIZATION_CTS_ODB) $(POLARIZATION_SCRIPTS)/global_route.tcl flow/common/global_route.tcl flow/common/clock_tree.tcl \
	    $(POLARIZATION_SCRIPTS)/channel_buffers.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) global_route $(POLARIZATION_ROUTE_THREADS) $(POLARIZATION_SCRIPTS)/global_route.tcl \
	        INPUT=$(POLARIZATION_CTS_ODB) OUTPUT=$(POLARIZATION_GRT_ODB) REPORTS=$(POLARIZATION_REPORTS) \
	        CORNERS="slow fast")

# DETAILED ROUTE
# The clock trunks are routed alone first, in a session of their own, and held while the rest
# is routed (flow/common/trunks.tcl).
POLARIZATION_TRUNKS_ODB := $(POLARIZATION_BUILD)/5_2_trunks.odb
POLARIZATION_HELD_ODB   := $(POLARIZATION_BUILD)/5_2_held.odb

polarization-route: polarization-grt
	$(call polarization_step,$(POLARIZATION_TRUNKS_ODB), \
	    $(POLARIZATION_GRT_ODB) flow/common/route_trunks.tcl flow/common/trunks.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) route_trunks $(POLARIZATION_ROUTE_THREADS) flow/common/route_trunks.tcl \
	        INPUT=$(POLARIZATION_GRT_ODB) OUTPUT=$(POLARIZATION_TRUNKS_ODB) REPORTS=$(POLARIZATION_REPORTS) TAG=route)
	$(call polarization_step,$(POLARIZATION_HELD_ODB), \
	    $(POLARIZATION_TRUNKS_ODB) $(POLARIZATION_SCRIPTS)/detail_route.tcl flow/common/eco.tcl flow/common/diode_names.tcl flow/common/trunks.tcl \
	    flow/common/parasitics.tcl \
	    $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) detail_route $(POLARIZATION_ROUTE_THREADS) $(POLARIZATION_SCRIPTS)/detail_route.tcl \
	        INPUT=$(POLARIZATION_TRUNKS_ODB) OUTPUT=$(POLARIZATION_HELD_ODB) REPORTS=$(POLARIZATION_REPORTS))
	$(call polarization_step,$(POLARIZATION_ROUTE_ODB), \
	    $(POLARIZATION_HELD_ODB) flow/common/route_trunks.tcl flow/common/trunks.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) route_trunks_after $(POLARIZATION_ROUTE_THREADS) flow/common/route_trunks.tcl \
	        INPUT=$(POLARIZATION_HELD_ODB) OUTPUT=$(POLARIZATION_ROUTE_ODB) REPORTS=$(POLARIZATION_REPORTS) TAG=route_after)

# ECO ON THE ROUTED DATABASE
# The routed database is extracted in a session of its own. The repair session reads only that
# SPEF and gives the changed nets new global routes, and the routing session routes them in
# detail and extracts the result. The final stage reads its database.
POLARIZATION_ROUTE_SPEF      := $(POLARIZATION_BUILD)/route.spef
POLARIZATION_ECO_REPAIR_ODB  := $(POLARIZATION_BUILD)/5_3_eco_repair.odb
POLARIZATION_ECO_TRUNKS_ODB  := $(POLARIZATION_BUILD)/5_3_eco_trunks.odb
POLARIZATION_ECO_HELD_ODB    := $(POLARIZATION_BUILD)/5_3_eco_held.odb
POLARIZATION_ECO_ODB         := $(POLARIZATION_BUILD)/5_3_eco.odb
POLARIZATION_ECO_THREADS     := 8

polarization-eco: polarization-route
	$(call polarization_step,$(POLARIZATION_ROUTE_SPEF), \
	    $(POLARIZATION_ROUTE_ODB) flow/common/extract.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) extract_route $(POLARIZATION_ECO_THREADS) flow/common/extract.tcl \
	        INPUT=$(POLARIZATION_ROUTE_ODB) OUTPUT=$(POLARIZATION_ROUTE_SPEF))
	$(call polarization_step,$(POLARIZATION_ECO_REPAIR_ODB), \
	    $(POLARIZATION_ROUTE_ODB) $(POLARIZATION_ROUTE_SPEF) $(POLARIZATION_SCRIPTS)/eco.tcl $(POLARIZATION_SCRIPTS)/eco_repair.tcl \
	    flow/common/eco.tcl flow/common/diode_names.tcl flow/common/trunks.tcl flow/common/parasitics.tcl \
	    $(POLARIZATION_SCRIPTS)/channel_buffers.tcl flow/common/clock_tree.tcl flow/common/clock_ports.tcl $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) eco $(POLARIZATION_ECO_THREADS) $(POLARIZATION_SCRIPTS)/eco.tcl \
	        INPUT=$(POLARIZATION_ROUTE_ODB) OUTPUT=$(POLARIZATION_ECO_REPAIR_ODB) REPORTS=$(POLARIZATION_REPORTS) \
	        SPEF=$(POLARIZATION_ROUTE_SPEF) CORNERS="slow fast")
	$(call polarization_step,$(POLARIZATION_ECO_TRUNKS_ODB), \
	    $(POLARIZATION_ECO_REPAIR_ODB) flow/common/route_trunks.tcl flow/common/trunks.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) eco_route_trunks $(POLARIZATION_ECO_THREADS) flow/common/route_trunks.tcl \
	        INPUT=$(POLARIZATION_ECO_REPAIR_ODB) OUTPUT=$(POLARIZATION_ECO_TRUNKS_ODB) REPORTS=$(POLARIZATION_REPORTS) TAG=eco)
	$(call polarization_step,$(POLARIZATION_ECO_HELD_ODB), \
	    $(POLARIZATION_ECO_TRUNKS_ODB) $(POLARIZATION_SCRIPTS)/eco_route.tcl $(POLARIZATION_SCRIPTS)/eco_repair.tcl \
	    flow/common/eco.tcl flow/common/diode_names.tcl flow/common/trunks.tcl flow/common/parasitics.tcl \
	    $(POLARIZATION_SDC) $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) eco_route $(POLARIZATION_ECO_THREADS) $(POLARIZATION_SCRIPTS)/eco_route.tcl \
	        INPUT=$(POLARIZATION_ECO_TRUNKS_ODB) OUTPUT=$(POLARIZATION_ECO_HELD_ODB) REPORTS=$(POLARIZATION_REPORTS) \
	        SPEF=$(POLARIZATION_BUILD)/eco.spef CORNERS="slow fast")
	$(call polarization_step,$(POLARIZATION_ECO_ODB), \
	    $(POLARIZATION_ECO_HELD_ODB) flow/common/route_trunks.tcl flow/common/trunks.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) eco_route_trunks_after $(POLARIZATION_ECO_THREADS) flow/common/route_trunks.tcl \
	        INPUT=$(POLARIZATION_ECO_HELD_ODB) OUTPUT=$(POLARIZATION_ECO_ODB) REPORTS=$(POLARIZATION_REPORTS) TAG=eco_after)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
POLARIZATION_FINAL := $(POLARIZATION_BUILD)/final

polarization-final: polarization-eco
	$(call polarization_step,$(POLARIZATION_FINAL).odb, \
	    $(POLARIZATION_ECO_ODB) flow/common/finish.tcl flow/common/parasitics.tcl $(POLARIZATION_COMMON), \
	    $(POLARIZATION_RUN) finish $(POLARIZATION_ROUTE_THREADS) flow/common/finish.tcl \
	        INPUT=$(POLARIZATION_ECO_ODB) OUTPUT_PREFIX=$(POLARIZATION_FINAL))
	$(call polarization_step,$(POLARIZATION_FINAL).gds, \
	    $(POLARIZATION_FINAL).odb flow/common/gds.sh, \
	    flow/common/gds.sh xpic_polarization $(POLARIZATION_FINAL).def $(POLARIZATION_FINAL).gds \
	        "$(SRAM_LEFS)" "$(SRAM_GDS)" > $(POLARIZATION_BUILD)/logs/gds.log 2>&1)

# HAND-OFF VIEWS
# LEF abstract and Liberty from the routed partition with its extracted parasitics at each
# corner's capacitance scale. One session a corner, so that each view has its own corner's
# clock-to-output.
POLARIZATION_VIEW_INPUTS = $(POLARIZATION_FINAL).odb $(POLARIZATION_SCRIPTS)/abstract.tcl $(POLARIZATION_SDC) \
                           $(POLARIZATION_COMMON)

polarization-abstract: polarization-final
	$(call polarization_step,$(POLARIZATION_ABSTRACT)/xpic_polarization.lef,$(POLARIZATION_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) abstract_lef $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_FINAL).odb VIEW=lef OUTPUT=$(POLARIZATION_ABSTRACT)/xpic_polarization.lef)
	$(call polarization_step,$(POLARIZATION_ABSTRACT)/xpic_polarization_slow.lib,$(POLARIZATION_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) abstract_slow $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_FINAL).odb VIEW=liberty CORNER=slow SPEF=$(POLARIZATION_FINAL)_slow.spef \
	        OUTPUT=$(POLARIZATION_ABSTRACT)/xpic_polarization_slow.lib)
	$(call polarization_step,$(POLARIZATION_ABSTRACT)/xpic_polarization_typ.lib,$(POLARIZATION_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) abstract_typ $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_FINAL).odb VIEW=liberty CORNER=typ SPEF=$(POLARIZATION_FINAL)_typ.spef \
	        OUTPUT=$(POLARIZATION_ABSTRACT)/xpic_polarization_typ.lib)
	$(call polarization_step,$(POLARIZATION_ABSTRACT)/xpic_polarization_fast.lib,$(POLARIZATION_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) abstract_fast $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_FINAL).odb VIEW=liberty CORNER=fast SPEF=$(POLARIZATION_FINAL)_fast.spef \
	        OUTPUT=$(POLARIZATION_ABSTRACT)/xpic_polarization_fast.lib)

# VIEWS AFTER THE TREE
# The top's tree and routing start from the partition's views after its own tree and global
# route, with placement-estimated parasitics, so that the top need not wait for the partition's
# detailed routing. The top's sign-off reads the routed views.
POLARIZATION_TREE_ABSTRACT := $(POLARIZATION_BUILD)/abstract_tree
POLARIZATION_TREE_VIEW_INPUTS = $(POLARIZATION_GRT_ODB) $(POLARIZATION_SCRIPTS)/abstract.tcl $(POLARIZATION_SDC) \
                                $(POLARIZATION_COMMON)

polarization-tree-abstract: polarization-grt
	$(call polarization_step,$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_slow.lib,$(POLARIZATION_TREE_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) tree_abstract_slow $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_GRT_ODB) VIEW=liberty CORNER=slow TREE_BUILT=1 \
	        OUTPUT=$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_slow.lib)
	$(call polarization_step,$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_typ.lib,$(POLARIZATION_TREE_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) tree_abstract_typ $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_GRT_ODB) VIEW=liberty CORNER=typ TREE_BUILT=1 \
	        OUTPUT=$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_typ.lib)
	$(call polarization_step,$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_fast.lib,$(POLARIZATION_TREE_VIEW_INPUTS), \
	    $(POLARIZATION_RUN) tree_abstract_fast $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/abstract.tcl \
	        INPUT=$(POLARIZATION_GRT_ODB) VIEW=liberty CORNER=fast TREE_BUILT=1 \
	        OUTPUT=$(POLARIZATION_TREE_ABSTRACT)/xpic_polarization_fast.lib)

# ROUTED LAYOUT PICTURE
polarization-final-image: polarization-final
	$(call polarization_step,doc/images/xpic_polarization_routed.png, \
	    $(POLARIZATION_FINAL).odb $(POLARIZATION_SCRIPTS)/image.tcl, \
	    $(POLARIZATION_RUN) final_image $(POLARIZATION_THREADS) $(POLARIZATION_SCRIPTS)/image.tcl \
	        QT_QPA_PLATFORM=offscreen INPUT=$(POLARIZATION_FINAL).odb \
	        OUTPUT=$(POLARIZATION_BUILD)/reports/routed.png && \
	    convert $(POLARIZATION_BUILD)/reports/routed.png -colors 64 \
	        -set comment "Generated by make polarization-final-image from the routed partition" \
	        doc/images/xpic_polarization_routed.png)
