# ==============================================================================
# checks.mk        Scan shift, unknown-state and clock checks
# ==============================================================================

CHECKS          := $(BUILD)/checks
CHECK_THREADS   ?= 4

# Capture design of each configuration. Probes and bad inputs that differ
# between the two designs are kept in a folder of that name under tests/probe
# and tests/cases.
CAPTURE_DESIGN_cell_searcher         := two_port
CAPTURE_DESIGN_cell_searcher_lowcost := single_port
CAPTURE_DESIGN  := $(CAPTURE_DESIGN_$(CONFIG))
DESIGN_PROBES   := tests/probe/$(CAPTURE_DESIGN)
DESIGN_CASES    := tests/cases/$(CAPTURE_DESIGN)

ifeq ($(CAPTURE_DESIGN),)
$(error no capture design for CONFIG $(CONFIG))
endif

# The floorplan check's bad outline (check-floorplan-bad) is the design's own.
OUTLINE_BAD_CASE := $(DESIGN_CASES)/outline_before_release.txt

# A check of one capture design stops at once on the other.
define design_only
	$(if $(filter $(1),$(CAPTURE_DESIGN)),,$(error $@ checks the $(1) design, and $(CONFIG) has the $(CAPTURE_DESIGN) one))
endef

# The latest layout netlist: the final one once it exists, else the placed one
LAYOUT_NETLIST  ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))
SCAN_REPORT     ?= $(REPORTS)/scan_chains.rpt
SCAN_CHAINS      = $(shell echo $$(( $(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_PCLK) )))

.PHONY: own-checks own-checks-bad check-models scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-synth \
        xcheck-layout xcheck-bad xcheck-settle-bad clock-report clock-report-bad spare-count spare-count-bad

own-checks: scan-sim xcheck xcheck-layout clock-report check-floorplan-routed spare-count

own-checks-bad: scan-sim-bad xcheck-bad xcheck-settle-bad clock-report-bad spare-count-bad

# Inputs come from the flow and are never rebuilt here, so a check stops on a
# missing file rather than starting the layout.
define need_files
	$(if $(strip $(1)),,$(error no input named))
	@for file in $(1); do \
	    test -s $$file || { echo "missing input $$file"; exit 1; }; \
	done
endef

# A run that must pass: $(1) file list, $(2) top, $(3) further argument
# files, $(4) log, $(5) line that the log must hold
define passing_run
	$(call simulation,$(1),$(2),$(3)) > $(4) 2>&1 || { cat $(4); echo "FAIL $(2), see $(4)"; exit 1; }
	cat $(4)
	grep -q "$(5)" $(4) || { echo "FAIL $(2): no line '$(5)' in $(4)"; exit 1; }
endef

# A run that must fail: the same arguments, with $(5) a line that shows why
define failing_run
	if $(call simulation,$(1),$(2),$(3)) > $(4) 2>&1; then \
	    cat $(4); echo "FAIL $(2) passed a bad input"; exit 1; \
	fi
	cat $(4)
	grep -q "$(5)" $(4) || { echo "FAIL $(2) failed, but not with '$(5)'"; exit 1; }
	@echo "the bad input failed as it must"
endef

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Functional models of every standard cell come from the Liberty. The clock
# gates, which it describes by a state table, are modelled in
# tests/scan/kit_clock_gates.sv. SRAMs are ports only.
MODELS          := $(CHECKS)/models
CELL_MODELS     := $(MODELS)/cells.v
MACRO_STUBS     := $(MODELS)/macro_stubs.v
GATE_MODELS     := tests/scan/kit_clock_gates.sv

$(CELL_MODELS): $(CELL_LIB_SLOW) scripts/checks.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(MODELS)/cells.log \
	    -p "read_liberty -ignore_miss_func $(CELL_LIB_SLOW); write_verilog -noattr $@"

$(MACRO_STUBS): $(MACRO_LIBS_SLOW) scripts/checks.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(MODELS)/macro_stubs.log \
	    -p "$(foreach lib,$(MACRO_LIBS_SLOW),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $@"

check-models: $(CELL_MODELS) $(MACRO_STUBS)
	$(if $(filter rtl/$(CAPTURE_DESIGN),$(RTL_INCLUDES)),,$(error the RTL of $(CONFIG) does not include rtl/$(CAPTURE_DESIGN)))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_DIR        := $(CHECKS)/scan
SCAN_BENCH      := tests/scan/scan_shift_tb.sv
SCAN_BAD_CASE   := tests/cases/scan_lengths_off_by_one.txt

$(SCAN_DIR)/files.f: check-models FORCE
	$(call need_files,$(LAYOUT_NETLIST))
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_STUBS) $(LAYOUT_NETLIST) $(SCAN_BENCH) > $@

scan-sim: $(SCAN_DIR)/files.f
	$(call need_files,$(SCAN_REPORT))
	@echo "netlist $(LAYOUT_NETLIST), chains from $(SCAN_REPORT)"
	$(PYTHON) scripts/scan_lengths.py $(SCAN_REPORT) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/lengths.f
	$(call passing_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/lengths.f,$(SCAN_DIR)/scan_sim.log,^all $(SCAN_CHAINS) scan chains shift)

# Every chain named in the case file must fail, and no other.
scan-sim-bad: $(SCAN_DIR)/files.f
	$(call need_files,$(SCAN_REPORT))
	$(PYTHON) scripts/scan_lengths.py $(SCAN_REPORT) --chains $(SCAN_CHAINS) --changes $(SCAN_BAD_CASE) \
	    --out $(SCAN_DIR)/lengths_bad.f
	$(call failing_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/lengths_bad.f,$(SCAN_DIR)/scan_sim_bad.log,scan chains failed)
	wanted=$$(grep -v '^#' $(SCAN_BAD_CASE) | awk 'NF {print $$1}' | sort | tr '\n' ' '); \
	failed=$$(awk '/^chain .* FAIL$$/ {print $$2}' $(SCAN_DIR)/scan_sim_bad.log | sort | tr '\n' ' '); \
	test "$$wanted" = "$$failed" || { echo "FAIL chains $$failed failed, expected $$wanted"; exit 1; }

# ------------------------------------------------------------------------------
# Unknown control outputs after reset
# ------------------------------------------------------------------------------

XCHECK_DIR      := $(CHECKS)/xcheck
XCHECK_BENCH    := tests/xcheck/xcheck_tb.sv
XCHECK_BAD_CASE := tests/cases/xcheck_pslverr_no_reset.patch
XCHECK_PASS     := ^every control output is known after reset
XCHECK_PROBE    := tests/xcheck/control_probe.sv
SETTLE_BAD_CASE := tests/cases/settle_no_reset.patch

# The RTL and its netlists run with the kit's SRAM models, so that read data
# is modelled as the kit gives it.
xcheck: xcheck-rtl xcheck-synth

# $(1) file list, $(2) log
define xcheck_rtl_run
	@status=0; \
	$(call simulation_tops,$(1),xcheck_tb xcheck_control_probe,) > $(2) 2>&1 || status=$$?; \
	cat $(2); \
	echo "exit status $$status" >> $(2)
endef

# The RTL run adds a probe of search control's configuration and capture
# threshold, which it reads by their RTL names.
xcheck-rtl: check-models
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_PROBE) \
	    > $(XCHECK_DIR)/rtl.f
	$(call xcheck_rtl_run,$(XCHECK_DIR)/rtl.f,$(XCHECK_DIR)/rtl.log)
	grep -q "$(XCHECK_PASS)" $(XCHECK_DIR)/rtl.log || { echo "FAIL xcheck_tb: no line '$(XCHECK_PASS)'"; exit 1; }
	grep -q '^PROBE PASS' $(XCHECK_DIR)/rtl.log || { echo "FAIL xcheck_control_probe: no line 'PROBE PASS'"; exit 1; }
	grep -qx 'exit status 0' $(XCHECK_DIR)/rtl.log || { echo "FAIL xcheck-rtl did not exit cleanly"; exit 1; }

xcheck-synth: check-models
	$(call need_files,$(SYNTH_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(SYNTH_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/synth.f
	$(call passing_run,$(XCHECK_DIR)/synth.f,xcheck_tb,,$(XCHECK_DIR)/synth.log,$(XCHECK_PASS))

xcheck-layout: check-models
	$(call need_files,$(LAYOUT_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@echo "netlist $(LAYOUT_NETLIST)"
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(LAYOUT_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/layout.f
	$(call passing_run,$(XCHECK_DIR)/layout.f,xcheck_tb,,$(XCHECK_DIR)/layout.log,$(XCHECK_PASS))

# A copy of the RTL whose PSLVERR register has lost its reset must show
# apb_pslverr unknown after reset.
xcheck-bad: check-models
	rm -rf $(XCHECK_DIR)/bad
	mkdir -p $(XCHECK_DIR)/bad
	cp -r rtl $(XCHECK_DIR)/bad/rtl
	patch -d $(XCHECK_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(XCHECK_BAD_CASE)
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(addprefix $(XCHECK_DIR)/bad/,$(RTL_FILES)) \
	    $(XCHECK_BENCH) > $(XCHECK_DIR)/bad/files.f
	$(call failing_run,$(XCHECK_DIR)/bad/files.f,xcheck_tb,,$(XCHECK_DIR)/bad/sim.log,apb_pslverr is)

# search control's threshold load flags without their reset let the simulator
# load the threshold on unknown clock edges, where its value looks known. The
# probe must fail on the threshold, while the bench's outputs stay known.
xcheck-settle-bad: check-models
	rm -rf $(XCHECK_DIR)/settle_bad
	mkdir -p $(XCHECK_DIR)/settle_bad
	cp -r rtl $(XCHECK_DIR)/settle_bad/rtl
	patch -d $(XCHECK_DIR)/settle_bad -p1 --fuzz=0 --no-backup-if-mismatch < $(SETTLE_BAD_CASE)
	printf '%s\n' $(CELL_MODELS) $(GATE_MODELS) $(MACRO_MODELS) $(addprefix $(XCHECK_DIR)/settle_bad/,$(RTL_FILES)) \
	    $(XCHECK_BENCH) $(XCHECK_PROBE) > $(XCHECK_DIR)/settle_bad/files.f
	$(call xcheck_rtl_run,$(XCHECK_DIR)/settle_bad/files.f,$(XCHECK_DIR)/settle_bad/sim.log)
	@if grep -qx 'exit status 0' $(XCHECK_DIR)/settle_bad/sim.log; then echo "FAIL the probe passed a bad input"; exit 1; fi
	grep -q "$(XCHECK_PASS)" $(XCHECK_DIR)/settle_bad/sim.log \
	    || { echo "FAIL xcheck_tb itself failed on the unreset flags"; exit 1; }
	grep -q '^PROBE FAIL: capture threshold not known after reset' $(XCHECK_DIR)/settle_bad/sim.log \
	    || { echo "FAIL the probe failed, but not on the capture threshold"; exit 1; }
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Clock insertion delay, skew and utilization
# ------------------------------------------------------------------------------

CLOCK_DIR       := $(CHECKS)/clock
CLOCK_DEF       ?= $(FINAL_DEF)
CLOCK_SPEF_DIR  ?= $(FINAL_DIR)
CLOCK_CORNERS   ?= slow typ fast
CLOCK_SDC       ?= $(FLOW_SDC)
CLOCK_BAD_SDC   := tests/cases/clock_sdc_no_pclk.sdc
CLOCK_SPEF_SLOW  = $(CLOCK_SPEF_DIR)/$(DESIGN_TOP).slow.spef

# One session a corner: $(1) SPEF, $(2) SDC, $(3) corner, $(4) path of the
# report and its log without their suffixes
define clock_report
	TECH_TCL=$(TECH)/tech.tcl LAYOUT_DEF=$(CLOCK_DEF) LAYOUT_SPEF=$(1) CLOCK_SDC=$(2) CORNER=$(3) \
	REPORT=$(4).rpt UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	    $(LAYOUT_CHECK_RUN) scripts/clock_report.tcl > $(4).log 2>&1
endef

clock-report:
	$(call need_files,$(CLOCK_DEF) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/$(DESIGN_TOP).$(corner).spef))
	@mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	    stem=$(CLOCK_DIR)/clock_$$corner; rm -f $$stem.rpt; \
	    spef=$(CLOCK_SPEF_DIR)/$(DESIGN_TOP).$$corner.spef; \
	    if ! $(call clock_report,$$spef,$(CLOCK_SDC),$$corner,$$stem); then \
	        grep -h ERROR $$stem.log || tail -n 5 $$stem.log; \
	        test ! -s $$stem.rpt || cat $$stem.rpt; \
	        echo "FAIL clock report at the $$corner corner, see $$stem.log"; exit 1; \
	    fi; \
	    cat $$stem.rpt; echo; \
	done

# Three bad inputs, each of which must stop the report with its own message:
# a missing SPEF, the slow SPEF cut after half its nets, and constraints that
# leave pclk out.
clock-report-bad:
	$(call need_files,$(CLOCK_DEF) $(CLOCK_SPEF_SLOW))
	@mkdir -p $(CLOCK_DIR)/bad
	nets=$$(grep -c '^\*D_NET' $(CLOCK_SPEF_SLOW)); \
	cut=$$(grep -n '^\*D_NET' $(CLOCK_SPEF_SLOW) | sed -n "$$((nets / 2))p" | cut -d: -f1); \
	head -n $$((cut - 1)) $(CLOCK_SPEF_SLOW) > $(CLOCK_DIR)/bad/half.spef
	@set -- "$(CLOCK_DIR)/bad/none.spef|$(CLOCK_SDC)|no LAYOUT_SPEF file" \
	       "$(CLOCK_DIR)/bad/half.spef|$(CLOCK_SDC)|loaded nets have no parasitics" \
	       "$(CLOCK_SPEF_SLOW)|$(CLOCK_BAD_SDC)|reached by no clock"; \
	index=0; \
	for case in "$$@"; do \
	    IFS='|' read -r spef sdc message <<< "$$case"; \
	    index=$$((index + 1)); stem=$(CLOCK_DIR)/bad/case_$$index; \
	    if $(call clock_report,$$spef,$$sdc,slow,$$stem); then \
	        echo "FAIL clock report passed bad input $$index ($$spef, $$sdc)"; exit 1; \
	    fi; \
	    grep -q "$$message" $$stem.log \
	        || { echo "FAIL bad input $$index stopped the report without '$$message'"; exit 1; }; \
	    echo "bad input $$index ($$spef, $$sdc): $$(grep -h -m1 ERROR $$stem.log)"; \
	done

# ------------------------------------------------------------------------------
# Spare cells at every stage
# ------------------------------------------------------------------------------

# Every saved database from the spare stage on must hold each spare of the
# list that the spare stage wrote, with its master and place, and no other.
SPARE_LIST      ?= $(REPORTS)/spares.txt
SPARE_STAGES    ?= 6_spares 7_scan_stitch 8_detail_place 9_cts 10_grt 11_drt 12_eco
SPARE_BAD_CASE  := tests/cases/spare_list_changed.txt
SPARE_DIR       := $(CHECKS)/spares

# $(1) database, $(2) spare list, $(3) log
define spare_count
	LAYOUT_DB=$(1) SPARE_LIST=$(2) SPARE_PREFIX=spare_ $(LAYOUT_CHECK_RUN) scripts/spare_count.tcl > $(3) 2>&1
endef

spare-count:
	$(call need_files,$(SPARE_LIST) $(foreach stage,$(SPARE_STAGES),$(FLOW)/$(stage).odb))
	@mkdir -p $(SPARE_DIR)
	@for stage in $(SPARE_STAGES); do \
	    log=$(SPARE_DIR)/$$stage.log; \
	    if ! $(call spare_count,$(FLOW)/$$stage.odb,$(SPARE_LIST),$$log); then \
	        grep -h '^FAIL\|ERROR' $$log | head -n 20; tail -n 3 $$log; exit 1; \
	    fi; \
	    grep -h '^cell_searcher\|^[0-9]*_.*spares of' $$log; \
	done

# The spare list with the case's changes, against the spare stage's database,
# must fail on both the changed master and the missing spare.
spare-count-bad:
	$(call need_files,$(SPARE_LIST) $(FLOW)/6_spares.odb)
	@mkdir -p $(SPARE_DIR)
	awk 'NR == FNR { if ($$0 !~ /^#/ && NF == 2) want[$$1] = $$2; next } \
	     /^#/ { print; next } \
	     $$1 in want { $$2 = want[$$1]; seen[$$1] = 1 } { print } \
	     END { for (name in want) if (!(name in seen)) print name, want[name], "0.00 0.00 R0 core_clk" }' \
	    $(SPARE_BAD_CASE) $(SPARE_LIST) > $(SPARE_DIR)/list_bad.txt
	@if $(call spare_count,$(FLOW)/6_spares.odb,$(SPARE_DIR)/list_bad.txt,$(SPARE_DIR)/bad.log); then \
	    cat $(SPARE_DIR)/bad.log; echo "FAIL the spare count passed a changed list"; exit 1; \
	fi
	grep -h '^FAIL' $(SPARE_DIR)/bad.log
	grep -q '^FAIL spare_core_00_nand2_a has master sg13g2_nand2_1, not sg13g2_nand2_2' $(SPARE_DIR)/bad.log \
	    || { echo "FAIL the changed master was not reported"; exit 1; }
	grep -q '^FAIL spare_core_999_inv_a is missing' $(SPARE_DIR)/bad.log \
	    || { echo "FAIL the missing spare was not reported"; exit 1; }
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Bin accumulator unit bench
# ------------------------------------------------------------------------------

UNIT_DIR        := $(CHECKS)/unit
UNIT_FILES      := rtl/bin_bank.sv rtl/bin_accumulator.sv tb/bench_pkg.sv tb/sram_1p_model.sv \
                   tb/bin_accumulator_tb.sv

.PHONY: unit-bench
unit-bench:
	@mkdir -p $(UNIT_DIR)
	printf '%s\n' $(UNIT_FILES) > $(UNIT_DIR)/files.f
	$(call passing_run,$(UNIT_DIR)/files.f,bin_accumulator_tb,,$(UNIT_DIR)/unit.log,^BENCH PASS)

# ------------------------------------------------------------------------------
# Detector transform unit bench
# ------------------------------------------------------------------------------

.PHONY: transform-bench transform-bench-bad

# The single-port design's detector, port arbiter and both capture buffers on
# the kit's own single-port model, against the words that the model gives
# after each pass. The cases are regenerated first and must match the
# committed ones. The two-port design has no such bench.
TRANSFORM_DIR       := $(CHECKS)/transform
TRANSFORM_BENCH     := tests/unit/transform_tb.sv
TRANSFORM_CASES     := tests/cases/transform
TRANSFORM_BAD_CASE  := $(DESIGN_CASES)/transform_rounding_changed.patch
TRANSFORM_PASS      := ^UNIT PASS transform
TRANSFORM_BAD_LINE  := ^UNIT FAIL transform: .* first: .*word mismatch in pass
TRANSFORM_MODELS     = $(filter %/RM_IHPSG13_1P_1024x32_c2_bm_bist.v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(MACRO_MODELS))
TRANSFORM_SEED      ?= 1

# The single port carries 640 writes and 1,632 reads a job, 2,272 cycles at
# the least, and a job without stalls may take about 5% more. A stalled job
# may add its stall cycles and TRANSFORM_STALL_PENALTY cycles a burst of
# capture writes.
TRANSFORM_CYCLES        := 2400
TRANSFORM_STALL_PENALTY := 0

# $(1) RTL files, $(2) folder of the run
define transform_files
	$(if $(filter 2,$(words $(TRANSFORM_MODELS))),,$(error no single-port 1024x32 model among the macro models))
	$(call need_files,$(TRANSFORM_MODELS) $(1))
	@mkdir -p $(2)
	printf '%s\n' $(GATE_MODELS) $(TRANSFORM_MODELS) $(1) $(TRANSFORM_BENCH) > $(2)/files.f
	printf '%s\n' +cases=$(TRANSFORM_CASES) +seed=$(TRANSFORM_SEED) +cycle_limit=$(TRANSFORM_CYCLES) \
	    +stall_penalty=$(TRANSFORM_STALL_PENALTY) $(BENCH_CLOCK_ARGS) > $(2)/transform.args
endef

transform-bench:
	$(call design_only,single_port)
	rm -rf $(TRANSFORM_DIR)/cases
	$(PYTHON) model/gen_transform_cases.py --out $(TRANSFORM_DIR)/cases
	diff -r $(TRANSFORM_CASES) $(TRANSFORM_DIR)/cases \
	    || { echo "FAIL the committed transform cases differ from the model's"; exit 1; }
	$(call transform_files,$(RTL_FILES),$(TRANSFORM_DIR))
	@status=0; \
	$(call simulation,$(TRANSFORM_DIR)/files.f,transform_tb,$(TRANSFORM_DIR)/transform.args) \
	    > $(TRANSFORM_DIR)/transform.log 2>&1 || status=$$?; \
	grep -v '^JOB ' $(TRANSFORM_DIR)/transform.log | tail -n 30; \
	grep -q '$(TRANSFORM_PASS)' $(TRANSFORM_DIR)/transform.log \
	    || { echo "FAIL no line '$(TRANSFORM_PASS)' in $(TRANSFORM_DIR)/transform.log"; exit 1; }; \
	test $$status -eq 0 || { echo "FAIL the transform bench exited with status $$status"; exit 1; }

# The RTL with one rounding constant of the transform changed must fail on
# a word of the slot, before any other check.
transform-bench-bad:
	$(call design_only,single_port)
	rm -rf $(TRANSFORM_DIR)/bad
	mkdir -p $(TRANSFORM_DIR)/bad
	cp -r rtl $(TRANSFORM_DIR)/bad/rtl
	patch -d $(TRANSFORM_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(TRANSFORM_BAD_CASE)
	$(call transform_files,$(addprefix $(TRANSFORM_DIR)/bad/,$(RTL_FILES)),$(TRANSFORM_DIR)/bad)
	@status=0; \
	$(call simulation,$(TRANSFORM_DIR)/bad/files.f,transform_tb,$(TRANSFORM_DIR)/bad/transform.args) \
	    > $(TRANSFORM_DIR)/bad/transform.log 2>&1 || status=$$?; \
	grep -v '^JOB ' $(TRANSFORM_DIR)/bad/transform.log | tail -n 30; \
	if [ $$status -eq 0 ]; then echo "FAIL the transform bench passed the changed rounding"; exit 1; fi; \
	grep -q '$(TRANSFORM_BAD_LINE)' $(TRANSFORM_DIR)/bad/transform.log \
	    || { echo "FAIL the transform bench failed (exit $$status), but not first on a word"; exit 1; }
	@echo "the bad input failed as it must"

# A detector whose search read moves on while a capture write stalls it must
# fail the transform bench on request_held. A time-out is no such failure,
# even after the assertion has fired.
REQUEST_HOLD_CASE   := $(DESIGN_CASES)/request_moves_on_stall.patch

.PHONY: request-hold-bad
request-hold-bad:
	$(call design_only,single_port)
	rm -rf $(TRANSFORM_DIR)/hold
	mkdir -p $(TRANSFORM_DIR)/hold
	cp -r rtl $(TRANSFORM_DIR)/hold/rtl
	patch -d $(TRANSFORM_DIR)/hold -p1 --fuzz=0 --no-backup-if-mismatch < $(REQUEST_HOLD_CASE)
	$(call transform_files,$(addprefix $(TRANSFORM_DIR)/hold/,$(RTL_FILES)),$(TRANSFORM_DIR)/hold)
	@status=0; \
	$(call simulation,$(TRANSFORM_DIR)/hold/files.f,transform_tb,$(TRANSFORM_DIR)/hold/transform.args) \
	    > $(TRANSFORM_DIR)/hold/transform.log 2>&1 || status=$$?; \
	grep -v '^JOB ' $(TRANSFORM_DIR)/hold/transform.log | tail -n 8; \
	if [ $$status -eq 0 ]; then echo "FAIL the transform bench passed a request that moves while it waits"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "FAIL the transform bench ran out of time"; exit 1; fi; \
	count=$$(grep -cw 'request_held' $(TRANSFORM_DIR)/hold/transform.log || true); \
	test "$$count" -gt 0 \
	    || { echo "FAIL the transform bench failed (exit $$status), but request_held did not fire"; exit 1; }; \
	echo "request_held named on $$count lines of $(TRANSFORM_DIR)/hold/transform.log, exit $$status"
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Locked bench at every legal LANES
# ------------------------------------------------------------------------------

.PHONY: lanes-bench lanes-bench-bad timing-probe timing-probe-bad pair-probe pair-probe-bad

LANES_DIR       := $(CHECKS)/lanes
LANES_VALUES    := 12 16 20 24
LANES_JOBS      ?= 4
LANES_THREADS   ?= 2
LANES_TOPS      := tests/probe/lanes.sv
LANES_BAD_CASE  := tests/cases/workload_bad_report
LANES_BAD_LINE  := report beat 4 of case workload_bad_report: got

# Every bench run takes the core period of the functional constraints, as
# sign-off's power check does.
BENCH_PERIOD     := $(shell sed -n 's/^set core_clk_period *\([0-9.]*\)$$/\1/p' constraints/func.sdc)
BENCH_CLOCK_ARGS := +period_ns=$(BENCH_PERIOD)

# $(1) log, $(2) bench test
define bench_verdict
	grep -q '^BENCH PASS' $(1) || { tail -n 20 $(1); echo "FAIL bench in run $(2), see $(1)"; exit 1; }
endef

# The bin banks run on the bench's own model, which logs every access for the
# bench's checks, so the kit's model of the bin bank is left out. The capture
# buffers run on the kit's. LANES is set by naming one module of
# $(LANES_TOPS) as a further top.
BENCH_FILES      = $(CELL_MODELS) $(GATE_MODELS) \
                   $(filter-out %/$(BIN_BANK_MASTER).v,$(MACRO_MODELS)) \
                   $(RTL_FILES) tb/bench_pkg.sv tb/sram_1p_model.sv tb/cell_searcher_tb.sv $(LANES_TOPS)

# Runs are named LANES_TEST, and the fullwin runs, the longest, go first.
LANES_RUNS      := $(foreach test,fullwin workload,$(foreach lanes,$(LANES_VALUES),$(LANES_DIR)/run/$(lanes)_$(test).pass))
run_lanes        = $(word 1,$(subst _, ,$(1)))
run_test         = $(word 2,$(subst _, ,$(1)))

# Runs side by side in a make of their own, each with its own thread count,
# and all of them even after a failure
LANES_MAKE       = $(MAKE) --no-print-directory -k -O -j $(LANES_JOBS) CHECK_THREADS=$(LANES_THREADS)

$(LANES_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

$(LANES_DIR)/run/%.pass: FORCE
	$(call need_files,$(LANES_DIR)/files.f)
	@mkdir -p $(@D)
	printf '%s\n' +test=$(call run_test,$*) +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(@D)/$*.args
	$(call simulation_tops,$(LANES_DIR)/files.f,cell_searcher_tb lanes_$(call run_lanes,$*),$(@D)/$*.args) \
	    > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; echo "FAIL LANES $(call run_lanes,$*) $(call run_test,$*), see $(@D)/$*.log"; exit 1; }
	grep -qx 'LANES $(call run_lanes,$*)' $(@D)/$*.log \
	    || { echo "FAIL the device of $(@D)/$*.log did not run at LANES $(call run_lanes,$*)"; exit 1; }
	grep -q '^BENCH PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL no line 'BENCH PASS' in $(@D)/$*.log"; exit 1; }
	@echo "PASS LANES $(call run_lanes,$*) $(call run_test,$*) $$(grep -h '^FIGURE' $(@D)/$*.log | tr '\n' ' ')"
	@touch $@

# Workload and fullwin at every legal LANES, about ten seconds with four runs
# side by side
lanes-bench: $(LANES_DIR)/files.f
	rm -rf $(LANES_DIR)/run
	@start=$$(date +%s); status=0; \
	$(LANES_MAKE) $(LANES_RUNS) || status=1; \
	echo; echo "lanes-bench: $$(( $$(date +%s) - start )) s, $(LANES_JOBS) runs side by side, $(LANES_THREADS) threads each"; \
	printf '%-6s  %-8s  %-8s  %s\n' LANES workload fullwin "workload cycles"; \
	for lanes in $(LANES_VALUES); do \
	    verdicts=""; \
	    for test in workload fullwin; do \
	        test -e $(LANES_DIR)/run/$${lanes}_$$test.pass && verdicts="$$verdicts PASS" || verdicts="$$verdicts FAIL"; \
	    done; \
	    cycles=$$(awk '/^FIGURE cycles/ {print $$3}' $(LANES_DIR)/run/$${lanes}_workload.log 2>/dev/null); \
	    printf '%-6s  %-8s  %-8s  %s\n' $$lanes $$verdicts "$${cycles:--}"; \
	done; \
	exit $$status

# The workload run against expected reports with one word changed must stop
# on that word at every LANES. The samples, configuration and bins come from
# the workload case, so the bad case holds its reports alone.
$(LANES_DIR)/bad/%.bad: FORCE
	$(call need_files,$(LANES_DIR)/files.f $(LANES_DIR)/bad/cases/workload_bad_report/samples.hex)
	printf '%s\n' +test=workload +cases=$(LANES_DIR)/bad/cases +case=workload_bad_report $(BENCH_CLOCK_ARGS) > $(@D)/$*.args
	@status=0; \
	$(call simulation_tops,$(LANES_DIR)/files.f,cell_searcher_tb lanes_$*,$(@D)/$*.args) > $(@D)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then tail -n 20 $(@D)/$*.log; echo "FAIL LANES $* passed a bad input"; exit 1; fi; \
	grep -qx 'LANES $*' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL the device did not run at LANES $*"; exit 1; }; \
	grep -q '^BENCH FAIL' $(@D)/$*.log && grep -q '$(LANES_BAD_LINE)' $(@D)/$*.log \
	    || { tail -n 20 $(@D)/$*.log; echo "FAIL LANES $* failed (exit $$status), but not with '$(LANES_BAD_LINE)'"; exit 1; }; \
	echo "LANES $*, exit $$status: $$(grep -m1 '$(LANES_BAD_LINE)' $(@D)/$*.log)"
	@touch $@

lanes-bench-bad: $(LANES_DIR)/files.f
	rm -rf $(LANES_DIR)/bad
	mkdir -p $(LANES_DIR)/bad/cases/workload_bad_report
	cp tests/cases/workload/config.hex tests/cases/workload/samples.hex tests/cases/workload/bins.hex \
	    $(LANES_BAD_CASE)/reports.hex $(LANES_DIR)/bad/cases/workload_bad_report/
	$(LANES_MAKE) $(foreach lanes,$(LANES_VALUES),$(LANES_DIR)/bad/$(lanes).bad)
	@echo "the bad input failed as it must at LANES $(LANES_VALUES)"

# ------------------------------------------------------------------------------
# Timing of the search end and the detector
# ------------------------------------------------------------------------------

PROBE_DIR       := $(CHECKS)/probe
PROBE_TOP       := $(DESIGN_PROBES)/timing_probe.sv

# The detector stalls on a write-back in the two-port design, and on any
# access in the single-port design.
PROBE_STALLS_two_port    := write-back
PROBE_STALLS_single_port := access

$(PROBE_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(PROBE_TOP) > $@

# The probe is a top beside the bench that reads the device by name.
$(PROBE_DIR)/run/%.pass: FORCE
	$(call need_files,$(PROBE_DIR)/files.f)
	@mkdir -p $(@D)
	printf '%s\n' +test=workload +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(@D)/$*.args
	@status=0; \
	$(call simulation_tops,$(PROBE_DIR)/files.f,cell_searcher_tb lanes_$* timing_probe,$(@D)/$*.args) \
	    > $(@D)/$*.log 2>&1 || status=$$?; \
	grep '^PROBE' $(@D)/$*.log || true; \
	grep -q '^PROBE PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL timing probe at LANES $*, see $(@D)/$*.log"; exit 1; }; \
	grep -q '^BENCH PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL bench at LANES $*, see $(@D)/$*.log"; exit 1; }; \
	test $$status -eq 0 || { tail -n 20 $(@D)/$*.log; echo "FAIL exit status $$status at LANES $*"; exit 1; }
	@touch $@

# Workload at every legal LANES, a few seconds. Cycles are counted from
# the start of the last window hypothesis.
timing-probe: $(PROBE_DIR)/files.f
	rm -rf $(PROBE_DIR)/run
	@start=$$(date +%s); status=0; \
	$(LANES_MAKE) $(foreach lanes,$(LANES_VALUES),$(PROBE_DIR)/run/$(lanes).pass) || status=1; \
	echo; echo "timing-probe: $$(( $$(date +%s) - start )) s"; \
	printf '%-6s  %-16s  %-11s  %-10s  %-7s  %-13s  %-8s  %s\n' LANES "last hypothesis" "after START" \
	    "list final" "PHASE 3" "capture armed" "sample F" "F at port"; \
	for lanes in $(LANES_VALUES); do \
	    row=$$(grep -h '^PROBE ROW' $(PROBE_DIR)/run/$$lanes.log 2>/dev/null) || row="PROBE ROW $$lanes - - - - - - -"; \
	    printf '%-6s  %-16s  %-11s  %-10s  %-7s  %-13s  %-8s  %s\n' $${row#PROBE ROW }; \
	done; \
	echo "Detector cycles a candidate (slot:cycles/$(PROBE_STALLS_$(CAPTURE_DESIGN)) stall cycles), in detection order:"; \
	for lanes in $(LANES_VALUES); do \
	    grep -h '^PROBE DETECTOR' $(PROBE_DIR)/run/$$lanes.log 2>/dev/null | sed 's/.*detection order:/LANES '$$lanes':/' \
	        || echo "LANES $$lanes: -"; \
	done; \
	exit $$status

# The registers run starts a search and aborts it before any hypothesis, so
# the probe must fail on the signals that never show.
timing-probe-bad: $(PROBE_DIR)/files.f
	rm -rf $(PROBE_DIR)/bad
	mkdir -p $(PROBE_DIR)/bad
	printf '%s\n' +test=registers +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(PROBE_DIR)/bad/12.args
	@status=0; \
	$(call simulation_tops,$(PROBE_DIR)/files.f,cell_searcher_tb lanes_12 timing_probe,$(PROBE_DIR)/bad/12.args) \
	    > $(PROBE_DIR)/bad/12.log 2>&1 || status=$$?; \
	grep '^PROBE' $(PROBE_DIR)/bad/12.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the timing probe passed a run without a search end"; exit 1; fi; \
	grep -q '^PROBE FAIL: never seen last hypothesis' $(PROBE_DIR)/bad/12.log \
	    || { tail -n 20 $(PROBE_DIR)/bad/12.log; echo "FAIL the timing probe failed (exit $$status), but not on the last hypothesis"; exit 1; }
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Detector write-backs and capture stalls
# ------------------------------------------------------------------------------

# The probe counts the write-backs of each detector job and the detector's
# stalls behind capture writes. Case pairs is run without gaps, and the
# back-pressure run of case offsets stalls at random. Every job must take
# PAIR_WRITE_BACKS, and each run must stall the detector where a stall is
# hardest to get right (PAIR_STALL_ON).
PAIR_DIR        := $(CHECKS)/pairs
PAIR_TOP        := $(DESIGN_PROBES)/pair_stall_probe.sv
PAIR_RUNS       := pairs offsets_gaps
PAIR_ARGS_pairs        := +test=offsets +case=pairs
PAIR_ARGS_offsets_gaps := +test=backpressure +case=offsets +gaps=30 +stall=60 +seed=1
PAIR_ARGS_workload     := +test=workload

# Two-port design: a capture write stalls the write-back on port A, and a
# stall on a pair cycle must hold the pair. The butterfly with its pair flag
# set on every stall, which leaves every report as it was, must fail the
# write-back count in case pairs.
ifeq ($(CAPTURE_DESIGN),two_port)
PAIR_WRITE_BACKS := 1024
PAIR_JOB_RULE    := 1,024 write-backs
PAIR_STALL_COUNT := stalls that start on one
PAIR_STALL_ON    := pair cycle
PAIR_BAD_CASE    := $(DESIGN_CASES)/pair_valid_set_on_stall.patch
PAIR_BAD_CHANGE  := changed butterfly
PAIR_BAD_RUNS    := pairs
endif

# Single-port design: a capture write stalls any access of the detector at
# the shared port, and every word of the slot is written once a pass. Port
# enables that hold while the port is idle repeat its last access, which
# leaves every report as it was. The bench must pass the workload and case
# pairs with them, and the probe must fail both on the write-back count.
ifeq ($(CAPTURE_DESIGN),single_port)
PAIR_WRITE_BACKS := 640
PAIR_JOB_RULE    := 640 write-backs, each word once a pass in its slot
PAIR_STALL_COUNT := stalls on a turn or a write
PAIR_STALL_ON    := turn or a write
PAIR_BAD_CASE    := $(DESIGN_CASES)/port_enables_held.patch
PAIR_BAD_CHANGE  := held enables
PAIR_BAD_RUNS    := workload pairs
endif

# $(1) file list, $(2) run name, $(3) folder of its log
define pair_run
	$(call need_files,$(1))
	@mkdir -p $(3)
	printf '%s\n' $(PAIR_ARGS_$(2)) +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(3)/$(2).args
	@status=0; \
	$(call simulation_tops,$(1),cell_searcher_tb lanes_12 pair_stall_probe,$(3)/$(2).args) \
	    > $(3)/$(2).log 2>&1 || status=$$?; \
	grep '^PROBE' $(3)/$(2).log || true; \
	echo "exit status $$status" >> $(3)/$(2).log
endef

$(PAIR_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(PAIR_TOP) > $@

$(PAIR_DIR)/run/%.pass: FORCE
	$(call pair_run,$(PAIR_DIR)/files.f,$*,$(@D))
	grep -q '^BENCH PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL bench in run $*, see $(@D)/$*.log"; exit 1; }
	grep -q '^PROBE PASS' $(@D)/$*.log || { echo "FAIL pair probe in run $*, see $(@D)/$*.log"; exit 1; }
	grep -qx 'exit status 0' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL run $* did not exit cleanly"; exit 1; }
	@stalls=$$(sed -n 's/^PROBE PAIRS total .*$(PAIR_STALL_COUNT) \([0-9]*\)$$/\1/p' $(@D)/$*.log); \
	test -n "$$stalls" || { echo "FAIL no figure '$(PAIR_STALL_COUNT)' in $(@D)/$*.log"; exit 1; }; \
	test "$$stalls" -gt 0 || { echo "FAIL run $* never stalled the detector on a $(PAIR_STALL_ON)"; exit 1; }
	@touch $@

pair-probe: $(PAIR_DIR)/files.f
	rm -rf $(PAIR_DIR)/run
	$(LANES_MAKE) $(foreach run,$(PAIR_RUNS),$(PAIR_DIR)/run/$(run).pass)
	@echo "pair-probe: every job took $(PAIR_JOB_RULE), and each run stalled the detector on a $(PAIR_STALL_ON)"

$(PAIR_DIR)/bad/%.done: FORCE
	$(call pair_run,$(PAIR_DIR)/bad/files.f,$*,$(@D))
	@touch $@

pair-probe-bad: check-models
	rm -rf $(PAIR_DIR)/bad
	mkdir -p $(PAIR_DIR)/bad
	cp -r rtl $(PAIR_DIR)/bad/rtl
	patch -d $(PAIR_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(PAIR_BAD_CASE)
	printf '%s\n' $(filter-out $(RTL_FILES),$(BENCH_FILES)) > $(PAIR_DIR)/bad/files.f
	printf '%s\n' $(addprefix $(PAIR_DIR)/bad/,$(RTL_FILES)) $(PAIR_TOP) >> $(PAIR_DIR)/bad/files.f
	$(LANES_MAKE) $(foreach run,$(PAIR_BAD_RUNS),$(PAIR_DIR)/bad/$(run).done)
	@for run in $(PAIR_BAD_RUNS); do \
	    log=$(PAIR_DIR)/bad/$$run.log; \
	    grep -q '^BENCH PASS' $$log || { tail -n 20 $$log; echo "FAIL the bench itself failed on the $(PAIR_BAD_CHANGE) in run $$run"; exit 1; }; \
	    if grep -q '^PROBE PASS' $$log; then echo "FAIL the pair probe passed the $(PAIR_BAD_CHANGE) in run $$run"; exit 1; fi; \
	    grep -q '^PROBE FAIL: .* did not take $(PAIR_WRITE_BACKS) write-backs' $$log \
	        || { echo "FAIL the pair probe failed in run $$run, but not on the write-back count"; exit 1; }; \
	done
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Window shifts against the samples that hypotheses read
# ------------------------------------------------------------------------------

.PHONY: shift-probe shift-probe-bad

# The probe holds every search of a run to the rule that the window shifts on
# exactly the samples that a correlated hypothesis reads. Each run reaches a
# window edge, an A at either end of its range, source gaps, or a search that
# ABORT or a reset ends. In the abort run with case edge0 a START is taken
# while samples stream, and the first samples of that search must shift.
SHIFT_DIR       := $(CHECKS)/shift
SHIFT_TOP       := tests/probe/shift_probe.sv
SHIFT_BAD_CASE  := tests/cases/window_shift_every_sample.patch
SHIFT_BAD_RUN   := edge4799
SHIFT_RUNS      := resets fullwin_gaps accum16 abort abort_edge0 edge0 edge4799 wrap workload \
                   backpressure overlap registers

SHIFT_ARGS_resets       := +test=resets
SHIFT_ARGS_fullwin_gaps := +test=fullwin +gaps=30
SHIFT_ARGS_accum16      := +test=accum16
SHIFT_ARGS_abort        := +test=abort
SHIFT_ARGS_abort_edge0  := +test=abort +case=edge0
SHIFT_ARGS_edge0        := +test=wrap +case=edge0
SHIFT_ARGS_edge4799     := +test=wrap +case=edge4799
SHIFT_ARGS_wrap         := +test=wrap
SHIFT_ARGS_workload     := +test=workload
SHIFT_ARGS_backpressure := +test=backpressure
SHIFT_ARGS_overlap      := +test=overlap
SHIFT_ARGS_registers    := +test=registers

# $(1) file list, $(2) run name, $(3) folder of its log
define shift_run
	$(if $(SHIFT_ARGS_$(2)),,$(error no bench arguments for shift run $(2)))
	$(call need_files,$(1))
	@mkdir -p $(3)
	printf '%s\n' $(SHIFT_ARGS_$(2)) +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(3)/$(2).args
	@status=0; \
	$(call simulation_tops,$(1),cell_searcher_tb lanes_12 shift_probe,$(3)/$(2).args) \
	    > $(3)/$(2).log 2>&1 || status=$$?; \
	grep '^PROBE FAIL' $(3)/$(2).log || true; \
	echo "exit status $$status" >> $(3)/$(2).log
endef

$(SHIFT_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(SHIFT_TOP) > $@

$(SHIFT_DIR)/run/%.pass: FORCE
	$(call shift_run,$(SHIFT_DIR)/files.f,$*,$(@D))
	$(call bench_verdict,$(@D)/$*.log,$(patsubst +test=%,%,$(firstword $(SHIFT_ARGS_$*))))
	grep -q '^PROBE PASS' $(@D)/$*.log || { echo "FAIL shift probe in run $*, see $(@D)/$*.log"; exit 1; }
	grep -qx 'exit status 0' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL run $* did not exit cleanly"; exit 1; }
	@touch $@

# Every run side by side, then each run's verdict and its searches, with
# repeated searches counted
shift-probe: $(SHIFT_DIR)/files.f
	rm -rf $(SHIFT_DIR)/run
	@start=$$(date +%s); status=0; \
	$(LANES_MAKE) $(foreach run,$(SHIFT_RUNS),$(SHIFT_DIR)/run/$(run).pass) || status=1; \
	echo; echo "shift-probe: $$(( $$(date +%s) - start )) s, $(LANES_JOBS) runs side by side, $(LANES_THREADS) threads each"; \
	for run in $(SHIFT_RUNS); do \
	    log=$(SHIFT_DIR)/run/$$run.log; \
	    test -e $(SHIFT_DIR)/run/$$run.pass && verdict=PASS || verdict=FAIL; \
	    summary=$$(grep -h -m1 '^PROBE \(PASS\|FAIL\)' $$log 2>/dev/null) || summary="no probe verdict"; \
	    args=$$(grep -v '^+cases=' $(SHIFT_DIR)/run/$$run.args 2>/dev/null | tr '\n' ' '); \
	    echo "$$verdict $$run ($${args% }): $$summary" | cut -c1-160; \
	    sed -n 's/^PROBE SEARCH [0-9]* \(W0 .*\), [0-9]* idle samples before START, \(ended by .*\)$$/\1, \2/p' $$log 2>/dev/null \
	        | uniq -c | sed 's/^ *\([0-9]*\) /    \1 x /'; \
	done; \
	exit $$status

# The RTL with the window shifted on every search sample, as in release 1.1,
# leaves every bin and report as it was, so the bench passes. The probe must
# fail on the count of search 1.
shift-probe-bad: check-models
	rm -rf $(SHIFT_DIR)/bad
	mkdir -p $(SHIFT_DIR)/bad
	cp -r rtl $(SHIFT_DIR)/bad/rtl
	patch -d $(SHIFT_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(SHIFT_BAD_CASE)
	printf '%s\n' $(filter-out $(RTL_FILES),$(BENCH_FILES)) > $(SHIFT_DIR)/bad/files.f
	printf '%s\n' $(addprefix $(SHIFT_DIR)/bad/,$(RTL_FILES)) $(SHIFT_TOP) >> $(SHIFT_DIR)/bad/files.f
	$(call shift_run,$(SHIFT_DIR)/bad/files.f,$(SHIFT_BAD_RUN),$(SHIFT_DIR)/bad)
	grep -q '^BENCH PASS' $(SHIFT_DIR)/bad/$(SHIFT_BAD_RUN).log \
	    || { tail -n 20 $(SHIFT_DIR)/bad/$(SHIFT_BAD_RUN).log; echo "FAIL the bench itself failed on the changed intake"; exit 1; }
	@if grep -q '^PROBE PASS' $(SHIFT_DIR)/bad/$(SHIFT_BAD_RUN).log; then echo "FAIL the shift probe passed the changed intake"; exit 1; fi
	grep -q '^PROBE FAIL: search 1 .* shifted the window [0-9]* times' $(SHIFT_DIR)/bad/$(SHIFT_BAD_RUN).log \
	    || { echo "FAIL the shift probe failed, but not on the shift count"; exit 1; }
	@if grep -qx 'exit status 0' $(SHIFT_DIR)/bad/$(SHIFT_BAD_RUN).log; then echo "FAIL the run exited with status 0"; exit 1; fi
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Clock gates and SRAM read registers
# ------------------------------------------------------------------------------

.PHONY: gate-probe gate-probe-bad

# Both probes are bound into every instance of clock_gate, capture_ram and
# bin_bank, so the lists of gates and wrappers come from the design itself.
# Every gate must open, and every wrapper read, in at least one run.
GATE_DIR        := $(CHECKS)/gates
GATE_TOPS       := clock_gate_probe read_register_probe
GATE_FILES      := tests/probe/clock_gate_probe.sv $(DESIGN_PROBES)/read_register_probe.sv
GATE_RUNS       := workload fullwin backpressure abort registers resets

# $(1) file list, $(2) bench test, $(3) folder of its log
define gate_run
	$(call need_files,$(1))
	@mkdir -p $(3)
	printf '%s\n' +test=$(2) +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(3)/$(2).args
	@status=0; \
	$(call simulation_tops,$(1),cell_searcher_tb lanes_12 $(GATE_TOPS),$(3)/$(2).args) \
	    > $(3)/$(2).log 2>&1 || status=$$?; \
	grep '^PROBE \(PASS\|FAIL\)' $(3)/$(2).log || true; \
	echo "exit status $$status" >> $(3)/$(2).log
endef

$(GATE_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(GATE_FILES) > $@

$(GATE_DIR)/run/%.pass: FORCE
	$(call gate_run,$(GATE_DIR)/files.f,$*,$(@D))
	$(call bench_verdict,$(@D)/$*.log,$*)
	grep -q '^PROBE PASS clock gates' $(@D)/$*.log || { echo "FAIL clock gate probe in run $*, see $(@D)/$*.log"; exit 1; }
	grep -q '^PROBE PASS read registers' $(@D)/$*.log || { echo "FAIL read register probe in run $*, see $(@D)/$*.log"; exit 1; }
	grep -qx 'exit status 0' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL run $* did not exit cleanly"; exit 1; }
	@touch $@

gate-probe: $(GATE_DIR)/files.f
	rm -rf $(GATE_DIR)/run
	@start=$$(date +%s); status=0; \
	$(LANES_MAKE) $(foreach run,$(GATE_RUNS),$(GATE_DIR)/run/$(run).pass) || status=1; \
	echo; echo "gate-probe: $$(( $$(date +%s) - start )) s, $(LANES_JOBS) runs side by side, $(LANES_THREADS) threads each"; \
	$(PYTHON) scripts/gate_openings.py $(foreach run,$(GATE_RUNS),$(GATE_DIR)/run/$(run).log) || status=1; \
	exit $$status

# Two bad inputs, each in a copy of the RTL, with which the bench passes the
# workload run: one lane gate's SCE pin held high, and both capture buffers'
# read registers loaded in every cycle. Each must fail its own probe, on the
# instances that it changes, and pass the other.
GATE_BAD_CASES  := lane_gate_sce_high read_register_always_loads

GATE_BAD_PATCH_lane_gate_sce_high         := tests/cases/lane_gate_sce_high.patch
GATE_BAD_PATCH_read_register_always_loads := $(DESIGN_CASES)/read_register_always_loads.patch

GATE_BAD_FAIL_lane_gate_sce_high         := ^PROBE FAIL: clock gates, 1 of
GATE_BAD_LINE_lane_gate_sce_high         := ^PROBE GATE .*\.g_group\[1\]\.u_lane_gate opened .*, 0 missed, [1-9][0-9]* extra
GATE_BAD_PASS_lane_gate_sce_high         := ^PROBE PASS read registers
GATE_BAD_FAIL_read_register_always_loads := ^PROBE FAIL: read registers, 2 of
GATE_BAD_LINE_read_register_always_loads := ^PROBE READS .*\.u_capture_ram_1 .* [1-9][0-9]* cycles differ
GATE_BAD_PASS_read_register_always_loads := ^PROBE PASS clock gates

$(GATE_DIR)/bad/%.bad: check-models FORCE
	$(if $(GATE_BAD_FAIL_$*),,$(error no expected lines for bad input $*))
	rm -rf $(@D)/$*
	mkdir -p $(@D)/$*
	cp -r rtl $(@D)/$*/rtl
	patch -d $(@D)/$* -p1 --fuzz=0 --no-backup-if-mismatch < $(GATE_BAD_PATCH_$*)
	printf '%s\n' $(filter-out $(RTL_FILES),$(BENCH_FILES)) > $(@D)/$*/files.f
	printf '%s\n' $(addprefix $(@D)/$*/,$(RTL_FILES)) $(GATE_FILES) >> $(@D)/$*/files.f
	$(call gate_run,$(@D)/$*/files.f,workload,$(@D)/$*)
	grep -q '^BENCH PASS' $(@D)/$*/workload.log || { tail -n 20 $(@D)/$*/workload.log; echo "FAIL the bench itself failed on $*"; exit 1; }
	@if grep -qx 'exit status 0' $(@D)/$*/workload.log; then echo "FAIL the probes passed $*"; exit 1; fi
	grep -q '$(GATE_BAD_FAIL_$*)' $(@D)/$*/workload.log || { echo "FAIL no line '$(GATE_BAD_FAIL_$*)' on $*"; exit 1; }
	grep '$(GATE_BAD_LINE_$*)' $(@D)/$*/workload.log || { echo "FAIL no line '$(GATE_BAD_LINE_$*)' on $*"; exit 1; }
	grep -q '$(GATE_BAD_PASS_$*)' $(@D)/$*/workload.log || { echo "FAIL no line '$(GATE_BAD_PASS_$*)' on $*"; exit 1; }
	@echo "$* failed as it must"
	@touch $@

gate-probe-bad:
	rm -rf $(GATE_DIR)/bad
	$(LANES_MAKE) $(foreach case,$(GATE_BAD_CASES),$(GATE_DIR)/bad/$(case).bad)

# ------------------------------------------------------------------------------
# START after ABORT in the register file
# ------------------------------------------------------------------------------

.PHONY: start-probe start-probe-bad start-probe-held-bad

# The register file runs alone. The probe drives APB and the pclk side of the
# command and status crossings, so the unit needs no core clock. A START
# written after an ABORT waits only until the first status snapshot requested
# after the ABORT's handshake has loaded the view. It ends with PSLVERR if
# that snapshot shows BUSY, and runs as any START if not. The probe's rounds
# take both outcomes, and one of them closes the aborted search as slowly as
# a stalled report sink would.
START_DIR            := $(CHECKS)/start
START_TOP            := tests/probe/start_wait_probe.sv
START_FILES          := $(GATE_MODELS) rtl/clock_gate.sv
START_BAD_EDIT       := s/status_done && abort_fresh && !status_response\[0\]/status_done \&\& !status_response[0]/
START_BAD_LINE       := ^PROBE FAIL: [0-9]* failures, first: round 1: START after ABORT completed at .* before the first fresh snapshot
START_HELD_BAD_EDIT  := s/!abort_seen && //
START_HELD_BAD_LINE  := ^PROBE FAIL: [0-9]* failures, first: round 1: START after ABORT without PREADY after [0-9]* wait states

# $(1) the register file, $(2) copy made from it by $(3), $(4) its folder.
# An edit that leaves the file as it was is a failure.
define edited_copy
	rm -rf $(4)
	mkdir -p $(4)
	sed -e '$(3)' $(1) > $(2)
	@status=0; diff $(1) $(2) || status=$$?; \
	test $$status -eq 1 || { echo "FAIL the edit of $(1) changed nothing (diff status $$status)"; exit 1; }
endef

start-probe:
	@mkdir -p $(START_DIR)
	printf '%s\n' $(START_FILES) rtl/apb_regs.sv $(START_TOP) > $(START_DIR)/files.f
	$(call passing_run,$(START_DIR)/files.f,start_wait_probe,,$(START_DIR)/start.log,^PROBE PASS)
	grep -q '^PROBE LAUNCH: START_LAUNCH waited [1-9]' $(START_DIR)/start.log \
	    || { echo "FAIL START_LAUNCH never waited for the command crossing"; exit 1; }

# The register file that ends the wait on any snapshot with BUSY low, fresh
# or not. The probe must fail first on a START that completes before the
# first fresh snapshot.
start-probe-bad:
	$(call edited_copy,rtl/apb_regs.sv,$(START_DIR)/bad/apb_regs.sv,$(START_BAD_EDIT),$(START_DIR)/bad)
	printf '%s\n' $(START_FILES) $(START_DIR)/bad/apb_regs.sv $(START_TOP) > $(START_DIR)/bad/files.f
	$(call failing_run,$(START_DIR)/bad/files.f,start_wait_probe,,$(START_DIR)/bad/start.log,$(START_BAD_LINE))

# The register file that holds the START until a snapshot shows BUSY low, so
# that a stalled report sink holds the bus. The probe must fail first on the
# START's bound in the round with the slow closing.
start-probe-held-bad:
	$(call edited_copy,rtl/apb_regs.sv,$(START_DIR)/held_bad/apb_regs.sv,$(START_HELD_BAD_EDIT),$(START_DIR)/held_bad)
	printf '%s\n' $(START_FILES) $(START_DIR)/held_bad/apb_regs.sv $(START_TOP) > $(START_DIR)/held_bad/files.f
	$(call failing_run,$(START_DIR)/held_bad/files.f,start_wait_probe,,$(START_DIR)/held_bad/start.log,$(START_HELD_BAD_LINE))

# ------------------------------------------------------------------------------
# PHASE 3 from the core to STATUS
# ------------------------------------------------------------------------------

.PHONY: phase-probe phase-probe-bad

# The gapless runs that reach PHASE 3, at every legal LANES. The probe adds
# the bench's read allowance to each search's latency and holds the sum below
# the time from PHASE 3 to sample F at the port.
PHASE_DIR       := $(CHECKS)/phase
PHASE_TOP       := tests/probe/phase_probe.sv
PHASE_TESTS     := workload fullwin wrap
PHASE_RUNS      := $(foreach test,$(PHASE_TESTS),$(foreach lanes,$(LANES_VALUES),$(lanes)_$(test)))
PHASE_BAD_EDIT  := s/^\( *assign  *status_phase *= *\).*;$$/\1view_phase;/
PHASE_BAD_LINE  := ^PROBE FAIL: .*not below the margin
PHASE_F_LINE    := ^ERROR .*sample F .* taken without a TREADY hold

# $(1) file list, $(2) run LANES_TEST, $(3) folder of its log
define phase_run
	$(if $(BENCH_PERIOD),,$(error no core period in constraints/func.sdc))
	$(call need_files,$(1))
	@mkdir -p $(3)
	printf '%s\n' +test=$(call run_test,$(2)) +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(3)/$(2).args
	@status=0; \
	$(call simulation_tops,$(1),cell_searcher_tb lanes_$(call run_lanes,$(2)) phase_probe,$(3)/$(2).args) \
	    > $(3)/$(2).log 2>&1 || status=$$?; \
	echo "exit status $$status" >> $(3)/$(2).log
	grep -qx 'LANES $(call run_lanes,$(2))' $(3)/$(2).log \
	    || { tail -n 20 $(3)/$(2).log; echo "FAIL run $(2) did not run at LANES $(call run_lanes,$(2))"; exit 1; }
endef

# One line a run: the run, the bench's and the probe's verdicts, and the
# probe's figures. $(1) folder of the logs.
define phase_table
	for run in $(PHASE_RUNS); do \
	    log=$(1)/$$run.log; \
	    bench=$$(grep -h -m1 -o '^BENCH \(PASS\|FAIL\)' $$log 2>/dev/null) || bench="BENCH -"; \
	    probe=$$(grep -h -m1 -o '^PROBE \(PASS\|FAIL\)' $$log 2>/dev/null) || probe="PROBE -"; \
	    figures=$$(grep -h -m1 '^PROBE PHASE' $$log 2>/dev/null) || figures="no figures"; \
	    printf '%-11s  %-10s  %-10s  %s\n' $$run "$$bench" "$$probe" "$${figures#PROBE PHASE }" | cut -c1-200; \
	done
endef

$(PHASE_DIR)/files.f: check-models FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(PHASE_TOP) > $@

$(PHASE_DIR)/run/%.pass: FORCE
	$(call phase_run,$(PHASE_DIR)/files.f,$*,$(@D))
	grep -q '^PROBE PASS' $(@D)/$*.log || { grep -h '^PROBE' $(@D)/$*.log; echo "FAIL phase probe in run $*, see $(@D)/$*.log"; exit 1; }
	grep -q '^BENCH PASS' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL bench in run $*, see $(@D)/$*.log"; exit 1; }
	grep -qx 'exit status 0' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL run $* did not exit cleanly"; exit 1; }
	@touch $@

phase-probe: $(PHASE_DIR)/files.f
	rm -rf $(PHASE_DIR)/run
	@start=$$(date +%s); status=0; \
	$(LANES_MAKE) $(foreach run,$(PHASE_RUNS),$(PHASE_DIR)/run/$(run).pass) || status=1; \
	echo; echo "phase-probe: $$(( $$(date +%s) - start )) s, $(LANES_JOBS) runs side by side, $(LANES_THREADS) threads each"; \
	$(call phase_table,$(PHASE_DIR)/run); \
	exit $$status

# A run on the register file whose status_phase is the snapshot view alone.
# Its outcome is left to the target, which reads the log.
# At 10 ns the view alone meets the margin (at most 288.1 against 310 ns at
# LANES 12), so the register file without the level is no fault there. The
# bad input runs at 8.0 ns, where the view alone misses it (263.1 against
# 248 ns), to show that the probe fails a latency past the margin.
PHASE_BAD_PERIOD := 8.0

$(PHASE_DIR)/bad/%.done: BENCH_CLOCK_ARGS = +period_ns=$(PHASE_BAD_PERIOD)
$(PHASE_DIR)/bad/%.done: FORCE
	$(call phase_run,$(PHASE_DIR)/bad/files.f,$*,$(@D))
	grep -q '^PROBE \(PASS\|FAIL\)' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; echo "FAIL no probe verdict in run $*"; exit 1; }
	@touch $@

# The register file as before the PHASE 3 level, with STATUS showing the
# snapshot view alone. The probe must fail at least one run on the margin,
# and every run in which the bench finds sample F taken before it read
# PHASE 3.
phase-probe-bad: check-models
	$(call edited_copy,rtl/apb_regs.sv,$(PHASE_DIR)/bad/apb_regs.sv,$(PHASE_BAD_EDIT),$(PHASE_DIR)/bad)
	printf '%s\n' $(patsubst rtl/apb_regs.sv,$(PHASE_DIR)/bad/apb_regs.sv,$(BENCH_FILES)) $(PHASE_TOP) \
	    > $(PHASE_DIR)/bad/files.f
	grep -qx '$(PHASE_DIR)/bad/apb_regs.sv' $(PHASE_DIR)/bad/files.f \
	    || { echo "FAIL the file list does not name the edited register file"; exit 1; }
	$(LANES_MAKE) $(foreach run,$(PHASE_RUNS),$(PHASE_DIR)/bad/$(run).done)
	@echo; $(call phase_table,$(PHASE_DIR)/bad)
	@failed=0; \
	for run in $(PHASE_RUNS); do \
	    log=$(PHASE_DIR)/bad/$$run.log; \
	    if grep -q '$(PHASE_BAD_LINE)' $$log; then failed=$$((failed + 1)); grep -h '^PROBE FAIL' $$log; fi; \
	    if grep -q '$(PHASE_F_LINE)' $$log && ! grep -q '^PROBE FAIL' $$log; then \
	        echo "FAIL the bench failed sample F in run $$run, and the probe passed it"; exit 1; \
	    fi; \
	done; \
	test $$failed -gt 0 || { echo "FAIL the probe passed every run of the view-only STATUS"; exit 1; }; \
	echo "the bad input failed as it must, in $$failed of $(words $(PHASE_RUNS)) runs"

# ------------------------------------------------------------------------------
# START after ABORT with the report sink stalled
# ------------------------------------------------------------------------------

.PHONY: abort-stall-bad

# The bench's abort_stall run on a copy of the RTL whose register file holds a
# START written after an ABORT until a snapshot shows BUSY low. The START then
# waits for the whole stall of the sink, and the bench must fail first on its
# bound. A time-out, or a run that stops without a verdict, is no such failure.
STALL_DIR       := $(CHECKS)/abort_stall
STALL_BAD_CASE  := tests/cases/start_held_while_busy.patch
STALL_BAD_LINE  := START after ABORT with the sink stalled completed [0-9]* pclk cycles after

abort-stall-bad: check-models
	rm -rf $(STALL_DIR)/bad
	mkdir -p $(STALL_DIR)/bad
	cp -r rtl $(STALL_DIR)/bad/rtl
	patch -d $(STALL_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(STALL_BAD_CASE)
	printf '%s\n' $(patsubst rtl/%,$(STALL_DIR)/bad/rtl/%,$(BENCH_FILES)) > $(STALL_DIR)/bad/files.f
	grep -qx '$(STALL_DIR)/bad/rtl/apb_regs.sv' $(STALL_DIR)/bad/files.f \
	    || { echo "FAIL the file list does not name the patched register file"; exit 1; }
	printf '%s\n' +test=abort_stall +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(STALL_DIR)/bad/bench.args
	@status=0; \
	$(call simulation_tops,$(STALL_DIR)/bad/files.f,cell_searcher_tb lanes_12,$(STALL_DIR)/bad/bench.args) \
	    > $(STALL_DIR)/bad/bench.log 2>&1 || status=$$?; \
	grep -v '^JOB ' $(STALL_DIR)/bad/bench.log | tail -n 12; \
	if [ $$status -eq 0 ]; then echo "FAIL the bench passed a START held for the whole stall"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "FAIL the bench ran out of time"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(STALL_DIR)/bad/bench.log \
	    || { echo "FAIL the bench stopped (exit $$status) without a verdict"; exit 1; }; \
	grep -m1 '^ERROR' $(STALL_DIR)/bad/bench.log | grep '$(STALL_BAD_LINE)' \
	    || { echo "FAIL the bench failed (exit $$status), but not first on the START's bound"; exit 1; }
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# START right after a completed search
# ------------------------------------------------------------------------------

.PHONY: done-start-bad

# The bench's sweep of STARTs right after the eighth handshake (the end of
# the overlap run, here run alone) on a copy of the RTL whose register file
# sets IRQ_STATUS[0] from status snapshots alone. A START that reaches the
# core before a snapshot has shown DONE then loses the interrupt, and the
# bench must fail first on IRQ_STATUS after such a START. A time-out, or a run
# that stops without a verdict, is no such failure.
DONE_START_DIR      := $(CHECKS)/done_start
DONE_START_BAD_CASE := tests/cases/done_lost_to_start.patch
DONE_START_BAD_LINE := START set up [0-9]* core_clk periods after the eighth handshake (trial [0-9]*): IRQ_STATUS 0x00000000

done-start-bad: check-models
	rm -rf $(DONE_START_DIR)/bad
	mkdir -p $(DONE_START_DIR)/bad
	cp -r rtl $(DONE_START_DIR)/bad/rtl
	patch -d $(DONE_START_DIR)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(DONE_START_BAD_CASE)
	printf '%s\n' $(patsubst rtl/%,$(DONE_START_DIR)/bad/rtl/%,$(BENCH_FILES)) > $(DONE_START_DIR)/bad/files.f
	grep -qx '$(DONE_START_DIR)/bad/rtl/apb_regs.sv' $(DONE_START_DIR)/bad/files.f \
	    || { echo "FAIL the file list does not name the patched register file"; exit 1; }
	printf '%s\n' +test=start_after_done +cases=tests/cases $(BENCH_CLOCK_ARGS) > $(DONE_START_DIR)/bad/bench.args
	@status=0; \
	$(call simulation_tops,$(DONE_START_DIR)/bad/files.f,cell_searcher_tb lanes_12,$(DONE_START_DIR)/bad/bench.args) \
	    > $(DONE_START_DIR)/bad/bench.log 2>&1 || status=$$?; \
	grep -v '^JOB ' $(DONE_START_DIR)/bad/bench.log | tail -n 12; \
	if [ $$status -eq 0 ]; then echo "FAIL the bench passed a register file that loses DONE to a START"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "FAIL the bench ran out of time"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(DONE_START_DIR)/bad/bench.log \
	    || { echo "FAIL the bench stopped (exit $$status) without a verdict"; exit 1; }; \
	grep -m1 '^ERROR' $(DONE_START_DIR)/bad/bench.log | grep '$(DONE_START_BAD_LINE)' \
	    || { echo "FAIL the bench failed (exit $$status), but not first on IRQ_STATUS after a START"; exit 1; }
	@echo "the bad input failed as it must"
