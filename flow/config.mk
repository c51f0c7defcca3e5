# Jaconet-EQ flow settings

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = jaconet_eq
export DESIGN_NICKNAME  = jaconet_eq
DESIGN_JSON            ?= design.json
export VERILOG_FILES    = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
# Speed grade: the base grade at 1,067 MHz, or g1200 at 1,200 MHz, each
# with its own constraints on the same outline
export FLOW_GRADE      ?= base
export CONSTRAINTS_DIR  = flow/constraints$(if $(filter-out base,$(FLOW_GRADE)),/$(FLOW_GRADE))
export SDC_FILE         = $(CONSTRAINTS_DIR)/flow.sdc

# Cells and corners
export CORNERS          = slow fast
MACRO_NAMES             = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 \
                          fakeram7_64x21 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Leave out the stock metrics reports, which take half a minute a stage;
# the flow's own scripts report slack, utilization and the Vt share.
export SKIP_REPORT_METRICS = 1

# Synthesis
# The synthesis settings live in their own file, which alone with the RTL
# decides when Yosys runs again.
include flow/synth.mk

# Floorplan
DIE_FILE               ?= flow/die.mk
-include $(DIE_FILE)
export FOOTPRINT_TCL     = flow/place_pins.tcl
export PRE_FLOORPLAN_TCL  = flow/check_constraints.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/place_macros.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL           = flow/pdn.tcl
export POST_PDN_TCL      = flow/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY           = 0.62
export POST_GLOBAL_PLACE_TCL   = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL   = flow/repair_place.tcl
export SCAN_CHAINS             = 8
export SCAN_CHAIN_FILE         = $(RESULTS_DIR)/scan_chains.txt
# Repair hold to 10 ps, and input ports and memories to more in POST_CTS_TCL.
# Straight after the tree 4,749 scan inputs have 10 to 20 ps of hold at FF,
# so the 25 ps of release 1.0 took 8,579 cells on scan links alone. The
# global-route estimate of a register's hold lay within 7.5 ps of the
# extracted layout's for 99% of endpoints.
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# Clock tree, routing and final report
# Their settings live in their own files, so that a change there starts the
# flow from the clock tree or from global route, not from the floorplan.
include flow/clock_tree.mk
include flow/route.mk
