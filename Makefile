# pimc build

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all test bench model-test cases signoff views clean

all: place

include tools/flow.mk
include tools/sim.mk

# Reference model tests
model-test:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

# Test vectors from the reference model
cases:
	python3 tests/cases/generate.py

# Testbench runs on the RTL, as sign-off runs them
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out build/signoff/bench$(LEVEL_SUFFIX)

# Everything that CI runs
test:
	bash scripts/test.sh

clean:
	rm -rf build/*

# Own checks of the layout
# They read what the flow left and never rebuild it. The reports open one OpenROAD session per corner.
CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks
CHECK_STAGE ?= $(RESULTS)/3_place
CHECK_SPEF ?=
LAYOUT_REPORT := openroad -no_init -no_splash -exit
.PHONY: scan-sim report-cells report-clocks report-memory-paths check-trunk-spacing

scan-sim:
	cd $(PROJECT_DIR) && THREADS=$(THREADS) TOP=$(LEVEL) bash scripts/scan_shift_sim.sh $(CHECK_STAGE).v $(CHECKS_BUILD)/scan

report-cells:
	mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_DIR) && CHECK_DEF=$(CHECK_STAGE).def CHECK_SYNTH=$(SYNTH_NETLIST) \
	    $(LAYOUT_REPORT) scripts/report_cells.tcl > $(CHECKS_BUILD)/report_cells.log 2>&1; \
	status=$$?; grep "^report_cells:" $(CHECKS_BUILD)/report_cells.log; \
	[ $$status -eq 0 ] || { echo "report_cells: FAIL exit $$status, see $(CHECKS_BUILD)/report_cells.log"; exit 1; }

# Spacing of the clock trunks under their routing rule, which sign-off does not measure
KLAYOUT_PYTHON ?= python3

check-trunk-spacing:
	mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_DIR) && $(KLAYOUT_PYTHON) scripts/check_trunk_spacing.py $(CHECK_STAGE).def \
	    $(FLOW_HOME)/platforms/asap7/lef > $(CHECKS_BUILD)/check_trunk_spacing.log 2>&1; \
	status=$$?; grep "^check_trunk_spacing:" $(CHECKS_BUILD)/check_trunk_spacing.log; \
	[ $$status -eq 0 ] || { echo "check_trunk_spacing: FAIL exit $$status, see $(CHECKS_BUILD)/check_trunk_spacing.log"; exit 1; }

# Reach of the spare islands, which sign-off does not measure
# The second target removes one island from a copy of the layout, where the check must fail: the
# island at the closed end of the north channel between the history macros, which each level's
# spare placement numbers differently.
LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SPARE_FAULT_ISLAND ?= $(if $(filter pimc,$(LEVEL)),spare_69,spare_68)
.PHONY: check-spare-reach check-spare-reach-fault spare-picture

check-spare-reach:
	mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_DIR) && python3 scripts/check_spare_reach.py $(CHECK_STAGE).def $(LEF_DIR) \
	    > $(CHECKS_BUILD)/check_spare_reach.log 2>&1; \
	status=$$?; grep "^check_spare_reach:" $(CHECKS_BUILD)/check_spare_reach.log; \
	[ $$status -eq 0 ] || { echo "check_spare_reach: FAIL exit $$status, see $(CHECKS_BUILD)/check_spare_reach.log"; exit 1; }

check-spare-reach-fault:
	mkdir -p $(CHECKS_BUILD)
	sed -e '/^    - $(SPARE_FAULT_ISLAND)_/d' $(CHECK_STAGE).def > $(CHECKS_BUILD)/without_$(SPARE_FAULT_ISLAND).def
	! grep -q "^    - $(SPARE_FAULT_ISLAND)_" $(CHECKS_BUILD)/without_$(SPARE_FAULT_ISLAND).def
	cd $(PROJECT_DIR) && python3 scripts/check_spare_reach.py $(CHECKS_BUILD)/without_$(SPARE_FAULT_ISLAND).def $(LEF_DIR) \
	    > $(CHECKS_BUILD)/check_spare_reach_fault.log 2>&1; \
	status=$$?; grep "^check_spare_reach:" $(CHECKS_BUILD)/check_spare_reach_fault.log; \
	if [ $$status -eq 1 ] && grep -q "^check_spare_reach: FAIL .* sites lie more than" $(CHECKS_BUILD)/check_spare_reach_fault.log; then \
	    echo "check_spare_reach_fault: PASS, the check fails on the layout without $(SPARE_FAULT_ISLAND)"; \
	else \
	    echo "check_spare_reach_fault: FAIL, the check gave exit $$status on the layout without $(SPARE_FAULT_ISLAND)"; exit 1; \
	fi

# Drawing of the spare islands for the documents
spare-picture:
	cd $(PROJECT_DIR) && python3 scripts/draw_spare_islands.py $(CHECK_STAGE).def $(LEF_DIR) $(CHECKS_BUILD)/spare_islands.svg
	convert $(CHECKS_BUILD)/spare_islands.svg $(PROJECT_DIR)/doc/spare_islands.png
	@echo "picture: doc/spare_islands.png"

report-clocks report-memory-paths: report-%:
	mkdir -p $(CHECKS_BUILD)
	name=report_$(subst -,_,$*); failed=""; \
	for corner in slow fast; do \
	    log=$(CHECKS_BUILD)/$${name}_$$corner.log; \
	    cd $(PROJECT_DIR) && CHECK_DEF=$(CHECK_STAGE).def CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	        $(LAYOUT_REPORT) scripts/$$name.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	    grep "^$$name:" $$log; \
	done; \
	[ -z "$$failed" ] || { echo "$$name: FAIL at the corners$$failed, see $(CHECKS_BUILD)/$${name}_*.log"; exit 1; }; \
	echo "$$name: PASS at both corners"

# Read-back of the hand-off views
# Each corner and mode is read in an OpenROAD session of its own, as the chip will read them.
CHECK_THREADS ?= 4
.PHONY: check-views

check-views:
	mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_DIR) && VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(LEVEL) CHECK_LOGS=$(CHECKS_BUILD) CHECK_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl

# Figures for integrating the block, from the views and a sign-off power run
SIGNOFF_POWER ?= $(PROJECT_DIR)/build/signoff/power
.PHONY: report-integration

report-integration:
	mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_DIR) && VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(LEVEL) SIGNOFF_POWER=$(SIGNOFF_POWER) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/report_integration.tcl \
	    > $(CHECKS_BUILD)/report_integration.log 2>&1; \
	status=$$?; grep "^report_integration:" $(CHECKS_BUILD)/report_integration.log; \
	[ $$status -eq 0 ] || { echo "report_integration: FAIL exit $$status, see $(CHECKS_BUILD)/report_integration.log"; exit 1; }

# Reports of the final run beside the hand-off views
HANDOFF_REPORTS := $(VIEWS_DIR)/reports
.PHONY: handoff release

handoff: views check-views
	$(MAKE) --no-print-directory report-integration SIGNOFF_POWER=$(PROJECT_DIR)/$(SIGNOFF_OUT)
	rm -rf $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_REPORTS)
	cd $(PROJECT_DIR) && cp $(SIGNOFF_OUT)-summary.txt $(HANDOFF_REPORTS)/signoff_summary.txt
	cd $(PROJECT_DIR) && cp $(SIGNOFF_OUT)/report.json $(HANDOFF_REPORTS)/signoff_report.json
	cd $(CHECKS_BUILD) && cp report_clocks_slow.log report_clocks_fast.log report_memory_paths_slow.log \
	    report_memory_paths_fast.log report_cells.log check_trunk_spacing.log reset_sim.log report_integration.log \
	    check_views_*.log \
	    $(HANDOFF_REPORTS)/
	cp $(CHECKS_BUILD)/scan/run.log $(HANDOFF_REPORTS)/scan_shift_sim.log
	cd $(VIEWS_DIR) && find . -type f | sort | xargs stat -c "handoff: %n %s"

# Release: for each level, the whole sign-off with the release bars, then the hand-off
# The release bars compare the figures with runs/signoff.csv, which a run of its own must have
# written first (make signoff LEVEL=NAME SIGNOFF_FLAGS=--record, then commit the file). The levels
# are built and checked side by side, and their whole sign-offs take turns. A level whose sign-off
# ends in another verdict than SIGNOFF PASS still gets its own checks and views, so that the run
# shows every result, and the release then fails with a line for each level.
RELEASE_LEVELS := pimc pimc_lanes3
.PHONY: $(addprefix release-,$(RELEASE_LEVELS))

release:
	mkdir -p $(PROJECT_DIR)/build
	rm -f $(addprefix $(PROJECT_DIR)/build/release-,$(addsuffix .status,$(RELEASE_LEVELS)))
	-$(MAKE) --no-print-directory -j 2 $(addprefix release-,$(RELEASE_LEVELS))
	@failed=""; \
	for level in $(RELEASE_LEVELS); do \
	    summary=$(PROJECT_DIR)/build/signoff/full$$([ $$level = pimc ] || echo _lanes3)-summary.txt; \
	    status=$$(cat $(PROJECT_DIR)/build/release-$$level.status 2>/dev/null || echo "FAIL, no status"); \
	    echo "release: $$level: $$status; $$(grep '^SIGNOFF' $$summary 2>/dev/null || echo 'no sign-off verdict')"; \
	    [ "$$status" = PASS ] || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "release: FAIL in$$failed"; exit 1; }; \
	echo "release: PASS, both levels signed off and handed off"

$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	status=PASS; \
	$(MAKE) --no-print-directory -k signoff LEVEL=$* SIGNOFF_FLAGS=--release || status=FAIL; \
	$(MAKE) --no-print-directory handoff LEVEL=$* || status=FAIL; \
	echo $$status > $(PROJECT_DIR)/build/release-$*.status
