# ==============================================================================
# tools.mk        Tool commands and options of the flow
# ==============================================================================

THREADS        ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL      = gatesyn
SYNTH_SCRIPT    = tools/synth.tcl
SYNTH_RUN       = gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
CLOCK_GATE_MIN_BITS ?= 8

# Reference for equivalence, written from the same sources as synthesis
SYNTH_REF       = gatesyn ref --threads $(THREADS)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR_TOOL        = laypnr
PNR_RUN         = laypnr -threads $(THREADS) -no_splash -exit

# Layout pictures come from OpenROAD itself, which draws them offscreen.
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -gui

# Messages after which a stage's constraints or database are wrong
PNR_LOG_ERRORS  = STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 ERROR

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_TOOL      = eqcheck
EQUIV_RUN       = eqcheck
EQUIV_JOB       = tools/eqcheck/job.yaml.in
EQUIV_NETLIST   = tools/eqcheck/strip_scan_ports.tcl
EQUIV_WALL_S    = 3600

# A netlist against the RTL: $(1) name of the check, $(2) netlist, and
# optionally $(3) the RTL files and $(4) the synthesis folder whose hints
# guide the proof (the design's own by default). The checker
# refuses inputs behind a symbolic link or in its own folder, so it runs in the
# real folder with its inputs one level below. An x in the reference may take
# any value only where the reference's findings show one.
define equivalence_check
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	$(SYNTH_REF) --top $(DESIGN_TOP) $(addprefix --lib ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v $(or $(3),$(RTL_FILES)) \
	    > $(EQ_DIR)/$(1)/ref.log 2>&1
	IN_NETLIST=$(2) OUT_NETLIST=$(EQ_DIR)/$(1)/in/netlist.v \
	    $(PNR_RUN) -log $(EQ_DIR)/$(1)/strip.log $(EQUIV_NETLIST) > /dev/null
	cp -r $(or $(4),$(SYNTH_DIR))/hints $(EQ_DIR)/$(1)/in/hints
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/$(1)/in/ref.findings \
	    && echo dont_care || echo free); \
	sed -e '/^#/d' -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(EQ_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(1)) && $(EQUIV_RUN) --config job.yaml
endef

EQUIV_NETLIST_JOB = tools/eqcheck/netlists.yaml.in
EQUIV_VERDICT     = $(PYTHON) tools/eqcheck/verdict.py

# A netlist against another netlist of the same design: $(1) name of the
# check, $(2) golden netlist, $(3) candidate netlist, $(4) the verdict that
# passes (equivalent, or different for a bad input). The job names no mode, so
# registers pair one to one by name, and every port is compared with no input
# held. The checker's exit status is judged with its report, so that a
# failed run still prints its counts.
define netlist_equivalence_check
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	cp $(2) $(EQ_DIR)/$(1)/in/golden.v
	cp $(3) $(EQ_DIR)/$(1)/in/candidate.v
	sed -e '/^#/d' -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_NETLIST_JOB) > $(EQ_DIR)/$(1)/job.yaml
	status=0; (cd $$(realpath $(EQ_DIR)/$(1)) && $(EQUIV_RUN) --config job.yaml > run.log 2>&1) || status=$$?; \
	$(EQUIV_VERDICT) $(EQ_DIR)/$(1)/report.json --status $$status --expect $(4)
endef

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),'$(lib)')))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_TOOL        = poppy

# Several tops in one run, the further ones bound to the first by name. The
# build takes as many threads as the run, so that runs can go side by side:
# $(1) file list, $(2) tops, $(3) further argument files
simulation_tops = timeout $(SIM_WALL_S) $(SIM_RUN) --build-threads $(CHECK_THREADS) --seed $(SIM_SEED) \
                  $(addprefix --top ,$(2)) -f $(1) $(addprefix -f ,$(3))

# A bench run that writes the switching activity of one scope as SAIF:
# $(1) file list, $(2) tops, $(3) further argument files, $(4) SAIF, $(5) scope
activity_simulation = $(call simulation_tops,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5)

# The simulator writes no activity inside a `celldefine module, and the kit's
# models of the capture buffers' SRAMs (the 1024x32 single-port and two-port)
# are such modules, so the power run allows these cells' pins to have none.
ACTIVITY_MISSING_CELLS = $(CAPTURE_MASTER)

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power comes from OpenSTA alone, which reads the netlist with no LEF.
POWER_RUN       = sta -threads $(POWER_THREADS) -no_splash -exit
