# ==============================================================================
# eco.mk        Abort interrupt as a metal-only fix of release 1.3
# ==============================================================================

# The fix starts from release 1.3's routed database as this repository
# rebuilds it. The RTL, model and bench changes are patches applied to a copy
# of the sources, and the fix stage rewires spare cells on the database.
FIX_NAME      := abort_irq
FIX_SRC       := eco/$(FIX_NAME)
FIX           := $(BUILD)/eco/$(FIX_NAME)
FIX_COPY      := $(FIX)/src
FIX_PATCHES   := $(FIX_SRC)/rtl.patch $(FIX_SRC)/model.patch $(FIX_SRC)/bench.patch $(FIX_SRC)/xcheck.patch
FIX_LIST      := $(FIX_SRC)/eco_list.txt
FIX_DB        := $(FIX)/fix.odb
FIX_FINAL     := $(FIX)/final
FIX_DEF       := $(FIX_FINAL)/$(DESIGN_TOP).def
FIX_NETLIST   := $(FIX_FINAL)/$(DESIGN_TOP).v
FIX_GDS       := $(FIX_FINAL)/$(DESIGN_TOP).gds
FIX_SYNTH_DIR := $(FIX)/synth
FIX_SYNTH     := $(FIX_SYNTH_DIR)/$(DESIGN_TOP).v
FIX_RTL_FILES  = $(addprefix $(FIX_COPY)/,$(RTL_FILES))
FIX_REPORTS   := $(FIX)/reports
FIX_CONFIG    := signoff/$(DESIGN_TOP)_$(FIX_NAME).toml

# The release 1.3 layout that the fix starts from
BASE_DEF_SHA256 := a071a89ff8d6a5ce24eca2ee2b355610991c17e58cc5ddc30cdd93c51bdbd518

.PHONY: fix-copy fix-synth fix-layout fix-gds fix-base-check fix-bench-bad

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# rtl/, tb/, model/, the model's tests and the four-state check's bench,
# patched, with a design file whose paths lead into the copy
$(FIX)/copy.stamp: FORCE
	@$(STAMP) $@ $(FIX_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/xcheck/*.sv) \
	    tests/test_model.py

$(FIX_COPY)/design.json: $(FIX)/copy.stamp
	rm -rf $(FIX_COPY)
	mkdir -p $(FIX_COPY)/tests
	cp -r rtl tb model $(FIX_COPY)/
	cp -r tests/test_model.py tests/xcheck $(FIX_COPY)/tests/
	for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_COPY) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(FIX_COPY)/rtl/|' -e 's|"tb/|"$(FIX_COPY)/tb/|' -e 's|"model/|"$(FIX_COPY)/model/|' \
	    $(DESIGN_JSON) > $@.tmp
	mv $@.tmp $@

fix-copy: $(FIX_COPY)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, for equivalence with the fixed netlist
# ------------------------------------------------------------------------------

$(FIX_SYNTH_DIR)/synth.stamp: FORCE $(FIX_COPY)/design.json $(TECH)/tech.mk
	@$(STAMP) $@ $(FIX_RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(FLOW_SDC) constraints/clocks.sdc \
	    constraints/exceptions.sdc $(TECH)/tech.tcl --text "$(SYNTH_RUN) $(CLOCK_GATE_MIN_BITS)"

$(FIX_SYNTH): $(FIX_SYNTH_DIR)/synth.stamp
	@mkdir -p $(FIX_SYNTH_DIR)
	rm -rf $(FIX_SYNTH_DIR)/stages $(FIX_SYNTH_DIR)/hints
	SYNTH_OUT=$(FIX_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(FIX_RTL_FILES)" \
	RTL_INCLUDES="$(RTL_INCLUDES)" CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	    $(subst $(SYNTH_DIR),$(FIX_SYNTH_DIR),$(SYNTH_RUN)) > $(FIX_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(FIX_SYNTH_DIR)/synth.log; exit 1; }

fix-synth: $(FIX_SYNTH)

# ------------------------------------------------------------------------------
# Fix stage on the release 1.3 database
# ------------------------------------------------------------------------------

# The start must be release 1.3's layout, byte for byte.
fix-base-check: $(FINAL_DEF)
	@sha=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sha" != "$(BASE_DEF_SHA256)" ]; then \
	    echo "FAIL the base DEF has SHA-256 $$sha, release 1.3's is $(BASE_DEF_SHA256)"; exit 1; \
	fi; \
	echo "base DEF: SHA-256 $$sha, release 1.3's"

$(FIX)/fix.stamp: FORCE $(FLOW)/12_eco.odb
	@$(STAMP) $@ $(FLOW)/12_eco.odb $(FIX_LIST) $(FIX_SRC)/fix.tcl $(LAYOUT_COMMON)

$(FIX_DB): $(FIX)/fix.stamp
	@mkdir -p $(FIX_REPORTS) $(FIX)/logs
	ECO_LIST=$(FIX_LIST) REPORTS=$(FIX_REPORTS) IN_DB=$(FLOW)/12_eco.odb OUT_DB=$@ \
	    $(PNR_RUN) -log $(FIX)/logs/fix.log $(FIX_SRC)/fix.tcl > /dev/null \
	    || { tail -n 20 $(FIX)/logs/fix.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FIX)/logs/fix.log $(PNR_LOG_ERRORS)
	cat $(FIX_REPORTS)/fix.summary.rpt

$(FIX_FINAL)/final.stamp: FORCE $(FIX_DB)
	@$(STAMP) $@ $(FIX_DB) flow/final.tcl constraints/shift.sdc $(FIX_LIST) $(LAYOUT_COMMON)

# The final stage writes the layout, netlist, constraints and parasitics as
# for the base; the spare list then marks the spares that the fix took.
$(FIX_DEF) $(FIX_NETLIST) &: $(FIX_FINAL)/final.stamp
	@mkdir -p $(FIX)/logs
	REPORTS=$(FIX_REPORTS) FINAL_DIR=$(FIX_FINAL) IN_DB=$(FIX_DB) OUT_DB= \
	    $(PNR_RUN) -log $(FIX)/logs/final.log flow/final.tcl > /dev/null \
	    || { tail -n 20 $(FIX)/logs/final.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FIX)/logs/final.log $(PNR_LOG_ERRORS)
	$(PYTHON) scripts/spare_mark.py $(FIX_FINAL)/$(DESIGN_TOP).spares.txt $(FIX_LIST)

fix-layout: $(FIX_DEF)

$(FIX_GDS): $(FIX_DEF) scripts/def2gds.py $(TECH)/tech.mk
	$(PYTHON) scripts/def2gds.py --def $(FIX_DEF) --lyt $(TECH)/klayout/sg13g2.lyt \
	    --top $(DESIGN_TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) --out $@ > $(FIX)/logs/gds.log 2>&1 \
	    || { tail -n 5 $(FIX)/logs/gds.log; exit 1; }

fix-gds: $(FIX_GDS)

# ------------------------------------------------------------------------------
# Equivalence of the patched RTL with its synthesis and with the fixed netlist
# ------------------------------------------------------------------------------

.PHONY: fix-equivalence fix-equivalence-bad

fix-equivalence: EQ_DIR := $(FIX)/eq
fix-equivalence: $(FIX_SYNTH) $(FIX_NETLIST)
	$(call equivalence_check,synth,$(FIX_SYNTH),$(FIX_RTL_FILES),$(FIX_SYNTH_DIR))
	$(call equivalence_check,final,$(FIX_NETLIST),$(FIX_RTL_FILES),$(FIX_SYNTH_DIR))

# The fixed netlist against release 1.3's RTL must be found different.
fix-equivalence-bad: EQ_DIR := $(FIX)/eq
fix-equivalence-bad: $(FIX_NETLIST) $(SYNTH_NETLIST)
	@if $(MAKE) --no-print-directory fix-equivalence-base > $(FIX)/eq_bad.log 2>&1; then \
	    tail -n 5 $(FIX)/eq_bad.log; echo "FAIL the fixed netlist passed against release 1.3's RTL"; exit 1; \
	fi
	grep -h 'Verdict' $(FIX)/eq_bad.log | tail -n 1
	@echo "the bad input failed as it must"

.PHONY: fix-equivalence-base
fix-equivalence-base: EQ_DIR := $(FIX)/eq
fix-equivalence-base:
	$(call equivalence_check,base_rtl,$(FIX_NETLIST))

# ------------------------------------------------------------------------------
# The project's own checks on the fixed netlist
# ------------------------------------------------------------------------------

# Scan shift and the unknown-state check run as for the base, on the fixed
# netlist and in a check folder of their own. The chains are the base's, since
# the spare flops that the fix took stay in them.
FIX_CHECKS := $(FIX)/checks

.PHONY: fix-checks fix-checks-bad fix-scan-sim fix-xcheck fix-spare-count

fix-checks: fix-base-check fix-equivalence fix-scan-sim fix-xcheck fix-spare-count

fix-checks-bad: fix-equivalence-bad fix-bench-bad

fix-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS=$(FIX_CHECKS) LAYOUT_NETLIST=$(FIX_NETLIST)

# The four-state check's bench reads ID, so it runs from the patched copy.
fix-xcheck: $(FIX_COPY)/design.json
	$(MAKE) --no-print-directory xcheck-layout CHECKS=$(FIX_CHECKS) LAYOUT_NETLIST=$(FIX_NETLIST) \
	    XCHECK_BENCH=$(FIX_COPY)/tests/xcheck/xcheck_tb.sv

# The fixed database holds every spare of the base at its master and place,
# and the marked list names them all.
fix-spare-count:
	$(call need_files,$(FIX_DB) $(FIX_FINAL)/$(DESIGN_TOP).spares.txt)
	@mkdir -p $(FIX_CHECKS)
	if ! $(call spare_count,$(FIX_DB),$(FIX_FINAL)/$(DESIGN_TOP).spares.txt,$(FIX_CHECKS)/spare_count.log); then \
	    grep -h '^FAIL\|ERROR' $(FIX_CHECKS)/spare_count.log | head -n 20; exit 1; \
	fi
	grep -h 'spares of' $(FIX_CHECKS)/spare_count.log
	@used=$$(awk '!/^#/ && NF == 7 && $$7 != "free"' $(FIX_FINAL)/$(DESIGN_TOP).spares.txt | wc -l); \
	echo "spares used by the fix: $$used"; test $$used -gt 0

# ------------------------------------------------------------------------------
# The patched bench on release 1.3's RTL
# ------------------------------------------------------------------------------

# The bench of release 1.4 must fail on the RTL that it changes. It runs with
# the simulator in the three runs that hold the new cases, each of which must
# fail with the message of the first check that release 1.3 breaks there.
FIX_BAD      := $(FIX)/bad_bench
FIX_BAD_RUNS := abort resets registers

fix-bench-bad: $(FIX_COPY)/design.json check-models
	rm -rf $(FIX_BAD)
	mkdir -p $(FIX_BAD)
	printf '%s\n' $(filter-out tb/% $(LANES_TOPS),$(BENCH_FILES)) $(FIX_COPY)/tb/bench_pkg.sv \
	    $(FIX_COPY)/tb/sram_1p_model.sv $(FIX_COPY)/tb/cell_searcher_tb.sv > $(FIX_BAD)/files.f
	@for run in $(FIX_BAD_RUNS); do \
	    printf '%s\n' +test=$$run +cases=tests/cases > $(FIX_BAD)/$$run.args; \
	    if $(call simulation_tops,$(FIX_BAD)/files.f,cell_searcher_tb,$(FIX_BAD)/$$run.args) \
	            > $(FIX_BAD)/$$run.log 2>&1; then \
	        tail -n 5 $(FIX_BAD)/$$run.log; echo "FAIL run $$run passed on release 1.3's RTL"; exit 1; \
	    fi; \
	    grep -q '^BENCH FAIL' $(FIX_BAD)/$$run.log \
	        || { tail -n 5 $(FIX_BAD)/$$run.log; echo "FAIL run $$run stopped without BENCH FAIL"; exit 1; }; \
	    echo "run $$run on release 1.3's RTL: $$(grep -m1 -h 'ERROR\|Error\|FAIL' $(FIX_BAD)/$$run.log)"; \
	done
	@echo "the bad input failed as it must"

# ------------------------------------------------------------------------------
# Views and hand-off of the fixed layout
# ------------------------------------------------------------------------------

FIX_VIEWS   := $(FIX)/views
FIX_HANDOFF := $(FIX)/handoff
FIX_VIEW_FILES = $(FIX_GDS) $(FIX_NETLIST) $(FIX_FINAL)/$(DESIGN_TOP).func.sdc \
                 $(FIX_FINAL)/$(DESIGN_TOP).shift.sdc $(FIX_FINAL)/$(DESIGN_TOP).spares.txt $(PIN_ORDER_FILE) \
                 $(foreach corner,$(VIEW_CORNERS),$(FIX_FINAL)/$(DESIGN_TOP).$(corner).spef)

.PHONY: fix-handoff fix-integration-read fix-drc-full fix-lef-compare fix-paths fix-ci-function fix-picture fix-list

# One corner a session, from constraints without driving cells, as for the base
$(FIX_VIEWS)/$(DESIGN_TOP).model.sdc: $(FIX_DEF)
	@mkdir -p $(FIX_VIEWS)
	grep -v '^set_driving_cell' $(FIX_FINAL)/$(DESIGN_TOP).func.sdc > $@

$(FIX_VIEWS)/$(DESIGN_TOP)_%.lib: $(FIX_VIEWS)/$(DESIGN_TOP).model.sdc flow/views.tcl
	CORNER=$* FLOW_SDC=$< VIEWS=$(FIX_VIEWS) IN_DB=$(FIX_DB) OUT_DB= SPEF_DIR=$(FIX_FINAL) \
	    $(PNR_RUN) -log $(FIX)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || { tail -n 20 $(FIX)/logs/views_$*.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FIX)/logs/views_$*.log $(PNR_LOG_ERRORS)

$(FIX_VIEWS)/$(DESIGN_TOP).lef: $(FIX_VIEWS)/$(DESIGN_TOP)_slow.lib

fix-handoff: $(foreach corner,$(VIEW_CORNERS),$(FIX_VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(FIX_VIEWS)/$(DESIGN_TOP).lef \
             $(FIX_VIEW_FILES)
	$(PYTHON) scripts/check_sdc_standalone.py $(FIX_FINAL)/$(DESIGN_TOP).func.sdc
	$(PYTHON) scripts/check_sdc_standalone.py $(FIX_FINAL)/$(DESIGN_TOP).shift.sdc
	rm -rf $(FIX_HANDOFF)
	mkdir -p $(FIX_HANDOFF)
	cp $(FIX_DB) $(FIX_HANDOFF)/$(DESIGN_TOP).odb
	cp $(FIX_DEF) $(FIX_VIEW_FILES) $(FIX_VIEWS)/$(DESIGN_TOP).lef \
	    $(foreach corner,$(VIEW_CORNERS),$(FIX_VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(HANDOFF_NOTE) $(FIX_HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --commit $$(git rev-parse HEAD) \
	    $$(test -z "$$(git status --porcelain)" || echo --dirty) --out $(FIX_HANDOFF)/MANIFEST.txt \
	    $$(ls $(FIX_HANDOFF)/* | grep -v MANIFEST.txt)
	cat $(FIX_HANDOFF)/MANIFEST.txt

fix-integration-read: fix-handoff
	@mkdir -p $(FIX_HANDOFF)/integration
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner BLOCK_LEF=$(FIX_HANDOFF)/$(DESIGN_TOP).lef BLOCK_LIB=$(FIX_HANDOFF)/$(DESIGN_TOP)_$$corner.lib \
	    OUT_DIR=$(FIX_HANDOFF)/integration/$$corner REPORT=$(FIX_HANDOFF)/integration/integration_$$corner.rpt \
	        $(PNR_RUN) -log $(FIX_HANDOFF)/integration/integration_$$corner.log flow/integration_read.tcl > /dev/null \
	        || { tail -n 20 $(FIX_HANDOFF)/integration/integration_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/check_log.py $(FIX_HANDOFF)/integration/integration_$$corner.log $(PNR_LOG_ERRORS); \
	    cat $(FIX_HANDOFF)/integration/integration_$$corner.rpt; \
	done

# The fixed block must drop in for release 1.3: its abstract against the one
# that the base's views give
fix-lef-compare: $(FIX_VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).lef
	$(PYTHON) scripts/lef_compare.py $(VIEWS)/$(DESIGN_TOP).lef $(FIX_VIEWS)/$(DESIGN_TOP).lef

# DRC with the kit's extra rules on the fixed layout, as drc-full does for the
# base
FIX_DRC_FULL := $(FIX)/drc_full

fix-drc-full: $(FIX_GDS) $(FIX_COPY)/design.json $(FIX_SYNTH)
	rm -rf $(FIX_DRC_FULL)
	mkdir -p $(FIX_DRC_FULL)
	sed 's/^extra_rules *= *false/extra_rules = true/' $(FIX_CONFIG) > $(FIX_DRC_FULL)/$(DESIGN_TOP)_$(FIX_NAME).toml
	grep -q '^extra_rules = true' $(FIX_DRC_FULL)/$(DESIGN_TOP)_$(FIX_NAME).toml
	signoff run $(FIX_DRC_FULL)/$(DESIGN_TOP)_$(FIX_NAME).toml --only drc --out $(FIX_DRC_FULL)/out -j $(THREADS) \
	    > $(FIX_DRC_FULL)/drc.log 2>&1; status=$$?; tail -n 20 $(FIX_DRC_FULL)/drc.log; exit $$status

# ------------------------------------------------------------------------------
# Continuous integration of the fix
# ------------------------------------------------------------------------------

# The sign-off command's lock, design and bench checks on the patched copy
fix-ci-function: $(FIX_COPY)/design.json
	signoff run $(FIX_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_$(FIX_NAME) -j $(THREADS)

# Setup at the slow corner and hold at the fast one on the paths of the fix
fix-paths: $(FIX_DEF)
	ECO_LIST=$(FIX_LIST) FIX_FINAL=$(FIX_FINAL) REPORTS=$(FIX_REPORTS) IN_DB=$(FIX_DB) OUT_DB= \
	    $(PNR_RUN) -log $(FIX)/logs/paths.log $(FIX_SRC)/paths.tcl > /dev/null \
	    || { tail -n 20 $(FIX)/logs/paths.log; exit 1; }
	$(PYTHON) scripts/check_log.py $(FIX)/logs/paths.log $(PNR_LOG_ERRORS)
	grep -A 30 '^Endpoint' $(FIX_REPORTS)/fix.paths.rpt | head -n 60

# The committed layout picture, of the fixed layout with the clusters that gave
# spares labelled
fix-picture: $(FIX_DEF) flow/picture.tcl
	IN_DEF=$(FIX_DEF) OUT_IMAGE=$(LAYOUT_PICTURE) IMAGE_WIDTH=600 IMAGE_LAYERS='Metal5' \
	SPARE_USE=$(FIX_FINAL)/$(DESIGN_TOP).spares.txt \
	    $(PICTURE_RUN) flow/picture.tcl > $(FIX)/logs/picture_doc.log 2>&1 \
	    || { tail -n 20 $(FIX)/logs/picture_doc.log; exit 1; }
	@size=$$(stat -c %s $(LAYOUT_PICTURE)); echo "$(LAYOUT_PICTURE): $$size bytes"; \
	    test $$size -lt 307200 || { echo "$(LAYOUT_PICTURE) is over 300 KB"; exit 1; }

# The ECO list is written from the gate list, the release netlist and the
# spare places; this rewrites it and shows any difference from the committed
# one.
fix-list: $(FINAL_DEF)
	@mkdir -p $(FIX)
	$(PYTHON) $(FIX_SRC)/assign_spares.py --gates $(FIX_SRC)/gates.txt --netlist $(FINAL_NETLIST) \
	    --def $(FINAL_DEF) --spares $(FINAL_DIR)/$(DESIGN_TOP).spares.txt --out $(FIX)/eco_list.txt
	diff -u $(FIX_LIST) $(FIX)/eco_list.txt
