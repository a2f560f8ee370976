# =============================================================================
# Makefile: physical flow of msap_chip
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
DESIGN       := msap_chip
BUILD        := build/$(DESIGN)
FLOW_THREADS ?= 8
OPENROAD     := openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PY  := openroad -python -threads $(FLOW_THREADS) -exit
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD FLOW_THREADS RTL_FILES
export TMPDIR := /tmp
PYTHON_EXE   ?= /opt/eda/bin/python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG       := flow/config.tcl flow/common.tcl
PLAN         := flow/layout_plan.py
CONSTRAINTS  := $(wildcard constraints/*.sdc)

# A stage runs again only when the content of its inputs changes: its stamp
# holds a hash of every input file, and is written after the stage succeeds.
# A fourth argument names another build folder for the stamp.
STAGE_FOLDER = $(or $(4),$(BUILD))
define stage
	@mkdir -p $(STAGE_FOLDER)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAGE_FOLDER)/$(1).stamp ] && [ "$$(cat $(STAGE_FOLDER)/$(1).stamp)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAGE_FOLDER)/$(1).stamp; \
	    start=$$(date +%s); \
	    ( $(3) ) || { echo "$(1): failed, see $(STAGE_FOLDER)/$(1).log"; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(STAGE_FOLDER)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan scan pdn place check-floorplan check-floorplan-fault scan-shift scan-shift-fault clean-flow

# =============================================================================
# Synthesis
# =============================================================================
synth:
	@for file in $(RTL_FILES); do test -f $$file || { echo "synth: $$file missing"; exit 1; }; done
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/config.tcl,\
	    yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 && \
	    python3 flow/unit_cells.py $(BUILD)/synth_stat_units.txt | tee $(BUILD)/synth_units.txt)

# =============================================================================
# Floorplan
# =============================================================================
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/pads.py flow/pad_ring.tcl \
	    flow/macros.py $(PLAN) $(CONFIG) $(CONSTRAINTS),\
	    $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 && \
	    $(OPENROAD_PY) flow/pads.py $(BUILD)/2_1_outline.odb $(BUILD)/2_2_pads.odb >> $(BUILD)/floorplan.log 2>&1 && \
	    $(OPENROAD) flow/pad_ring.tcl >> $(BUILD)/floorplan.log 2>&1 && \
	    $(OPENROAD_PY) flow/macros.py $(BUILD)/2_3_pad_ring.odb $(BUILD)/floorplan.odb >> $(BUILD)/floorplan.log 2>&1)

# =============================================================================
# Scan replacement
# =============================================================================
scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan.py,\
	    $(OPENROAD_PY) flow/scan.py $(BUILD)/floorplan.odb $(BUILD)/scan.odb > $(BUILD)/scan.log 2>&1)

# =============================================================================
# Power grid
# =============================================================================
pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl flow/pad_straps.py $(CONFIG),\
	    $(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 && \
	    $(OPENROAD_PY) flow/pad_straps.py $(BUILD)/pdn_grid.odb $(BUILD)/pdn.odb >> $(BUILD)/pdn.log 2>&1)

# =============================================================================
# Placement
# =============================================================================
place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.py flow/place_detail.tcl \
	    flow/report_timing.tcl flow/place_report.py $(PLAN) $(CONFIG) $(CONSTRAINTS),\
	    $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 && \
	    $(OPENROAD_PY) flow/scan_stitch.py $(BUILD)/3_1_global_place.odb $(BUILD)/3_2_scan_chains.odb \
	        >> $(BUILD)/place.log 2>&1 && \
	    $(OPENROAD) flow/place_detail.tcl >> $(BUILD)/place.log 2>&1 && \
	    MODE=func  $(OPENROAD) flow/report_timing.tcl > $(BUILD)/timing_func.log 2>&1 && \
	    MODE=shift $(OPENROAD) flow/report_timing.tcl > $(BUILD)/timing_shift.log 2>&1 && \
	    $(OPENROAD_PY) flow/place_report.py $(BUILD)/place.odb > $(BUILD)/place_report.txt 2>&1 && \
	    cat $(BUILD)/reports/timing_summary_*.txt $(BUILD)/place_report.txt)

# =============================================================================
# Floorplan and scan checks
# =============================================================================
check-floorplan: place
	$(OPENROAD_PY) scripts/check_floorplan.py $(BUILD)/place.odb

# A copy of the database with u_ring_bank[4] turned to R0 must fail the
# check on that SRAM alone, and a crash counts as a failure of this target.
check-floorplan-fault: place
	@set +e; \
	$(OPENROAD_PY) scripts/check_floorplan.py $(BUILD)/place.odb --rotate u_ring_bank:4 \
	    > $(BUILD)/check_floorplan_fault.txt 2>&1; \
	status=$$?; \
	cat $(BUILD)/check_floorplan_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL macro u_ring_bank\[4\]" $(BUILD)/check_floorplan_fault.txt; then \
	    echo "check-floorplan-fault: the turned SRAM was caught"; \
	else \
	    echo "check-floorplan-fault: the turned SRAM was not caught (exit $$status)"; exit 1; \
	fi

# The own checks read the layout of CHECK_BUILD, which CHECK_STAGE makes:
# release 1.0's by default, ECO 1's from the eco1 targets.
CHECK_BUILD  ?= $(BUILD)
CHECK_STAGE  ?= finish
CHECK_DESIGN ?= design.json

# Scan shift through all eight chains of the final netlist
scan-shift: $(CHECK_STAGE)
	python3 scripts/scan_shift.py $(CHECK_BUILD)/final.v --work $(CHECK_BUILD)/scan_shift

# Two neighbouring scan inputs swapped on chain 3 must fail that chain alone.
scan-shift-fault: $(CHECK_STAGE)
	@set +e; \
	python3 scripts/scan_shift.py $(CHECK_BUILD)/final.v --work $(CHECK_BUILD)/scan_shift_fault --break-chain 3 \
	    > $(CHECK_BUILD)/scan_shift_fault.txt 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/scan_shift_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL chain 3:" $(CHECK_BUILD)/scan_shift_fault.txt && \
	    grep -q "^scan_shift: 7 passed, 1 failed$$" $(CHECK_BUILD)/scan_shift_fault.txt; then \
	    echo "scan-shift-fault: the broken link was caught"; \
	else \
	    echo "scan-shift-fault: the broken link was not caught (exit $$status)"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)

# =============================================================================
# Tests
# =============================================================================
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 4

.PHONY: test test-function test-early test-xcheck cases picture

# The README's test command, as CI runs it
test:
	bash scripts/run_ci.sh

# signoff PARTIAL exits 0, and FAIL or ERROR exits non-zero
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/function

test-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# A run without reset must show unknown outputs, or the check proves nothing
test-xcheck:
	python3 tests/xcheck/run_xcheck.py --design $(CHECK_DESIGN) --build $(CHECK_BUILD)/xcheck
	@if python3 tests/xcheck/run_xcheck.py --design $(CHECK_DESIGN) --no-reset --build $(CHECK_BUILD)/xcheck_fault \
	    > $(CHECK_BUILD)/xcheck_fault.log 2>&1; then \
	    echo "test-xcheck: the run without reset passed"; exit 1; \
	else \
	    echo "test-xcheck: the run without reset was caught"; \
	fi

# Bench inputs and expected outputs from the reference model
cases:
	python3 model/gen_cases.py

# Placement picture for the README and the run records
picture: place
	printf 'read_db $(BUILD)/place.odb\nwrite_def $(BUILD)/place.def\n' > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/place.def runs/placement.png 640

# =============================================================================
# Clock trees, routing and finishing
# =============================================================================
include flow/backend.mk
include flow/signoff.mk
include flow/eco1.mk
include flow/spares.mk
