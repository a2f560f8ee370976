# =============================================================================
# backend.mk: clock trees, routing, finishing and their checks
# =============================================================================

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_SCRIPTS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT    := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE       := $(shell sed -n 's/^set die_size *\([0-9.]*\)/\1/p' flow/config.tcl)

.PHONY: cts route eco finish views clock-report clock-report-fault tm2-spacing tm2-spacing-fault

# =============================================================================
# Clock trees and post-tree repair
# =============================================================================
cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl $(CONFIG) $(CONSTRAINTS),\
	    $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1)

# =============================================================================
# Global and detailed route
# =============================================================================
route: cts
	$(call stage,route,$(BUILD)/4_cts.odb flow/route.tcl $(CONFIG) $(CONSTRAINTS),\
	    $(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1)

# =============================================================================
# Slew and hold repair on the routed layout
# =============================================================================
eco: route
	$(call stage,eco,$(BUILD)/5_route.odb flow/extract.tcl flow/eco.tcl $(CONFIG) $(CONSTRAINTS),\
	    EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_PREFIX=$(BUILD)/route \
	        $(OPENROAD) flow/extract.tcl > $(BUILD)/eco.log 2>&1 && \
	    $(OPENROAD) flow/eco.tcl >> $(BUILD)/eco.log 2>&1)

# =============================================================================
# Fill, seal ring and GDS
# =============================================================================
# The seal ring goes in first, since the fill keeps inside it. The kit's
# filler script is not used: its Activ and poly step runs for hours on a die
# of this size, and without that step Activ and Metal1 stay under their
# density limits.
FINISH_INPUTS := flow/finish.tcl flow/finish_gds.py flow/fill_gds.py $(CONFIG)

# Filler cells, final database, DEF and netlist, then the GDS, in the folder
# $(1)
define finish_commands
BUILD=$(1) $(OPENROAD) flow/finish.tcl > $(1)/finish.log 2>&1 && \
$(KLAYOUT_PYTHON) flow/finish_gds.py $(1)/final.def $(1)/final_cells.gds >> $(1)/finish.log 2>&1 && \
$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
    -rd input=$(1)/final_cells.gds -rd output=$(1)/final_sealed.gds >> $(1)/finish.log 2>&1 && \
$(KLAYOUT_PYTHON) flow/fill_gds.py $(1)/final_sealed.gds $(1)/final.gds >> $(1)/finish.log 2>&1 && \
rm -f $(1)/final_cells.gds $(1)/final_sealed.gds
endef

finish: eco
	$(call stage,finish,$(BUILD)/5_2_eco.odb $(FINISH_INPUTS),$(call finish_commands,$(BUILD)))

# =============================================================================
# Hand-off views
# =============================================================================
VIEWS        := $(CHECK_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# Each OpenROAD run makes one view and is named view:mode:corner. The SPEF
# runs come before the Liberty runs and the board pad report, which read them.
VIEW_RUNS    := lef:: netlist:: $(VIEW_CORNERS:%=spef::%) $(VIEW_MODES:%=sdc:%:) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=liberty:$(mode):%))
VIEW_FILES   := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(VIEW_CORNERS:%=$(DESIGN)_%.spef) \
                $(VIEW_MODES:%=$(DESIGN)_%.sdc) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(DESIGN)_$(mode)_%.lib)) \
                $(DESIGN)_pads.txt $(DESIGN)_pads.rst $(DESIGN)_board_pads.txt $(DESIGN)_gds.txt
comma        := ,
VIEW_INPUTS  := $(CHECK_BUILD)/final.odb $(CHECK_BUILD)/final.gds flow/views.tcl flow/pad_list.py $(PLAN) \
                scripts/board_pads.tcl $(CONFIG) $(CONSTRAINTS)

# A view that is missing or empty clears the stamp, so that the next run
# makes the views again. The board pad report is written whatever its
# verdicts, which make board-pads judges, but a section without its verdict
# line fails the views.
views: $(CHECK_STAGE)
	$(call stage,views,$(VIEW_INPUTS),\
	    rm -rf $(VIEWS) && mkdir -p $(VIEWS) && : > $(CHECK_BUILD)/views.log && \
	    cp $(CHECK_BUILD)/final.gds $(VIEWS)/$(DESIGN).gds && \
	    ( cd $(VIEWS) && stat -c '%n %s bytes' $(DESIGN).gds && sha256sum $(DESIGN).gds ) > $(VIEWS)/$(DESIGN)_gds.txt && \
	    for run in $(VIEW_RUNS); do \
	        IFS=: read -r view mode corner <<< "$$run"; \
	        began=$$(date +%s); \
	        echo "views: $$run" >> $(CHECK_BUILD)/views.log; \
	        BUILD=$(CHECK_BUILD) VIEW=$$view MODE=$$mode CORNER=$$corner $(OPENROAD) flow/views.tcl >> $(CHECK_BUILD)/views.log 2>&1 || exit 1; \
	        echo "views: $$run done in $$(( $$(date +%s) - began )) s"; \
	    done && \
	    $(OPENROAD_PY_QUIET) flow/pad_list.py $(CHECK_BUILD)/final.odb \
	        $(VIEWS)/$(DESIGN)_pads.txt $(VIEWS)/$(DESIGN)_pads.rst >> $(CHECK_BUILD)/views.log 2>&1 && \
	    : > $(VIEWS)/$(DESIGN)_board_pads.txt && \
	    for mode in $(BOARD_MODES); do \
	        for corner in slow fast; do \
	            DATABASE=$(CHECK_BUILD)/final.odb CORNER=$$corner MODE=$$mode SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	                $(OPENROAD) scripts/board_pads.tcl > $(CHECK_BUILD)/views_board_pads_$${mode}_$$corner.txt 2>&1; \
	            grep -q "^board pads $$mode $$corner: " $(CHECK_BUILD)/views_board_pads_$${mode}_$$corner.txt || \
	                { echo "views: board pad report of $$mode $$corner has no verdict"; exit 1; }; \
	            sed -n '/^board pads$(comma) /$(comma)$$p' $(CHECK_BUILD)/views_board_pads_$${mode}_$$corner.txt >> $(VIEWS)/$(DESIGN)_board_pads.txt; \
	            echo >> $(VIEWS)/$(DESIGN)_board_pads.txt; \
	        done; \
	    done && \
	    grep "^board pads [a-z]* [a-z]*: " $(VIEWS)/$(DESIGN)_board_pads.txt,$(CHECK_BUILD))
	@missing=0; \
	for file in $(VIEW_FILES); do \
	    [ -s $(VIEWS)/$$file ] || { echo "views: $(VIEWS)/$$file missing or empty"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { rm -f $(CHECK_BUILD)/views.stamp; exit 1; }; \
	echo "views: all $(words $(VIEW_FILES)) views in $(VIEWS)"

# =============================================================================
# Clock insertion and spread
# =============================================================================
# The sign-off run's parasitics are used where they are newer than the
# database. Otherwise the script extracts its own.
SIGNOFF_SPEF := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

clock-report: $(CHECK_STAGE)
	@spefs=""; \
	for pair in $(SIGNOFF_SPEF); do \
	    spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	    [ -f $$spef ] && [ $$spef -nt $(CHECK_BUILD)/final.odb ] && spefs="$$spefs --spef $${pair%%:*}=$$spef"; \
	done; \
	python3 scripts/clock_report.py $(CHECK_BUILD)/final.odb $$spefs --json $(CHECK_BUILD)/clock_report.json

# With the insertion limit cut to 1 ns, the same database must fail on it.
clock-report-fault: $(CHECK_STAGE)
	@set +e; \
	python3 scripts/clock_report.py $(CHECK_BUILD)/final.odb --corners slow --modes func --insertion 1.0 \
	    > $(CHECK_BUILD)/clock_report_fault.txt 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/clock_report_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL func slow: insertion" $(CHECK_BUILD)/clock_report_fault.txt; then \
	    echo "clock-report-fault: the tightened limit was caught"; \
	else \
	    echo "clock-report-fault: the tightened limit was not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Wide TopMetal2 spacing
# =============================================================================
tm2-spacing: $(CHECK_STAGE)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECK_BUILD)/final.gds

# Two 10 um bars 4 um apart, between two straps over the south table, must
# fail the check.
tm2-spacing-fault: $(CHECK_STAGE)
	@set +e; \
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECK_BUILD)/final.gds \
	    --add-bar 1400,440,1500,450 --add-bar 1400,454,1500,464 > $(CHECK_BUILD)/tm2_spacing_fault.txt 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/tm2_spacing_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL spacing 4.000 um" $(CHECK_BUILD)/tm2_spacing_fault.txt; then \
	    echo "tm2-spacing-fault: the added bars were caught"; \
	else \
	    echo "tm2-spacing-fault: the added bars were not caught (exit $$status)"; exit 1; \
	fi

# =============================================================================
# Layout picture of the finished chip
# =============================================================================
.PHONY: layout-picture

layout-picture: $(CHECK_STAGE)
	$(KLAYOUT_PYTHON) scripts/layout_png.py $(CHECK_BUILD)/final.def runs/layout.png 640
