# Okahandja-PSE layout settings for OpenROAD-flow-scripts on ASAP7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = pse_top
export DESIGN_NICKNAME = pse
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/pse.sdc

# The flow forgets SDC_FILE after the clock tree step, and the SDC must be
# read again there with the built tree, so it is passed on under this name.
export PSE_SDC_FILE = $(SDC_FILE)

# Libraries and corners
# LVT is the main flavor (flops, clock buffers, fill), SLVT the fast one.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out: the platform's list and the flops with Q, which have no
# scan twin. The platform sets this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Floorplan
# The outline is derived in floorplan.tcl from the 1.6:1 rule at 44%
# utilization. FLOORPLAN_CELL_AREA holds the synthesized cell area in um2
# from RTL freeze on; while it is empty the netlist's own area is used.
export FLOORPLAN_CELL_AREA = 7537.6
export FLOORPLAN_UTILIZATION = 44
export FLOORPLAN_ASPECT_RATIO = 1.6
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Pins go down in the floorplan step, so the flow's own pin placer stays out.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt

# Macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PLACE_DENSITY = 0.62

# Clock tree
# clock_tree.tcl builds the root and trunk of clk and holds the RAMs back,
# the tree builder builds below the trunk, and cts.tcl joins the RAMs on a
# branch of their own at their planned early offset. The flow's own
# repair after the tree is skipped, because cts.tcl must first read the SDC
# again so that the port budgets follow the built tree.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Routing layers
# Signals stay on M1 to M7, with M1 left to the cells' own pins as the
# platform has it. M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# Run
export NUM_CORES = 8
