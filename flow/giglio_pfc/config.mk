# giglio_pfc, ORFS settings
BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
# The partition's LEF, GDS and timing views. A run may read a copy of them from elsewhere, so
# that a partition run in the same work area never hands it a half-written view.
PARTITION_VIEWS ?= $(WORK_HOME)/results/asap7/pfc_channel/base

export DESIGN_NAME = giglio_pfc
export PLATFORM = asap7
export FLOW_LIBRARY = $(PROJECT_DIR)/flow

# Synthesis
# The partitions are hardened blocks, taken from their views.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_LIBRARY)/design_files.py $(PROJECT_DIR)/designs/giglio_pfc.json $(PROJECT_DIR)/designs/pfc_channel.json)
export SDC_FILE = $(PROJECT_DIR)/constraints/giglio_pfc.func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIBRARY)/keep_modules.tcl
export FLOW_KEEP_MODULES = pfc_clock_mux pfc_clock_gate pfc_reset_sync pfc_sync pfc_desc_ram pfc_lane_head pfc_lane_register
export FLOW_KEEP_REGISTERS = pfc_lane_slice
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/pfc_channel.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/pfc_channel_slow.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export POST_SYNTH_TCL = $(BLOCK_DIR)/setup.tcl

# Corners
# Every stage after synthesis times and repairs both corners, with the partitions' own views.
DESCRIPTOR_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DESCRIPTOR_MACRO_LIB) $(PARTITION_VIEWS)/pfc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DESCRIPTOR_MACRO_LIB) $(PARTITION_VIEWS)/pfc_channel_fast.lib

# Floorplan
# Four partitions of 185.328 x 62.64 um in a row with 5.04 um channels, each on the 48 nm grid of
# M5's tracks, and the strip above them, 52.11 um high to hold the 42 um descriptor macros and
# the merge. Below the partitions run four rows for the link ports' buffers, and the 2 um row
# halo of the partitions above those, 3.24 um in all. The core keeps 1.08 um from the die edge
# for the pins.
export DIE_AREA = 0 0 758.646 120.15
export CORE_AREA = 1.08 1.08 757.566 119.07
export LINK_BUFFER_ROWS = 4
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
# Thermal monitor keep-out: offset east of partition 1's west edge, offset above the partitions,
# and side, in um
export KEEPOUT = 70 8 20
# End of each lane's stretch that holds its descriptor macro, lanes 0 to 3
export DESCRIPTOR_MACRO_EDGES ?= west west east east
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIBRARY)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/links.tcl
export PRE_RESIZE_TCL = $(FLOW_LIBRARY)/scan_enable.tcl
export SCAN_CHAINS = 8

# Clock tree
# Every core_clk sink of both levels must see 595 ps at SS, and every rx_clk sink 350 ps. The
# partitions' own insertions at SS are the mean arrivals of their routed trees (make
# pfc_channel-lane-skew on the ninth pass's partition: 328.3 ps core_clk, 332.6 ps rx_clk), and
# their clock pins are balanced to the difference. Timing is repaired only after the SDC has been
# read again with the tree built, because the port budgets count from the mean clock arrival.
export CORE_CLOCK_INSERTION = 595
export RX_CLOCK_INSERTION = 350
export PARTITION_CORE_INSERTION = 328
export PARTITION_RX_INSERTION = 333
export CLOCK_REPEATER = BUFx12_ASAP7_75t_L
export CLOCK_REPEATER_DISTANCE = 90
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree builder's latency balancing between the gates' tree and the register tree is off:
# in the third pass it put chains of up to five delay buffers ahead of lane 3's gates, 120 to
# 200 ps after the free flops. clock_balance.tcl delays the register tree's root instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# Routing
# Timing is repaired after the tree only. With global-route parasitics, setup repair took 25
# minutes for 1,078 endpoints, and hold repair of the scan paths placed about five buffers a
# minute against 6,736 endpoints.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/partition_access.tcl
