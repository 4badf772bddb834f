# pimc layout settings

# Level
# pimc is the two-lane block and pimc_lanes3 its three-lane derivative, whose units sit one level
# down, in the instance u_pimc.
export DESIGN_NAME ?= pimc
export DESIGN_NICKNAME = $(DESIGN_NAME)
export UNIT_PREFIX = $(if $(filter pimc,$(DESIGN_NAME)),,u_pimc.)
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Netlist and constraints
# The synthesized netlist comes in as SYNTH_NETLIST_FILES. The layout is timed in functional mode,
# where the scan inputs of the flops are timed as well, so their hold is repaired with the rest.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/pimc_func.sdc

# The flow clears SDC_FILE before the clock tree step, so the repair after the tree reads this one
export LAYOUT_SDC = $(SDC_FILE)

# Libraries
# Tie, tap and filler cells take LVT, the first flavour named.
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_NAMES = fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of every step
# DFFHQx4 has no scan twin. The platform sets this list itself, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*

# Cells kept out of data repair
# Timing repair had put clock inverters on a scan shift path, and weak cells of the list above into
# stages that never read it. A bar does not carry over from one stage to the next, so each stage
# that repairs sources flow/repair_cells.tcl in its own hook, the clock tree stage only once the
# tree is built.
export CLOCK_ONLY_CELLS = CKINVDC*_ASAP7*

# Floorplan
# A 1.2:1 die at 46% of core area for cells and macros of each level's synthesis, as
# scripts/derive_die.py gives it (doc/integration.rst).
ifeq ($(DESIGN_NAME),pimc_lanes3)
export SYNTH_CELL_AREA ?= 15785.5
export DIE_AREA ?= 0 0 226.800 189.000
export CORE_AREA ?= 1.080 1.080 225.720 187.920
else
export SYNTH_CELL_AREA ?= 11634.5
export DIE_AREA ?= 0 0 201.204 167.670
export CORE_AREA ?= 1.080 1.080 200.124 166.590
endif
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/repair_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Spare cells
# Islands of spare cells are placed and fixed once the tap cells stand, before global placement,
# so that a later logic change can be made in metal alone (doc/metal_eco.rst).
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/spares.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Supply straps on M9, with which the derivative's macro placement lines up its covariance banks
# (runs/lanes3-signoff.rst)
export PDN_M9_WIDTH = 0.64
export PDN_M9_SPACING = 4.76
export PDN_M9_PITCH = 10.8
export PDN_M9_OFFSET = 2.0
ifeq ($(DESIGN_NAME),pimc_lanes3)
export COVARIANCE_ON_STRAPS = 1
endif

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Placement
# A density of 0.55 left the lanes packed so tight that global route overflowed (runs/detailed-route.rst).
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/repair_cells.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Scan
export SCAN_CHAINS = 8

# Clock tree
# Each clock gets its own tree from the pins at the middle of the south edge, routed on M5 to M7.
# Repair after the tree runs in POST_CTS_TCL, once the port delays follow the tree. The tree builder
# puts no rule of its own on the nets, and POST_CTS_TCL gives the trunks one of double spacing.
export MIN_CLK_ROUTING_LAYER = M5
# The derivative's taller die puts its farthest macros some 290 um from the root. Its tree is built
# from SLVT buffers under a BUFx16f root, and its clock gates stand beside their banks
# (runs/lanes3-clock-tree.rst).
ifeq ($(DESIGN_NAME),pimc_lanes3)
CLOCK_TREE_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_TREE_OPTIONS ?= -root_buf BUFx16f_ASAP7_75t_SL
export CLOCK_GATES_AT_BANKS ?= 1
endif
CLOCK_TREE_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_TREE_OPTIONS ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 -apply_ndr none \
    -buf_list "$(CLOCK_TREE_BUFFERS)" $(CLOCK_TREE_OPTIONS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_setup.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
