# =============================================================================
# eco1.mk: ECO 1, the 16-bit hold-off, on release 1.0's routed database
# =============================================================================

RELEASE_BUILD := build/$(DESIGN)
ECO1_BUILD    := build/$(DESIGN)_eco1
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := eco/rtl.patch eco/model.patch eco/cases.patch eco/paths.patch
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_CONFIG   := signoff/$(DESIGN)_eco1.toml
RELEASE_FILES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.rst tests/cases/*/*.hex)
ECO1_SCRIPTS  := flow/eco1_compare.py flow/eco1_edit.py flow/eco1_place.tcl flow/extract.tcl flow/eco.tcl \
                 $(CONSTRAINTS)

.PHONY: eco1-src eco1-cases eco1-synth eco1-dry-run eco1 eco1-frozen eco1-frozen-write eco1-floorplan eco1-picture

# =============================================================================
# Patched copy of the sources
# =============================================================================
# Release 1.0's RTL, bench, model and cases are copied, and the patches of
# eco/ are applied to the copy in order.
eco1-src:
	$(call stage,eco1_src,$(ECO1_PATCHES) $(RELEASE_FILES),\
	    rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && \
	    cp -r rtl tb model tests design.json $(ECO1_SRC)/ && \
	    for patch in $(ECO1_PATCHES); do \
	        patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done,$(ECO1_BUILD))

# The patched cases must be what the patched generator writes.
eco1-cases: eco1-src
	rm -rf $(ECO1_BUILD)/cases_check
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_BUILD)/cases_check > $(ECO1_BUILD)/cases_check.log 2>&1
	diff -r -x README.rst $(ECO1_SRC)/tests/cases $(ECO1_BUILD)/cases_check
	@echo "eco1-cases: the patched cases equal the generator's"

# =============================================================================
# Synthesis of the patched RTL with release 1.0's script
# =============================================================================
eco1-synth: eco1-src
	$(call stage,eco1_synth,$(ECO1_RTL) flow/synth.tcl flow/abc.script flow/config.tcl,\
	    BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" yosys -c flow/synth.tcl > $(ECO1_BUILD)/synth.log 2>&1,\
	    $(ECO1_BUILD))

# =============================================================================
# Dry run of the netlist patch
# =============================================================================
# The register comparison, the netlist patch and the legalization with the
# fillers put back, without routing. The lists and figures in dry_run/
# give the estimate that the goals of the ECO's sign-off are set from.
ECO1_DRY := $(ECO1_BUILD)/dry_run

eco1-dry-run: eco1-synth finish
	@mkdir -p $(ECO1_DRY)
	$(OPENROAD_PY_QUIET) flow/eco1_edit.py $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/synth.v \
	    $(ECO1_BUILD)/synth.v --lists $(ECO1_DRY) --work $(ECO1_DRY)/proofs --out $(ECO1_DRY)/edit.odb \
	    > $(ECO1_BUILD)/dry_run.log 2>&1
	BUILD=$(ECO1_BUILD) ECO1_LISTS=$(ECO1_DRY) ECO1_EDIT=$(ECO1_DRY)/edit.odb ECO1_DRY_RUN=1 \
	    $(OPENROAD) flow/eco1_place.tcl >> $(ECO1_BUILD)/dry_run.log 2>&1
	$(OPENROAD_PY_QUIET) flow/eco1_lists.py $(RELEASE_BUILD)/final.odb $(ECO1_DRY)/dry_run.odb $(ECO1_DRY) \
	    2>&1 | tee -a $(ECO1_BUILD)/dry_run.log
	@grep "^eco1: " $(ECO1_BUILD)/dry_run.log

# =============================================================================
# ECO stage
# =============================================================================
# Netlist patch, legalization and incremental route, slew and hold repair
# on the extracted layout as in release 1.0's repair stage. Then fillers,
# final views and GDS as in its finish stage, and the lists of changes,
# each a stage of its own.
ECO1_LISTS := $(ECO1_BUILD)/eco1

eco1: eco1-synth finish
	$(call stage,eco1,$(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/synth.v $(ECO1_BUILD)/synth.v \
	    $(ECO1_SCRIPTS) $(CONFIG),\
	    mkdir -p $(ECO1_LISTS) && \
	    $(OPENROAD_PY_QUIET) flow/eco1_edit.py $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/synth.v \
	        $(ECO1_BUILD)/synth.v --lists $(ECO1_LISTS) --work $(ECO1_LISTS)/proofs \
	        --out $(ECO1_BUILD)/eco1_edit.odb > $(ECO1_BUILD)/eco1.log 2>&1 && \
	    BUILD=$(ECO1_BUILD) ECO1_LISTS=$(ECO1_LISTS) ECO1_EDIT=$(ECO1_BUILD)/eco1_edit.odb \
	        $(OPENROAD) flow/eco1_place.tcl >> $(ECO1_BUILD)/eco1.log 2>&1 && \
	    EXTRACT_DB=$(ECO1_BUILD)/5_route.odb EXTRACT_PREFIX=$(ECO1_BUILD)/route \
	        BUILD=$(ECO1_BUILD) $(OPENROAD) flow/extract.tcl >> $(ECO1_BUILD)/eco1.log 2>&1 && \
	    BUILD=$(ECO1_BUILD) $(OPENROAD) flow/eco.tcl >> $(ECO1_BUILD)/eco1.log 2>&1,\
	    $(ECO1_BUILD))
	$(call stage,eco1_finish,$(ECO1_BUILD)/5_2_eco.odb $(FINISH_INPUTS),\
	    $(call finish_commands,$(ECO1_BUILD)),$(ECO1_BUILD))
	$(call stage,eco1_lists,$(RELEASE_BUILD)/final.odb $(ECO1_BUILD)/final.odb flow/eco1_lists.py,\
	    $(OPENROAD_PY_QUIET) flow/eco1_lists.py $(RELEASE_BUILD)/final.odb $(ECO1_BUILD)/final.odb \
	        $(ECO1_LISTS) > $(ECO1_BUILD)/eco1_lists.log 2>&1,\
	    $(ECO1_BUILD))
	@cat $(ECO1_BUILD)/eco1_lists.log

# =============================================================================
# Function checks of the patched RTL
# =============================================================================
.PHONY: test-eco1-function

test-eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco1_function

# holdoff_long holds HOLDOFF at 65,535 for 65,538 sample packets, too long for
# the sign-off bench's time. It runs on the patched RTL, and must fail on
# release 1.0's RTL.
.PHONY: test-eco1-long test-eco1-long-fault

test-eco1-long: eco1-src
	python3 tests/long/run_long.py --design $(ECO1_SRC)/design.json --test holdoff_long \
	    --work $(ECO1_BUILD)/long

test-eco1-long-fault: eco1-src
	@set +e; \
	python3 tests/long/run_long.py --design $(ECO1_SRC)/design.json --rtl-design design.json \
	    --test holdoff_long --work $(ECO1_BUILD)/long_fault > $(ECO1_BUILD)/long_fault.txt 2>&1; \
	status=$$?; \
	cat $(ECO1_BUILD)/long_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^run_long FAIL: holdoff_long: BENCH FAIL" $(ECO1_BUILD)/long_fault.txt; then \
	    echo "test-eco1-long-fault: release 1.0's RTL was caught"; \
	else \
	    echo "test-eco1-long-fault: release 1.0's RTL was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Frozen exceptions and pictures
# =============================================================================
# The [frozen] exceptions of the configuration must be the lists of this
# layout, as flow/eco1_lists.py writes them with --toml.
eco1-frozen: eco1
	$(OPENROAD_PY_QUIET) flow/eco1_lists.py $(RELEASE_BUILD)/final.odb $(ECO1_BUILD)/final.odb \
	    $(ECO1_LISTS) --check $(ECO1_CONFIG)

# Writes the exceptions of this layout into the configuration.
eco1-frozen-write: eco1
	$(OPENROAD_PY_QUIET) flow/eco1_lists.py $(RELEASE_BUILD)/final.odb $(ECO1_BUILD)/final.odb \
	    $(ECO1_LISTS) --write $(ECO1_CONFIG)

# The floorplan and scan check of the flow, on the ECO's final database
eco1-floorplan: eco1
	$(OPENROAD_PY) scripts/check_floorplan.py $(ECO1_BUILD)/final.odb

eco1-picture: eco1
	$(KLAYOUT_PYTHON) scripts/layout_png.py $(ECO1_BUILD)/final.def runs/layout_eco1.png 640
	$(KLAYOUT_PYTHON) scripts/eco1_png.py $(ECO1_BUILD)/final.def $(ECO1_LISTS)/added_boxes.txt \
	    runs/layout_eco1_cells.png 800
