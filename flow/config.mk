# Kwango-MoE design configuration

KW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KW_FLOW := $(KW_ROOT)/flow
KW_RTL_DIR ?= $(KW_ROOT)/rtl

export DESIGN_NAME = kwango_moe
export DESIGN_NICKNAME = kwango_moe
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(KW_RTL_DIR)/*.sv))
export SDC_FILE = $(KW_FLOW)/sdc/kwango_moe_flow.sdc
export KW_SDC_DIR = $(KW_FLOW)/sdc

# Macros
KW_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(KW_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(KW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner
export CORNER = WC
# LVT first: flops, clock buffers and mapped logic are LVT; SLVT is left to timing repair
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(KW_FLOW)/scripts/synth.tcl
export KW_SYNTH_KEEP = kw_cmb
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export KW_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export KW_CLOCK_GATE_MIN_WIDTH = 8

# Repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The first whole sign-off run found setup 25 ps worse than the flow's estimate after global routing, and 288 pins
# over the 320 ps slew limit at the slow corner, so repair aims beyond both limits
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Floorplan
export KW_TARGET_UTILIZATION = 0.54
export KW_ASPECT_RATIO = 1.5
export KW_BUMP_PITCH = 50
export KW_REGION_UTILIZATION_MAX = 0.68
export PRE_FLOORPLAN_TCL = $(KW_FLOW)/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL = $(KW_FLOW)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KW_FLOW)/scripts/region_members.tcl
export KW_WEST_COLUMN = 8
export KW_EAST_COLUMN = 12
export KW_BAND_MIN_HEIGHT = 58
export KW_BOUNDARY_GAP = 1.08
export KW_DISPATCH_CHANNEL = 20
export KW_MACRO_EDGE_ROWS = 18
export KW_QUEUE_OFFSET = 18
export KW_WEIGHTS_POSITION = 0.65
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid, built in two passes of one script around pdngen
export PDN_TCL = $(KW_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL = $(KW_FLOW)/scripts/pdn.tcl

# Routing layers: signals M1 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export KW_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export KW_CLOCK_ROUTING_LAYERS = M4-$(MAX_ROUTING_LAYER)

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(KW_FLOW)/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(KW_FLOW)/scripts/region_members.tcl
export POST_DETAIL_PLACE_TCL = $(KW_FLOW)/scripts/connect_supplies.tcl
export KW_SCAN_CHAINS = 16
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(KW_FLOW)/scripts/region_legalize.tcl

export SKIP_REPORT_METRICS = 1

# Clock tree: repair follows in POST_CTS_TCL with propagated clocks and the port budgets of the built tree
export KW_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KW_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(KW_FLOW)/scripts/cts_post.tcl
# SLVT tree buffers: each stage of the routed LVT tree took 30 to 40 ps at the slow corner (run full-2)
# The tree is built from three roots over every register as if none were gated: clk, pclk and the region gate's
# output. clock_gates_post.tcl then puts the gates and a pad buffer for the free registers at each leaf, and
# clock_trunk.tcl joins the region gate and the always-on tree to a root buffer at the pin.
# A second level of sink clustering grouped the region's 462 leaf clusters into 80 over up to 200 um, and the H-tree
# then stopped at 8 branches, each joined to 7 to 14 of those groups by one unbalanced net of up to 65 x 69 um, whose
# wire took up to 47 ps to its farthest load and spread the arrivals on one net by up to 40 ps at global route. With
# one level (KW_CLOCK_CLUSTER_LEVELS=0) the H-tree runs six levels deep to the leaves, and the tree stage inserted
# 6,663 hold buffers against 11,593 (run full-11). That tree misses hold at four input ports by up to 7.8 ps once
# routed, which the ECO stage of make signoff repairs on sign-off's extraction.
export KW_CLOCK_CLUSTER_LEVELS ?= 0
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -balance_levels -sink_clustering_levels $(KW_CLOCK_CLUSTER_LEVELS) \
  -clk_nets {clk pclk cmb_clk}
export KW_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
# The region gate drives about 92 um of trunk to the root of the region's tree. ICGx8DC took 10 ps off the latest
# register at global route without timing repair against ICGx4, on a tree with one level of sink clustering.
export KW_REGION_GATE_CELL ?= ICGx8DC_ASAP7_75t_SL
export KW_CLOCK_TRUNK_OFFSET = 18
export KW_CLOCK_GATE_LEAF_CELL = ICGx4_ASAP7_75t_SL
export KW_CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_SL
export KW_MACRO_CLOCK_CELL = BUFx16f_ASAP7_75t_SL
export KW_CLOCK_GATE_MIN_LEAF = 3
export KW_CLOCK_GATE_JOIN_DISTANCE = 15
# Tree buffers that the tree builder moved off an SRAM to the far side from their loads go between their driver
# and their loads (clock_buffer_place.tcl)
export KW_CLOCK_BUFFER_PLACE ?= 0
export KW_CLOCK_BUFFER_STEP = 2
export KW_CLOCK_BUFFER_MIN_GAIN = 10
# Leaf balance on global-route parasitics: late last-stage cells within the window of the latest get a stronger
# size, then delay buffers bring every other branch and leaf up to the latest arrival. It is off, because it
# raises the insertion delay past 350 ps (floorplan document, Leaf balance).
export KW_CLOCK_BALANCE ?= 0
export KW_CLOCK_BALANCE_GATES = ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
export KW_CLOCK_BALANCE_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export KW_CLOCK_BALANCE_WINDOW = 25
export KW_CLOCK_BALANCE_SLEW = 120
export KW_CLOCK_BALANCE_ROUNDS = 4
export KW_CLOCK_BALANCE_LEAF_DELAY = 21
export KW_CLOCK_BALANCE_BRANCH_DELAY = 24
export KW_CLOCK_BALANCE_DELAY_CELL = BUFx2_ASAP7_75t_SL
export KW_CLOCK_BALANCE_BRANCH_CELL = BUFx12_ASAP7_75t_SL

# Routing: every legalization keeps the region; cells added by routing get their supply
export PRE_GLOBAL_ROUTE_TCL = $(KW_FLOW)/scripts/region_legalize.tcl
export POST_DETAIL_ROUTE_TCL = $(KW_FLOW)/scripts/connect_supplies.tcl
export POST_FILLCELL_TCL = $(KW_FLOW)/scripts/connect_supplies.tcl

# Final report: M8 and M9 get the extraction rules' resistance; the drop is analysed by sign-off from the bumps
export PRE_FINAL_REPORT_TCL = $(KW_FLOW)/scripts/final_pre.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
