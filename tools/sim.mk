# Simulator targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks

# Tools
SIMULATOR := poppy
SIM_SEED ?= 1

.PHONY: reset-sim unit-tests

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

# Unit testbenches and the sources each one needs
UNIT_BENCHES := datapath_tb dp_gating_tb front_basis_tb front_pairing_tb front_regs_tb front_select_tb
UNIT_BENCH_DIR ?= $(PROJECT_DIR)/tests
UNIT_BUILD ?= $(CHECKS_BUILD)/unit
UNIT_TIMEOUT ?= 300
MODEL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/models/*.v))
.PHONY: $(addprefix unit-,$(UNIT_BENCHES))

datapath_tb_MODULES := pimc_datapath pimc_dp_covq pimc_dp_recip pimc_dp_slots pimc_dp_store pimc_dp_wmem \
    pimc_lane pimc_network pimc_rls pimc_rx_path pimc_rf_64x64 pimc_sram_64x256 pimc_clock_gate \
    fakeregfile_64x64 fakeram7_64x256 ICGx1_ASAP7_75t_R
dp_gating_tb_MODULES := pimc_dp_slots pimc_rls pimc_dp_recip pimc_clock_gate ICGx1_ASAP7_75t_R
front_basis_tb_MODULES := pimc_reset_sync pimc_tx_capture pimc_basis pimc_rf_64x64 pimc_clock_gate \
    fakeregfile_64x64 ICGx1_ASAP7_75t_R
front_pairing_tb_MODULES := $(front_basis_tb_MODULES) pimc_rx_path
front_regs_tb_MODULES := pimc_reset_sync pimc_regs pimc_regs_bus pimc_regs_core pimc_clock_gate ICGx1_ASAP7_75t_R
front_select_tb_MODULES := pimc_select pimc_sram_64x21 pimc_clock_gate fakeram7_64x21 ICGx1_ASAP7_75t_R

unit_files = $(filter $(addprefix %/,$(addsuffix .v,$($(1)_MODULES))),$(RTL_FILES) $(MODEL_FILES)) \
    $(UNIT_BENCH_DIR)/$(1).v

# Closing line of a passing bench
# datapath_tb prints its own verdict. The others count their checks and end with "N passed, M failed".
datapath_tb_PASS := ^PASS datapath unit test$$
front_basis_tb_PASS := ^[1-9][0-9]* passed, 0 failed$$
dp_gating_tb_PASS := $(front_basis_tb_PASS)
front_pairing_tb_PASS := $(front_basis_tb_PASS)
front_regs_tb_PASS := $(front_basis_tb_PASS)
front_select_tb_PASS := $(front_basis_tb_PASS)

datapath_tb_OPTIONS = -G LANES=$(LANES)

# Run every bench, then give the verdict
unit-tests:
	@passed=0; failed=0; failures=""; \
	for bench in $(UNIT_BENCHES); do \
	    if $(MAKE) --no-print-directory -s unit-$$bench; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$bench"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "unit: failed:$$failures, logs in $(UNIT_BUILD)"; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one bench
# A bench passes only on exit 0, its own closing line and no FAIL line. A time-out or a crash is a failure.
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' $(call unit_files,$*) > $(UNIT_BUILD)/$*.f
	@log=$(UNIT_BUILD)/$*.log; start=$$SECONDS; \
	cd $(PROJECT_DIR) && timeout -k 10 $(UNIT_TIMEOUT) $(SIMULATOR) sim -f $(UNIT_BUILD)/$*.f --top $* $($*_OPTIONS) \
	    --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 --build-threads 1 > $$log 2>&1; \
	status=$$?; seconds=$$((SECONDS - start)); \
	if [ $$status -eq 0 ] && grep -q '$($*_PASS)' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "unit: $* PASS ($$seconds s)"; \
	else \
	    fail_lines=$$(grep -c '^FAIL' $$log); \
	    if [ $$fail_lines -gt 0 ]; then grep '^FAIL' $$log | head -10; else tail -5 $$log; fi; \
	    if [ $$status -eq 124 ]; then reason="timed out after $(UNIT_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then reason="simulator exit $$status"; \
	    elif [ $$fail_lines -gt 0 ]; then reason="FAIL lines in the log"; \
	    else reason="no closing line"; fi; \
	    echo "unit: $* FAIL ($$seconds s), $$reason, see $$log"; \
	    exit 1; \
	fi
