# Ratsnake-XPIC build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
# KLayout's Python, for the GDS checks; python3 has the klayout module too.
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test model-test cases bench fourstate function-polarization function-top \
        early-polarization early-top top-early-place floorplan-checks signoff views clean \
        scan-shift scan-shift-placed physical-trunk-sample kit-grid-sample physical-checks flat-timing clock-report \
        top-extra-drc top-strict-antenna top-checks-sample \
        timing-reports clock-trunk-report logic-proofs level-slew level-slew-sample

all: ci

-include flow/polarization.mk
-include flow/top.mk

# FUNCTION

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

bench:
	bash tests/bench/run_bench.sh

# SIGNOFF CHECKS RUN IN CI

function-polarization:
	$(SIGNOFF) run signoff/xpic_polarization.toml --only lock,design,bench,mutants,coverage

function-top:
	$(SIGNOFF) run signoff/ratsnake_xpic.toml --only lock,design,bench,mutants,coverage

early-polarization: polarization-place
	$(SIGNOFF) run signoff/xpic_polarization.toml --early $(POLARIZATION_PLACED_ODB)

# CI places the top in a folder of its own on the placed partition's abstract, since the
# routed views take longer than CI allows. Its early sign-off configuration is the committed
# one with the top's files and the partition's views changed to those.
TOP_EARLY_BUILD := build/top_early
TOP_EARLY_PLACED_ODB := $(TOP_EARLY_BUILD)/6_placed.odb

top-early-place: polarization-early-abstract
	$(MAKE) --no-print-directory top-place TOP_BUILD=$(TOP_EARLY_BUILD) \
	    TOP_PARTITION_TARGET=polarization-early-abstract \
	    TOP_PARTITION_LEF=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization.lef \
	    TOP_PARTITION_LIB=$(POLARIZATION_EARLY_ABSTRACT)/xpic_polarization_slow.lib

early-top: top-early-place
	sed -e 's|build/polarization/abstract/|build/polarization/abstract_placed/|g' \
	    -e 's|build/top/|$(TOP_EARLY_BUILD)/|g' \
	    signoff/ratsnake_xpic.toml > $(TOP_EARLY_BUILD)/ratsnake_xpic_early.toml
	$(SIGNOFF) run $(TOP_EARLY_BUILD)/ratsnake_xpic_early.toml --early $(TOP_EARLY_BUILD)/synth.v

floorplan-checks: polarization-place top-early-place
	$(PYTHON) tests/flow/check_floorplan.py
	$(PYTHON) tests/flow/check_top_floorplan.py $(TOP_EARLY_PLACED_ODB)

ci: model-test function-polarization function-top early-polarization early-top floorplan-checks \
    scan-shift-placed physical-trunk-sample kit-grid-sample logic-proofs level-slew-sample

# The combiner's round and saturate against the specification's form, and the exchange
# rescale's two stages against its earlier one-cycle form, joined and over time with their
# register. The frame counters' prefix incrementer is proved equal to the value plus one. The
# exchange's second stage is also proved to give the same references with the limit tests
# of its lost-carry arms taken out, since the first stage never loses a carry near the limits.
# Each is proved for every input and once on a design that is wrong on purpose, which must fail.
logic-proofs:
	bash tests/logic/check_round_saturate.sh
	! bash tests/logic/check_round_saturate.sh tests/cases/round_saturate_wrong_carry.sv >/dev/null
	bash tests/logic/check_exchange_rescale.sh
	! bash tests/logic/check_exchange_rescale.sh tests/cases/exchange_rescale_wrong_saturation.sv >/dev/null
	bash tests/logic/check_exchange_sequence.sh
	! bash tests/logic/check_exchange_sequence.sh tests/cases/exchange_rescale_swapped_axes.sv >/dev/null
	bash tests/logic/check_exchange_saturate_reach.sh tests/cases/exchange_rescale_unreached_limit.sv
	! bash tests/logic/check_exchange_saturate_reach.sh tests/cases/exchange_rescale_reached_limit.sv >/dev/null
	bash tests/logic/check_prefix_increment.sh
	! bash tests/logic/check_prefix_increment.sh tests/cases/prefix_increment_short_span.sv >/dev/null

# OWN CHECKS
# The scan shift simulation traces and shifts every chain of both levels. CI runs it on the
# placed databases; the sign-off target on the routed ones.

fourstate:
	bash tests/fourstate/run.sh

scan-shift-placed: polarization-place top-early-place
	bash tests/scan/run.sh $(POLARIZATION_PLACED_ODB) $(TOP_EARLY_PLACED_ODB)

scan-shift: polarization-final top-final
	bash tests/scan/run.sh $(POLARIZATION_FINAL).odb $(TOP_FINAL).odb

# The clock-trunk report on a small routed sample with a double, a single and no rule: the
# first must pass and the other two fail, which shows the report can fail.
PHYSICAL_BUILD := build/physical

physical-trunk-sample:
	@mkdir -p $(PHYSICAL_BUILD)/sample
	@for rule in double single none; do \
	    OUTPUT_DIR=$(PHYSICAL_BUILD)/sample TRUNK_RULE=$$rule OUTPUT=$(PHYSICAL_BUILD)/sample/trunk_$$rule.odb \
	        openroad -exit -no_init -threads 1 tests/physical/trunk_sample.tcl \
	        > $(PHYSICAL_BUILD)/sample/trunk_$$rule.log 2>&1 || exit 1; \
	done
	$(PYTHON) tests/physical/check_clock_trunks.py $(PHYSICAL_BUILD)/sample/trunk_double.odb --clocks clk
	@for rule in single none; do \
	    $(PYTHON) tests/physical/check_clock_trunks.py $(PHYSICAL_BUILD)/sample/trunk_$$rule.odb --clocks clk; \
	    test $$? -eq 1 || { echo "the trunk report passed the $$rule sample"; exit 1; }; \
	done

# The drawing-grid check outside the kit's SRAM cells, on its bad input: a GDS with one shape
# off the grid in a cell of its own, which must fail, and one in a cell named like the kit's
# SRAMs, which must not count.
kit-grid-sample:
	@mkdir -p $(PHYSICAL_BUILD)
	$(PYTHON_EXE) tests/cases/kit_grid/make_case.py $(PHYSICAL_BUILD)/grid_case.gds
	$(PYTHON_EXE) tests/physical/check_kit_grid.py $(PHYSICAL_BUILD)/grid_case.gds; \
	    test $$? -eq 1 || { echo "the grid check passed its bad input"; exit 1; }

# Utilization, channels, clock trunks and the IR split on the routed levels. Every check runs,
# and the target fails after the last one if any failed.
physical-checks: polarization-final top-final
	@status=0; \
	$(PYTHON) tests/physical/check_utilization.py || status=1; \
	$(PYTHON) tests/physical/check_channels.py $(TOP_FINAL).odb || status=1; \
	$(PYTHON) tests/physical/check_clock_trunks.py $(POLARIZATION_FINAL).odb || status=1; \
	$(PYTHON) tests/physical/check_clock_trunks.py $(TOP_FINAL).odb || status=1; \
	$(PYTHON_EXE) tests/physical/check_kit_grid.py $(TOP_FINAL).gds || status=1; \
	$(PYTHON) tests/physical/check_ir_split.py \
	    --partition-vdd build/signoff/xpic_polarization/ir/VDD.voltage.csv \
	    --partition-vss build/signoff/xpic_polarization/ir/VSS.voltage.csv \
	    --top-vdd build/signoff/ratsnake_xpic/ir/VDD.voltage.csv \
	    --top-vss build/signoff/ratsnake_xpic/ir/VSS.voltage.csv || status=1; \
	exit $$status

# TOP-LEVEL DECKS BEYOND SIGN-OFF
# The kit's extra rules over the top's own rows, and a strict copy of its antenna deck over the
# whole top. Both read the routed top's GDS and take long, so they stay out of CI. To check the
# GDS of another build without the flow, give TOP_CHECK_GDS and an empty TOP_CHECK_TARGET.
TOP_CHECKS         := build/checks
TOP_CHECK_GDS      ?= $(TOP_FINAL).gds
TOP_CHECK_TARGET   ?= top-final
KIT_DRC_DECKS      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA     := $(TOP_CHECKS)/strict_antenna.drc
EXTRA_RULE_COLUMNS ?= 1 2 3 4
ANTENNA_THREADS    ?= 4

# The extra rules run flat on four columns of the window at once, one process each. Their
# deep mode was slower on the partition's edge band, and the deck has no tiled mode.
top-extra-drc: $(TOP_CHECK_TARGET)
	@mkdir -p $(TOP_CHECKS) && rm -f $(TOP_CHECKS)/extra_rules*
	$(PYTHON_EXE) tests/physical/top_drc_window.py $(TOP_CHECK_GDS) --map $(TOP_CHECKS)/extra_rules.json \
	    --columns $(TOP_CHECKS)/extra_rules --count $(words $(EXTRA_RULE_COLUMNS))
	@for column in $(EXTRA_RULE_COLUMNS); do \
	    klayout -b -r $(KIT_DRC_DECKS)/sg13g2_maximal.drc -rd run_mode=flat -rd threads=1 -rd topcell=ratsnake_xpic \
	        -rd input=$(CURDIR)/$(TOP_CHECKS)/extra_rules_$$column.oas \
	        -rd report=$(CURDIR)/$(TOP_CHECKS)/extra_rules_$$column.lyrdb \
	        > $(TOP_CHECKS)/extra_rules_$$column.log 2>&1 & \
	done; \
	status=0; for column in $(EXTRA_RULE_COLUMNS); do wait -n || status=2; done; \
	$(PYTHON) tests/physical/check_drc_report.py $(foreach column,$(EXTRA_RULE_COLUMNS),$(TOP_CHECKS)/extra_rules_$(column).lyrdb) \
	    --top ratsnake_xpic --map $(TOP_CHECKS)/extra_rules.json --expect LU.a --expect LU.d1 --expect LBE.f \
	    $(foreach column,$(EXTRA_RULE_COLUMNS),--log $(TOP_CHECKS)/extra_rules_$(column).log) \
	    --finished "maximum ruleSet completed" || status=$$?; \
	exit $$status

# The kit's antenna deck takes a net as protected when any diffusion joins it, through whatever
# layer. The strict copy counts a diffusion only from the metal layer at which it joins the
# gate, so an input whose driver only a higher metal reaches is judged without it.
$(STRICT_ANTENNA): $(KIT_DRC_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '"d" => diode, var =>' $@.new && \
	    grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '/" $@.new || \
	    { echo "the kit's antenna deck has changed, so its strict copy cannot be derived"; rm -f $@.new; exit 2; }
	mv $@.new $@

top-strict-antenna: $(TOP_CHECK_TARGET) $(STRICT_ANTENNA)
	@rm -f $(TOP_CHECKS)/strict_antenna.lyrdb $(TOP_CHECKS)/strict_antenna.log $(TOP_CHECKS)/strict_antenna.json
	$(PYTHON_EXE) tests/physical/top_drc_window.py $(TOP_CHECK_GDS) --map $(TOP_CHECKS)/strict_antenna.json
	klayout -b -r $(STRICT_ANTENNA) -rd threads=$(ANTENNA_THREADS) -rd topcell=ratsnake_xpic -rd input=$(abspath $(TOP_CHECK_GDS)) \
	    -rd report=$(CURDIR)/$(TOP_CHECKS)/strict_antenna.lyrdb > $(TOP_CHECKS)/strict_antenna.log 2>&1 || \
	    { tail -5 $(TOP_CHECKS)/strict_antenna.log; exit 2; }
	$(PYTHON) tests/physical/check_drc_report.py $(TOP_CHECKS)/strict_antenna.lyrdb --top ratsnake_xpic \
	    --map $(TOP_CHECKS)/strict_antenna.json --expect Ant.b_TopMetal2 --expect Ant.i

# Both checks on their bad input, a small GDS that tests/cases/top_drc/make_case.py writes: an
# untied P+ Activ in an NWell for the extra rules, and a gate whose diode only Metal2 joins to
# its Metal1 plate for the strict copy. Each must fail with its markers.
top-checks-sample: $(STRICT_ANTENNA)
	@mkdir -p $(TOP_CHECKS)/sample
	$(PYTHON_EXE) tests/cases/top_drc/make_case.py $(TOP_CHECKS)/sample/case.gds
	klayout -b -r $(KIT_DRC_DECKS)/sg13g2_maximal.drc -rd run_mode=flat -rd threads=1 \
	    -rd input=$(CURDIR)/$(TOP_CHECKS)/sample/case.gds -rd report=$(CURDIR)/$(TOP_CHECKS)/sample/extra_rules.lyrdb \
	    > $(TOP_CHECKS)/sample/extra_rules.log 2>&1
	klayout -b -r $(STRICT_ANTENNA) -rd threads=1 \
	    -rd input=$(CURDIR)/$(TOP_CHECKS)/sample/case.gds -rd report=$(CURDIR)/$(TOP_CHECKS)/sample/strict_antenna.lyrdb \
	    > $(TOP_CHECKS)/sample/strict_antenna.log 2>&1
	$(PYTHON) tests/physical/check_drc_report.py $(TOP_CHECKS)/sample/extra_rules.lyrdb --expect LU.a \
	    --log $(TOP_CHECKS)/sample/extra_rules.log --finished "maximum ruleSet completed"; \
	    test $$? -eq 1 || { echo "the extra-rule report passed its bad input"; exit 1; }
	$(PYTHON) tests/physical/check_drc_report.py $(TOP_CHECKS)/sample/strict_antenna.lyrdb --expect Ant.i; \
	    test $$? -eq 1 || { echo "the strict antenna report passed its bad input"; exit 1; }

# FLAT TIMING AND CLOCK REPORT
# Both levels' final views read flat, one corner and one mode a session. Every run goes ahead
# when one misses, and the target fails at the end.
FLAT_BUILD := build/timing
FLAT_VIEWS = --top-netlist $(TOP_FINAL).v --partition-netlist $(POLARIZATION_FINAL).v \
    --top-spef $(TOP_FINAL)_$(1).spef --partition-spef $(POLARIZATION_FINAL)_$(1).spef \
    --liberty $(LIBERTY_$(1)) --corner $(1)
FLAT_TIMING = $(PYTHON) tests/timing/flat_timing.py $(call FLAT_VIEWS,$(2)) --mode $(1) \
    --sdc constraints/ratsnake_xpic_$(1).sdc --report $(FLAT_BUILD)/flat_$(1)_$(2).rpt

flat-timing: polarization-final top-final
	@mkdir -p $(FLAT_BUILD)
	status=0; \
	$(call FLAT_TIMING,func,slow) || status=1; \
	$(call FLAT_TIMING,func,fast) || status=1; \
	$(call FLAT_TIMING,shift,slow) || status=1; \
	$(call FLAT_TIMING,shift,fast) || status=1; \
	exit $$status

clock-report: polarization-final top-final
	@mkdir -p $(FLAT_BUILD)
	$(PYTHON) tests/timing/clock_report.py $(call FLAT_VIEWS,fast) --record \
	    --sdc constraints/ratsnake_xpic_func.sdc --report $(FLAT_BUILD)/clock_fast.rpt
	$(PYTHON) tests/timing/clock_report.py $(call FLAT_VIEWS,slow) \
	    --sdc constraints/ratsnake_xpic_func.sdc --report $(FLAT_BUILD)/clock_slow.rpt

# SLEW AND CAPACITANCE OF EACH LEVEL
# Each level alone on its routed parasitics, with its own constraints, both modes, both
# corners: OpenSTA's transition and capacitance checks, and the constraints' clock-path limit
# on every pin of the clock network, the clock ports included, which OpenSTA's check holds to
# the design's limit. Every run goes ahead when one misses, and the target fails at the end.
LEVEL_SLEW = $(PYTHON) tests/timing/level_slew.py --design $(1) --netlist $(2).v \
    --spef $(2)_$(4).spef --liberty $(5) --sdc constraints/$(1)_$(3).sdc --label "$(1) $(3) $(4)" \
    --report $(FLAT_BUILD)/slew_$(1)_$(3)_$(4).rpt || status=1;

level-slew: polarization-final top-final
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	    $(call LEVEL_SLEW,xpic_polarization,$(POLARIZATION_FINAL),$(mode),$(corner),$(LIBERTY_$(corner))) \
	    $(call LEVEL_SLEW,ratsnake_xpic,$(TOP_FINAL),$(mode),$(corner),$(LIBERTY_$(corner)) \
	        $(POLARIZATION_ABSTRACT)/xpic_polarization_$(corner).lib))) \
	exit $$status

# The same check on a small bad input (tests/cases/clock_port_slew): a clock port that drives a
# long wire to its root buffer. Both pins must be reported over the clock-path limit.
level-slew-sample:
	@mkdir -p $(FLAT_BUILD)/sample
	@$(PYTHON) tests/timing/level_slew.py --design clock_port_slew \
	    --netlist tests/cases/clock_port_slew/case.v --spef tests/cases/clock_port_slew/case.spef \
	    --liberty $(LIBERTY_slow) --sdc tests/cases/clock_port_slew/case.sdc --label "bad input" \
	    --report $(FLAT_BUILD)/sample/slew.rpt; \
	    test $$? -eq 1 || { echo "the slew check passed its bad input"; exit 1; }
	@grep -q "^  clk: " $(FLAT_BUILD)/sample/slew.rpt && grep -q "^  root/A: " $(FLAT_BUILD)/sample/slew.rpt \
	    || { echo "the slew check missed a clock pin of its bad input"; exit 1; }
	@echo "level-slew-sample: the check fails its bad input on both clock pins"

# TIMING REPORTS
# Setup at the slow corner and hold at the fast one, in both modes, flat, with the worst path of
# each clock and interface. A mode or corner that gives no figure fails the target. A timing
# miss is listed at the end and does not, since flat-timing judges the same figures.
TIMING_REPORTS := $(FLAT_BUILD)/reports
TIMING_REPORT = $(PYTHON) tests/timing/timing_reports.py $(call FLAT_VIEWS,$(3)) --mode $(1) --check $(2) \
    --sdc constraints/ratsnake_xpic_$(1).sdc --report $(TIMING_REPORTS)/$(1)_$(2)_$(3).rpt; \
    test $$? -le 1 || status=1;

timing-reports: polarization-final top-final
	@rm -rf $(TIMING_REPORTS) && mkdir -p $(TIMING_REPORTS)
	@status=0; \
	$(call TIMING_REPORT,func,setup,slow) \
	$(call TIMING_REPORT,func,hold,fast) \
	$(call TIMING_REPORT,shift,setup,slow) \
	$(call TIMING_REPORT,shift,hold,fast) \
	echo "timing reports in $(TIMING_REPORTS):"; \
	cat $(TIMING_REPORTS)/*.rpt | grep "^RESULT"; \
	exit $$status

# CLOCK TRUNK REPORT
# Trunk length per net on Metal4 and Metal5 at double width, and every trunk segment off them,
# at both levels. Only a database that cannot be read fails it, since physical-checks judges
# the trunks.
CLOCK_TRUNK_SUMMARY := $(PHYSICAL_BUILD)/clock_trunks_summary.txt

clock-trunk-report: polarization-final top-final
	@mkdir -p $(PHYSICAL_BUILD) && rm -f $(CLOCK_TRUNK_SUMMARY)
	$(PYTHON) tests/physical/clock_trunk_report.py $(POLARIZATION_FINAL).odb --summary $(CLOCK_TRUNK_SUMMARY) \
	    --table $(PHYSICAL_BUILD)/clock_trunks_xpic_polarization.txt
	$(PYTHON) tests/physical/clock_trunk_report.py $(TOP_FINAL).odb --summary $(CLOCK_TRUNK_SUMMARY) \
	    --table $(PHYSICAL_BUILD)/clock_trunks_ratsnake_xpic.txt

# WHOLE SIGN-OFF AND HAND-OFF
# Both levels to GDS, the partition's sign-off first, then the top's, then the project's own
# checks across the levels. Every step runs, and the target fails at the end if any failed.

signoff: polarization-abstract top-final
	@status=0; \
	$(SIGNOFF) run signoff/xpic_polarization.toml || status=1; \
	$(SIGNOFF) run signoff/ratsnake_xpic.toml || status=1; \
	$(MAKE) --no-print-directory -k scan-shift flat-timing level-slew clock-report physical-checks fourstate || status=1; \
	exit $$status

# Both levels' views are gathered in build/handoff/CELL and checked there. The netlists are
# written again from each final database, with and without supply pins.
HANDOFF := build/handoff

# $(1) cell, $(2) final prefix, $(3) folder of its LEF and Liberty views
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	$(TOP_RUN) $(HANDOFF)/logs/$(1)_netlists flow/handoff/netlists.tcl \
	    INPUT=$(2).odb OUTPUT_PREFIX=$(HANDOFF)/$(1)/$(1)
	cp $(2).gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(2)_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib \
	    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

views: polarization-abstract top-views
	rm -rf $(HANDOFF)
	$(call handoff_level,xpic_polarization,$(POLARIZATION_FINAL),$(POLARIZATION_ABSTRACT))
	$(call handoff_level,ratsnake_xpic,$(TOP_FINAL),$(TOP_VIEWS))
	$(PYTHON) tests/physical/check_views.py $(HANDOFF)/xpic_polarization $(HANDOFF)/ratsnake_xpic

test: ci

clean:
	rm -rf build/*
