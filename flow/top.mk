include flow/common/platform.mk

.PHONY: top-synth top-floorplan top-place top-image top-cts top-grt top-route top-eco top-final top-views top-final-image

TOP_BUILD   ?= build/top
TOP_SCRIPTS := flow/top
TOP_RUN     := $(TOP_SCRIPTS)/run_stage.sh
TOP_SDC     := constraints/ratsnake_xpic_func.sdc constraints/ratsnake_xpic_shift.sdc
TOP_COMMON  := flow/common/platform.mk flow/common/views.tcl flow/common/tracks.tcl \
               flow/common/routing.tcl flow/top/wire_values.tcl flow/common/dont_use.tcl $(TOP_RUN)

TOP_SYNTH_NETLIST  := $(TOP_BUILD)/synth.v
TOP_FLOORPLAN_ODB  := $(TOP_BUILD)/1_floorplan.odb
TOP_SCAN_ODB       := $(TOP_BUILD)/2_scan_replace.odb
TOP_PDN_ODB        := $(TOP_BUILD)/3_pdn.odb
TOP_GLOBAL_ODB     := $(TOP_BUILD)/4_global_place.odb
TOP_STITCHED_ODB   := $(TOP_BUILD)/5_scan_stitch.odb
TOP_PLACED_ODB     := $(TOP_BUILD)/6_placed.odb
TOP_REPORTS        := $(TOP_BUILD)/reports
TOP_IMAGE          := doc/images/ratsnake_xpic_placed.png

# Every stage reads the routed partition's views. The second route read the placed partition's
# abstract up to the tree: its Metal1 to Metal5 obstructions differ from the routed partition's,
# so sign-off failed the macro and two top wires touched the partition's Metal4 at its west edge.
# Pointing TOP_PARTITION_TARGET, TOP_PARTITION_LEF, TOP_PARTITION_LIB and TOP_ROUTED_PARTITION_LIB
# at the placed or tree views lets the top start while the partition is routed.
TOP_PARTITION_TARGET ?= polarization-abstract
TOP_PARTITION_LEF    ?= build/polarization/abstract/xpic_polarization.lef
TOP_PARTITION_LIB    ?= build/polarization/abstract/xpic_polarization_slow.lib
TOP_ROUTED_PARTITION_LIB ?= build/polarization/abstract/xpic_polarization_slow.lib
TOP_FINAL_PARTITION_LIB  := build/polarization/abstract/xpic_polarization_slow.lib

# A step runs when the content of its inputs, or its own command, differs from the hash kept
# beside its output. File dates are not read.
# $(1) output, $(2) input files, $(3) command
define top_step
	@mkdir -p $(dir $(1)) $(TOP_BUILD)/logs
	@sum=$$( { echo "$(subst ",\",$(subst $(CURDIR)/,,$(3)))"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1).sha256 && $(3) && echo "$$sum" > $(1).sha256; \
	fi
endef

TOP_PARTITION_ENV = PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)

# SYNTHESIS
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_SCRIPTS)/config.mk PROJECT_ROOT=$(CURDIR) \
    PARTITION_LEF=$(CURDIR)/$(TOP_PARTITION_LEF) PARTITION_LIB=$(CURDIR)/$(TOP_PARTITION_LIB) \
    WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=1 YOSYS_MAX_THREADS=1 \
    OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
TOP_ORFS_RESULTS = $(CURDIR)/$(TOP_BUILD)/orfs/results/$(PLATFORM)/top/base

top-synth: $(TOP_PARTITION_TARGET)
	$(call top_step,$(TOP_SYNTH_NETLIST), \
	    $(TOP_RTL) $(TOP_PARTITION_LIB) $(TOP_SCRIPTS)/config.mk $(TOP_SDC) flow/common/platform.mk, \
	    $(TOP_ORFS) clean_synth >/dev/null && \
	    $(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 && \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_SYNTH_NETLIST) && \
	    cp $(TOP_BUILD)/orfs/reports/$(PLATFORM)/top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt)

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
top-floorplan: top-synth
	$(call top_step,$(TOP_FLOORPLAN_ODB), \
	    $(TOP_SYNTH_NETLIST) $(TOP_PARTITION_LEF) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/1_floorplan $(TOP_SCRIPTS)/floorplan.tcl \
	        TOP_NETLIST=$(TOP_SYNTH_NETLIST) $(TOP_PARTITION_ENV) OUTPUT_DB=$(TOP_FLOORPLAN_ODB))
	$(call top_step,$(TOP_SCAN_ODB), \
	    $(TOP_FLOORPLAN_ODB) $(TOP_SCRIPTS)/scan_replace.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/2_scan_replace $(TOP_SCRIPTS)/scan_replace.tcl \
	        INPUT_DB=$(TOP_FLOORPLAN_ODB) OUTPUT_DB=$(TOP_SCAN_ODB))
	$(call top_step,$(TOP_PDN_ODB), \
	    $(TOP_SCAN_ODB) $(TOP_SCRIPTS)/pdn.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/3_pdn $(TOP_SCRIPTS)/pdn.tcl \
	        INPUT_DB=$(TOP_SCAN_ODB) OUTPUT_DB=$(TOP_PDN_ODB))

# PLACEMENT, SCAN STITCHING AND PLACED TIMING
TOP_FUNC_ENV = SDC_FILE=constraints/ratsnake_xpic_func.sdc $(TOP_PARTITION_ENV)

top-place: top-floorplan
	$(call top_step,$(TOP_GLOBAL_ODB), \
	    $(TOP_PDN_ODB) $(TOP_PARTITION_LIB) $(TOP_SCRIPTS)/global_place.tcl $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/4_global_place $(TOP_SCRIPTS)/global_place.tcl \
	        INPUT_DB=$(TOP_PDN_ODB) OUTPUT_DB=$(TOP_GLOBAL_ODB) $(TOP_FUNC_ENV))
	$(call top_step,$(TOP_STITCHED_ODB), \
	    $(TOP_GLOBAL_ODB) $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/5_scan_stitch $(TOP_SCRIPTS)/scan_stitch.tcl \
	        INPUT_DB=$(TOP_GLOBAL_ODB) OUTPUT_DB=$(TOP_STITCHED_ODB))
	$(call top_step,$(TOP_PLACED_ODB), \
	    $(TOP_STITCHED_ODB) $(TOP_PARTITION_LIB) $(TOP_SCRIPTS)/detail_place.tcl $(TOP_SCRIPTS)/fences.tcl \
	    $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/6_detail_place $(TOP_SCRIPTS)/detail_place.tcl \
	        INPUT_DB=$(TOP_STITCHED_ODB) OUTPUT_DB=$(TOP_PLACED_ODB) $(TOP_FUNC_ENV))
	$(call top_step,$(TOP_REPORTS)/func/summary.txt, \
	    $(TOP_PLACED_ODB) $(TOP_PARTITION_LIB) $(TOP_SCRIPTS)/timing.tcl $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/7_timing_func $(TOP_SCRIPTS)/timing.tcl \
	        INPUT_DB=$(TOP_PLACED_ODB) SDC_FILE=constraints/ratsnake_xpic_func.sdc MODE=func \
	        REPORT_DIR=$(TOP_REPORTS)/func $(TOP_PARTITION_ENV))
	$(call top_step,$(TOP_REPORTS)/shift/summary.txt, \
	    $(TOP_PLACED_ODB) $(TOP_PARTITION_LIB) $(TOP_SCRIPTS)/timing.tcl $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/7_timing_shift $(TOP_SCRIPTS)/timing.tcl \
	        INPUT_DB=$(TOP_PLACED_ODB) SDC_FILE=constraints/ratsnake_xpic_shift.sdc MODE=shift \
	        REPORT_DIR=$(TOP_REPORTS)/shift $(TOP_PARTITION_ENV))
	$(call top_step,$(TOP_REPORTS)/congestion.txt, \
	    $(TOP_PLACED_ODB) $(TOP_SCRIPTS)/congestion.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/8_congestion $(TOP_SCRIPTS)/congestion.tcl \
	        INPUT_DB=$(TOP_PLACED_ODB) REPORT_DIR=$(TOP_REPORTS) && \
	    grep -A 10 GRT-0096 $(TOP_BUILD)/logs/8_congestion.log > $(TOP_REPORTS)/congestion.txt)
	$(call top_step,$(TOP_REPORTS)/floorplan.txt, \
	    $(TOP_PLACED_ODB) $(TOP_SCRIPTS)/report_floorplan.py, \
	    openroad -python -exit -no_init $(TOP_SCRIPTS)/report_floorplan.py $(TOP_PLACED_ODB) \
	        $(TOP_REPORTS)/floorplan.txt > $(TOP_BUILD)/logs/report_floorplan.log 2>&1)

# LAYOUT PICTURE
# Drawn in the build folder, where its hash is kept, and copied to the documents.
TOP_IMAGE_BUILD := $(TOP_BUILD)/$(notdir $(TOP_IMAGE))

top-image: top-place
	$(call top_step,$(TOP_IMAGE_BUILD), \
	    $(TOP_PLACED_ODB) $(TOP_SCRIPTS)/image.tcl, \
	    $(TOP_RUN) $(TOP_BUILD)/logs/image $(TOP_SCRIPTS)/image.tcl \
	        QT_QPA_PLATFORM=offscreen INPUT_DB=$(TOP_PLACED_ODB) IMAGE=$(TOP_IMAGE_BUILD))
	cp $(TOP_IMAGE_BUILD) $(TOP_IMAGE)

# CLOCK TREE
# Slow and fast corners are loaded together, with the partition's view at each.
TOP_CTS_ODB   := $(TOP_BUILD)/7_cts.odb
TOP_GRT_ODB   := $(TOP_BUILD)/8_1_grt.odb
TOP_ROUTE_ODB := $(TOP_BUILD)/8_2_route.odb
TOP_FINAL     := $(TOP_BUILD)/final
TOP_PARTITION_VIEWS = $(TOP_ROUTED_PARTITION_LIB) $(subst _slow.lib,_fast.lib,$(TOP_ROUTED_PARTITION_LIB)) \
                      $(subst _slow.lib,_typ.lib,$(TOP_ROUTED_PARTITION_LIB))
TOP_ROUTE_ENV = SDC_FILE=constraints/ratsnake_xpic_func.sdc PARTITION_LIB=$(TOP_ROUTED_PARTITION_LIB) \
                CORNERS="slow fast" STAGE_THREADS=8

top-cts: top-place $(TOP_PARTITION_TARGET)
	$(call top_step,$(TOP_CTS_ODB), \
	    $(TOP_PLACED_ODB) $(TOP_PARTITION_VIEWS) $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/fences.tcl flow/common/clock_tree.tcl \
	    $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/9_cts $(TOP_SCRIPTS)/cts.tcl \
	        INPUT_DB=$(TOP_PLACED_ODB) OUTPUT_DB=$(TOP_CTS_ODB) $(TOP_ROUTE_ENV))

# GLOBAL ROUTE, ANTENNAS AND FILL
top-grt: top-cts
	$(call top_step,$(TOP_GRT_ODB), \
	    $(TOP_CTS_ODB) $(TOP_PARTITION_VIEWS) $(TOP_SCRIPTS)/global_route.tcl flow/common/global_route.tcl \
	    $(TOP_SCRIPTS)/fences.tcl flow/common/clock_tree.tcl $(TOP_SDC) $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/10_global_route $(TOP_SCRIPTS)/global_route.tcl \
	        INPUT_DB=$(TOP_CTS_ODB) OUTPUT_DB=$(TOP_GRT_ODB) REPORT_DIR=$(TOP_REPORTS) $(TOP_ROUTE_ENV))

# DETAILED ROUTE
# The clock trunks are routed alone first, in a session of their own, and held while the rest
# is routed (flow/common/trunks.tcl).
TOP_TRUNKS_ODB := $(TOP_BUILD)/8_0_trunks.odb
TOP_HELD_ODB   := $(TOP_BUILD)/8_2_held.odb

# The trunks left without a wire by a routing session (flow/common/trunks.tcl), routed alone.
# $(1) input, $(2) output, $(3) log, $(4) tag
define top_trunks_after
	$(call top_step,$(2), \
	    $(1) flow/common/route_trunks.tcl flow/common/trunks.tcl $(TOP_SCRIPTS)/trunk_access.tcl $(TOP_COMMON), \
	    rm -f $(TOP_REPORTS)/trunk_route_drc_$(4).rpt && \
	    $(TOP_RUN) $(TOP_BUILD)/logs/$(3) flow/common/route_trunks.tcl \
	        INPUT=$(1) OUTPUT=$(2) REPORTS=$(TOP_REPORTS) TAG=$(4) \
	        LEVEL_TCL="flow/top/wire_values.tcl $(TOP_SCRIPTS)/trunk_access.tcl" STAGE_THREADS=8)
endef

top-route: top-grt
	$(call top_step,$(TOP_TRUNKS_ODB), \
	    $(TOP_GRT_ODB) flow/common/route_trunks.tcl flow/common/trunks.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/11_route_trunks flow/common/route_trunks.tcl \
	        INPUT=$(TOP_GRT_ODB) OUTPUT=$(TOP_TRUNKS_ODB) REPORTS=$(TOP_REPORTS) TAG=route \
	        LEVEL_TCL=flow/top/wire_values.tcl STAGE_THREADS=8)
	$(call top_step,$(TOP_HELD_ODB), \
	    $(TOP_TRUNKS_ODB) $(TOP_SCRIPTS)/detail_route.tcl flow/common/diode_names.tcl flow/common/trunks.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/11_detail_route $(TOP_SCRIPTS)/detail_route.tcl \
	        INPUT_DB=$(TOP_TRUNKS_ODB) OUTPUT_DB=$(TOP_HELD_ODB) REPORT_DIR=$(TOP_REPORTS) STAGE_THREADS=8)
	$(call top_trunks_after,$(TOP_HELD_ODB),$(TOP_ROUTE_ODB),11_route_trunks_after,route_after)

# ECO ON THE ROUTED DATABASE
# Repair with the extracted parasitics, then incremental global and detailed routing of the
# changed nets. It reads the partition's views after its tree, as the tree and routing did. The
# routed database is extracted in a session of its own, since the extraction rewrites the wires
# that the detailed router later reads. A second round repairs what the first one's routing
# left: after the first round of the build on the two-stage exchange, two hold misses at scan
# inputs in the stem (-0.075 ns, fast corner) and 4 slew pins. A last pass (eco_fix.tcl), on
# the parasitics extracted from the second round, shortens delay cells on paths that miss setup
# and gives the gates still over the antenna ratio their diodes.
TOP_ROUTE_SPEF  := $(TOP_BUILD)/route.spef
TOP_ECO_HELD_ODB    := $(TOP_BUILD)/8_3_eco_held.odb
TOP_ECO_ODB     := $(TOP_BUILD)/8_3_eco.odb
TOP_SECOND_HELD_ODB := $(TOP_BUILD)/8_4_eco_held.odb
TOP_ECO_SPEF    := $(TOP_BUILD)/eco.spef
TOP_RENAMED_ODB := $(TOP_BUILD)/8_4_renamed.odb
TOP_SECOND_ODB  := $(TOP_BUILD)/8_4_eco.odb
TOP_SECOND_SPEF := $(TOP_BUILD)/eco_second.spef
TOP_FIX_HELD_ODB := $(TOP_BUILD)/8_5_fix_held.odb
TOP_FIX_ODB     := $(TOP_BUILD)/8_5_fix.odb
TOP_ECO_INPUTS   = $(TOP_PARTITION_VIEWS) $(TOP_SCRIPTS)/eco.tcl flow/common/eco.tcl flow/common/diode_names.tcl flow/common/trunks.tcl \
                   flow/common/parasitics.tcl \
                   flow/polarization/eco_repair.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/antenna.tcl flow/common/clock_tree.tcl \
                   flow/common/clock_ports.tcl \
                   $(TOP_SDC) \
                   $(TOP_COMMON)

top-eco: top-route
	$(call top_step,$(TOP_ROUTE_SPEF), \
	    $(TOP_ROUTE_ODB) flow/common/extract.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_extract_route flow/common/extract.tcl \
	        INPUT=$(TOP_ROUTE_ODB) OUTPUT=$(TOP_ROUTE_SPEF) STAGE_THREADS=8)
	$(call top_step,$(TOP_ECO_HELD_ODB), \
	    $(TOP_ROUTE_ODB) $(TOP_ROUTE_SPEF) $(TOP_ECO_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_eco $(TOP_SCRIPTS)/eco.tcl \
	        INPUT_DB=$(TOP_ROUTE_ODB) OUTPUT_DB=$(TOP_ECO_HELD_ODB) REPORT_DIR=$(TOP_REPORTS) \
	        SHORT_REPORTS="$(TOP_REPORTS)/detail_route_drc.rpt $(TOP_REPORTS)/trunk_route_drc_route_after.rpt" \
	        SPEF=$(TOP_ROUTE_SPEF) $(TOP_ROUTE_ENV))
	$(call top_trunks_after,$(TOP_ECO_HELD_ODB),$(TOP_ECO_ODB),12_eco_trunks_after,eco_after)
	$(call top_step,$(TOP_ECO_SPEF), \
	    $(TOP_ECO_ODB) flow/common/extract.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_extract_eco flow/common/extract.tcl \
	        INPUT=$(TOP_ECO_ODB) OUTPUT=$(TOP_ECO_SPEF) STAGE_THREADS=8)
	$(call top_step,$(TOP_RENAMED_ODB), \
	    $(TOP_ECO_ODB) $(TOP_SCRIPTS)/eco_rename.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_eco_rename $(TOP_SCRIPTS)/eco_rename.tcl \
	        INPUT_DB=$(TOP_ECO_ODB) OUTPUT_DB=$(TOP_RENAMED_ODB))
	$(call top_step,$(TOP_SECOND_HELD_ODB), \
	    $(TOP_RENAMED_ODB) $(TOP_ECO_SPEF) $(TOP_ECO_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_eco_second $(TOP_SCRIPTS)/eco.tcl \
	        INPUT_DB=$(TOP_RENAMED_ODB) OUTPUT_DB=$(TOP_SECOND_HELD_ODB) REPORT_DIR=$(TOP_REPORTS) \
	        SHORT_REPORTS="$(TOP_REPORTS)/eco_route_drc.rpt $(TOP_REPORTS)/trunk_route_drc_eco_after.rpt" \
	        SPEF=$(TOP_ECO_SPEF) $(TOP_ROUTE_ENV))
	$(call top_trunks_after,$(TOP_SECOND_HELD_ODB),$(TOP_SECOND_ODB),12_eco_second_trunks_after,eco_second_after)
	$(call top_step,$(TOP_SECOND_SPEF), \
	    $(TOP_SECOND_ODB) flow/common/extract.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_extract_second flow/common/extract.tcl \
	        INPUT=$(TOP_SECOND_ODB) OUTPUT=$(TOP_SECOND_SPEF) STAGE_THREADS=8)
	$(call top_step,$(TOP_FIX_HELD_ODB), \
	    $(TOP_SECOND_ODB) $(TOP_SECOND_SPEF) $(TOP_SCRIPTS)/eco_fix.tcl $(TOP_ECO_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/12_eco_fix $(TOP_SCRIPTS)/eco_fix.tcl \
	        INPUT_DB=$(TOP_SECOND_ODB) OUTPUT_DB=$(TOP_FIX_HELD_ODB) REPORT_DIR=$(TOP_REPORTS) \
	        SPEF=$(TOP_SECOND_SPEF) $(TOP_ROUTE_ENV))
	$(call top_trunks_after,$(TOP_FIX_HELD_ODB),$(TOP_FIX_ODB),12_eco_fix_trunks_after,eco_fix_after)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The partition's GDS brings its SRAMs along.
top-final: top-eco polarization-final
	$(call top_step,$(TOP_FINAL).odb, \
	    $(TOP_FIX_ODB) flow/common/finish.tcl flow/common/parasitics.tcl $(TOP_COMMON), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/13_finish flow/common/finish.tcl \
	        INPUT=$(TOP_FIX_ODB) OUTPUT_PREFIX=$(TOP_FINAL) STAGE_THREADS=8)
	$(call top_step,$(TOP_FINAL).gds, \
	    $(TOP_FINAL).odb $(POLARIZATION_FINAL).gds flow/common/gds.sh, \
	    flow/common/gds.sh ratsnake_xpic $(TOP_FINAL).def $(TOP_FINAL).gds \
	        "$(SRAM_LEFS) $(CURDIR)/$(POLARIZATION_ABSTRACT)/xpic_polarization.lef" "$(CURDIR)/$(POLARIZATION_FINAL).gds" \
	        > $(TOP_BUILD)/logs/14_gds.log 2>&1)

# HAND-OFF VIEWS
# LEF abstract and one Liberty a corner, each corner in a session of its own, beside the final
# netlist, parasitics, GDS and both modes' constraints.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_INPUTS = $(TOP_FINAL).odb $(TOP_FINAL_PARTITION_LIB) $(subst _slow,_typ,$(TOP_FINAL_PARTITION_LIB)) \
                  $(subst _slow,_fast,$(TOP_FINAL_PARTITION_LIB)) $(TOP_SCRIPTS)/views.tcl $(TOP_SDC) $(TOP_COMMON)

top-views: top-final polarization-abstract
	$(call top_step,$(TOP_VIEWS)/ratsnake_xpic.lef,$(TOP_VIEW_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/15_view_lef $(TOP_SCRIPTS)/views.tcl \
	        INPUT_DB=$(TOP_FINAL).odb VIEW=lef OUTPUT=$(TOP_VIEWS)/ratsnake_xpic.lef PARTITION_LIB=$(TOP_FINAL_PARTITION_LIB))
	$(call top_step,$(TOP_VIEWS)/ratsnake_xpic_slow.lib,$(TOP_VIEW_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/15_view_slow $(TOP_SCRIPTS)/views.tcl \
	        INPUT_DB=$(TOP_FINAL).odb VIEW=liberty CORNER=slow SPEF=$(TOP_FINAL)_slow.spef \
	        OUTPUT=$(TOP_VIEWS)/ratsnake_xpic_slow.lib PARTITION_LIB=$(TOP_FINAL_PARTITION_LIB))
	$(call top_step,$(TOP_VIEWS)/ratsnake_xpic_typ.lib,$(TOP_VIEW_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/15_view_typ $(TOP_SCRIPTS)/views.tcl \
	        INPUT_DB=$(TOP_FINAL).odb VIEW=liberty CORNER=typ SPEF=$(TOP_FINAL)_typ.spef \
	        OUTPUT=$(TOP_VIEWS)/ratsnake_xpic_typ.lib PARTITION_LIB=$(TOP_FINAL_PARTITION_LIB))
	$(call top_step,$(TOP_VIEWS)/ratsnake_xpic_fast.lib,$(TOP_VIEW_INPUTS), \
	    $(TOP_RUN) $(TOP_BUILD)/logs/15_view_fast $(TOP_SCRIPTS)/views.tcl \
	        INPUT_DB=$(TOP_FINAL).odb VIEW=liberty CORNER=fast SPEF=$(TOP_FINAL)_fast.spef \
	        OUTPUT=$(TOP_VIEWS)/ratsnake_xpic_fast.lib PARTITION_LIB=$(TOP_FINAL_PARTITION_LIB))
	cp $(TOP_FINAL).v $(TOP_FINAL)_slow.spef $(TOP_FINAL)_typ.spef $(TOP_FINAL)_fast.spef \
	    $(TOP_FINAL).gds $(TOP_SDC) $(TOP_VIEWS)/

# ROUTED LAYOUT PICTURE
TOP_ROUTED_IMAGE := doc/images/ratsnake_xpic_routed.png

top-final-image: top-final
	$(call top_step,$(TOP_BUILD)/routed.png, \
	    $(TOP_FINAL).odb $(TOP_SCRIPTS)/image.tcl, \
	    $(TOP_RUN) $(TOP_BUILD)/logs/routed_image $(TOP_SCRIPTS)/image.tcl \
	        QT_QPA_PLATFORM=offscreen INPUT_DB=$(TOP_FINAL).odb IMAGE=$(TOP_BUILD)/routed.png)
	convert $(TOP_BUILD)/routed.png -colors 64 \
	    -set comment "Generated by make top-final-image from the routed top" $(TOP_ROUTED_IMAGE)
