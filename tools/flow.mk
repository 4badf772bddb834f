# Tools and flow targets

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# Level
# pimc is the two-lane block. pimc_lanes3, the three-lane derivative, adds its own top to the RTL.
LEVEL ?= pimc
LEVELS := pimc pimc_lanes3
$(if $(filter $(LEVEL),$(LEVELS)),,$(error LEVEL must be one of $(LEVELS)))
LEVEL_LANES := $(if $(filter pimc_lanes3,$(LEVEL)),3,2)
LANES ?= $(LEVEL_LANES)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
LEVEL_RTL_FILES := $(RTL_FILES) $(if $(filter pimc,$(LEVEL)),,$(PROJECT_DIR)/rtl/levels/$(LEVEL).v)

# Folders of the derivative's checks, sign-off and views carry its lane count
LEVEL_SUFFIX := $(if $(filter pimc,$(LEVEL)),,_lanes$(LEVEL_LANES))

# The derivative's units sit in its instance of pimc, as flow/config.mk says for the layout
UNIT_PREFIX := $(if $(filter pimc,$(LEVEL)),,u_pimc.)
export UNIT_PREFIX
CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks$(LEVEL_SUFFIX)
SYNTH_OPTIONS ?=

# Tools
SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
LAYOUT_RUN := $(LAYOUT) -no_splash -exit
EQUIVALENCE := eqcheck
SIGNOFF := signoff

# Whole sign-offs wait for each other, because two at once exceed the machine's memory
SIGNOFF_LOCK ?= $(PROJECT_DIR)/build/.signoff.lock
SIGNOFF_ONE_AT_A_TIME = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK)

# Folders of one run
RUN ?= lanes$(LEVEL_LANES)
SYNTH_DIR := $(FLOW_BUILD)/$(RUN)/synth
LAYOUT_DIR := $(FLOW_BUILD)/$(RUN)/layout
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
RESULTS := $(LAYOUT_DIR)/results/asap7/$(LEVEL)/base
REPORTS := $(LAYOUT_DIR)/reports/asap7/$(LEVEL)/base
LOGS := $(LAYOUT_DIR)/logs/asap7/$(LEVEL)/base
EQUIV_DIR := $(FLOW_BUILD)/$(RUN)/equivalence

# The layout flow, handed the synthesized netlist
# make -o keeps the flow from synthesizing again; a new netlist removes 1_synth.odb instead. The
# flow runs its stages one at a time and stops at the first failure, also under a release that
# runs the levels side by side, because a stage's SDC is written beside its database, and a
# parallel make looked for 2_1_floorplan.sdc before the floorplan had written it.
LAYOUT_MAKE = $(MAKE) -j1 --no-keep-going --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
    OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DESIGN_NAME=$(LEVEL) \
    SKIP_REPORT_METRICS=1 \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: tools-check synth place floorplan cts route route-detail eco final gds views signoff-run signoff own-checks \
    check-floorplan check-constraints equivalence early timing-report timing-cts timing-route timing-final clock-report \
    layout-picture final-picture

# The team's tools must be installed
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) poppy; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all installed"

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(LEVEL_RTL_FILES) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTHESIS) tools/synth.tcl -top $(LEVEL) -lanes $(LEVEL_LANES) -out $(SYNTH_DIR) -threads $(THREADS) \
	    $(SYNTH_OPTIONS) -rtl "$(LEVEL_RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046|PROOF-001" $(SYNTH_DIR)/synth.log

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(PROJECT_DIR)/constraints/pimc_func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

# Floorplan, placement, clock tree and global route
floorplan: $(RESULTS)/1_2_yosys.v
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) floorplan

# The stages after global route have their own rules, so their scripts do not start the layout again.
LATE_STAGE_FILES := $(addprefix $(PROJECT_DIR)/flow/,eco.tcl final_setup.tcl final_timing.tcl views.tcl metal_eco.tcl)

$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v $(filter-out $(LATE_STAGE_FILES),$(wildcard $(PROJECT_DIR)/flow/*))
	rm -f $(RESULTS)/1_synth.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) place

$(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/export.tcl
	cd $(PROJECT_DIR) && STAGE_DB=$< STAGE_OUT=$(RESULTS)/3_place $(LAYOUT_RUN) flow/export.tcl \
	    > $(LOGS)/3_export.log 2>&1 || (tail -20 $(LOGS)/3_export.log; exit 1)

place: $(RESULTS)/3_place.def check-floorplan check-constraints check-spare-reach check-spare-reach-fault

cts: $(RESULTS)/4_cts.odb

# Each stage removes its own results first, because the flow treats what make -o names as old and
# would otherwise keep them after an earlier stage changed.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) -o $(RESULTS)/3_place.odb cts

route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_1_grt.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) -o $(RESULTS)/3_place.odb -o $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb

# Own checks of the placed design
CHECK_MODES := pimc_func pimc_shift

check-floorplan: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    | grep -E "^(check|FAIL)"
	grep -q "^check_floorplan: PASS" $(LOGS)/check_floorplan.log

check-constraints: $(RESULTS)/3_place.odb
	for mode in $(CHECK_MODES); do \
	    cd $(PROJECT_DIR) && CHECK_SDC=constraints/$$mode.sdc $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=check_constraints_$$mode | grep -E "^(check|FAIL)"; \
	    grep -q "^check_constraints: PASS" $(LOGS)/check_constraints_$$mode.log || exit 1; \
	done

# Equivalence of the placed netlist and the RTL
# Scan is held off, and the scan outputs, which the stitch rewired, are compared in neither design.
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one level down.
EQUIV_LIBS := $(foreach flavour,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)) \
    $(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

EQUIV_TOP_OPTIONS := $(if $(filter pimc,$(LEVEL)),--top pimc -G LANES=$(LEVEL_LANES),--top $(LEVEL))

equivalence: $(RESULTS)/3_place.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/libs
	for lib in $(EQUIV_LIBS); do \
	    case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_DIR)/libs/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_DIR)/libs/ ;; esac; \
	done
	cd $(PROJECT_DIR) && $(SYNTHESIS) ref $(EQUIV_TOP_OPTIONS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/pimc.v $(LEVEL_RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    -e '/^ TAPCELL_ASAP7_75t_[A-Z]* [A-Za-z0-9_]* ();$$/d' $(RESULTS)/3_place.v > $(EQUIV_DIR)/net/pimc.v
	grep -q "^ wire \[7:0\] scan_out;" $(EQUIV_DIR)/net/pimc.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	sed -e "s|@LIBS@|$$(cd $(EQUIV_DIR) && ls libs/*.lib | sed "s/.*/'&'/" | paste -sd, -)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@TOP@|$(LEVEL)|" \
	    $(PROJECT_DIR)/tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml

# Early sign-off on the placed layout
early: $(RESULTS)/3_place.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def -j $(THREADS)

# Timing in functional mode after placement, clock tree and global route
TIMING_RUN = $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_timing.tcl

timing-report: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && $(TIMING_RUN) RUN_LOG_NAME_STEM=timing_place | grep -E "^timing"

timing-cts: $(RESULTS)/4_cts.odb
	cd $(PROJECT_DIR) && CLOCK_TREE_BUILT=1 STAGE_DB=$< TIMING_REPORT=$(REPORTS)/timing_paths_cts.txt \
	    $(TIMING_RUN) RUN_LOG_NAME_STEM=timing_cts | grep -E "^timing"

timing-route: $(RESULTS)/5_1_grt.odb
	cd $(PROJECT_DIR) && CLOCK_TREE_BUILT=1 STAGE_DB=$< TIMING_REPORT=$(REPORTS)/timing_paths_grt.txt \
	    $(TIMING_RUN) RUN_LOG_NAME_STEM=timing_grt | grep -E "^timing"

# Clock latency and skew at global route, at each corner
$(RESULTS)/5_1_grt.def: $(RESULTS)/5_1_grt.odb $(PROJECT_DIR)/flow/export.tcl
	cd $(PROJECT_DIR) && STAGE_DB=$< STAGE_OUT=$(RESULTS)/5_1_grt $(LAYOUT_RUN) flow/export.tcl \
	    > $(LOGS)/5_export.log 2>&1 || (tail -20 $(LOGS)/5_export.log; exit 1)

clock-report: $(RESULTS)/5_1_grt.def
	$(MAKE) --no-print-directory report-clocks CHECK_STAGE=$(RESULTS)/5_1_grt

# Picture of the placed design
# The router draws no pictures, so OpenROAD draws it from the DEF.
layout-picture: $(RESULTS)/3_place.def
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen STAGE_DEF=$< PICTURE=$(REPORTS)/3_place.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1
	@echo "picture: $(REPORTS)/3_place.png"

# Detailed route and filler cells
route-detail: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) -o $(RESULTS)/3_place.odb -o $(RESULTS)/4_cts.odb -o $(RESULTS)/5_1_grt.odb \
	    $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	grep -E "Number of violations|antenna" $(LOGS)/5_2_route.log | tail -4

# Timing ECO on the routed layout
# The stage always writes 5_4_eco.odb, repaired or not, and reports the slack that it read.
eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(PROJECT_DIR)/flow/eco.tcl
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep "^eco:" $(LOGS)/5_4_eco.log
	grep -q "^eco: done" $(LOGS)/5_4_eco.log

# Final report, DEF, netlist and SPEF of the ECO result
# The ECO result stands in for the metal fill stage, which the platform leaves empty.
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_4_eco.odb $(PROJECT_DIR)/flow/final_setup.tcl $(PROJECT_DIR)/flow/final_timing.tcl
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_final.sdc
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) do-6_report > /dev/null
	grep "^final:" $(LOGS)/6_report.log
	test -s $(RESULTS)/6_final.def -a -s $(RESULTS)/6_final.spef

# GDS, merged by KLayout
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) do-gds > $(LOGS)/6_gds_make.log 2>&1 || (tail -20 $(LOGS)/6_gds_make.log; exit 1)
	ls -l $@

timing-final: $(RESULTS)/6_final.odb
	grep "^final:" $(LOGS)/6_report.log

# Hand-off views
# Each corner's timing view is written in a session of its own, from the final constraints without
# the driving cells, which name the slow library and would add the port driver to every arc. The
# scan shift constraints are written flat from the final layout in one more session.
# RESULTS may name a copy of another run's results: make views RESULTS=DIR -o DIR/6_final.gds
VIEWS_DIR ?= $(PROJECT_DIR)/build/views$(LEVEL_SUFFIX)
VIEWS_WORK ?= $(VIEWS_DIR)-work
# The written driving cells name the slow library, which a session at the fast corner lacks, so the
# hand-off constraints leave the library out and take the cell from the corner that reads them.
UNBOUND_DRIVERS := /^set_driving_cell/s/ -library [^ ]*//
VIEW_FILES := $(addprefix $(LEVEL),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(LEVEL).gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(LEVEL).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(LEVEL).spef
	grep -v "^set_driving_cell" $(RESULTS)/6_final.sdc > $(VIEWS_WORK)/timing_views.sdc
	for view in slow fast shift; do \
	    cd $(PROJECT_DIR) && VIEW_CORNER=$$view VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	        VIEWS_LAYOUT=$(RESULTS)/6_final $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        RUN_LOG_NAME_STEM=views_$$view | grep "^views:"; \
	done
	sed -e "$(UNBOUND_DRIVERS)" $(RESULTS)/6_final.sdc > $(VIEWS_DIR)/$(LEVEL)_func.sdc
	sed -i -e "$(UNBOUND_DRIVERS)" $(VIEWS_DIR)/$(LEVEL)_shift.sdc
	cd $(VIEWS_DIR) && for file in $(VIEW_FILES); do \
	    test -s $$file || { echo "views: $$file is missing, see $(LOGS)/views_*.log"; exit 1; }; \
	    echo "views: $$file $$(stat -c %s $$file)"; \
	done

# Sign-off of the final layout, then the own checks
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and SIGNOFF_FLAGS=--release gives
# the release run, which compares them with that record.
SIGNOFF_OUT ?= build/signoff/full$(LEVEL_SUFFIX)
SIGNOFF_FLAGS ?=

# The run empties its own folder, so its printed summary is kept beside it.
signoff-run: $(RESULTS)/6_final.gds
	mkdir -p $(PROJECT_DIR)/$(dir $(SIGNOFF_OUT))
	set -o pipefail; cd $(PROJECT_DIR) && $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    | tee $(SIGNOFF_OUT)-summary.txt

own-checks: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory reset-sim report-clocks report-memory-paths report-cells check-trunk-spacing scan-sim \
	    check-spare-reach check-spare-reach-fault CHECK_STAGE=$(RESULTS)/6_final CHECK_SPEF=$(RESULTS)/6_final.spef

# The metal-only rehearsal (make eco-signoff) names cells of the release 1.3 layout, so it is run
# only from that release's commit and is no longer part of the sign-off.
signoff: signoff-run own-checks eco-refusal

# Picture of the final layout, and the small copy for the documents
final-picture: $(RESULTS)/6_final.odb
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen STAGE_DEF=$(RESULTS)/6_final.def PICTURE=$(REPORTS)/6_final.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/final_picture.log 2>&1
	convert $(REPORTS)/6_final.png -resize 800x $(PROJECT_DIR)/doc/layout$(LEVEL_SUFFIX).png
	@echo "picture: $(REPORTS)/6_final.png, and doc/layout$(LEVEL_SUFFIX).png at 800 pixels wide"

# Metal-only change on the released layout
# The stage reads a copy of the final database and the edit list eco/$(ECO).edits, and writes a
# variant of its own, so that the released results stay as they are. make eco-signoff runs the
# change's own sign-off configuration on it.
ECO ?= rehearsal
ECO_VARIANT := eco_$(ECO)
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_LOGS := $(LAYOUT_DIR)/logs/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_VARIANT)

# A change's sign-off writes its figures to runs/signoff.csv the first time, when the record has
# no row for the configuration, and compares with them once they are committed.
ECO_RECORDED := $(shell grep -q '^pimc_eco,' $(PROJECT_DIR)/runs/signoff.csv 2>/dev/null && echo yes)
ECO_SIGNOFF_FLAGS ?= $(if $(ECO_RECORDED),,--record)
.PHONY: metal-eco eco-signoff eco-refusal

metal-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(PROJECT_DIR)/eco/$(ECO).edits $(PROJECT_DIR)/flow/metal_eco.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cd $(PROJECT_DIR) && ECO_EDITS=$(PROJECT_DIR)/eco/$(ECO).edits $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) \
	    run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco > /dev/null; \
	status=$$?; grep -E "^metal_eco:|FLW-09[56]" $(ECO_LOGS)/6_metal_eco.log; [ $$status -eq 0 ]
	grep -q "^metal_eco: done" $(ECO_LOGS)/6_metal_eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(PROJECT_DIR)/flow/final_setup.tcl $(PROJECT_DIR)/flow/final_timing.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report > /dev/null
	grep "^final:" $(ECO_LOGS)/6_report.log
	cd $(PROJECT_DIR) && $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/6_gds_make.log; exit 1)
	ls -l $@

# Its configuration, signoff/pimc_eco.toml, names the two-lane layout.
eco-signoff: $(ECO_RESULTS)/6_final.gds
	@[ "$(LEVEL)" = pimc ] || { echo "eco-signoff: signoff/pimc_eco.toml signs off changes to pimc only, not $(LEVEL)"; exit 1; }
	mkdir -p $(PROJECT_DIR)/$(dir $(ECO_SIGNOFF_OUT))
	set -o pipefail; cd $(PROJECT_DIR) && $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run signoff/pimc_eco.toml -D variant=$(ECO_VARIANT) \
	    --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS) | tee $(ECO_SIGNOFF_OUT)-summary.txt

# The stage must refuse an edit list that leaves an input open, and write no database
REFUSED_EDITS := refused_open_input$(LEVEL_SUFFIX)
REFUSED_RESULTS := $(LAYOUT_DIR)/results/asap7/$(LEVEL)/eco_$(REFUSED_EDITS)
REFUSED_LOGS := $(LAYOUT_DIR)/logs/asap7/$(LEVEL)/eco_$(REFUSED_EDITS)

eco-refusal: $(RESULTS)/6_final.odb
	rm -rf $(REFUSED_RESULTS) $(REFUSED_LOGS)
	mkdir -p $(REFUSED_RESULTS) $(REFUSED_LOGS)
	cp $(RESULTS)/6_final.odb $(REFUSED_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(REFUSED_RESULTS)/eco_start.sdc
	cd $(PROJECT_DIR) && ECO_EDITS=$(PROJECT_DIR)/eco/$(REFUSED_EDITS).edits $(LAYOUT_MAKE) FLOW_VARIANT=eco_$(REFUSED_EDITS) \
	    run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco > /dev/null 2>&1; \
	status=$$?; grep -E "^metal_eco:|FLW-0964" $(REFUSED_LOGS)/6_metal_eco.log; \
	if [ $$status -ne 0 ] && grep -q "FLW-0964" $(REFUSED_LOGS)/6_metal_eco.log && [ ! -e $(REFUSED_RESULTS)/6_1_fill.odb ]; then \
	    echo "eco_refusal: PASS, the stage refused eco/$(REFUSED_EDITS).edits and wrote no database"; \
	else \
	    echo "eco_refusal: FAIL, the stage gave exit $$status on eco/$(REFUSED_EDITS).edits"; exit 1; \
	fi
