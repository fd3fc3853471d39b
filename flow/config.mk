# Chiton-DMD flow settings

export DESIGN_NAME     = dmd_engine
export DESIGN_NICKNAME = dmd_engine
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SDC_FILE      = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Mode SDCs read again after the clock tree is built
export FLOW_SDC_FILE = constraints/flow.sdc

# Macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
# -nofsm keeps each state register's encoding, so that every register of
# the RTL has its partner in the netlist (close-2's synthesis re-encoded
# u_queue.state from 3 bits to 5 registers)
export SYNTH_ARGS     = -noabc -nofsm
# Mapped alone for its own delay (rtl/commit_lane_total.v)
export SYNTH_KEEP_MODULES = commit_lane_total
# Every register of the RTL kept as a flop of its own (flow/keep_registers.tcl)
export SYNTH_CANONICALIZE_TCL = flow/keep_registers.tcl
export SYNTH_HIERARCHICAL = 0
export DFF_MAP_FILE   = flow/dff_map.v

# Timing corners, macros in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: bounding box of the L, notch at the northeast corner
export BOX_WIDTH     = 223.83
export BOX_HEIGHT    = 223.83
export CORE_MARGIN_L = 2.16
export PRE_FLOORPLAN_TCL  = flow/outline.tcl
export FOOTPRINT_TCL      = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = flow/pdn.tcl
# Repair only the worst tenth of endpoints before there are wires to time
export TNS_END_PERCENT    = 10
export POST_PDN_TCL       = flow/check_supply.tcl

# Placement
export PLACE_DENSITY        = 0.62
# Mend slew and capacitance with a margin at placement and global route:
# with the limits alone, place-5's worst path began at a flop driving
# 24.7 fF at 312 ps, and route-2's extraction read 240 pins over 320 ps
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SKIP_REPORT_METRICS  = 1

# Global route: no pin swaps in the stage's setup repair (see the hook),
# then slew and setup margins by moves that keep the guides
export PRE_GLOBAL_ROUTE_TCL  = flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire estimates, with clock wires on the tree's layer
export SET_RC_TCL = flow/set_rc.tcl

# Clock tree and repair: strong buffers on M5 trunks
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export PRE_FINAL_REPORT_TCL   = flow/pre_final.tcl
