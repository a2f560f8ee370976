# =============================================================================
# spares.mk: release 1.2, spare cells on release 1.1's routed database
# =============================================================================

SPARES_BUILD   := build/$(DESIGN)_spares
SPARES_WORK    := $(SPARES_BUILD)/spares
SPARES_DRY     := $(SPARES_BUILD)/dry_run
SPARES_CONFIG  := signoff/$(DESIGN)_spares.toml
SPARES_SCRIPTS := flow/spares_place.py flow/spares_route.py flow/spares_wires.py $(PLAN) $(CONFIG)
SPARES_ROUNDS  := 1 2 3 4

.PHONY: spares-dry-run spares spares-compare spares-compare-fault spares-picture

# =============================================================================
# Placement and tie routing
# =============================================================================
# Groups are placed on release 1.1's final database and their tie nets
# routed in a scratch session with every nearby start net held. Where the
# router finds no access to a spare pin (exit 3), the cell's place joins the
# avoid list and the groups are placed again. The folder $(1) receives the
# placed database, the lists and the scratch session's routed DEF.
define spares_place_and_route
mkdir -p $(1) && rm -f $(1)/avoid.txt && : > $(1)/place_route.log && \
for round in $(SPARES_ROUNDS); do \
    echo "spares: round $$round" >> $(1)/place_route.log; \
    $(OPENROAD_PY_QUIET) flow/spares_place.py $(ECO1_BUILD)/final.odb $(1)/placed.odb \
        --def-out $(1)/placed.def --list $(1)/spare_list.txt --groups $(1)/groups.txt \
        --avoid $(1)/avoid.txt >> $(1)/place_route.log 2>&1 || exit 1; \
    status=0; \
    $(OPENROAD_PY_QUIET) flow/spares_route.py route $(1)/placed.def $(1)/routed_scratch.def \
        --work $(1) --threads $(FLOW_THREADS) --avoid $(1)/avoid.txt >> $(1)/place_route.log 2>&1 || status=$$?; \
    [ $$status -eq 0 ] && break; \
    [ $$status -eq 3 ] || exit 1; \
    [ $$round != $(lastword $(SPARES_ROUNDS)) ] || { echo "spares: no pin access after $$round rounds"; exit 1; }; \
done && \
grep "^spares_place: \|^spares_route: " $(1)/place_route.log
endef

# The dry run stops before the splice: its counts of spare cells and tie
# nets set the goals of the sign-off.
spares-dry-run: eco1
	$(call spares_place_and_route,$(SPARES_DRY))

# =============================================================================
# Spares stage
# =============================================================================
# The routed tie nets are written into the placed database, which must then
# read back equal and hold a wire on every signal net. Release 1.0's finish
# stage follows unchanged, and every start net must then be written as in
# release 1.1.
spares: eco1
	$(call stage,spares,$(ECO1_BUILD)/final.odb $(SPARES_SCRIPTS),\
	    ( $(call spares_place_and_route,$(SPARES_WORK)) ) > $(SPARES_BUILD)/spares.log 2>&1 && \
	    $(OPENROAD_PY_QUIET) flow/spares_route.py splice $(SPARES_WORK)/placed.odb $(SPARES_WORK)/routed_scratch.def \
	        $(SPARES_BUILD)/5_2_eco.odb --work $(SPARES_WORK) >> $(SPARES_BUILD)/spares.log 2>&1 && \
	    grep "^spares_place: \|^spares_route: " $(SPARES_BUILD)/spares.log,$(SPARES_BUILD))
	$(call stage,spares_finish,$(SPARES_BUILD)/5_2_eco.odb $(FINISH_INPUTS),\
	    $(call finish_commands,$(SPARES_BUILD)),$(SPARES_BUILD))
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spares-compare

spares-compare:
	python3 flow/spares_compare.py $(ECO1_BUILD)/final.def $(SPARES_BUILD)/final.def

# Release 1.0 against release 1.1 must fail: ECO 1 changed, removed and
# added nets.
spares-compare-fault: eco1
	@set +e; \
	python3 flow/spares_compare.py $(RELEASE_BUILD)/final.def $(ECO1_BUILD)/final.def \
	    > $(ECO1_BUILD)/spares_compare_fault.txt 2>&1; \
	status=$$?; \
	cat $(ECO1_BUILD)/spares_compare_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL NETS: " $(ECO1_BUILD)/spares_compare_fault.txt; then \
	    echo "spares-compare-fault: the changed nets were caught"; \
	else \
	    echo "spares-compare-fault: the changed nets were not caught (exit $$status)"; exit 1; \
	fi

spares-picture: spares
	$(KLAYOUT_PYTHON) scripts/spares_png.py $(SPARES_BUILD)/final.def $(SPARES_WORK)/spare_list.txt runs/layout_spares.png 640

# =============================================================================
# Spare placement, floorplan and scan checks on release 1.2
# =============================================================================
.PHONY: spares-check spares-check-fault spares-floorplan spares-floorplan-fault

spares-check: spares
	$(OPENROAD_PY_QUIET) scripts/spare_check.py $(SPARES_BUILD)/final.odb

# Without the group nearest to most control registers, the same layout must
# fail the distance targets.
spares-check-fault: spares
	@set +e; \
	$(OPENROAD_PY_QUIET) scripts/spare_check.py $(SPARES_BUILD)/final.odb --drop-group busiest \
	    > $(SPARES_BUILD)/spare_check_fault.txt 2>&1; \
	status=$$?; \
	cat $(SPARES_BUILD)/spare_check_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL control registers" $(SPARES_BUILD)/spare_check_fault.txt; then \
	    echo "spares-check-fault: the missing group was caught"; \
	else \
	    echo "spares-check-fault: the missing group was not caught (exit $$status)"; exit 1; \
	fi

spares-floorplan: spares
	$(OPENROAD_PY) scripts/check_floorplan.py $(SPARES_BUILD)/final.odb

# One spare flop's SCE left open must fail the spare flop item alone.
spares-floorplan-fault: spares
	@set +e; \
	$(OPENROAD_PY) scripts/check_floorplan.py $(SPARES_BUILD)/final.odb --open-spare-pin \
	    > $(SPARES_BUILD)/check_floorplan_fault.txt 2>&1; \
	status=$$?; \
	cat $(SPARES_BUILD)/check_floorplan_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL spare flops" $(SPARES_BUILD)/check_floorplan_fault.txt && \
	    [ $$(grep -c "^FAIL" $(SPARES_BUILD)/check_floorplan_fault.txt) -eq 1 ]; then \
	    echo "spares-floorplan-fault: the open spare pin was caught"; \
	else \
	    echo "spares-floorplan-fault: the open spare pin was not caught (exit $$status)"; exit 1; \
	fi
