# Simulator targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks

# Tools
SIMULATOR := poppy
SIM_SEED ?= 1

.PHONY: reset-sim

# Four-state reset check of the RTL with every model
# The simulator's own closing lines are kept in the log, so that the verdict is the last line shown.
RESET_SIM_FILES = $(RTL_FILES) $(sort $(wildcard $(PROJECT_DIR)/models/*.v)) $(PROJECT_DIR)/scripts/reset_sim_tb.v

reset-sim:
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(RESET_SIM_FILES) > $(CHECKS_BUILD)/reset_sim.f
	cd $(PROJECT_DIR) && $(SIMULATOR) sim -f $(CHECKS_BUILD)/reset_sim.f --top reset_sim_tb -G LANES=$(LANES) \
	    --timescale 1ps/1fs --seed $(SIM_SEED) > $(CHECKS_BUILD)/reset_sim.log 2>&1; \
	status=$$?; \
	grep "^reset_sim:" $(CHECKS_BUILD)/reset_sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^reset_sim:' $(CHECKS_BUILD)/reset_sim.log | tail -1)" != "reset_sim: PASS" ]; then \
	    grep -v "^reset_sim:" $(CHECKS_BUILD)/reset_sim.log | tail -5; \
	    echo "reset_sim: FAIL simulator exit $$status, see $(CHECKS_BUILD)/reset_sim.log"; \
	    exit 1; \
	fi
