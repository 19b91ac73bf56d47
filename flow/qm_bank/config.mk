QM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
QM_SCRIPTS := $(QM_ROOT)/flow/scripts

export DESIGN_NAME = qm_bank
export PLATFORM = asap7

export SDC_FILE = $(QM_ROOT)/constraints/qm_bank_func.sdc

# libraries: flops and clock buffers take the first flavour
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export REGISTER_FILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# floorplan: the outline was sized at 56% of the synthesized area until the
# routed bank of run qm_bank-07 gave the real area, 5,187 um2 of cells, taps and
# register files; the core is now fixed at 5,187 / 0.56 = 9,262 um2
export PRE_FLOORPLAN_TCL = $(QM_SCRIPTS)/outline.tcl
export OUTLINE_UTILIZATION = 56
export OUTLINE_CORE_AREA = 9262
export OUTLINE_ASPECT = 2
export OUTLINE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# register files in a row along the top edge
export MACRO_PLACEMENT_TCL = $(QM_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 0.5 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.0
export STATE_MACRO_PATTERN = *state*
export MACRO_ORIENT = R0
export ECO_ROOM_DENSITY = 40

# taps and supply grid
export TAPCELL_TCL = $(QM_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL = $(QM_SCRIPTS)/eco_room.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(QM_SCRIPTS)/pdn.tcl

# scan: plain flops become scan flops after the floorplan
export POST_FLOORPLAN_TCL = $(QM_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 8
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R A Y

# pins on the bottom edge
export PRE_IO_PLACEMENT_TCL = $(QM_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export PIN_EDGE = bottom

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QM_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(QM_SCRIPTS)/case_port_buffers.tcl
export CASE_PORTS = scan_en test_mode
export CASE_PORT_BUFFER = BUFx4_ASAP7_75t_R A Y
export PLACE_DENSITY = 0.66
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(QM_SCRIPTS)/dont_use.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# margins in ps, the unit of the libraries
export SETUP_SLACK_MARGIN = 0
# most scan paths meet hold by 20 to 35 ps at the fast corner, so a larger
# margin buffers nearly every one of them
export HOLD_SLACK_MARGIN = 15

# clock tree: repair waits for the constraints to be read again behind the tree,
# because the port budgets count from the registers' mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QM_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(QM_SCRIPTS)/cts_post.tcl
# SDC_FILE is unset in the tree step, so the mode's constraints go by a name of their own
export TREE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export CTS_SKEW_LIMIT = 40
export MACRO_CLOCK_PINS = rclk wclk
