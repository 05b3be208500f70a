# Flow targets of the long-haul derivative, run from the project's root. Each
# runs a target of flow/flow.mk with the derivative's settings and variant.

DEEP_VARIANT = deep
DEEP_CLOSURE = deep_closure
DEEP_SIGNOFF = signoff/cliffrose_acm_deep.toml
DEEP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(DEEP_VARIANT)
DEEP_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(DEEP_CLOSURE)
DEEP_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/deep_flow.mk \
	ACM_CONFIG=flow/deep.mk ACM_VARIANT=$(DEEP_VARIANT) \
	ECO_VARIANT=$(DEEP_CLOSURE) ECO_SIGNOFF=$(DEEP_SIGNOFF) \
	SCAN_SHIFT_DIR=$(FLOW_WORK)/scan_shift_$(DEEP_VARIANT)

.PHONY: deep-synth deep-place deep-cts deep-grt deep-finish deep-eco deep-build
.PHONY: deep-check-floorplan deep-check-floorplan-cases deep-floorplan-cases deep-band-report
.PHONY: deep-pocket-sink-case deep-pocket-sink-case-run
.PHONY: deep-project-checks deep-room-paths deep-clock-branches deep-clock-report
.PHONY: deep-trial deep-trial-route deep-trial-paths

deep-synth:
	$(DEEP_FLOW) synth

deep-place:
	$(DEEP_FLOW) place

deep-cts:
	$(DEEP_FLOW) cts

deep-grt:
	$(DEEP_FLOW) grt

deep-finish:
	$(DEEP_FLOW) finish

# Trial of the placement before the tree: its global route without repair,
# and crossings, fill, density and paths at both stages
deep-trial-route:
	$(DEEP_FLOW) trial-route

deep-trial: deep-place deep-trial-route
	$(DEEP_FLOW) band-report BAND_STAGE=3_place
	$(DEEP_FLOW) band-report BAND_STAGE=3_trial_grt
	$(DEEP_FLOW) trial-paths TRIAL_STAGE=3_place
	$(DEEP_FLOW) trial-paths TRIAL_STAGE=3_trial_grt

deep-trial-paths:
	$(DEEP_FLOW) trial-paths TRIAL_STAGE=$(TRIAL_STAGE)

# Three closure rounds, as the compact derivative's, each on sign-off's
# extraction of the round before. The second and third only resize and swap.
deep-eco:
	$(DEEP_FLOW) eco-round ECO_FROM=$(DEEP_VARIANT) ECO_TO=$(DEEP_CLOSURE)1
	$(DEEP_FLOW) eco-round ECO_FROM=$(DEEP_CLOSURE)1 ECO_TO=$(DEEP_CLOSURE)2 $(ECO_LATER)
	$(DEEP_FLOW) eco-round ECO_FROM=$(DEEP_CLOSURE)2 ECO_TO=$(DEEP_CLOSURE) $(ECO_LATER)

# The derivative to its closing database, without any database of revision A
deep-build: deep-finish
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/deep_flow.mk deep-eco

# The project's own checks of the closing database: scan shift through every
# chain, the four-state run of its netlist, the floorplan and scan check,
# clock insertion, skew, SRAM lead and port registers, and the spare report.
# Every check runs past a failing one. The four-state run is a target of the
# project's Makefile.
deep-project-checks:
	status=0; \
	$(DEEP_FLOW) scan-shift SCAN_NETLIST=$(DEEP_FINAL)/6_final.v || status=1; \
	XSTATE_DESIGN=design_deep.json $(MAKE) --no-print-directory xstate-netlist XSTATE_NETLIST=$(DEEP_FINAL)/6_final.v \
		XSTATE_NETLIST_BUILD=build/xstate/netlist_deep || status=1; \
	$(DEEP_FLOW) check-floorplan FLOORPLAN_ODB=$(DEEP_FINAL)/6_final.odb || status=1; \
	$(DEEP_FLOW) clock-report CLOCK_ODB=$(DEEP_FINAL)/6_final.odb CLOCK_SPEF=$(DEEP_FINAL)/6_final.spef \
		CLOCK_TAG=closure_ || status=1; \
	$(DEEP_FLOW) spare-report SPARE_ODB=$(DEEP_FINAL)/6_final.odb SPARE_SPEF=$(DEEP_FINAL)/6_final.spef || status=1; \
	if [ $$status = 0 ]; then echo "deep-project-checks: every check passed on $(DEEP_FINAL)/6_final.odb"; fi; \
	exit $$status

# Microwave room paths on sign-off's extraction of the closing database
deep-room-paths:
	$(DEEP_FLOW) room-paths ROOM_VARIANT=$(DEEP_CLOSURE) \
		ROOM_SPEF=build/signoff/cliffrose_acm_deep/parasitics/slow_1p08V_125C.spef

# Insertion, skew and SRAM lead of the tree on its placement parasitics
deep-clock-report:
	$(DEEP_FLOW) clock-report CLOCK_ODB=$(DEEP_RESULTS)/4_cts.odb

DEEP_FLOORPLAN_ODB ?= $(DEEP_RESULTS)/3_place.odb
deep-check-floorplan:
	$(DEEP_FLOW) check-floorplan FLOORPLAN_ODB=$(DEEP_FLOORPLAN_ODB)

deep-check-floorplan-cases:
	$(DEEP_FLOW) deep-floorplan-cases

# The floorplan check must reject each broken case on the derivative: eb0's
# descriptor SRAM against the E-band channel, so that its pocket opens to the
# core's edge; N2's pocket without its blockage and with a register in it;
# N2's first street 6 um under its setting; the egress pins on the lower
# east edge, outside their stretch; and a gate group moved into the
# neighbouring tile, judged by the spare step's stored counts.
deep-floorplan-cases:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/deep_pocket.tcl RUN_LOG_NAME_STEM=case_deep_pocket_side_move \
		ACM_POCKET_FAULT=side ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_pocket_side.odb
	$(call expect_failure,case_deep_pocket_side,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_pocket_side.odb,pocket beside u_eb0_head.u_queue.u_macro in N1 opens to the core's edge)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/deep_pocket.tcl RUN_LOG_NAME_STEM=case_deep_pocket_blockage_move \
		ACM_POCKET_FAULT=blockage ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_pocket_blockage.odb
	$(call expect_failure,case_deep_pocket_blockage,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_pocket_blockage.odb,pocket beside u_eb1_head.u_queue.u_macro in N2 has no placement blockage)
	grep -q "^FAIL: u_eb1_head.front_valid.* lies in the blocked pocket" $(FLOW_LOGS)/case_deep_pocket_blockage.log || \
		{ echo "case_deep_pocket_blockage: the check did not find the register in the pocket"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/narrow_street.tcl RUN_LOG_NAME_STEM=case_deep_narrow_street_move \
		ACM_CASE_SHIFT=6 ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_narrow_street.odb
	$(call expect_failure,case_deep_narrow_street,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_narrow_street.odb,street of 54.* um west of u_eb1_buffer.u_odd.u_macro. expected 60)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/repin.tcl RUN_LOG_NAME_STEM=case_deep_egress_lower_repin \
		ACM_PIN_ORDER=$(CURDIR)/tests/cases/deep_egress_lower.pins \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_egress_lower.odb
	$(call expect_failure,case_deep_egress_lower,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_egress_lower.odb,pin m_axis_tdata.* lies outside its stretch of the east edge)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_deep_spare_group_move \
		ACM_SPARE_FAULT=group ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_spare_group.odb
	$(call expect_failure,case_deep_spare_group,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_spare_group.odb,spare gate group spare_g00 lies in tile)
	@echo "check_floorplan rejected every broken case of the long-haul derivative"

# On the clocked database, a register of N1's pocket moved onto a clock leaf
# of the spine must be found below the wrong band root.
deep-pocket-sink-case:
	$(DEEP_FLOW) deep-pocket-sink-case-run

deep-pocket-sink-case-run:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/deep_pocket.tcl RUN_LOG_NAME_STEM=case_deep_pocket_sink_move \
		ACM_POCKET_FAULT=sink ACM_CASE_IN=$(FLOW_RESULTS)/4_cts.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/deep_pocket_sink.odb
	$(call expect_failure,case_deep_pocket_sink,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/deep_pocket_sink.odb,in the pocket beside u_eb0_head.u_queue.u_macro hangs below the root of band 1. expected the root of band 2)
	@echo "check_floorplan found the pocket register below the spine's band root"

# Crossings, routing fill and density by band, of one stage
deep-band-report:
	$(DEEP_FLOW) band-report BAND_STAGE=$(BAND_STAGE)

# Wire delay of every tree net above the leaves of the derivative's closing
# database, band by band, and the routes of the top nets
deep-clock-branches:
	$(DEEP_FLOW) clock-branches "BRANCH_LEVELS=pin top band[0-9]_level6 band[0-9]_level5 band[0-9]_level4" \
		"BRANCH_NETS=$$(grep -o 'clock_clk_[a-z]*_top_[0-9]*_net' $(DEEP_FINAL)/6_final.def | sort -u | tr '\n' ' ')"
