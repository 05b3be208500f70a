# OpenROAD-flow-scripts settings of cliffrose_acm

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cliffrose_acm
export DESIGN_NICKNAME = cliffrose_acm
export NUM_CORES = 8

ACM_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ACM_ROOT := $(abspath $(ACM_FLOW)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Corners and macros
# The typical corner is loaded because the SRAM input pins' slew limit binds
# there (0.476 ns, against 0.595 at the slow corner).
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Synthesis
# The RTL wrappers instantiate the SRAMs and the clock gates (sg13g2_slgcp_1),
# which Yosys keeps as Liberty cells. The platform's DONT_USE_CELLS only stops
# the mapper and the resizer from adding more of them.
# Revision A reads its own list, so files of the long-haul derivative stay
# out of its synthesis
export VERILOG_FILES ?= $(ACM_ROOT)/rtl/acm_cfg_port.sv \
	$(ACM_ROOT)/rtl/acm_cfg_regs.sv \
	$(ACM_ROOT)/rtl/acm_clock_gate.sv \
	$(ACM_ROOT)/rtl/acm_eb_ingress.sv \
	$(ACM_ROOT)/rtl/acm_egress.sv \
	$(ACM_ROOT)/rtl/acm_handshake.sv \
	$(ACM_ROOT)/rtl/acm_merger.sv \
	$(ACM_ROOT)/rtl/acm_mode_controller.sv \
	$(ACM_ROOT)/rtl/acm_mw_ingress.sv \
	$(ACM_ROOT)/rtl/acm_mw_link.sv \
	$(ACM_ROOT)/rtl/acm_quality_tracker.sv \
	$(ACM_ROOT)/rtl/acm_reset_sync.sv \
	$(ACM_ROOT)/rtl/acm_sram_2p_256x32.sv \
	$(ACM_ROOT)/rtl/acm_sram_2p_512x32.sv \
	$(ACM_ROOT)/rtl/acm_stream_buffer.sv \
	$(ACM_ROOT)/rtl/acm_stream_head.sv \
	$(ACM_ROOT)/rtl/acm_sync.sv \
	$(ACM_ROOT)/rtl/acm_version_bit.sv \
	$(ACM_ROOT)/rtl/cliffrose_acm.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ACM_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500
# ORFS calls this the area script, but it maps with 'map -D' at the clock
# period and then buffers and sizes for delay. The other script, tried at the
# same commit, gave 21,164 cells against 25,381 and -0.36 ns against +0.09 ns
# after placement, with a quality-tracker path of 6.4 ns in logic alone.
export ABC_AREA = 1

# Parasitics
# Per-corner wire and via figures fitted to the extraction that sign-off reads
# (flow/setRC.tcl), in place of the platform's table.
export LAYER_PARASITICS_FILE = $(ACM_FLOW)/setRC.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(ACM_FLOW)/floorplan.tcl
# The die is ACM_DIE_STEPS steps of 10.08 x 6.72 um, frozen at RTL freeze.
export ACM_DIE_STEPS = 243
export ACM_UTILIZATION = 52
export MAKE_TRACKS = $(ACM_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ACM_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_CONSTRAINTS = $(ACM_FLOW)/pins.tcl
export ACM_PIN_ORDER = $(ACM_FLOW)/cliffrose_acm.pins
export MACRO_PLACEMENT_TCL = $(ACM_FLOW)/macros.tcl
export ACM_MACRO_HALO = 10
export ACM_STREET = 60
export ACM_STREET_N2 = $(ACM_STREET)
export ACM_STREET_S2 = $(ACM_STREET)
export ACM_CHANNEL = 150
export ACM_EAST_COLUMN = 180
export ACM_NORTH_PINS = east_column_west
export ACM_SOUTH_PINS = east_column
export PDN_TCL = $(ACM_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(ACM_FLOW)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
# At 52% starting utilization the SRAMs take three quarters of the counted
# area, and the cells fill only about a quarter of the rows left to them.
# The target density is set well above that fill so that the registers behind
# each clock gate stay close together. At 0.50 the mended RTL's placement
# spread them until the tree needed 1909 buffers and 558 gate copies (1794
# and 501 in release 1.6), and power rose to 39.675 mW against 39.4 (run
# rc-8). At 0.60 the same netlist's tree took 1649 buffers and 452 copies,
# with a 5.4% shorter global route and no overflow.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ACM_FLOW)/place_syncs.tcl
export POST_GLOBAL_PLACE_TCL = $(ACM_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ACM_FLOW)/post_place.tcl

# Legalization moves cells across tile edges, so a tile near 150 logic cells
# can cross the threshold after the spare step has placed its groups (tile
# 6,0 of the compact derivative read 150 in the floorplan check's recount
# with one gate more in the RTL). The spare step stores the counts it placed
# the groups by, and the floorplan check holds the groups to them.
export ACM_SPARE_TILE_RECORD = 1

# Timing repair
# The margins are for what remains between the flow's estimates, with the
# fitted parasitics, and sign-off's extraction of the routed layout.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# flow/clock_tree.tcl builds both trees before the flow's tree step. Given
# the two clock ports' nets alone, which now drive one buffer each, the
# flow's builder finds them buffered already and adds nothing.
export PRE_CTS_TCL = $(ACM_FLOW)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clk_core clk_mw}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ACM_FLOW)/post_cts.tcl
export ACM_SDC_FILE = $(SDC_FILE)

# Routing and finishing
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ACM_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACM_FLOW)/post_grt.tcl
export ACM_GRT_REMOVE_CHAINS = 0
# The flow's setup repair at global routing leaves design-rule misses (38
# slews and 3 loads on rc-5's base of revision A), so the design is repaired
# again on global-route parasitics.
export ACM_GRT_REPAIR_DESIGN = 1
# A full pin access pass ends the stage, so its database is the same in every
# build (flow/post_grt.tcl).
export ACM_GRT_PIN_ACCESS = 1
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so rows are
# filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Fill is left out of tiles where both rows under a VDD rail are free, because
# full rows made one extra DRC deck (latch-up, LU.c) run for hours.
export POST_FILLCELL_TCL = $(ACM_FLOW)/post_fill.tcl
export ACM_FILL_ROW_ENDS = 0

# Closure rounds (flow/eco.tcl)
export ACM_ECO_KEEP_REGISTERS = 0
# Nets a round changes are estimated from their incremental global route
export ACM_ECO_ESTIMATES = global_route
