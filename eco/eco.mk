# Revision B targets, included from the project's Makefile after flow/flow.mk

REVB_START = $(ECO_RESULTS)/6_final.odb
REVB_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/revb
REVB_PARASITICS ?= build/signoff/revb-start/parasitics
REVB_ORFS = $(ORFS) FLOW_VARIANT=revb

.PHONY: revb revb-start-parasitics revb-eco revb-finish revb-checks revb-cases

# Revision A to GDS, the ECO to GDS, then the project's own revision B checks
revb: eco
	$(MAKE) --no-print-directory revb-start-parasitics revb-eco revb-finish revb-checks

# Sign-off's extraction of revision A's routed database, which the ECO times against
revb-start-parasitics:
	signoff run signoff/cliffrose_acm.toml -D variant=$(ECO_VARIANT) --only parasitics --out build/signoff/revb-start
	test -s $(REVB_PARASITICS)/slow_1p08V_125C.spef && test -s $(REVB_PARASITICS)/typ_1p20V_25C.spef && test -s $(REVB_PARASITICS)/fast_1p32V_m40C.spef

revb-eco:
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=6_0_revb_eco \
		ACM_START_ODB=$(REVB_START) ACM_START_PARASITICS=$(abspath $(REVB_PARASITICS))
	test -s $(REVB_RESULTS)/6_1_fill.odb && test -s $(REVB_RESULTS)/6_1_fill.sdc

# The flow's own final report and GDS of the ECO's result
revb-finish:
	$(REVB_ORFS) do-6_report do-gds
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc

# Egress registers, pins and disturbance against revision A, and scan shift of
# the revision B netlist
REVB_CHECK = NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/check_revb.tcl ACM_CHECK_START=$(REVB_START) \
	ACM_CHECK_PINS=$(CURDIR)/eco/cliffrose_acm_revb.pins
revb-checks:
	$(ORFS) run RUN_LOG_NAME_STEM=check_revb $(REVB_CHECK) ACM_CHECK_ODB=$(REVB_RESULTS)/6_final.odb
	scripts/scan_shift.sh $(REVB_RESULTS)/6_final.v $(SCAN_CHAINS) $(FLOW_WORK)/revb_scan_shift

# Each revision B check must reject its broken copy of the result: a register
# on another clock leaf, two registers swapped in their scan chains, an egress
# pin back on the east edge, a configuration pin moved along its edge, 5% of the
# cells moved, and a scan chain one flop short.
REVB_CASES = $(FLOW_WORK)/cases
REVB_CASE = $(ORFS) run NUM_CORES=4 ACM_CASE_IN=$(REVB_RESULTS)/6_final.odb
revb-cases:
	mkdir -p $(REVB_CASES)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/revb_clock_leaf.tcl RUN_LOG_NAME_STEM=case_revb_clock_leaf_move \
		ACM_CASE_OUT=$(REVB_CASES)/revb_clock_leaf.odb
	$(call expect_failure,case_revb_clock_leaf,$(REVB_CHECK) ACM_CHECK_ODB=$(REVB_CASES)/revb_clock_leaf.odb,egress register .* is clocked by)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/revb_scan_order.tcl RUN_LOG_NAME_STEM=case_revb_scan_order_swap \
		ACM_CASE_OUT=$(REVB_CASES)/revb_scan_order.odb
	$(call expect_failure,case_revb_scan_order,$(REVB_CHECK) ACM_CHECK_ODB=$(REVB_CASES)/revb_scan_order.odb,egress register .* sits between)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/revb_pin_moved.tcl RUN_LOG_NAME_STEM=case_revb_egress_east_move \
		'ACM_CASE_PIN=m_axis_tdata[0]' ACM_CASE_LAYER=Metal3 ACM_CASE_LOCATION="2449.44 1500.0" \
		ACM_CASE_OUT=$(REVB_CASES)/revb_egress_east.odb
	$(call expect_failure,case_revb_egress_east,$(REVB_CHECK) ACM_CHECK_ODB=$(REVB_CASES)/revb_egress_east.odb,pin m_axis_tdata.0. at .* is not on the north edge)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/revb_pin_moved.tcl RUN_LOG_NAME_STEM=case_revb_config_pin_move \
		ACM_CASE_PIN=cfg_in_valid ACM_CASE_LAYER=Metal2 ACM_CASE_LOCATION="2290.08 1632.96" \
		ACM_CASE_OUT=$(REVB_CASES)/revb_config_pin.odb
	$(call expect_failure,case_revb_config_pin,$(REVB_CHECK) ACM_CHECK_ODB=$(REVB_CASES)/revb_config_pin.odb,pin cfg_in_valid moved)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/revb_disturbance.tcl RUN_LOG_NAME_STEM=case_revb_disturbance_move \
		ACM_CASE_OUT=$(REVB_CASES)/revb_disturbance.odb
	$(call expect_failure,case_revb_disturbance,$(REVB_CHECK) ACM_CHECK_ODB=$(REVB_CASES)/revb_disturbance.odb,disturbance .* is over 4%)
	$(REVB_CASE) RUN_SCRIPT=$(CURDIR)/tests/cases/broken_chain.tcl RUN_LOG_NAME_STEM=case_revb_broken_chain_netlist \
		ACM_CASE_OUT=$(REVB_CASES)/revb_broken_chain.v
	if scripts/scan_shift.sh $(REVB_CASES)/revb_broken_chain.v $(SCAN_CHAINS) $(REVB_CASES)/revb_scan_shift \
		> $(FLOW_LOGS)/case_revb_broken_chain.log 2>&1; then echo "scan_shift passed a broken chain"; exit 1; fi
	grep -q "^FAIL: 1 of 8 chains do not shift" $(FLOW_LOGS)/case_revb_broken_chain.log \
		|| { echo "scan_shift failed without finding the broken chain"; exit 1; }
	@echo "the revision B checks rejected every broken case"

# Setup slack of every egress and microwave port path at revision B's budgets,
# before the ECO (revision A's database and sign-off's extraction of it) and
# after (revision B's, with the extraction of its sign-off run), at the slow
# corner, with the worst path inside the block
PORT_SLACK_DIR = $(FLOW_WORK)/port_slack
PORT_SLACK_AFTER_SPEF ?= build/signoff/cliffrose_acm_revb/parasitics/slow_1p08V_125C.spef
PORT_SLACK = $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/port_slack.tcl
.PHONY: port-slack
port-slack:
	mkdir -p $(PORT_SLACK_DIR)
	$(PORT_SLACK) RUN_LOG_NAME_STEM=port_slack_before ACM_PORT_ODB=$(REVB_START) \
		ACM_PORT_SPEF=$(abspath $(REVB_PARASITICS))/slow_1p08V_125C.spef ACM_PORT_OUT=$(abspath $(PORT_SLACK_DIR))/before.tsv
	$(PORT_SLACK) RUN_LOG_NAME_STEM=port_slack_after ACM_PORT_ODB=$(REVB_RESULTS)/6_final.odb \
		ACM_PORT_SPEF=$(abspath $(PORT_SLACK_AFTER_SPEF)) ACM_PORT_OUT=$(abspath $(PORT_SLACK_DIR))/after.tsv
	python3 scripts/port_slack.py $(PORT_SLACK_DIR)/before.tsv $(PORT_SLACK_DIR)/after.tsv

# Every port path of revision A's closure database at the budgets of the two
# grades (3.3 to 5.4 ns outside, clk_core at 8.333 and 7.5 ns)
GRADE_SLACK_ODB ?= $(ECO_RESULTS)/6_final.odb
GRADE_SLACK_SPEF ?= build/signoff/parasitics-$(ECO_VARIANT)/parasitics/slow_1p08V_125C.spef
GRADE_SLACK_DIR = build/port-slack-grades
.PHONY: port-slack-grades
port-slack-grades:
	mkdir -p $(GRADE_SLACK_DIR)
	for period in 8.333 7.5; do \
		CORE_PERIOD=$$period $(PORT_SLACK) RUN_LOG_NAME_STEM=port_slack_grade_$$period ACM_PORT_ODB=$(abspath $(GRADE_SLACK_ODB)) \
			ACM_PORT_SPEF=$(abspath $(GRADE_SLACK_SPEF)) ACM_PORT_SDC=constraints/func.sdc \
			ACM_PORT_NAMES="eb0_* eb1_* eb_rpt_* eb_cmd_* m_axis_* cfg_* mw0_* mw1_* mw_rpt_* mw_cmd_*" \
			ACM_PORT_OUT=$(abspath $(GRADE_SLACK_DIR))/grade_$$period.tsv || exit 1; \
	done
	python3 scripts/port_slack.py --labels 8.333ns,7.5ns $(GRADE_SLACK_DIR)/grade_8.333.tsv $(GRADE_SLACK_DIR)/grade_7.5.tsv

# The table must fail where one file lacks a port's line
.PHONY: port-slack-case
port-slack-case:
	sed -f tests/cases/port_slack_missing_port.sed $(PORT_SLACK_DIR)/before.tsv > $(PORT_SLACK_DIR)/case_missing_port.tsv
	if python3 scripts/port_slack.py $(PORT_SLACK_DIR)/before.tsv $(PORT_SLACK_DIR)/case_missing_port.tsv \
		> $(PORT_SLACK_DIR)/case_missing_port.log 2>&1; then echo "port_slack.py passed a file without m_axis_tlast"; exit 1; fi
	grep -q "^FAIL: ports in one file only: m_axis_tlast" $(PORT_SLACK_DIR)/case_missing_port.log \
		|| { echo "port_slack.py failed without naming m_axis_tlast"; exit 1; }
	@echo "port_slack.py rejected the file without m_axis_tlast"
