# Flow targets of the compact derivative, run from the project's root. Each
# runs a target of flow/flow.mk with the derivative's settings and variant.

COMPACT_VARIANT = compact
COMPACT_CLOSURE = compact_closure
COMPACT_SIGNOFF = signoff/cliffrose_acm_compact.toml
COMPACT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(COMPACT_VARIANT)
COMPACT_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/compact_flow.mk \
	ACM_CONFIG=flow/compact.mk ACM_VARIANT=$(COMPACT_VARIANT) \
	ECO_VARIANT=$(COMPACT_CLOSURE) ECO_SIGNOFF=$(COMPACT_SIGNOFF)

.PHONY: compact-place compact-grt compact-finish compact-eco compact-check-floorplan
.PHONY: compact-check-floorplan-cases compact-floorplan-cases compact-band-report band-report

compact-place:
	$(COMPACT_FLOW) place

compact-grt:
	$(COMPACT_FLOW) grt

compact-finish:
	$(COMPACT_FLOW) finish

compact-eco:
	$(COMPACT_FLOW) eco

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

# Crossings, routing fill and density by band, of one stage of a variant
BAND_STAGE ?= 3_place
compact-band-report:
	$(COMPACT_FLOW) band-report BAND_STAGE=$(BAND_STAGE)

band-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/band_report.tcl RUN_LOG_NAME_STEM=band_report_$(BAND_STAGE) \
		ACM_BAND_ODB=$(FLOW_RESULTS)/$(BAND_STAGE).odb
	sed -n '/^Nets that cross/,/^Band report done/p' $(FLOW_LOGS)/band_report_$(BAND_STAGE).log
