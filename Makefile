# ==============================================================================
# Makefile        Build and check flow of the cell searcher
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON        ?= python3

# Two configurations of one tree, each with its own design file, layout
# settings, build folder and sign-off configuration: the drive-test block
# (cell_searcher, two-port capture buffers, the default) and the lower-cost
# block (cell_searcher_lowcost, single-port capture buffers). CONFIG picks one
# for the flow and the checks; make signoff signs off both.
CONFIGS       := cell_searcher cell_searcher_lowcost
CONFIG        ?= cell_searcher
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is '$(CONFIG)', not one of $(CONFIGS))
endif
DESIGN_JSON_cell_searcher         := design.json
DESIGN_JSON_cell_searcher_lowcost := design_lowcost.json
DESIGN_JSON     := $(DESIGN_JSON_$(CONFIG))
CONFIG_SETTINGS := flow/$(CONFIG).mk

BUILD         := build/$(CONFIG)
TECH          := $(BUILD)/tech
FLOW          := $(BUILD)/flow
LOGS          := $(FLOW)/logs
REPORTS       := $(FLOW)/reports

include tools/tools.mk
include flow/settings.mk
include $(CONFIG_SETTINGS)
-include $(TECH)/tech.mk

export THREADS
export TECH_TCL := $(TECH)/tech.tcl
export REPORTS
export DESIGN_TOP

.PHONY: all tech synth floorplan place cts grt drt eco final gds views signoff signoff-slack \
        handoff handoff-bad memory-paths placed-spef path-groups integration-read drc-full layout-picture equivalence \
        equivalence-release equivalence-release-bad early check-floorplan check-floorplan-routed check-floorplan-bad \
        check-constraints-bad pin-order picture flow-ci ci ci-function model-tests clean-flow FORCE
FORCE:

all: place

# ------------------------------------------------------------------------------
# Stage recipes
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' content, so it is redone when an
# input changes and not when a file is only touched.
STAMP = $(PYTHON) scripts/stamp.py

# A layout stage: $(1) script name, $(2) database it reads (empty for the
# first), $(3) database it writes, $(4) further variables for the script
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(4) IN_DB=$(2) OUT_DB=$(3) $(PNR_RUN) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
	    || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
	$(PYTHON) scripts/check_log.py $(LOGS)/$(1).log $(PNR_LOG_ERRORS)
endef

LAYOUT_COMMON = flow/load.tcl flow/settings.mk $(CONFIG_SETTINGS) tools/tools.mk $(TECH)/tech.tcl \
                $(FLOW_SDC) constraints/clocks.sdc constraints/exceptions.sdc

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

$(TECH)/tech.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) flow/tech_setup.py $(wildcard rtl/*.sv rtl/*.svh rtl/*/*.sv rtl/*/*.svh)

$(TECH)/tech.mk $(TECH)/tech.tcl &: $(TECH)/tech.stamp
	$(PYTHON) flow/tech_setup.py --design $(DESIGN_JSON) --out $(TECH)
	@touch $(TECH)/tech.mk $(TECH)/tech.tcl

tech: $(TECH)/tech.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR      := $(FLOW)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC      := constraints/synth.sdc

# Files that the RTL includes from the configuration's include folders
RTL_HEADERS     = $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDES)))

$(SYNTH_DIR)/synth.stamp: FORCE $(TECH)/tech.mk
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(FLOW_SDC) constraints/clocks.sdc \
	    constraints/exceptions.sdc $(TECH)/tech.tcl --text "$(SYNTH_RUN) $(CLOCK_GATE_MIN_BITS)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(LOGS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	RTL_INCLUDES="$(RTL_INCLUDES)" CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	    $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/unit_counts.py $(SYNTH_NETLIST) --lef $(CELL_LEF) > $(REPORTS)/unit_counts.rpt
	cat $(REPORTS)/unit_counts.rpt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan: outline and macros, pins, scan flops, power grid
# ------------------------------------------------------------------------------

$(FLOW)/1_floorplan.stamp: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)

$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.stamp
	$(call layout_stage,floorplan,,$@,IN_NETLIST=$(SYNTH_NETLIST))

$(FLOW)/2_pins.stamp: FORCE $(FLOW)/1_floorplan.odb
	@$(STAMP) $@ $(FLOW)/1_floorplan.odb flow/pins.tcl $(LAYOUT_COMMON)

$(FLOW)/2_pins.odb: $(FLOW)/2_pins.stamp
	$(call layout_stage,pins,$(FLOW)/1_floorplan.odb,$@)

$(FLOW)/3_scan_swap.stamp: FORCE $(FLOW)/2_pins.odb
	@$(STAMP) $@ $(FLOW)/2_pins.odb flow/scan_swap.tcl $(LAYOUT_COMMON)

$(FLOW)/3_scan_swap.odb: $(FLOW)/3_scan_swap.stamp
	$(call layout_stage,scan_swap,$(FLOW)/2_pins.odb,$@)

$(FLOW)/4_pdn.stamp: FORCE $(FLOW)/3_scan_swap.odb
	@$(STAMP) $@ $(FLOW)/3_scan_swap.odb flow/pdn.tcl $(LAYOUT_COMMON)

$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.stamp
	$(call layout_stage,pdn,$(FLOW)/3_scan_swap.odb,$@)

floorplan: $(FLOW)/4_pdn.odb

# ------------------------------------------------------------------------------
# Placement: global placement, spare cells, scan stitching, detailed placement
# ------------------------------------------------------------------------------

$(FLOW)/5_place.stamp: FORCE $(FLOW)/4_pdn.odb
	@$(STAMP) $@ $(FLOW)/4_pdn.odb flow/place.tcl $(LAYOUT_COMMON)

$(FLOW)/5_place.odb: $(FLOW)/5_place.stamp
	$(call layout_stage,place,$(FLOW)/4_pdn.odb,$@)

$(FLOW)/6_spares.stamp: FORCE $(FLOW)/5_place.odb
	@$(STAMP) $@ $(FLOW)/5_place.odb flow/spares.tcl $(LAYOUT_COMMON)

$(FLOW)/6_spares.odb: $(FLOW)/6_spares.stamp
	$(call layout_stage,spares,$(FLOW)/5_place.odb,$@)

$(FLOW)/7_scan_stitch.stamp: FORCE $(FLOW)/6_spares.odb
	@$(STAMP) $@ $(FLOW)/6_spares.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)

$(FLOW)/7_scan_stitch.odb: $(FLOW)/7_scan_stitch.stamp
	$(call layout_stage,scan_stitch,$(FLOW)/6_spares.odb,$@)

$(FLOW)/8_detail_place.stamp: FORCE $(FLOW)/7_scan_stitch.odb
	@$(STAMP) $@ $(FLOW)/7_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)

PLACED_DEF     := $(FLOW)/placed.def
PLACED_NETLIST := $(FLOW)/placed.v

$(FLOW)/8_detail_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW)/8_detail_place.stamp
	$(call layout_stage,detail_place,$(FLOW)/7_scan_stitch.odb,$(FLOW)/8_detail_place.odb,OUT_DEF=$(PLACED_DEF) OUT_NETLIST=$(PLACED_NETLIST))

place: $(FLOW)/8_detail_place.odb

# ------------------------------------------------------------------------------
# Clock trees and timing repair
# ------------------------------------------------------------------------------

$(FLOW)/9_cts.stamp: FORCE $(FLOW)/8_detail_place.odb
	@$(STAMP) $@ $(FLOW)/8_detail_place.odb flow/cts.tcl $(LAYOUT_COMMON)

$(FLOW)/9_cts.odb: $(FLOW)/9_cts.stamp
	$(call layout_stage,cts,$(FLOW)/8_detail_place.odb,$@)

cts: $(FLOW)/9_cts.odb

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

$(FLOW)/10_grt.stamp: FORCE $(FLOW)/9_cts.odb
	@$(STAMP) $@ $(FLOW)/9_cts.odb flow/grt.tcl $(LAYOUT_COMMON)

$(FLOW)/10_grt.odb: $(FLOW)/10_grt.stamp
	$(call layout_stage,grt,$(FLOW)/9_cts.odb,$@)

grt: $(FLOW)/10_grt.odb

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

SPEF_DIR := $(FLOW)/spef

$(FLOW)/11_drt.stamp: FORCE $(FLOW)/10_grt.odb
	@$(STAMP) $@ $(FLOW)/10_grt.odb flow/drt.tcl $(LAYOUT_COMMON)

$(FLOW)/11_drt.odb: $(FLOW)/11_drt.stamp
	$(call layout_stage,drt,$(FLOW)/10_grt.odb,$@,SPEF_DIR=$(SPEF_DIR)/drt)

drt: $(FLOW)/11_drt.odb

# ------------------------------------------------------------------------------
# ECO on the routed design
# ------------------------------------------------------------------------------

$(FLOW)/12_eco.stamp: FORCE $(FLOW)/11_drt.odb
	@$(STAMP) $@ $(FLOW)/11_drt.odb flow/eco.tcl $(LAYOUT_COMMON)

$(FLOW)/12_eco.odb: $(FLOW)/12_eco.stamp
	$(call layout_stage,eco,$(FLOW)/11_drt.odb,$@,IN_SPEF_DIR=$(SPEF_DIR)/drt SPEF_DIR=$(SPEF_DIR)/eco)

eco: $(FLOW)/12_eco.odb

# ------------------------------------------------------------------------------
# Final layout, netlist, constraints and parasitics
# ------------------------------------------------------------------------------

FINAL_DIR     := $(FLOW)/final
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN_TOP).gds
VIEW_CORNERS  := slow typ fast

$(FINAL_DIR)/final.stamp: FORCE $(FLOW)/12_eco.odb
	@$(STAMP) $@ $(FLOW)/12_eco.odb flow/final.tcl constraints/shift.sdc $(LAYOUT_COMMON)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(FINAL_DIR)/final.stamp
	$(call layout_stage,final,$(FLOW)/12_eco.odb,,FINAL_DIR=$(FINAL_DIR))

final: $(FINAL_DEF)

# The SRAMs' layouts hold empty placeholder cells of their bit arrays.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL_GDS): $(FINAL_DEF) scripts/def2gds.py $(TECH)/tech.mk
	$(PYTHON) scripts/def2gds.py --def $(FINAL_DEF) --lyt $(TECH)/klayout/sg13g2.lyt \
	    --top $(DESIGN_TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -n 5 $(LOGS)/gds.log; exit 1; }

gds: $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS := $(BUILD)/views

# Timing models are written one corner a session, because with several
# corners loaded the fast model takes the slow clock-to-output. Their
# constraints leave out the driving cells, whose delay would otherwise be
# counted into every arc.
$(VIEWS)/$(DESIGN_TOP).model.sdc: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FINAL_DIR)/$(DESIGN_TOP).func.sdc > $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/$(DESIGN_TOP).model.sdc flow/views.tcl
	CORNER=$* FLOW_SDC=$< VIEWS=$(VIEWS) IN_DB=$(FLOW)/12_eco.odb OUT_DB= SPEF_DIR=$(FINAL_DIR) \
	    $(PNR_RUN) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null \
	    || { tail -n 20 $(LOGS)/views_$*.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(LOGS)/views_$*.log $(PNR_LOG_ERRORS)

VIEW_FILES = $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DIR)/$(DESIGN_TOP).func.sdc \
             $(FINAL_DIR)/$(DESIGN_TOP).shift.sdc $(FINAL_DIR)/$(DESIGN_TOP).spares.txt $(PIN_ORDER_FILE) \
             $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN_TOP).$(corner).spef)

$(VIEWS)/$(DESIGN_TOP).lef: $(VIEWS)/$(DESIGN_TOP)_slow.lib

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(VIEWS)/$(DESIGN_TOP).lef $(VIEW_FILES)
	cp $(VIEW_FILES) $(VIEWS)/
	ls -l $(VIEWS)

# ------------------------------------------------------------------------------
# Hand-off to chip integration
# ------------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_NOTE  := doc/bank_map.rst
HANDOFF_FILES  = $(FLOW)/12_eco.odb $(FINAL_DEF) $(VIEW_FILES) $(VIEWS)/$(DESIGN_TOP).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(HANDOFF_NOTE)

# Every view from the committed files, collected with a manifest of sizes and
# checksums under the commit that built them. The constraints by mode must
# stand alone, with numbers only and nothing sourced.
handoff: views
	$(PYTHON) scripts/check_sdc_standalone.py $(FINAL_DIR)/$(DESIGN_TOP).func.sdc
	$(PYTHON) scripts/check_sdc_standalone.py $(FINAL_DIR)/$(DESIGN_TOP).shift.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	mv $(HANDOFF)/12_eco.odb $(HANDOFF)/$(DESIGN_TOP).odb
	$(PYTHON) scripts/handoff_manifest.py --commit $$(git rev-parse HEAD) \
	    $$(test -z "$$(git status --porcelain)" || echo --dirty) --out $(HANDOFF)/MANIFEST.txt \
	    $(HANDOFF)/$(DESIGN_TOP).odb $(addprefix $(HANDOFF)/,$(notdir $(filter-out $(FLOW)/12_eco.odb,$(HANDOFF_FILES))))
	cat $(HANDOFF)/MANIFEST.txt

# Both hand-off scripts on bad inputs, without a layout: constraints that
# source a file and compute their values, and a manifest with a view missing.
handoff-bad:
	@mkdir -p $(CI_OUT)
	@if $(PYTHON) scripts/check_sdc_standalone.py tests/cases/sdc_not_standalone.sdc > $(CI_OUT)/sdc_bad.log 2>&1; then \
	    cat $(CI_OUT)/sdc_bad.log; echo "the standalone check passed tests/cases/sdc_not_standalone.sdc"; exit 1; \
	fi
	grep "^FAIL" $(CI_OUT)/sdc_bad.log
	@if $(PYTHON) scripts/handoff_manifest.py --commit $$(git rev-parse HEAD) --out $(CI_OUT)/manifest_bad.txt \
	        $(HANDOFF_NOTE) $(CI_OUT)/no_such_view.lib > $(CI_OUT)/manifest_bad.log 2>&1; then \
	    cat $(CI_OUT)/manifest_bad.log; echo "the manifest passed a missing view"; exit 1; \
	fi
	cat $(CI_OUT)/manifest_bad.log
	test ! -e $(CI_OUT)/manifest_bad.txt

# The block read back as a macro from its LEF and one Liberty view a session,
# with the port budgets set at the top, as chip integration would read it.
INTEGRATION := $(HANDOFF)/integration

integration-read: handoff
	@mkdir -p $(INTEGRATION)
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner BLOCK_LEF=$(HANDOFF)/$(DESIGN_TOP).lef BLOCK_LIB=$(HANDOFF)/$(DESIGN_TOP)_$$corner.lib \
	    OUT_DIR=$(INTEGRATION)/$$corner REPORT=$(INTEGRATION)/integration_$$corner.rpt \
	        $(PNR_RUN) -log $(INTEGRATION)/integration_$$corner.log flow/integration_read.tcl > /dev/null \
	        || { tail -n 20 $(INTEGRATION)/integration_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/check_log.py $(INTEGRATION)/integration_$$corner.log $(PNR_LOG_ERRORS); \
	    cat $(INTEGRATION)/integration_$$corner.rpt; \
	done

# ------------------------------------------------------------------------------
# DRC with the kit's extra rules
# ------------------------------------------------------------------------------

# The routine configuration leaves the extra rules out, as a release of this
# size does. This copy of it turns them on for a run of the DRC check alone,
# about 100 minutes.
DRC_FULL := $(BUILD)/drc_full

drc-full: $(FINAL_GDS)
	rm -rf $(DRC_FULL)
	mkdir -p $(DRC_FULL)
	sed 's/^extra_rules *= *false/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_FULL)/$(CONFIG).toml
	grep -q '^extra_rules = true' $(DRC_FULL)/$(CONFIG).toml
	signoff run $(DRC_FULL)/$(CONFIG).toml --only drc --out $(DRC_FULL)/out -j $(THREADS) \
	    > $(DRC_FULL)/drc.log 2>&1; status=$$?; tail -n 20 $(DRC_FULL)/drc.log; exit $$status

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --settings $(CONFIG_SETTINGS) \
                  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))

# The committed pin-order file must be the one that the pin script writes.
# The placed design is held to the utilization target once the measured
# growth after placement is added.
check-floorplan: $(PLACED_DEF)
	diff -u $(PIN_ORDER_FILE) $(REPORTS)/pin_order.txt
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --stage placed --pin-order $(PIN_ORDER_FILE)

# The routed design, read by the project's own checks after sign-off; it
# reads the final layout and never rebuilds it.
check-floorplan-routed:
	$(call need_files,$(FINAL_DEF) $(REPORTS)/pin_order.txt)
	diff -u $(PIN_ORDER_FILE) $(REPORTS)/pin_order.txt
	$(CHECK_FLOORPLAN) --def $(FINAL_DEF) --stage routed --pin-order $(PIN_ORDER_FILE)

# Four bad inputs: a pin-order file with two pins swapped must fail the check
# on pin order; the pin-order file with TLAST east of the report handshake,
# and the placed design with its pins so moved, must fail it on the bus order
# rule; and the placed design on the outline used before the release (its die
# area in the case file) must fail it on utilization.
BUS_ORDER_BAD_CASE  = tests/cases/pin_order_tlast_east.txt
BUS_ORDER_BAD_MOVES = --move m_axis_report_tvalid=m_axis_report_tlast --move m_axis_report_tready=m_axis_report_tvalid \
                      --move m_axis_report_tlast=m_axis_report_tready

check-floorplan-bad: $(PLACED_DEF)
	@if $(CHECK_FLOORPLAN) --def $(PLACED_DEF) --stage placed --pin-order tests/cases/pin_order_swapped.txt \
	        > $(REPORTS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a swapped pin order"; exit 1; \
	fi
	grep "FAIL pin_order" $(REPORTS)/check_floorplan_bad.log
	@if $(CHECK_FLOORPLAN) --def $(PLACED_DEF) --stage placed --pin-order $(BUS_ORDER_BAD_CASE) \
	        > $(REPORTS)/check_bus_file_bad.log 2>&1; then \
	    echo "check_floorplan passed a pin-order file with TLAST east of the handshake"; exit 1; \
	fi
	grep "FAIL bus_order_file" $(REPORTS)/check_bus_file_bad.log
	$(PYTHON) scripts/move_pins.py --def $(PLACED_DEF) --out $(REPORTS)/bus_order_bad.def $(BUS_ORDER_BAD_MOVES)
	@if $(CHECK_FLOORPLAN) --def $(REPORTS)/bus_order_bad.def --stage placed --pin-order $(PIN_ORDER_FILE) \
	        > $(REPORTS)/check_bus_pins_bad.log 2>&1; then \
	    echo "check_floorplan passed a layout with TLAST east of the handshake"; exit 1; \
	fi
	grep "FAIL bus_order_pins" $(REPORTS)/check_bus_pins_bad.log
	@die=$$(grep -v '^#' $(OUTLINE_BAD_CASE) | grep DIEAREA) || { echo "no DIEAREA in $(OUTLINE_BAD_CASE)"; exit 1; }; \
	sed "s/^DIEAREA .*/$$die/" $(PLACED_DEF) > $(REPORTS)/outline_bad.def; \
	grep -q "^$$die" $(REPORTS)/outline_bad.def || { echo "the case's die area was not written"; exit 1; }; \
	if $(CHECK_FLOORPLAN) --def $(REPORTS)/outline_bad.def --stage placed --pin-order $(PIN_ORDER_FILE) \
	        > $(REPORTS)/check_outline_bad.log 2>&1; then \
	    echo "check_floorplan passed the outline before the release"; exit 1; \
	fi
	grep "FAIL utilization" $(REPORTS)/check_outline_bad.log

# Constraints that match nothing, or that leave an endpoint untimed, must stop
# a stage. Each case runs the floorplan stage alone in a scratch folder.
BAD_SDC_CASES = tests/cases/sdc_unmatched.sdc tests/cases/sdc_unconstrained.sdc

check-constraints-bad: $(SYNTH_NETLIST)
	@for sdc in $(BAD_SDC_CASES); do \
	    case=$(FLOW)/bad/$$(basename $$sdc .sdc); rm -rf $$case; mkdir -p $$case; \
	    if FLOW_SDC=$$sdc REPORTS=$$case IN_NETLIST=$(SYNTH_NETLIST) IN_DB= OUT_DB=$$case/floorplan.odb \
	           $(PNR_RUN) -log $$case/floorplan.log flow/floorplan.tcl > /dev/null \
	       && $(PYTHON) scripts/check_log.py $$case/floorplan.log $(PNR_LOG_ERRORS); then \
	        echo "$$sdc passed the floorplan stage"; exit 1; \
	    fi; \
	    echo "$$sdc stopped the floorplan stage as it must"; \
	done

pin-order: $(FLOW)/2_pins.odb
	cp $(REPORTS)/pin_order.txt $(PIN_ORDER_FILE)

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------

EQ_DIR := $(FLOW)/eq

$(EQ_DIR)/synth.stamp: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(RTL_FILES) $(RTL_HEADERS) tools/tools.mk $(EQUIV_JOB) $(EQUIV_NETLIST)

$(EQ_DIR)/placed.stamp: FORCE $(PLACED_NETLIST)
	@$(STAMP) $@ $(PLACED_NETLIST) $(RTL_FILES) $(RTL_HEADERS) tools/tools.mk $(EQUIV_JOB) $(EQUIV_NETLIST)

$(EQ_DIR)/synth.done: $(EQ_DIR)/synth.stamp
	$(call equivalence_check,synth,$(SYNTH_NETLIST))
	touch $@

$(EQ_DIR)/placed.done: $(EQ_DIR)/placed.stamp
	$(call equivalence_check,placed,$(PLACED_NETLIST))
	touch $@

equivalence: $(EQ_DIR)/synth.done $(EQ_DIR)/placed.done

# Release 1.9 of each configuration, built from its commit by its own
# Makefile and scripts, with this tree's register file, search control and
# top in place of its own. These are the units that this release changes, so
# the proof shows that every other unit, and the synthesis that maps it, is
# unchanged. The call drops MAKEFLAGS, so that a variable set on this command
# line can't change the release's netlist.
PREVIOUS_RELEASE := 22f5a76
CHANGED_UNITS    := rtl/apb_regs.sv rtl/search_control.sv rtl/cell_searcher.sv
RELEASE_DIR      := $(BUILD)/release_$(PREVIOUS_RELEASE)
RELEASE_NETLIST  := $(RELEASE_DIR)/build/flow/synth/$(DESIGN_TOP).v
RELEASE_SOURCES  := Makefile design.json design_lowcost.json rtl constraints flow scripts tools

$(RELEASE_NETLIST): FORCE
	rm -rf $(RELEASE_DIR)/src
	mkdir -p $(RELEASE_DIR)/src
	git archive $(PREVIOUS_RELEASE) $(RELEASE_SOURCES) | tar -x -C $(RELEASE_DIR)/src
	cp $(CHANGED_UNITS) $(RELEASE_DIR)/src/rtl/
	env -u MAKEFLAGS $(MAKE) -C $(RELEASE_DIR)/src CONFIG=$(CONFIG) BUILD=$(abspath $(RELEASE_DIR))/build \
	    THREADS=$(THREADS) synth

# The byte comparison is printed for the record, and the proof decides.
equivalence-release: $(RELEASE_NETLIST) $(SYNTH_NETLIST)
	@cmp -s $(RELEASE_NETLIST) $(SYNTH_NETLIST) && echo "netlists byte-identical" \
	    || echo "netlists differ in bytes"
	$(call netlist_equivalence_check,release,$(RELEASE_NETLIST),$(SYNTH_NETLIST),equivalent)

# Bad input: the release netlist with its first sg13g2_nand2_1 turned into a
# sg13g2_nor2_1, which has the same pins
RELEASE_BAD_NETLIST := $(EQ_DIR)/release_bad.v

equivalence-release-bad: $(RELEASE_NETLIST)
	@mkdir -p $(EQ_DIR)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(RELEASE_NETLIST) > $(RELEASE_BAD_NETLIST)
	@if cmp -s $(RELEASE_NETLIST) $(RELEASE_BAD_NETLIST); then echo "FAIL no gate was changed"; exit 1; fi
	$(call netlist_equivalence_check,release_bad,$(RELEASE_NETLIST),$(RELEASE_BAD_NETLIST),different)

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

# Setup and hold of the SRAM read and input paths on the routed design, one
# mode and corner a session, with the constraints' uncertainty and the final
# parasitics
memory-paths: $(FINAL_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode FLOW_SDC=constraints/$$mode.sdc CORNER=$$corner SPEF_DIR=$(FINAL_DIR) IN_DB=$(FLOW)/12_eco.odb OUT_DB= \
	        $(PNR_RUN) -log $(LOGS)/memory_paths_$${mode}_$$corner.log flow/memory_paths.tcl > /dev/null \
	        || { tail -n 20 $(LOGS)/memory_paths_$${mode}_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/check_log.py $(LOGS)/memory_paths_$${mode}_$$corner.log $(PNR_LOG_ERRORS) || exit 1; \
	    cat $(REPORTS)/memory_paths.$$mode.$$corner.rpt; \
	done; done

# The placed design's wire estimates, for a power run at placement
# (POWER_NETLIST=$(FLOW)/placed.v POWER_SPEF=$(PLACED_SPEF) POWER_LAYOUT=placed
# POWER_PLACED=1)
PLACED_SPEF := $(FLOW)/placed.spef

$(PLACED_SPEF): $(FLOW)/8_detail_place.odb flow/placed_parasitics.tcl
	IN_DB=$(FLOW)/8_detail_place.odb OUT_DB= OUT_SPEF=$@ \
	    $(PNR_RUN) -log $(LOGS)/placed_parasitics.log flow/placed_parasitics.tcl > /dev/null \
	    || { tail -n 20 $(LOGS)/placed_parasitics.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(LOGS)/placed_parasitics.log $(PNR_LOG_ERRORS)

placed-spef: $(PLACED_SPEF)

# Failing setup endpoints by path group on a saved database: GROUP_DB names
# it, and CLOCK_TREE_BUILT=1 times a database behind the clock tree.
GROUP_DB    ?= $(FLOW)/8_detail_place.odb
GROUP_NAME  ?= $(basename $(notdir $(GROUP_DB)))
GROUP_SLACK ?= 0

path-groups:
	@mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(GROUP_DB) OUT_DB= SLACK_BELOW=$(GROUP_SLACK) GROUP_REPORT=groups.$(GROUP_NAME).rpt \
	    $(PNR_RUN) -log $(LOGS)/groups.$(GROUP_NAME).log flow/path_groups.tcl > /dev/null \
	    || { tail -n 20 $(LOGS)/groups.$(GROUP_NAME).log; exit 1; }
	$(PYTHON) scripts/check_log.py $(LOGS)/groups.$(GROUP_NAME).log $(PNR_LOG_ERRORS)
	cat $(REPORTS)/groups.$(GROUP_NAME).rpt

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW)/early -j $(THREADS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_ARGS   ?=

# Checks of the project's own that run after the sign-off command, as make
# targets. Each reads the final layout that this recipe has just built.
SIGNOFF_SCRIPTS ?= own-checks

# Setup, hold and electrical limits alone, on the present layout, between
# layout runs.
signoff-slack: $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/slack -j $(THREADS) $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_OUT)/slack.log 2>&1 || true
	tail -n 40 $(SIGNOFF_OUT)/slack.log

# The whole sign-off from a clean build, of both configurations. The command
# needs up to 31 GB, so the two layouts are built side by side, each by a
# make of its own that runs one recipe at a time, and then signed off one
# after the other. Each log goes to its configuration's build
# folder, and the recipe can run unattended (make signoff > /dev/null 2>&1 &).
# The verdicts and the project's checks decide the exit status.
SIGNOFF_LAYOUTS = $(addprefix signoff-layout-,$(CONFIGS))

.PHONY: signoff-config $(SIGNOFF_LAYOUTS)

$(SIGNOFF_LAYOUTS): signoff-layout-%:
	rm -rf build/$*/flow build/$*/tech build/$*/views
	$(MAKE) -j 1 --no-print-directory CONFIG=$* gds views > build/$*.layout.log 2>&1 \
	    || { tail -n 40 build/$*.layout.log; exit 1; }

signoff:
	@mkdir -p build
	$(MAKE) -j 2 $(SIGNOFF_LAYOUTS)
	status=0; \
	for config in $(CONFIGS); do \
	    $(MAKE) --no-print-directory CONFIG=$$config signoff-config || status=1; \
	done; \
	for config in $(CONFIGS); do \
	    echo "== $$config: $$(grep -h '^SIGNOFF' build/$$config/signoff/$$config.log || echo 'no verdict')"; \
	done; \
	exit $$status

# One configuration on its present layout: the sign-off command, then the
# project's checks that read the final layout
signoff-config:
	$(call need_files,$(FINAL_DEF) $(FINAL_GDS) $(VIEWS)/$(DESIGN_TOP).lef)
	@mkdir -p $(SIGNOFF_OUT)
	status=0; log=$(SIGNOFF_OUT)/$(CONFIG).log; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > $$log 2>&1 || status=$$?; \
	echo "== $(SIGNOFF_CONFIG)"; tail -n 60 $$log; \
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory CONFIG=$(CONFIG) $$target || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# The drive-test block's picture is doc/layout.png, the lower-cost block's
# doc/layout_lowcost.png.
LAYOUT_PICTURE_cell_searcher         := doc/layout.png
LAYOUT_PICTURE_cell_searcher_lowcost := doc/layout_lowcost.png
LAYOUT_PICTURE := $(LAYOUT_PICTURE_$(CONFIG))

picture: $(FLOW)/placed.png $(FINAL_DIR)/routed.png $(FLOW)/congestion.png

# Congestion map of the final layout, routed globally again in the picture
# session
$(FLOW)/congestion.png: $(FINAL_DEF) flow/congestion.tcl
	IN_DEF=$(FINAL_DEF) OUT_IMAGE=$@ IMAGE_WIDTH=1200 \
	    $(PICTURE_RUN) flow/congestion.tcl > $(LOGS)/picture_congestion.log 2>&1 \
	    || { tail -n 20 $(LOGS)/picture_congestion.log; exit 1; }

$(FLOW)/placed.png: $(PLACED_DEF) flow/picture.tcl
	IN_DEF=$(PLACED_DEF) OUT_IMAGE=$@ IMAGE_WIDTH=1600 IMAGE_LAYERS='*' $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(FINAL_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl
	IN_DEF=$(FINAL_DEF) OUT_IMAGE=$@ IMAGE_WIDTH=1600 IMAGE_LAYERS='*' $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# The committed picture is small enough to keep in the repository.
layout-picture: $(FINAL_DEF) flow/picture.tcl
	IN_DEF=$(FINAL_DEF) OUT_IMAGE=$(LAYOUT_PICTURE) IMAGE_WIDTH=600 IMAGE_LAYERS='Metal5' \
	    $(PICTURE_RUN) flow/picture.tcl \
	    > $(LOGS)/picture_doc.log 2>&1
	@size=$$(stat -c %s $(LAYOUT_PICTURE)); echo "$(LAYOUT_PICTURE): $$size bytes"; \
	    test $$size -lt 307200 || { echo "$(LAYOUT_PICTURE) is over 300 KB"; exit 1; }

# ------------------------------------------------------------------------------
# Project checks beside the sign-off command
# ------------------------------------------------------------------------------

include tools/checks.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Power of a bench run on the routed netlist
# ------------------------------------------------------------------------------

.PHONY: power-run power-activity power-report power-report-bad

# CASE is the bench's test. POWER_LAYOUT names the folder of a layout given
# by POWER_NETLIST and POWER_SPEF, and POWER_BEFORE may name another run's
# instances.tsv to print beside.
CASE            ?= workload
POWER_NETLIST   ?= $(FINAL_NETLIST)
POWER_SPEF      ?= $(FINAL_DIR)/$(DESIGN_TOP).typ.spef
POWER_LAYOUT    ?= final
POWER_BEFORE    ?=
POWER_THREADS   ?= 4
POWER_PLACED    ?= 0
POWER_WALL_S    ?= 2700
POWER_DIR        = $(BUILD)/power/$(POWER_LAYOUT)/$(CASE)
POWER_DEVICE    := cell_searcher_tb.dut
POWER_FILES      = $(filter-out $(RTL_FILES) $(LANES_TOPS),$(BENCH_FILES)) $(POWER_NETLIST)

# The bench runs at the clock periods of the functional constraints and
# prints them back. Case fullwin simulates 5.48 ms, 16 times the workload,
# and a netlist run of it takes 15 to 25 minutes, so the wall-clock limit is
# raised.
power-activity: CHECK_THREADS = $(POWER_THREADS)
power-activity: SIM_WALL_S = $(POWER_WALL_S)
power-activity: check-models
	$(call need_files,$(POWER_NETLIST))
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(POWER_FILES) > $(POWER_DIR)/files.f
	@core=$$(sed -n 's/^set core_clk_period *\([0-9.]*\)$$/\1/p' $(FLOW_SDC)); \
	pclk=$$(sed -n 's/^set pclk_period *\([0-9.]*\)$$/\1/p' $(FLOW_SDC)); \
	test -n "$$core" && test -n "$$pclk" || { echo "FAIL no clock periods in $(FLOW_SDC)"; exit 1; }; \
	printf '%s\n' +test=$(CASE) +cases=tests/cases +period_ns=$$core +pclk_ns=$$pclk > $(POWER_DIR)/bench.args; \
	echo "netlist $(POWER_NETLIST), test $(CASE), core_clk $$core ns, pclk $$pclk ns"; \
	start=$$(date +%s); \
	$(call activity_simulation,$(POWER_DIR)/files.f,cell_searcher_tb,$(POWER_DIR)/bench.args,$(POWER_DIR)/activity.raw.saif,$(POWER_DEVICE)) \
	    > $(POWER_DIR)/bench.log 2>&1 || { tail -n 20 $(POWER_DIR)/bench.log; echo "FAIL bench run, see $(POWER_DIR)/bench.log"; exit 1; }; \
	grep -q '^BENCH PASS' $(POWER_DIR)/bench.log || { tail -n 20 $(POWER_DIR)/bench.log; echo "FAIL no line 'BENCH PASS' in $(POWER_DIR)/bench.log"; exit 1; }; \
	clocks=$$(printf 'Run $(CASE): core_clk %.2f ns, pclk %.2f ns,' $$core $$pclk); \
	grep -qF "$$clocks" $(POWER_DIR)/bench.log || { echo "FAIL no line '$$clocks' in $(POWER_DIR)/bench.log"; exit 1; }; \
	echo "bench run: $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/saif_names.py $(POWER_DIR)/activity.raw.saif --scope $(subst .,/,$(POWER_DEVICE)) \
	    --out $(POWER_DIR)/activity.saif | tee $(POWER_DIR)/activity.txt

# $(1) SAIF, $(2) SPEF, $(3) output folder
define power_report
	TECH_TCL=$(TECH)/tech.tcl DESIGN_TOP=$(DESIGN_TOP) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(2) \
	POWER_SDC=$(FLOW_SDC) POWER_SAIF=$(1) POWER_SCOPE=$(subst .,/,$(POWER_DEVICE)) POWER_OUT=$(3) \
	POWER_MISSING_CELLS="$(ACTIVITY_MISSING_CELLS)" POWER_PLACED=$(POWER_PLACED) $(POWER_RUN) flow/power.tcl > $(3)/power.log 2>&1
endef

# Reads the activity that power-activity wrote and never runs the bench.
power-report:
	$(call need_files,$(POWER_NETLIST) $(POWER_SPEF) $(POWER_DIR)/activity.saif $(POWER_DIR)/activity.txt \
	    $(POWER_DIR)/bench.log)
	rm -rf $(POWER_DIR)/report
	mkdir -p $(POWER_DIR)/report
	@start=$$(date +%s); \
	$(call power_report,$(POWER_DIR)/activity.saif,$(POWER_SPEF),$(POWER_DIR)/report) \
	    || { tail -n 20 $(POWER_DIR)/report/power.log; echo "FAIL power run, see $(POWER_DIR)/report/power.log"; exit 1; }; \
	echo "power run: $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/check_log.py $(POWER_DIR)/report/power.log $(PNR_LOG_ERRORS) Error Warning
	$(PYTHON) scripts/power_table.py $(POWER_DIR)/report --out $(POWER_DIR)/instances.tsv > $(POWER_DIR)/groups.txt
	$(PYTHON) scripts/power_split.py $(POWER_DIR)/instances.tsv $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	    > $(POWER_DIR)/units.txt
	{ echo "netlist   $(POWER_NETLIST)"; echo "SPEF      $(POWER_SPEF)"; \
	  echo "bench     $$(grep -h '^Run $(CASE):' $(POWER_DIR)/bench.log)"; \
	  echo "activity  $$(sed 's/^saif_names: //' $(POWER_DIR)/activity.txt)"; \
	  grep -h '^drivers without\|^annotated pins\|^unannotated pins' $(POWER_DIR)/report/power.log; echo; \
	  cat $(POWER_DIR)/groups.txt; echo; cat $(POWER_DIR)/units.txt; } > $(POWER_DIR)/power.rpt
	cat $(POWER_DIR)/power.rpt

power-run: power-activity
	$(MAKE) --no-print-directory power-report

# Two bad inputs, each of which must stop the power run with its own message:
# the activity with the simulator's own escapes in its names, and the SPEF cut
# after half its nets.
power-report-bad:
	$(call need_files,$(POWER_NETLIST) $(POWER_SPEF) $(POWER_DIR)/activity.raw.saif)
	rm -rf $(POWER_DIR)/bad
	mkdir -p $(POWER_DIR)/bad/names $(POWER_DIR)/bad/half
	nets=$$(grep -c '^\*D_NET' $(POWER_SPEF)); \
	cut=$$(grep -n '^\*D_NET' $(POWER_SPEF) | sed -n "$$((nets / 2))p" | cut -d: -f1); \
	head -n $$((cut - 1)) $(POWER_SPEF) > $(POWER_DIR)/bad/half.spef
	@set -- "names|$(POWER_DIR)/activity.raw.saif|$(POWER_SPEF)|has no activity in" \
	       "half|$(POWER_DIR)/activity.saif|$(POWER_DIR)/bad/half.spef|loaded nets have no parasitics"; \
	for case in "$$@"; do \
	    IFS='|' read -r name saif spef message <<< "$$case"; \
	    out=$(POWER_DIR)/bad/$$name; \
	    if $(call power_report,$$saif,$$spef,$$out); then \
	        echo "FAIL the power run passed bad input $$name ($$saif, $$spef)"; exit 1; \
	    fi; \
	    grep -q "$$message" $$out/power.log \
	        || { tail -n 5 $$out/power.log; echo "FAIL bad input $$name stopped the power run without '$$message'"; exit 1; }; \
	    echo "bad input $$name: $$(grep -h -m1 ERROR $$out/power.log)"; \
	done

# ------------------------------------------------------------------------------
# Continuous integration and housekeeping
# ------------------------------------------------------------------------------

include scripts/ci.mk

clean-flow:
	rm -rf $(FLOW)
