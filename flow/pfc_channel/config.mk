# pfc_channel, ORFS settings
BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME = pfc_channel
export PLATFORM = asap7
export FLOW_LIBRARY = $(PROJECT_DIR)/flow

# Synthesis
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_LIBRARY)/design_files.py $(PROJECT_DIR)/designs/pfc_channel.json)
export SDC_FILE = $(PROJECT_DIR)/constraints/pfc_channel.func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 938
# The kit's adder map builds ripple chains of half adders, 260 ps too slow at 938 ps on the
# request queue's neighbour compare. ABC maps the adders itself when the map is left empty.
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIBRARY)/keep_modules.tcl
export FLOW_KEEP_MODULES = pfc_clock_mux pfc_clock_gate pfc_clock_forward pfc_reset_sync pfc_sync pfc_rx_capture pfc_request_link pfc_slot_ram
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export POST_SYNTH_TCL = $(BLOCK_DIR)/setup.tcl

# Corners
# Every stage after synthesis times and repairs both corners. SLVT is read for the request
# link's launch flops, inverters and txc forward cell, and the flow's dont-use list keeps it from
# repair.
SLOT_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(SLOT_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib $(SLOT_MACRO_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib $(SLOT_MACRO_LIB)
export ADDITIONAL_LEFS += $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

# Floorplan
# The core is sized from the placed area at 53% and 3:1. Synthesis gives 26,978 cells with 5,030
# flops and 3,651 um2 of standard cells. With 30% for scan, hold buffers, the tree and repair, and
# the four slot macros of 281 um2, that is (3,651 x 1.3 + 1,124) / 0.53 = 11,077 um2, so
# 183.168 x 60.48 um (3,392 sites by 224 rows).
export DIE_AREA = 0 0 185.328 62.64
export CORE_AREA = 1.08 1.08 184.248 61.56
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
# The floorplan script places the macros, and the macro placer only confirms them, with a halo
# that fits the partition's height.
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIBRARY)/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/links.tcl
export PRE_RESIZE_TCL = $(FLOW_LIBRARY)/scan_enable.tcl

# Clock tree
# Timing is repaired only after the SDC has been read again with the tree built, because the
# port budgets count from the mean clock arrival.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Repair holds slews 10% under the limit, since routed nets came out up to 12 ps over 320 ps.
export SLEW_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_detours.tcl
# The SLVT lane cells need SLVT fill beside them, since each flavor has its own implant.
export FILL_CELLS = $(addsuffix R, $(FILL_CELLS_T)) $(addsuffix SL, $(FILL_CELLS_T))
# Overflow fell slowly over the last rounds of a congested route (6, 4, 2, 3 and 2 tiles at
# rounds 60 to 100), so the router gets a hundred.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
