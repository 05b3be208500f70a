# OpenROAD-flow-scripts settings of the long-haul derivative (flow variant
# deep): revision A's settings, with the deeper memories in revision A's die
# width and a taller die

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Runs beside revision A's flow in make signoff, so the two share the cores.
export NUM_CORES = 6

# Synthesis
# The flow reads the design file's list, so that it synthesizes what
# sign-off reads, and the define selects the deeper memories in the RTL.
DEEP_DESIGN = $(ACM_ROOT)/design_deep.json
DEEP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DEEP_DESIGN))
ifeq ($(strip $(DEEP_FILES)),)
$(error No file list read from $(DEEP_DESIGN))
endif
export VERILOG_FILES = $(addprefix $(ACM_ROOT)/,$(DEEP_FILES))
export VERILOG_DEFINES = -DACM_DEEP
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The derivative is a 120 MHz part only. Its buffer reads take 7.41 to
# 7.55 ns and cannot meet 7.5 ns, so the flow closes at 8.333 ns.
export SDC_FILE = $(ACM_FLOW)/deep.sdc

# Floorplan
# 340 steps of 6.72 um give 2284.80 um and 597 core rows: four macro bands
# of 102 rows for the 385.37 um buffers, the two channels of 40 rows and a
# spine of 109, revision A's. The starting utilization is what the deep
# netlist gives in that core.
export ACM_DIE_HEIGHT_STEPS = 340
export ACM_UTILIZATION = 58.0
export ACM_DIE_ASPECT = 1.066 1.078
export ACM_DIE_AREA_MAX = 5600000

# The pockets of N2 and S2 open to the spine, across their descriptor SRAMs
# from the channels, and are kept free of cells (flow/macros.tcl).
export ACM_POCKET_BLOCKAGES = N2 S2

# Placement
# The derivative has no power goal, and its layout at revision A's former
# density passed sign-off's timing on the mended RTL (run rc-8), so it keeps
# that density.
export PLACE_DENSITY = 0.50

# Clock tree
# Built band by band between the macro rows (flow/band_tree.tcl), as the
# compact derivative's, since the taller rows lengthen every net that would
# cross one.
export PRE_CTS_TCL = $(ACM_FLOW)/band_tree.tcl
# SRAM leads are set against the mean of each clock's registers, as the
# clock report judges the window of 0.6 to 0.7 ns. The tree reads late
# arrivals at both ends, which carry the constraints' late derate of 1.05,
# where the report reads the midpoint of early and late, so the window is
# given in late terms. With 0.6 to 0.7 two clk_mw buffers at 0.72 were
# trimmed to 0.61 and read 0.58 and 0.59 ns in the report.
export ACM_SRAM_LEAD_REFERENCE = mean
export ACM_SRAM_LEAD_WINDOW = 0.63 0.735

# Global routing
export ACM_GRT_REMOVE_CHAINS = 1

# Fill
export ACM_FILL_ROW_ENDS = 1

# Closure rounds
export ACM_ECO_KEEP_REGISTERS = 1
