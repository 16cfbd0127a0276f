# ==============================================================================
# Makefile        Build and check flow of the cell searcher
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON        ?= python3
DESIGN_JSON   ?= design.json

BUILD         := build
TECH          := $(BUILD)/tech
FLOW          := $(BUILD)/flow
LOGS          := $(FLOW)/logs
REPORTS       := $(FLOW)/reports

include tools/tools.mk
include flow/settings.mk
-include $(TECH)/tech.mk

export THREADS
export TECH_TCL := $(TECH)/tech.tcl
export REPORTS
export DESIGN_TOP

.PHONY: all tech synth floorplan place eqcheck early check-floorplan check-floorplan-bad \
        check-constraints-bad pin-order picture flow-ci clean-flow FORCE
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

LAYOUT_COMMON = flow/load.tcl flow/settings.mk tools/tools.mk $(TECH)/tech.tcl \
                $(FLOW_SDC) constraints/clocks.sdc constraints/exceptions.sdc

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

$(TECH)/tech.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) flow/tech_setup.py $(wildcard rtl/*.sv rtl/*.svh)

$(TECH)/tech.mk $(TECH)/tech.tcl &: $(TECH)/tech.stamp
	$(PYTHON) flow/tech_setup.py --design $(DESIGN_JSON) --out $(TECH)
	@touch $(TECH)/tech.mk $(TECH)/tech.tcl

tech: $(TECH)/tech.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR      := $(FLOW)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/synth.stamp: FORCE $(TECH)/tech.mk
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) constraints/clocks.sdc \
	    constraints/exceptions.sdc $(TECH)/tech.tcl --text "$(SYNTH_RUN) $(CLOCK_GATE_MIN_BITS)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(LOGS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(RTL_FILES)" \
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
# Placement: global placement, scan stitching, detailed placement
# ------------------------------------------------------------------------------

$(FLOW)/5_place.stamp: FORCE $(FLOW)/4_pdn.odb
	@$(STAMP) $@ $(FLOW)/4_pdn.odb flow/place.tcl $(LAYOUT_COMMON)

$(FLOW)/5_place.odb: $(FLOW)/5_place.stamp
	$(call layout_stage,place,$(FLOW)/4_pdn.odb,$@)

$(FLOW)/6_scan_stitch.stamp: FORCE $(FLOW)/5_place.odb
	@$(STAMP) $@ $(FLOW)/5_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)

$(FLOW)/6_scan_stitch.odb: $(FLOW)/6_scan_stitch.stamp
	$(call layout_stage,scan_stitch,$(FLOW)/5_place.odb,$@)

$(FLOW)/7_detail_place.stamp: FORCE $(FLOW)/6_scan_stitch.odb
	@$(STAMP) $@ $(FLOW)/6_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)

PLACED_DEF     := $(FLOW)/placed.def
PLACED_NETLIST := $(FLOW)/placed.v

$(FLOW)/7_detail_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW)/7_detail_place.stamp
	$(call layout_stage,detail_place,$(FLOW)/6_scan_stitch.odb,$(FLOW)/7_detail_place.odb,OUT_DEF=$(PLACED_DEF) OUT_NETLIST=$(PLACED_NETLIST))

place: $(FLOW)/7_detail_place.odb

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.mk \
                  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))

# The committed pin-order file must be the one that the pin script writes.
check-floorplan: $(PLACED_DEF)
	diff -u $(PIN_ORDER_FILE) $(REPORTS)/pin_order.txt
	$(CHECK_FLOORPLAN) --pin-order $(PIN_ORDER_FILE)

# A pin-order file with two pins swapped must fail the check on pin order.
check-floorplan-bad: $(PLACED_DEF)
	@if $(CHECK_FLOORPLAN) --pin-order tests/cases/pin_order_swapped.txt > $(REPORTS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a swapped pin order"; exit 1; \
	fi
	grep "FAIL pin_order" $(REPORTS)/check_floorplan_bad.log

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
	@$(STAMP) $@ $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk $(EQUIV_JOB) $(EQUIV_NETLIST)

$(EQ_DIR)/placed.stamp: FORCE $(PLACED_NETLIST)
	@$(STAMP) $@ $(PLACED_NETLIST) $(RTL_FILES) tools/tools.mk $(EQUIV_JOB) $(EQUIV_NETLIST)

$(EQ_DIR)/synth.done: $(EQ_DIR)/synth.stamp
	$(call equivalence_check,synth,$(SYNTH_NETLIST))
	touch $@

$(EQ_DIR)/placed.done: $(EQ_DIR)/placed.stamp
	$(call equivalence_check,placed,$(PLACED_NETLIST))
	touch $@

eqcheck: $(EQ_DIR)/synth.done $(EQ_DIR)/placed.done

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF) --out $(FLOW)/early -j $(THREADS)

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(PLACED_DEF) flow/picture.tcl
	IN_DEF=$(PLACED_DEF) OUT_IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Continuous integration and housekeeping
# ------------------------------------------------------------------------------

flow-ci: place check-floorplan check-floorplan-bad check-constraints-bad eqcheck early

clean-flow:
	rm -rf $(FLOW)
