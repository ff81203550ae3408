# prach on asap7, configuration for OpenROAD-flow-scripts

export PLATFORM        = asap7
export DESIGN_NAME     = prach
export DESIGN_NICKNAME = prach

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# sources, from design.json
export DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(shell $(FLOW_DIR)/scripts/rtl_files.py --root $(PROJECT_DIR) $(DESIGN_JSON))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files from $(DESIGN_JSON))
endif
export VERILOG_INCLUDE_DIRS := $(shell $(FLOW_DIR)/scripts/rtl_files.py --root $(PROJECT_DIR) --inc $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang

# SDC_FILE is gone by the clock tree stage, so the hooks read it under a name of their own.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export PRACH_SDC_FILE := $(SDC_FILE)
# flow.sdc sources the mission-mode constraints from here
export PRACH_FUNC_SDC_FILE := $(PROJECT_DIR)/constraints/func.sdc

# corners: SS for synthesis and setup, FF for hold; the macros have a typical view only
export CORNER  = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Vt: LVT for synthesis, flops and clock buffers; SLVT for timing repair only
export ASAP7_USE_VT = LVT SLVT

# The platform assigns DONT_USE_CELLS after this file is read, so override it here.
# DFFHQx4 has no scan twin: without it every flop maps to DFFHQNx1, which swaps to SDFHx1.
# Scan flops are kept out of synthesis only, so that repair may size them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL SDF*

export NUM_CORES ?= 8

# synthesis
export SYNTH_SCRIPT          = $(FLOW_DIR)/scripts/synth.tcl
# The report FIFO, the Doppler stores and the peak lists are register arrays by design
export SYNTH_MEMORY_MAX_BITS = 16384
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE       :=
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_MAP_FILE   = $(FLOW_DIR)/techmap/prach_clock_gate.v
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS  = 4

# floorplan: the outline is fixed at RTL freeze (specification, section Floorplan)
# outline.tcl writes the synthesized scan netlist's utilization of that core to OUTLINE_MK.
export OUTLINE_MK ?= $(WORK_HOME)/outline.mk
-include $(OUTLINE_MK)
export CORE_AREA = 2.160 2.160 211.248 153.360
export DIE_AREA  = 0 0 213.408 155.520
export OUTLINE_UTILIZATION = 46
export OUTLINE_UTILIZATION_TOLERANCE = 0.5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
# M3 keep-outs around the grid's via stacks, for the 25 nm of rule M3.S.2
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/pdn_keepout.tcl
# Every pin at release 1.1's position. As a footprint script the pins are
# placed at the floorplan and place_pins never runs (it stops on a design
# whose pins are all fixed).
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export PIN_PLACEMENT_FILE  = $(FLOW_DIR)/pins/release_1_1.txt
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan_post.tcl
# Timing repair before placement only sees wire-load estimates, and timing-driven
# placement removes the synthesis buffers anyway, so drop them here instead.
export REMOVE_ABC_BUFFERS  = 1
export SCAN_HIER_SEPARATOR = .
export SCAN_SYNC_PATTERN   = *sync*
export SCAN_CLOCKS         = clk ring_clk
export SCAN_CHAINS         = 16 1
export SCAN_PORT_BUFFER    = BUFx2_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macro arrangement (flow/scripts/macro_place.tcl)
export MACRO_HALO_UM       = 2
export MIN_ROW_WIDTH_UM    = 14
export RAM_CHANNEL_UM      = 18
export LANE_CHANNEL_UM     = 18
export BANK_GAP_UM         = 8
export DETECTOR_CHANNEL_UM = 18
export ACC_GAP_UM          = 20
export CHANNEL_MOUTH_UM    = 5
export TRANSFORM_DENSITY   = 55
export RAM_CHANNEL_DENSITY = 50
export TAP_DISTANCE_UM     = 25

# placement
# With every pin placed the flow skips its first global placement, so the spares
# and the scan stitch follow the timing-driven one.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl

# spare cells (flow/scripts/spare_cells.tcl)
export SPARE_COLUMNS  = 9
export SPARE_ROWS     = 7
export SPARE_HALO_UM  = 3
export SPARE_MERGE_UM = 15
export SPARE_VT       = L
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         = 0.60
# repair_design keeps 10% under the slew limit (320 ps) on estimated wires:
# run 18 met the limit on estimates and read up to 325.1 ps at FF once routed.
export SLEW_MARGIN           = 10

# clock tree
export PRE_CTS_TCL   = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL  = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST  = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Gate splitting, macro buffers and the balance: their own file, an input
# of the tree stage alone (flow/scripts/stage_stamps.py)
include $(FLOW_DIR)/clock_tree.mk
export HOLD_SLACK_MARGIN = 10

# routing
# ASAP7 has no antenna rules, so the repair after detailed routing can change
# nothing, and each of its checks took over 15 minutes on one thread in run 2.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The stock rules do not see the hook scripts, so each stage also waits for its own.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(STAGE_RESULTS)/1_2_yosys.v: $(CLOCK_GATE_MAP_FILE) $(SYNTH_SCRIPT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/scripts/clock_gate_flatten.tcl \
  $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/scan_util.tcl $(LAYER_PARASITICS_FILE) \
  $(PIN_PLACEMENT_FILE)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scripts/spare_cells.tcl \
  $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/scan_util.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/scripts/clock_macro_pins.tcl \
  $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/clock_gate_split.tcl \
  $(FLOW_DIR)/scripts/clock_gate_place.tcl $(FLOW_DIR)/clock_tree.mk
