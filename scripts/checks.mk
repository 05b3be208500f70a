# Project checks that the sign-off command does not make

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FLOW_CHECK = $(MAKE) --no-print-directory -f flow/flow.mk

PROJECT_CHECKS = final-scan-shift final-xstate final-floorplan final-clocks final-spares counter-wrap
.PHONY: project-checks $(PROJECT_CHECKS) counter-wrap-case

# make -k project-checks runs every check past a failing one
project-checks: $(PROJECT_CHECKS)
	@echo "project-checks: every check passed on $(FINAL_ODB)"

# Scan shift of the final netlist
final-scan-shift:
	$(FLOW_CHECK) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

# Four-state run of the RTL
final-xstate:
	$(MAKE) --no-print-directory xstate

# Floorplan, scan chains and utilization
# The starting utilization, from the cell area that the floorplan step stored,
# must be within half a point of 52%. The final one has no target and is only
# printed.
final-floorplan:
	$(FLOW_CHECK) check-floorplan FLOORPLAN_ODB=$(FINAL_ODB)

# Spare cells by type and region, their area and the flip-flops' clock power
final-spares:
	$(FLOW_CHECK) spare-report SPARE_ODB=$(FINAL_ODB) SPARE_SPEF=$(FINAL_SPEF)

# Clock insertion delay, skew, SRAM lead, clock net fanout and port registers
# at both corners, with the final parasitics
final-clocks:
	$(FLOW_CHECK) clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF)

# The clock report must fail on a leaf with nine registers, and must pass
# over an antenna diode on a full leaf
CLOCK_CASE = $(FLOW_WORK)/cases/clock_fanout
.PHONY: clock-report-case
clock-report-case:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_fanout.tcl RUN_LOG_NAME_STEM=case_clock_fanout_move \
		ACM_CASE_IN=$(FINAL_ODB) ACM_CASE_OUT=$(CLOCK_CASE).odb
	if $(FLOW_CHECK) clock-report CLOCK_ODB=$(CLOCK_CASE).odb > $(CLOCK_CASE).log 2>&1; then \
		echo "clock-report-case: the report passed a leaf with nine registers"; exit 1; fi
	grep -q "^FAIL: clock net .* drives 9 pins, more than 8" $(CLOCK_CASE).log || \
		{ echo "clock-report-case: the report failed without finding the crowded leaf"; exit 1; }
	test $$(grep -c "^FAIL: clock net" $(CLOCK_CASE).log) -eq 1 || \
		{ echo "clock-report-case: the report counted the antenna diode"; exit 1; }
	grep "^FAIL" $(CLOCK_CASE).log
	@echo "clock report rejected the leaf with nine registers and passed over the diode"

# eb0 DROPPED carried past 2^24, a run of about three minutes kept out of the
# bench and of CI
counter-wrap:
	scripts/counter_wrap.sh

# The wrap run must fail with bit 24 of that counter stuck at 0
counter-wrap-case:
	if COUNTER_WRAP_BUILD=build/counter_wrap/case scripts/counter_wrap.sh tests/cases/dropped_bit24.sed; then \
		echo "counter-wrap-case: the run passed with bit 24 of eb0 DROPPED stuck at 0"; exit 1; fi
	grep -q "^ERROR .*: eb0 DROPPED past 2^24 reads" build/counter_wrap/case/run.log || \
		{ echo "counter-wrap-case: the run failed without a wrong eb0 DROPPED"; exit 1; }
	@echo "counter-wrap rejected bit 24 of eb0 DROPPED stuck at 0"

# Time and marker count of each DRC deck of a sign-off run (the verdict is
# sign-off's), and its broken case: a deck log that never closed
DRC_DECKS_RUN ?= build/signoff/cliffrose_acm_revb/drc
DRC_DECKS_CASE = $(FLOW_WORK)/cases/drc_decks
.PHONY: drc-decks drc-decks-case
drc-decks:
	python3 scripts/drc_decks.py $(DRC_DECKS_RUN)

drc-decks-case:
	rm -rf $(DRC_DECKS_CASE) && mkdir -p $(DRC_DECKS_CASE)
	cp $(DRC_DECKS_RUN)/extra1.lyrdb $(DRC_DECKS_CASE)/
	sed -f tests/cases/drc_deck_unfinished.sed $(DRC_DECKS_RUN)/extra1.log > $(DRC_DECKS_CASE)/extra1.log
	if python3 scripts/drc_decks.py $(DRC_DECKS_CASE) > $(DRC_DECKS_CASE)/table.log 2>&1; then \
		echo "drc_decks.py passed a deck that did not end"; exit 1; fi
	grep -q "^FAIL: extra1: the log has no 'completed in' line" $(DRC_DECKS_CASE)/table.log \
		|| { echo "drc_decks.py failed without naming extra1"; exit 1; }
	@echo "drc_decks.py rejected the deck that did not end"

# Four-state run of a routed netlist, with the bench of the RTL run
# XSTATE_NETLIST is not exported, because make xstate would read it from its
# environment and run the netlist instead of the RTL.
XSTATE_NETLIST ?= $(FINAL_NETLIST)
XSTATE_NETLIST_BUILD ?= build/xstate/netlist
unexport XSTATE_NETLIST
.PHONY: xstate-netlist xstate-netlist-case
xstate-netlist:
	XSTATE_NETLIST=$(XSTATE_NETLIST) XSTATE_BUILD=$(XSTATE_NETLIST_BUILD) scripts/xstate.sh

# The run must fail on two copies of the netlist with a reset tied off: the
# core reset synchronizer's output, and the reset pin of one mw_cmd_epoch flop
define xstate_netlist_case
	mkdir -p $(XSTATE_NETLIST_BUILD)/$(1)
	sed -f tests/cases/$(1).sed $(XSTATE_NETLIST) > $(XSTATE_NETLIST_BUILD)/$(1)/6_final.v
	if cmp -s $(XSTATE_NETLIST) $(XSTATE_NETLIST_BUILD)/$(1)/6_final.v; then \
		echo "$(1): the sed script changed nothing"; exit 1; fi
	if XSTATE_NETLIST=$(XSTATE_NETLIST_BUILD)/$(1)/6_final.v XSTATE_BUILD=$(XSTATE_NETLIST_BUILD)/$(1) scripts/xstate.sh; then \
		echo "$(1): the check passed the broken netlist"; exit 1; fi
	grep -q "^XSTATE FAIL: unknown control outputs" $(XSTATE_NETLIST_BUILD)/$(1)/run.log && \
		grep -q "^UNKNOWN $(2) " $(XSTATE_NETLIST_BUILD)/$(1)/run.log || \
		{ echo "$(1): the check failed without finding $(2) unknown"; exit 1; }
endef

xstate-netlist-case:
	$(call xstate_netlist_case,xstate_core_reset_tied,eb_cmd_valid)
	$(call xstate_netlist_case,xstate_epoch_reset_tied,mw_cmd_epoch)
	@echo "xstate rejected both netlists with a reset tied off"
