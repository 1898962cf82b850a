# DESIGN
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

# The RTL's own NUM_PHASES is built unless a run names another.
ifneq ($(NUM_PHASES),)
export VERILOG_TOP_PARAMS = NUM_PHASES $(NUM_PHASES)
endif

# The flow SDC sources the functional one by this path, since SDC_FILE is gone after synthesis.
export FUNCTIONAL_SDC = $(PROJECT_ROOT)/constraints/cpr_func.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/cpr_flow.sdc

# CELLS AND CORNERS
# The first flavour gives the flip-flops, the clock tree and the tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register file has a typical view only, so it stands in both corner lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map builds ripple chains of FAx1 and HAxp5, which missed the window sums and
# the lanes by up to 260 ps after global placement. Without it the adders get Kogge-Stone carries.
export ADDER_MAP_FILE =

# FLOORPLAN
# The floorplan generator writes the outline, the pins, the M7 reservation, the macro positions
# and the macro halos.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/cpr_floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/cpr_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/cpr_macros.tcl

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# M1 holds the cell pins and rails, so the router starts on M2. M8 and M9 carry only supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/timing_report.tcl
# Timing-driven global placement and every repair after it see the kit's cut resistances, and
# placement wires carry 10% more capacitance and 20% more resistance, which brings the estimate
# level with the sign-off's extraction on three quarters of the nets (runs/rc-correlation.rst).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# TIMING REPAIR
# Hold is repaired with 10 ps to spare beyond the uncertainty, since the flow estimates its
# parasitics and sign-off extracts its own.
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# The tree is built from BUFx12f on M5 wires. Timing repair waits for the hook, which hangs the
# register files on the tree and reads the SDC again, so that the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CPR_FLOW_SDC = $(PROJECT_ROOT)/constraints/cpr_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# Run full-1 drove five leaf buffers up to 63 um away from one trunk buffer, and that net reached
# 68.8 ps of slew at the typical corner. A buffer every 35 um splits such trunks.
export CTS_BUF_DISTANCE = 35
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# DETAILED ROUTE

# FINISH
# The register files have no layout of their own, so the GDS holds their outline only.
export GDS_ALLOW_EMPTY = fakeregfile_64x64
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
