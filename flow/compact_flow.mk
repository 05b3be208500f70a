# Flow targets of the compact derivative, run from the project's root. Each
# runs a target of flow/flow.mk with the derivative's settings and variant.

COMPACT_VARIANT = compact
COMPACT_CLOSURE = compact_closure
COMPACT_SIGNOFF = signoff/cliffrose_acm_compact.toml
COMPACT_SIGNOFF_133 = signoff/cliffrose_acm_compact_133.toml
COMPACT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(COMPACT_VARIANT)
COMPACT_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(COMPACT_CLOSURE)
COMPACT_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/compact_flow.mk \
	ACM_CONFIG=flow/compact.mk ACM_VARIANT=$(COMPACT_VARIANT) \
	ECO_VARIANT=$(COMPACT_CLOSURE) ECO_SIGNOFF=$(COMPACT_SIGNOFF) \
	SCAN_SHIFT_DIR=$(FLOW_WORK)/scan_shift_$(COMPACT_VARIANT)

.PHONY: compact-place compact-grt compact-finish compact-eco compact-build compact-check-floorplan
.PHONY: compact-project-checks compact-room-paths compact-clock-branches
.PHONY: compact-check-floorplan-cases compact-floorplan-cases compact-band-report

compact-place:
	$(COMPACT_FLOW) place

compact-grt:
	$(COMPACT_FLOW) grt

compact-finish:
	$(COMPACT_FLOW) finish

# Three closure rounds, each against sign-off's extraction of the one before.
# Revision A's two left -0.005 ns at 8.333 ns on the derivative, through a
# buf_1 that the second round put on a 131 fF net it had read as almost free,
# so the second and third rounds only resize and swap, which keeps every
# net's routed parasitics and builds no buffer tree on stored guides
# (flow/flow.mk, eco).
compact-eco:
	$(COMPACT_FLOW) eco-round ECO_FROM=$(COMPACT_VARIANT) ECO_TO=$(COMPACT_CLOSURE)1
	$(COMPACT_FLOW) eco-round ECO_FROM=$(COMPACT_CLOSURE)1 ECO_TO=$(COMPACT_CLOSURE)2 $(ECO_LATER)
	$(COMPACT_FLOW) eco-round ECO_FROM=$(COMPACT_CLOSURE)2 ECO_TO=$(COMPACT_CLOSURE) $(ECO_LATER)

# The derivative to its closing database, without any database of revision A
compact-build: compact-finish
	$(MAKE) --no-print-directory compact-eco

# The project's own checks of the closing database: scan shift through every
# chain, the four-state run of its netlist, the floorplan and scan check,
# clock insertion, skew, SRAM lead and port registers, and the spare report.
# Every check runs past a failing one (make -k).
compact-project-checks:
	status=0; \
	$(COMPACT_FLOW) scan-shift SCAN_NETLIST=$(COMPACT_FINAL)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xstate-netlist XSTATE_NETLIST=$(COMPACT_FINAL)/6_final.v \
		XSTATE_NETLIST_BUILD=build/xstate/netlist_compact || status=1; \
	$(COMPACT_FLOW) check-floorplan FLOORPLAN_ODB=$(COMPACT_FINAL)/6_final.odb || status=1; \
	$(COMPACT_FLOW) clock-report CLOCK_ODB=$(COMPACT_FINAL)/6_final.odb CLOCK_SPEF=$(COMPACT_FINAL)/6_final.spef \
		CLOCK_TAG=closure_ || status=1; \
	$(COMPACT_FLOW) spare-report SPARE_ODB=$(COMPACT_FINAL)/6_final.odb SPARE_SPEF=$(COMPACT_FINAL)/6_final.spef || status=1; \
	if [ $$status = 0 ]; then echo "compact-project-checks: every check passed on $(COMPACT_FINAL)/6_final.odb"; fi; \
	exit $$status

# Microwave room paths on sign-off's extraction of the closing database
compact-room-paths:
	$(COMPACT_FLOW) room-paths ROOM_VARIANT=$(COMPACT_CLOSURE) \
		ROOM_SPEF=build/signoff/cliffrose_acm_compact/parasitics/slow_1p08V_125C.spef

COMPACT_FLOORPLAN_ODB ?= $(COMPACT_RESULTS)/3_place.odb
compact-check-floorplan:
	$(COMPACT_FLOW) check-floorplan FLOORPLAN_ODB=$(COMPACT_FLOORPLAN_ODB)

compact-check-floorplan-cases:
	$(COMPACT_FLOW) compact-floorplan-cases

# The floorplan check must reject each broken case on the derivative: N2's
# first street 6 um under its setting, and the egress pins on the lower east
# edge, outside their stretch.
compact-floorplan-cases:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/narrow_street.tcl RUN_LOG_NAME_STEM=case_narrow_street_move \
		ACM_CASE_SHIFT=6 ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/compact_narrow_street.odb
	$(call expect_failure,case_narrow_street,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/compact_narrow_street.odb,street of 39.* um west of u_eb1_buffer.u_odd.u_macro. expected 45)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/repin.tcl RUN_LOG_NAME_STEM=case_egress_lower_repin \
		ACM_PIN_ORDER=$(CURDIR)/tests/cases/compact_egress_lower.pins \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/compact_egress_lower.odb
	$(call expect_failure,case_egress_lower,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/compact_egress_lower.odb,pin m_axis_tdata.* lies outside its stretch of the east edge)
	@echo "check_floorplan rejected every broken case of the compact derivative"

# Crossings, routing fill and density by band, of one stage (band-report in flow/flow.mk)
compact-band-report:
	$(COMPACT_FLOW) band-report BAND_STAGE=$(BAND_STAGE)

# Wire delay of every tree net above the leaves of the derivative's closing
# database, band by band, and the routes of the two top nets, which reach
# the channels through the streets
compact-clock-branches:
	$(COMPACT_FLOW) clock-branches "BRANCH_LEVELS=pin top band[0-9]_level6 band[0-9]_level5 band[0-9]_level4" \
		"BRANCH_NETS=$$(grep -o 'clock_clk_[a-z]*_top_[0-9]*_net' $(COMPACT_FINAL)/6_final.def | sort -u | tr '\n' ' ')"
