# =============================================================================
# signoff.mk: sign-off run and the project's own final checks
# =============================================================================

SIGNOFF_OUT        ?= build/signoff/$(DESIGN)
# --record renews runs/signoff.csv, which a run then compares against.
SIGNOFF_FLAGS      ?=
TOP_MAKEFILE       := $(firstword $(MAKEFILE_LIST))
SIGNOFF_STEPS      := power-sources board-pads utilization clock-report tm2-spacing scan-shift test-xcheck
BOARD_CORNERS      := slow:slow_1p08V_125C fast:fast_1p32V_m40C
BOARD_MODES        := func shift
OPENROAD_PY_QUIET  := openroad -python -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: signoff release power-sources power-sources-fault board-pads board-pads-fault utilization utilization-fault

# =============================================================================
# Sign-off
# =============================================================================
# Every step runs even after one has failed, so that one run shows all the
# work left. The target fails if any step failed.
signoff: finish
	@mkdir -p $(BUILD)/signoff
	@set +e; \
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/signoff_run.log; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(grep "^SIGNOFF " $(BUILD)/signoff/signoff_run.log | tail -1); \
	summary=$$(printf '%-14s %-5s %s' "signoff run" $$([ $$status -eq 0 ] && echo PASS || echo FAIL) "$${verdict:-no verdict}, exit $$status"); \
	[ $$status -eq 0 ] || failed=1; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$step 2>&1 | tee $(BUILD)/signoff/$$step.log; \
	    status=$${PIPESTATUS[0]}; \
	    result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    summary="$$summary"$$'\n'$$(printf '%-14s %-5s %s' $$step $$result "exit $$status, $(BUILD)/signoff/$$step.log"); \
	done; \
	echo; \
	echo "make signoff of $(DESIGN)"; \
	echo "$$summary"; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

# =============================================================================
# Release
# =============================================================================
# The release bars leave nothing open, and only the design's own bench counts
# for the mutants. The hand-off views follow from the same build.
release:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views

# =============================================================================
# IR-drop feed points
# =============================================================================
# The [power] table in the configuration is generated from the layout, so a
# changed pad ring or core ring must show here.
power-sources: finish
	$(OPENROAD_PY_QUIET) flow/power_sources.py $(BUILD)/final.odb --check $(SIGNOFF_CONFIG)

# The locked limits file holds no [power] table, so checked against it the
# same database must fail.
power-sources-fault: finish
	@set +e; \
	$(OPENROAD_PY_QUIET) flow/power_sources.py $(BUILD)/final.odb --check signoff/$(DESIGN).limits.toml \
	    > $(BUILD)/power_sources_fault.txt 2>&1; \
	status=$$?; \
	cat $(BUILD)/power_sources_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL signoff/$(DESIGN).limits.toml does not hold" $(BUILD)/power_sources_fault.txt; then \
	    echo "power-sources-fault: the missing table was caught"; \
	else \
	    echo "power-sources-fault: the missing table was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Board pad timing
# =============================================================================
# The sign-off run's parasitics are used where they are newer than the
# database. Otherwise the script extracts its own.
board-pads: finish
	@set +e; \
	failed=0; \
	for pair in $(BOARD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	    [ -f $$spef ] && [ $$spef -nt $(BUILD)/final.odb ] || spef=""; \
	    for mode in $(BOARD_MODES); do \
	        DATABASE=$(BUILD)/final.odb CORNER=$$corner MODE=$$mode SPEF=$$spef \
	            $(OPENROAD) scripts/board_pads.tcl > $(BUILD)/board_pads_$${mode}_$$corner.txt 2>&1; \
	        status=$$?; \
	        sed -n '/^NOTE/p; /^board pads, /,$$p' $(BUILD)/board_pads_$${mode}_$$corner.txt; \
	        if [ $$status -ne 0 ]; then \
	            grep -q "^board pads $$mode $$corner: FAIL" $(BUILD)/board_pads_$${mode}_$$corner.txt || \
	                tail -20 $(BUILD)/board_pads_$${mode}_$$corner.txt; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# With the output valid time cut to 2 ns, the same database must fail on
# out_valid.
board-pads-fault: finish
	@set +e; \
	DATABASE=$(BUILD)/final.odb CORNER=slow MODE=func BUDGET_OUTPUT_MAX=2.0 \
	    $(OPENROAD) scripts/board_pads.tcl > $(BUILD)/board_pads_fault.txt 2>&1; \
	status=$$?; \
	sed -n '/^board pads, /,$$p' $(BUILD)/board_pads_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^out_valid  *valid .* FAIL$$" $(BUILD)/board_pads_fault.txt; then \
	    echo "board-pads-fault: the tightened budget was caught"; \
	else \
	    echo "board-pads-fault: the tightened budget was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Core utilization
# =============================================================================
utilization: finish
	$(OPENROAD_PY) scripts/utilization.py $(BUILD)/final.odb

# A database that does not exist must fail the script, not read as empty.
utilization-fault:
	@mkdir -p $(BUILD)
	@set +e; \
	$(OPENROAD_PY) scripts/utilization.py $(BUILD)/missing.odb > $(BUILD)/utilization_fault.txt 2>&1; \
	status=$$?; \
	cat $(BUILD)/utilization_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^utilization: FAIL, no database" $(BUILD)/utilization_fault.txt; then \
	    echo "utilization-fault: the missing database was caught"; \
	else \
	    echo "utilization-fault: the missing database was not caught (exit $$status)"; exit 1; \
	fi
