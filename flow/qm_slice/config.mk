QM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
QM_SCRIPTS := $(QM_ROOT)/flow/scripts

export DESIGN_NAME = qm_slice
export PLATFORM = asap7

# synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(QM_ROOT)/constraints/qm_slice_func.sdc

# bank views, from the placed bank
BANK_VIEWS ?= $(QM_ROOT)/build/qm_bank/views
export BANK_LEF ?= $(BANK_VIEWS)/qm_bank.lef
export BANK_SLOW_LIB ?= $(BANK_VIEWS)/qm_bank_slow.lib
export BANK_FAST_LIB ?= $(BANK_VIEWS)/qm_bank_fast.lib

# libraries: flops and clock buffers take the first flavour
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)
export ADDITIONAL_LEFS = $(BANK_LEF)
# the routed banks' GDS goes into the merge; only the register files are empty
export BANK_GDS ?= $(QM_ROOT)/build/qm_bank/final/qm_bank.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# the flow's floorplan and post-placement repairs set no cell limits of their own,
# and the layout tool takes its optimization settings at the floorplan
export PRE_FLOORPLAN_TCL = $(QM_SCRIPTS)/top_outline.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(QM_SCRIPTS)/dont_use.tcl

# floorplan: bank rows line the top and bottom of the core, the strip lies
# between; the die follows from the bank outline, the channels and the strip.
# Only the strip carries horizontal wires, because the banks block M1 to M6, and
# at 70 um global routing overflowed in its middle: 6,245 nets crossed a cut of
# 5,753 tracks. At 100 um the queue table and the response path of the router
# still crowded its upper east part, and repair after global routing stalled at
# -0.40 ns; at 110 um timing met there.
export STRIP_HEIGHT = 110
export CORE_MARGIN_X = 0.54
export CORE_MARGIN_Y = 4.05
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# banks, placed from the die and the bank outline
export MACRO_PLACEMENT_TCL = $(QM_SCRIPTS)/top_banks.tcl
export BANK_CHANNEL = 9.504

# cells keep 10 um off the bank pin edges, which leaves the pin fan-out to the
# router and keeps the strip logic together
export MACRO_PLACE_HALO = 10 10

# taps and rows only in the strip, clear of the bank pin edges
export TAPCELL_TCL = $(QM_SCRIPTS)/top_tapcell.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 14

# supply grid up to M9
export PDN_TCL = $(QM_SCRIPTS)/top_pdn.tcl

# scan: plain flops become scan flops after the floorplan, and the chains are
# stitched by location after the first global placement
export POST_FLOORPLAN_TCL = $(QM_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QM_SCRIPTS)/top_scan_stitch.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 8
export SCAN_FIRST_BANK = u_bank0
export SCAN_SYNC_STAGE = *sync.stage*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R A Y

# pins
export PRE_IO_PLACEMENT_TCL = $(QM_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.61
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# margins in ps, the unit of the libraries; global and detailed routing took
# 20 to 40 ps from the fetch loop of the queue table after the tree's repair
# (run qm_slice-40), so repair leaves that much setup in hand
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# clock tree: repair waits for the constraints to be read again behind the tree,
# because the port budgets count from the registers' mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QM_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(QM_SCRIPTS)/top_cts_post.tcl
# SDC_FILE is unset in the tree step, so the mode's constraints go by a name of their own
export TREE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
# the port registers must lie within 30 ps of the mean arrival
export CTS_SKEW_LIMIT = 30
# inputs that placement left without a buffer get this one after the tree
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# slew repair once more after the last timing repair of global routing
export POST_GLOBAL_ROUTE_TCL = $(QM_SCRIPTS)/top_grt_post.tcl
export FINAL_SLEW_MARGIN = 10
export CASE_PORTS = scan_en test_mode

# final report: drop analysis needs a resistance on the top straps
export PRE_FINAL_REPORT_TCL = $(QM_SCRIPTS)/top_final_rc.tcl
