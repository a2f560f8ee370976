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

.PHONY: signoff signoff-release signoff-eco1 signoff-spares signoff-level release release-eco1 release-spares views-eco1 views-spares power-sources power-sources-fault board-pads board-pads-fault utilization utilization-fault

# =============================================================================
# Sign-off
# =============================================================================
# make signoff signs off release 1.0, ECO 1 (release 1.1) and the spares
# (release 1.2), each with the command and every own step on its own
# layout, and fails if any fails.
ECO1_LEVEL := SIGNOFF_CONFIG=signoff/$(DESIGN)_eco1.toml SIGNOFF_OUT=build/signoff/$(DESIGN)_eco1 \
              CHECK_BUILD=build/$(DESIGN)_eco1 CHECK_STAGE=eco1 CHECK_DESIGN=build/$(DESIGN)_eco1/src/design.json \
              SIGNOFF_STEPS="$(SIGNOFF_STEPS) eco1-frozen eco1-floorplan"
SPARES_LEVEL := SIGNOFF_CONFIG=signoff/$(DESIGN)_spares.toml SIGNOFF_OUT=build/signoff/$(DESIGN)_spares \
                CHECK_BUILD=build/$(DESIGN)_spares CHECK_STAGE=spares CHECK_DESIGN=build/$(DESIGN)_eco1/src/design.json \
                SIGNOFF_STEPS="$(SIGNOFF_STEPS) spares-compare spares-compare-fault spares-floorplan \
                spares-floorplan-fault spares-check spares-check-fault"

# Once release 1.0's layout exists, its sign-off runs beside the ECO and
# spares stages. The two later levels start together when both have ended.
# A level's sign-off holds 12 GB in its main process alone, and three side
# by side ran out of the machine's 47 GB, so no more than two run at once.
# Each level logs on its own.
SIGNOFF_LOGS := build/signoff

signoff: finish
	@mkdir -p $(SIGNOFF_LOGS)
	@set +e; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-release > $(SIGNOFF_LOGS)/make_signoff_release.log 2>&1 & \
	release_job=$$!; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spares > $(SIGNOFF_LOGS)/make_spares.log 2>&1; \
	wait $$release_job; first=$$?; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-eco1 > $(SIGNOFF_LOGS)/make_signoff_eco1.log 2>&1 & \
	eco1_job=$$!; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-spares > $(SIGNOFF_LOGS)/make_signoff_spares.log 2>&1 & \
	spares_job=$$!; \
	wait $$eco1_job; second=$$?; \
	wait $$spares_job; third=$$?; \
	for level in release eco1 spares; do \
	    echo; \
	    sed -n '/^make signoff of /,$$p' $(SIGNOFF_LOGS)/make_signoff_$$level.log | grep . || \
	        tail -20 $(SIGNOFF_LOGS)/make_signoff_$$level.log; \
	done; \
	echo; \
	echo "make signoff: release 1.0 $$([ $$first -eq 0 ] && echo PASS || echo FAIL)," \
	    "release 1.1 $$([ $$second -eq 0 ] && echo PASS || echo FAIL)," \
	    "release 1.2 $$([ $$third -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ] && [ $$third -eq 0 ]

signoff-release: finish
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-level

signoff-eco1: eco1
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-level $(ECO1_LEVEL)

signoff-spares: spares
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-level $(SPARES_LEVEL)

# Every step runs even after one has failed, so that one run shows all the
# work left. The target fails if any step failed.
signoff-level: $(CHECK_STAGE)
	@mkdir -p $(CHECK_BUILD)/signoff
	@set +e; \
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(CHECK_BUILD)/signoff/signoff_run.log; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(grep "^SIGNOFF " $(CHECK_BUILD)/signoff/signoff_run.log | tail -1); \
	summary=$$(printf '%-14s %-5s %s' "signoff run" $$([ $$status -eq 0 ] && echo PASS || echo FAIL) "$${verdict:-no verdict}, exit $$status"); \
	[ $$status -eq 0 ] || failed=1; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$step 2>&1 | tee $(CHECK_BUILD)/signoff/$$step.log; \
	    status=$${PIPESTATUS[0]}; \
	    result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    summary="$$summary"$$'\n'$$(printf '%-14s %-5s %s' $$step $$result "exit $$status, $(CHECK_BUILD)/signoff/$$step.log"); \
	done; \
	echo; \
	echo "make signoff of $(SIGNOFF_CONFIG)"; \
	echo "$$summary"; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

# =============================================================================
# Release
# =============================================================================
# The release bars leave nothing open, and only the design's own bench counts
# for the mutants. The hand-off views follow from the same build. Release
# 1.0 is the routed chip, release 1.1 is ECO 1 on it, release 1.2 adds the
# spares.
release:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-release SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views

release-eco1:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-eco1 SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views-eco1

views-eco1:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views $(ECO1_LEVEL)

# Release 1.2 is release 1.1 with spare groups in its base layers.
release-spares:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) signoff-spares SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views-spares

# The spare list joins the views of release 1.2.
views-spares:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views $(SPARES_LEVEL)
	cp $(SPARES_WORK)/spare_list.txt build/$(DESIGN)_spares/views/$(DESIGN)_spares.txt
	@echo "views-spares: spare list in build/$(DESIGN)_spares/views/$(DESIGN)_spares.txt"

# =============================================================================
# IR-drop feed points
# =============================================================================
# The [power] table in the configuration is generated from the layout, so a
# changed pad ring or core ring must show here.
power-sources: $(CHECK_STAGE)
	$(OPENROAD_PY_QUIET) flow/power_sources.py $(CHECK_BUILD)/final.odb --check $(SIGNOFF_CONFIG)

# The locked limits file holds no [power] table, so checked against it the
# same database must fail.
power-sources-fault: $(CHECK_STAGE)
	@set +e; \
	$(OPENROAD_PY_QUIET) flow/power_sources.py $(CHECK_BUILD)/final.odb --check signoff/$(DESIGN).limits.toml \
	    > $(CHECK_BUILD)/power_sources_fault.txt 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/power_sources_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL signoff/$(DESIGN).limits.toml does not hold" $(CHECK_BUILD)/power_sources_fault.txt; then \
	    echo "power-sources-fault: the missing table was caught"; \
	else \
	    echo "power-sources-fault: the missing table was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Board pad timing
# =============================================================================
# The sign-off run's parasitics are used where they are newer than the
# database. Otherwise the script extracts its own.
board-pads: $(CHECK_STAGE)
	@set +e; \
	failed=0; \
	for pair in $(BOARD_CORNERS); do \
	    corner=$${pair%%:*}; \
	    spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	    [ -f $$spef ] && [ $$spef -nt $(CHECK_BUILD)/final.odb ] || spef=""; \
	    for mode in $(BOARD_MODES); do \
	        DATABASE=$(CHECK_BUILD)/final.odb CORNER=$$corner MODE=$$mode SPEF=$$spef \
	            $(OPENROAD) scripts/board_pads.tcl > $(CHECK_BUILD)/board_pads_$${mode}_$$corner.txt 2>&1; \
	        status=$$?; \
	        sed -n '/^NOTE/p; /^board pads, /,$$p' $(CHECK_BUILD)/board_pads_$${mode}_$$corner.txt; \
	        if [ $$status -ne 0 ]; then \
	            grep -q "^board pads $$mode $$corner: FAIL" $(CHECK_BUILD)/board_pads_$${mode}_$$corner.txt || \
	                tail -20 $(CHECK_BUILD)/board_pads_$${mode}_$$corner.txt; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# With the output valid time cut to 2 ns, the same database must fail on
# out_valid.
board-pads-fault: $(CHECK_STAGE)
	@set +e; \
	DATABASE=$(CHECK_BUILD)/final.odb CORNER=slow MODE=func BUDGET_OUTPUT_MAX=2.0 \
	    $(OPENROAD) scripts/board_pads.tcl > $(CHECK_BUILD)/board_pads_fault.txt 2>&1; \
	status=$$?; \
	sed -n '/^board pads, /,$$p' $(CHECK_BUILD)/board_pads_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^out_valid  *valid .* FAIL$$" $(CHECK_BUILD)/board_pads_fault.txt; then \
	    echo "board-pads-fault: the tightened budget was caught"; \
	else \
	    echo "board-pads-fault: the tightened budget was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Core utilization
# =============================================================================
utilization: $(CHECK_STAGE)
	$(OPENROAD_PY) scripts/utilization.py $(CHECK_BUILD)/final.odb

# A database that does not exist must fail the script, not read as empty.
utilization-fault:
	@mkdir -p $(CHECK_BUILD)
	@set +e; \
	$(OPENROAD_PY) scripts/utilization.py $(CHECK_BUILD)/missing.odb > $(CHECK_BUILD)/utilization_fault.txt 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/utilization_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^utilization: FAIL, no database" $(CHECK_BUILD)/utilization_fault.txt; then \
	    echo "utilization-fault: the missing database was caught"; \
	else \
	    echo "utilization-fault: the missing database was not caught (exit $$status)"; exit 1; \
	fi
