PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/lane
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = rdo_lane
export DESIGN_NICKNAME = rdo_lane
export PLATFORM = asap7

# LIBRARIES
# LVT gives the flops and clock buffers, SLVT is taken only where timing needs it.
export ASAP7_USE_VT = LVT SLVT
export LANE_MACROS = fakeregfile_64x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# SDC_FILE is gone by the clock tree step, so the hooks read LANE_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/rdo_lane.sdc
export LANE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The core is sized in the floorplan hook from the netlist's own area. The
# lane's cells grew from 11,010 um2 at synthesis to 12,997 um2 routed, by
# 1.18, once the scan chains were ordered by location.
export LANE_TARGET_UTIL = 0.54
export LANE_CELL_GROWTH = 1.18
export LANE_ASPECT = 1.6
# Release 1.1's core, 139.968 x 222.480 um with the margins, held since the
# SRAM clock gates of release 1.3 took the rule one width step further.
export LANE_CORE_SIZE = 135.648 218.160
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/core_size.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/port_band.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/floorplan_def.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2

# SPARES
# Groups of 14 cells on a 25 um grid, derived in doc/physical.rst. They
# are added after global placement, so the core is sized without them.
export SPARE_PITCH = 25
export SPARE_REACH = 25
export SPARE_CELLS = $(foreach cell,INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 \
	XOR2x1 BUFx2 DFFHQNx1,$(cell)_ASAP7_75t_L)
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK = clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place_def.tcl

# CLOCK TREE
# The hooks hang the SRAM clock pins on the register tree and repair
# against the port budgets that follow the built tree.
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 40
export HOLD_SLACK_MARGIN = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_DETAIL_ROUTE_TCL = $(LANE_FLOW)/route_def.tcl
