# OpenROAD-flow-scripts settings of the compact derivative (flow variant
# compact): revision A's settings, with the outline, bands and pins of the
# smaller die

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Runs beside revision A's flow in make signoff, so the two share the cores.
export NUM_CORES = 6

# Floorplan
# 227 steps give 2288.16 x 1525.44 um, the largest die on revision A's grid
# under the derivative's limit. The starting utilization is what revision A's
# netlist gives in that core.
export ACM_DIE_STEPS = 227
export ACM_UTILIZATION = 60.2
export ACM_PIN_ORDER = $(ACM_FLOW)/cliffrose_acm_compact.pins
export ACM_NORTH_PINS = east_of_N1
export ACM_SOUTH_PINS = east_of_S1

# Streets sized from the nets that cross each row, at about 3.3 usable
# vertical tracks per um on Metal2 and Metal4. The trial placement counted
# 267 nets over N2 and 206 over S2, and its global route filled the 30 um
# streets of S2 to 96 and 100%, so S2 gets 40 um (about 78%). N2 stays at
# 45 um (86 and 91% at the trial, as revision A's busiest street), because
# wider streets would narrow the densest strip, the one beside N2.
export ACM_STREET_N2 = 45
export ACM_STREET_S2 = 40
export ACM_CHANNEL = 151.2

# The narrowest strip east of a row is N2's, 91.31 um.
export ACM_EAST_COLUMN = 91

# Clock tree
# Each clock's tree is built band by band between the macro rows, so that
# no net below a band root crosses a row (flow/band_tree.tcl). Revision A's
# tree, flow/clock_tree.tcl, runs as released.
export PRE_CTS_TCL = $(ACM_FLOW)/band_tree.tcl

# Global routing
# The microwave report and command pins at the east end of the south edge
# left four gcells one Metal2 track over after the default 30 rip-up
# iterations on the mended RTL, and 62 iterations cleared them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export ACM_GRT_REMOVE_CHAINS = 1

# Placement
# The read registers of the eight 512x32 buffer macros are held at their
# macros' pins for global placement (flow/capture_registers.tcl). In the
# layout of 99e7339 at 7.5 ns their read paths kept 0.46 to 0.59 ns, but for
# one register that placement had put across its macro from the pin (-0.03 ns).
# The descriptor macros' read paths kept 1.48 ns or more, and their registers
# are placed as before.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ACM_FLOW)/capture_registers.tcl
export ACM_CAPTURE_MACROS = u_*_buffer.u_*.u_macro
# The cells fill about 27% of the rows left to them here, against 21% in
# revision A, and the target density stays at twice the fill.
export PLACE_DENSITY = 0.55

# Fill
# N2's rows start 0.48 um before a fill tile, and the lone fill_1 left there
# broke pSD.k (minimum pSD area) in five rows of the first closing layout.
export ACM_FILL_ROW_ENDS = 1

# Closure rounds
# A resized register moved 72 um off its clock leaf in the first closure
# round, and the leaf broke the clock-pin slew limit, so registers keep their
# masters here.
export ACM_ECO_KEEP_REGISTERS = 1
