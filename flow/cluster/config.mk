PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export CLUSTER_FLOW := $(PROJECT_ROOT)/flow/cluster
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = rdo_cluster
export DESIGN_NICKNAME = rdo_cluster
export PLATFORM = asap7

# LIBRARIES
# The lane's abstract and its timing views come from the lane's own run.
export ASAP7_USE_VT = LVT SLVT
export LANE_LEF ?= $(error LANE_LEF must name the lane's LEF)
export LANE_LIB_SLOW ?= $(error LANE_LIB_SLOW must name the lane's slow timing view)
# The slow view would hide hold misses at the fast corner, so the fast view
# is required too.
export LANE_LIB_FAST ?= $(error LANE_LIB_FAST must name the lane's fast timing view)
export LANE_GDS ?=
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW)
export ADDITIONAL_GDS = $(LANE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)
# The SRAMs inside the lane have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# SDC_FILE is gone by the clock tree step, so the hooks read CLUSTER_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/rdo_cluster.sdc
export CLUSTER_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The die, channel and spine are derived in the floorplan hook from the
# lane's size and the netlist.
export CLUSTER_SCRIPTS = $(PROJECT_ROOT)/scripts
export CLUSTER_CHANNEL_LIMIT = 12
export CLUSTER_CORE_MARGIN = 1.08
export CLUSTER_LANE_HALO = 1.08
export CLUSTER_TRACK_SHARE = 0.6
export CLUSTER_PORT_BAND = 2.16
export CLUSTER_SPINE_UTIL = 0.5
export CLUSTER_CELL_GROWTH = 1.2
export CLUSTER_REGION_UTIL = 0.3
export CLUSTER_WEST_STAGES = 2
export CLUSTER_EAST_STAGES = 2
export CLUSTER_WEST_PINS = res_*
export CLUSTER_EAST_PINS = lvl_* rec_* cost_*
export CLUSTER_NORTH_PINS = cfg_* scan_* test_mode
export CLUSTER_CENTRE_PINS = clk rst_n
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/lanes.tcl
export MACRO_PLACE_HALO = $(CLUSTER_LANE_HALO) $(CLUSTER_LANE_HALO)
export MACRO_ROWS_HALO_X = $(CLUSTER_LANE_HALO)
export MACRO_ROWS_HALO_Y = $(CLUSTER_LANE_HALO)
export PRE_TAPCELL_TCL = $(CLUSTER_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(CLUSTER_FLOW)/regions.tcl

# SCAN
# Flops become scan flops after the floorplan, and are stitched after a
# first global placement. The reset synchronizers stay plain.
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
export CLUSTER_SCAN_PLAIN = u_rst_sync_*
export CLUSTER_SCAN_SYNC_FIRST = *_sync.meta*
export CLUSTER_SCAN_CORE_CHAINS = 16 17 18
export CLUSTER_SCAN_CFG_CHAINS = 19
export CLUSTER_SCAN_BIN = 5
export CLUSTER_SCAN_EN_CELL = BUFx4_ASAP7_75t_L
export CLUSTER_SCAN_EN_FANOUT = 24

# SUPPLY GRID
export CLUSTER_BUMP_PITCH = 50
export CLUSTER_BUMP_PAD = 16
export CLUSTER_M7_WIDTH = 0.544
export CLUSTER_M7_SPACING = 0.352
export CLUSTER_M7_PITCH = 5.4
# With the lanes' current the top dropped 2.38% on VSS at 1.6 um straps of
# M8 and M9 every 10 um, against its 1.9%. M9 pairs every 5 um, 1.44 um
# wide, keep the 1 um spacing that long M9 edges need, and M8 at 2.0 um is
# its widest. Together they gave 1.73%; M9 alone gave 1.90%.
export CLUSTER_M8_WIDTH = 2.0
export CLUSTER_M8_PITCH = 10
export CLUSTER_M9_WIDTH = 1.44
export CLUSTER_M9_PITCH = 5
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/floorplan_checks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
# The timing-driven mode strips all buffers ahead of placement, the port
# buffers of the hook included.
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/ports.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place_def.tcl
export POST_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/place_checks.tcl

# SPARES
# The spine and the central channel take a group every 40 um at most, so
# that no site is more than 30 um from one (doc/physical.rst).
export SPARE_PITCH = 40
export SPARE_REACH = 30
export SPARE_CELLS = $(foreach cell,INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 \
	XOR2x1 BUFx2 DFFHQNx1,$(cell)_ASAP7_75t_L)
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK = clk

# CLOCK TREE
# The hooks build the trunk to the four taps, set the register chains once
# the subtrees stand, and repair against the port budgets that follow the
# built tree. The budgets are checked at the slow corner.
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
# SLVT buffers every 130 um made the fastest of the trunks tried.
export CLUSTER_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CLUSTER_TRUNK_STEP = 130
export CLUSTER_TRUNK_LAYERS = M6-M7
# The chain's stage sets how closely a column's registers can meet the
# lanes' registers: BUFx4 stages of 26 ps left 525 registers more than
# 15 ps away, BUFx2 stages of 19 ps left none.
export CLUSTER_CHAIN_CELL = BUFx2_ASAP7_75t_L
export CLUSTER_CHAIN_STAGES = 10
export CLUSTER_LANE_PIN_BUDGET = 230
export CLUSTER_LANE_PIN_SPREAD = 10
export CLUSTER_REGISTER_SPREAD = 15

# ROUTING
# M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_post.tcl
