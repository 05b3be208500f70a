# Flow targets of cliffrose_acm, run from the project's root

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it must point at the OpenROAD-flow-scripts flow folder)
endif

FLOW_WORK ?= $(CURDIR)/build/flow

# Settings and flow variant: revision A's by default, the compact derivative's
# with ACM_CONFIG=flow/compact.mk ACM_VARIANT=compact
ACM_CONFIG ?= flow/config.mk
ACM_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(ACM_VARIANT)

# Yosys's ABC hangs without a terminal type or under a long TMPDIR.
ORFS = TMPDIR=/tmp TERM=$${TERM:-dumb} $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ACM_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ACM_VARIANT)

.PHONY: synth floorplan place check-placed check-placed-cases check-floorplan check-floorplan-cases
.PHONY: cts grt route finish clock-report clock-branches scan-shift scan-shift-cases stage-inputs stage-inputs-case

# Results from the first stage whose scripts or settings changed in content
# are removed first, since the flow itself redoes a stage only when its input
# databases are newer.
stage-inputs:
	$(ORFS) $$(python3 scripts/stage_inputs.py --variables | sed 's/^/print-/') \
		| python3 scripts/stage_inputs.py $(FLOW_RESULTS) $(ACM_CONFIG)

synth: stage-inputs
	$(ORFS) synth

floorplan: stage-inputs
	$(ORFS) floorplan

place: stage-inputs
	$(ORFS) place
	$(MAKE) --no-print-directory -f flow/flow.mk check-placed

cts: stage-inputs
	$(ORFS) cts
	$(MAKE) --no-print-directory -f flow/flow.mk clock-report

grt: stage-inputs
	$(ORFS) grt

route: stage-inputs
	$(ORFS) route

finish: stage-inputs
	$(ORFS) finish
	$(MAKE) --no-print-directory -f flow/flow.mk clock-report \
		CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory -f flow/flow.mk scan-shift

# Insertion delay, skew and SRAM lead of each clock, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_TAG ?=
clock-report:
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_TAG)$$corner \
			ACM_CLOCK_ODB=$(CLOCK_ODB) ACM_CLOCK_CORNER=$$corner ACM_CLOCK_SPEF=$(CLOCK_SPEF) || exit 1; \
	done

# Each mode's constraints are read on the placed database in a session of
# their own, since an SDC cannot be unread.
# The functional file is read once for each speed grade (CORE_PERIOD).
check-placed:
	for sdc in constraints/flow.sdc constraints/shift.sdc; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$(basename $$sdc .sdc) \
			ACM_CHECK_SDC=$$sdc || exit 1; \
	done
	for period in 8.333 7.5; do \
		CORE_PERIOD=$$period $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
			RUN_LOG_NAME_STEM=check_placed_func_$$period ACM_CHECK_SDC=constraints/func.sdc || exit 1; \
	done

FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cliffrose_acm/$(ACM_VARIANT)

# Runs a check that must fail, and then looks for the expected finding in its log.
# Arguments: log name, make arguments of the run, text expected after "FAIL:".
define expect_failure
	if $(ORFS) run RUN_LOG_NAME_STEM=$(1) $(2); then echo "$(1): the check passed a broken case"; exit 1; fi
	grep -q "^FAIL: .*$(3)" $(FLOW_LOGS)/$(1).log || { echo "$(1): the check failed without finding '$(3)'"; exit 1; }
endef

# The post-placement checks must reject each broken case: a name that matches
# nothing, an unconstrained output, a crossing bound of the 120 MHz period in
# the 133.3 MHz grade and two overlapping SRAMs.
check-placed-cases:
	$(call expect_failure,case_unmatched_name,RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl ACM_CHECK_SDC=tests/cases/unmatched_name.sdc,cfg_in_valdi)
	$(call expect_failure,case_unconstrained_output,RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl ACM_CHECK_SDC=tests/cases/unconstrained_output.sdc,unconstrained endpoints)
	$(call expect_failure,case_long_crossing_bound,RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl ACM_CHECK_SDC=tests/cases/long_crossing_bound.sdc,set_max_delay 8.333 ns is longer than the clk_core period of 7.500 ns)
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/overlap_macros.tcl RUN_LOG_NAME_STEM=case_overlap_macros_move \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/overlap_macros.odb
	$(call expect_failure,case_overlap_macros,RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl ACM_CHECK_SDC=constraints/flow.sdc ACM_CHECK_ODB=$(FLOW_WORK)/cases/overlap_macros.odb,overlap)
	@echo "check_placed rejected every broken case"

# Scan shift simulation of the final netlist against the stitch step's chain report
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS = $(FLOW_WORK)/reports/ihp-sg13g2/cliffrose_acm/$(ACM_VARIANT)/3_scan_chains.rpt
SCAN_SHIFT_DIR ?= $(FLOW_WORK)/scan_shift
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)

# The simulation must reject a chain that is one flop short.
scan-shift-cases:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/broken_chain.tcl RUN_LOG_NAME_STEM=case_broken_chain_netlist \
		ACM_CASE_IN=$(FLOW_RESULTS)/6_final.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/broken_chain.v
	if scripts/scan_shift.sh $(FLOW_WORK)/cases/broken_chain.v $(SCAN_CHAINS) $(FLOW_WORK)/cases/scan_shift \
		> $(FLOW_LOGS)/case_broken_chain.log 2>&1; then echo "scan_shift passed a broken chain"; exit 1; fi
	grep -q "^FAIL: 1 of 8 chains do not shift" $(FLOW_LOGS)/case_broken_chain.log \
		|| { echo "scan_shift failed without finding the broken chain"; exit 1; }
	grep "^chain 3:\|^FAIL" $(FLOW_LOGS)/case_broken_chain.log
	@echo "scan_shift rejected the broken chain"

FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(basename $(notdir $(FLOORPLAN_ODB))) \
		ACM_CHECK_ODB=$(FLOORPLAN_ODB)

# The floorplan check must reject each broken case: a layout whose egress pins
# sit on the west edge, settings that route signals up to TopMetal2, two scan
# chains that swap their last flops across the clocks, a chain whose
# scan_out reads a synchronizer's first stage, a spare gate input cut from
# its tie, a spare flip-flop behind a clock gate, a microwave spare on the
# crossing ends' reset, a version pair without its tiehi, and a gate group
# moved into the neighbouring tile.
check-floorplan-cases:
	mkdir -p $(FLOW_WORK)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/repin.tcl RUN_LOG_NAME_STEM=case_egress_west_repin \
		ACM_PIN_ORDER=$(CURDIR)/tests/cases/egress_west.pins \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/egress_west.odb
	$(call expect_failure,case_egress_west,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/egress_west.odb,pin m_axis_tdata.* is not on the east edge)
	$(call expect_failure,case_topmetal2,DESIGN_CONFIG=$(CURDIR)/tests/cases/topmetal2_routing.mk RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb,MAX_ROUTING_LAYER is TopMetal2)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/cross_domain_chain.tcl RUN_LOG_NAME_STEM=case_cross_domain_chain_swap \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/cross_domain_chain.odb
	$(call expect_failure,case_cross_domain_chain,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/cross_domain_chain.odb,chain 6 is clocked by)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/sync_chain_end.tcl RUN_LOG_NAME_STEM=case_sync_chain_end_move \
		ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/sync_chain_end.odb
	$(call expect_failure,case_sync_chain_end,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/sync_chain_end.odb,chain 6 ends on .* the first stage of)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_spare_tie_cut \
		ACM_SPARE_FAULT=tie ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/spare_tie.odb
	$(call expect_failure,case_spare_tie,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/spare_tie.odb,spare_g00_nand2_1_0/A is not driven by a tie of spare_g00)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_spare_clock_move \
		ACM_SPARE_FAULT=clock ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/spare_clock.odb
	$(call expect_failure,case_spare_clock,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/spare_clock.odb,spare flip-flop spare_cfg_regs_0_ff0 is clocked through clock gate u_cfg_regs)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_spare_reset_move \
		ACM_SPARE_FAULT=reset ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/spare_reset.odb
	$(call expect_failure,case_spare_reset,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/spare_reset.odb,spare flip-flop spare_mw0_ingress_0_ff0 is not reset by its own domain)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_spare_version_remove \
		ACM_SPARE_FAULT=version ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/spare_version.odb
	$(call expect_failure,case_spare_version,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/spare_version.odb,version pair 0 lacks its sg13g2_tiehi u_high)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_broken.tcl RUN_LOG_NAME_STEM=case_spare_group_move \
		ACM_SPARE_FAULT=group ACM_CASE_IN=$(FLOW_RESULTS)/3_place.odb ACM_CASE_OUT=$(FLOW_WORK)/cases/spare_group.odb
	$(call expect_failure,case_spare_group,RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ACM_CHECK_ODB=$(FLOW_WORK)/cases/spare_group.odb,spare gate group spare_g00 lies in tile)
	@echo "check_floorplan rejected every broken case"

# Closure round on the routed database against sign-off's extraction. It
# starts from the base variant with sign-off's parasitics of it and gives the
# variant 'closure', which is signed off. With slew, load and setup repaired
# at global routing against the measured gap, two rounds are left for the
# last misses. Each ends with the flow's own report and GDS of its variant.
ECO_VARIANT ?= closure
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(ECO_VARIANT)
ECO_RESULTS_DIR = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm
.PHONY: eco eco-round

# Arguments of eco-round: ECO_FROM (variant read), ECO_TO (variant written),
# ECO_ANY_FOOTPRINT (1: resizes may change a cell's footprint)
ECO_ANY_FOOTPRINT ?= 0
ECO_ROUNDS ?= 3
ECO_SEQUENCE ?=
ECO_ESTIMATES ?=
ECO_SIGNOFF ?= signoff/cliffrose_acm.toml
eco-round:
	signoff run $(ECO_SIGNOFF) -D variant=$(ECO_FROM) --only parasitics --out build/signoff/parasitics-$(ECO_FROM)
	test -s build/signoff/parasitics-$(ECO_FROM)/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/parasitics-$(ECO_FROM)/parasitics/typ_1p20V_25C.spef
	test -s build/signoff/parasitics-$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef
	for stage in results logs reports objects; do mkdir -p $(FLOW_WORK)/$$stage/ihp-sg13g2/cliffrose_acm/$(ECO_TO); done
	$(ORFS) run FLOW_VARIANT=$(ECO_TO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ACM_ECO_ANY_FOOTPRINT=$(ECO_ANY_FOOTPRINT) ACM_ECO_ROUNDS=$(ECO_ROUNDS) ACM_ECO_SEQUENCE=$(ECO_SEQUENCE) \
		$(if $(ECO_ESTIMATES),ACM_ECO_ESTIMATES=$(ECO_ESTIMATES)) \
		ACM_ECO_ODB=$(ECO_RESULTS_DIR)/$(ECO_FROM)/6_final.odb \
		ACM_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/parasitics-$(ECO_FROM)/parasitics/slow_1p08V_125C.spef \
		ACM_ECO_SPEF_TYP=$(CURDIR)/build/signoff/parasitics-$(ECO_FROM)/parasitics/typ_1p20V_25C.spef \
		ACM_ECO_SPEF_FAST=$(CURDIR)/build/signoff/parasitics-$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef
	test -s $(ECO_RESULTS_DIR)/$(ECO_TO)/6_1_fill.odb
	cp $(ECO_RESULTS_DIR)/$(ECO_TO)/6_1_fill.sdc $(ECO_RESULTS_DIR)/$(ECO_TO)/5_route.sdc
	cp $(ECO_RESULTS_DIR)/$(ECO_TO)/6_1_fill.sdc $(ECO_RESULTS_DIR)/$(ECO_TO)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS_DIR)/$(ECO_TO)/
	$(ORFS) FLOW_VARIANT=$(ECO_TO) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_TO) do-gds

# A second round starts from sign-off's extraction of the first round's
# routed database, so it sees what the first round's routing changed (run
# work-cd33b3f: +0.066 ns in the round's own reading, -0.079 ns in
# sign-off's, on one egress path at 7.5 ns).
# Rounds after the first estimate from placement and only resize and swap
# pins. The database of a round with global-route estimates can keep the
# guides of the round before on nets that it changed, so the next round's
# routes miss pins of resized cells (EST-0026), and the buffer trees that
# repair builds on them stop with RSZ-0074 (net20188 after place20187 went
# from buf_1 to buf_2, run close-grt, in repair_design as well).
ECO_LATER = ECO_ANY_FOOTPRINT=1 ECO_ROUNDS=1 ECO_SEQUENCE=sizeup,swap ECO_ESTIMATES=placement
eco:
	$(MAKE) --no-print-directory -f flow/flow.mk eco-round ECO_FROM=$(ACM_VARIANT) ECO_TO=$(ECO_VARIANT)1
	$(MAKE) --no-print-directory -f flow/flow.mk eco-round ECO_FROM=$(ECO_VARIANT)1 ECO_TO=$(ECO_VARIANT) $(ECO_LATER)

# Setup slack of one stage at the slow corner, for the correlation table
# Arguments: CORR_NAME, CORR_ODB, CORR_PARASITICS (placement, clock_tree,
# global_route or a SPEF), CORR_ENDPOINTS (list file, written when absent)
CORR_DIR = $(FLOW_WORK)/correlation
correlation-stage:
	mkdir -p $(CORR_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_$(CORR_NAME) \
		ACM_CORR_ODB=$(CORR_ODB) ACM_CORR_PARASITICS=$(CORR_PARASITICS) \
		ACM_CORR_ENDPOINTS=$(CORR_ENDPOINTS) ACM_CORR_OUT=$(CORR_DIR)/$(CORR_NAME).txt

# The table for one routed variant: its 20 worst endpoints in sign-off's
# extraction (make eco-round or signoff run --only parasitics gives the SPEF),
# and their slack at each stage of the base run.
CORR_VARIANT ?= base
CORR_SPEF ?= build/signoff/parasitics-$(CORR_VARIANT)/parasitics/slow_1p08V_125C.spef
correlation:
	rm -f $(CORR_DIR)/*.txt $(CORR_DIR)/*.endpoints
	$(MAKE) --no-print-directory -f flow/flow.mk correlation-stage CORR_NAME=signoff \
		CORR_ODB=$(ECO_RESULTS_DIR)/$(CORR_VARIANT)/6_final.odb CORR_PARASITICS=$(CURDIR)/$(CORR_SPEF)
	$(MAKE) --no-print-directory -f flow/flow.mk correlation-stage CORR_NAME=place \
		CORR_ODB=$(FLOW_RESULTS)/3_place.odb CORR_PARASITICS=placement CORR_ENDPOINTS=$(CORR_DIR)/signoff.txt.endpoints
	$(MAKE) --no-print-directory -f flow/flow.mk correlation-stage CORR_NAME=cts \
		CORR_ODB=$(FLOW_RESULTS)/4_cts.odb CORR_PARASITICS=clock_tree CORR_ENDPOINTS=$(CORR_DIR)/signoff.txt.endpoints
	$(MAKE) --no-print-directory -f flow/flow.mk correlation-stage CORR_NAME=grt \
		CORR_ODB=$(FLOW_RESULTS)/5_1_grt.odb CORR_PARASITICS=global_route CORR_ENDPOINTS=$(CORR_DIR)/signoff.txt.endpoints
	$(MAKE) --no-print-directory -f flow/flow.mk correlation-stage CORR_NAME=final \
		CORR_ODB=$(ECO_RESULTS_DIR)/$(CORR_VARIANT)/6_final.odb CORR_PARASITICS=$(ECO_RESULTS_DIR)/$(CORR_VARIANT)/6_final.spef \
		CORR_ENDPOINTS=$(CORR_DIR)/signoff.txt.endpoints
	python3 scripts/correlation.py $(CORR_DIR) > $(CORR_DIR)/table.rst
	cat $(CORR_DIR)/table.rst

# Worst setup and hold of each clock and release 1.0's three worst paths, on
# a routed variant with sign-off's extraction, one corner a session
PATHS_VARIANT ?= closure
PATHS_PARASITICS ?= build/signoff/parasitics-$(PATHS_VARIANT)/parasitics
.PHONY: named-paths
named-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/named_paths.tcl RUN_LOG_NAME_STEM=named_paths_$(PATHS_VARIANT)_slow \
		ACM_PATHS_ODB=$(ECO_RESULTS_DIR)/$(PATHS_VARIANT)/6_final.odb ACM_PATHS_CORNER=slow \
		ACM_PATHS_SPEF=$(CURDIR)/$(PATHS_PARASITICS)/slow_1p08V_125C.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/named_paths.tcl RUN_LOG_NAME_STEM=named_paths_$(PATHS_VARIANT)_fast \
		ACM_PATHS_ODB=$(ECO_RESULTS_DIR)/$(PATHS_VARIANT)/6_final.odb ACM_PATHS_CORNER=fast \
		ACM_PATHS_SPEF=$(CURDIR)/$(PATHS_PARASITICS)/fast_1p32V_m40C.spef
	grep -h "^Named\|^clk_\|^path" $(FLOW_WORK)/logs/ihp-sg13g2/cliffrose_acm/base/named_paths_$(PATHS_VARIANT)_*.log

# Failing clk_core endpoints by unit and the 20 worst distinct paths, with
# logic depth and the clock arrivals of their registers, on a routed variant
# with sign-off's extraction and facts of the slow corner at one grade
WORST_VARIANT ?= closure
WORST_PERIOD ?= 7.5
WORST_SIGNOFF ?= build/signoff/cliffrose_acm_133
WORST_SPEF ?= $(WORST_SIGNOFF)/parasitics/slow_1p08V_125C.spef
WORST_FACTS ?= $(WORST_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
WORST_SDC ?=
.PHONY: worst-paths revb-worst-paths
worst-paths:
	CORE_PERIOD=$(WORST_PERIOD) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl ACM_WORST_SDC=$(WORST_SDC) \
		RUN_LOG_NAME_STEM=worst_paths_$(WORST_VARIANT)_$(WORST_PERIOD) \
		ACM_WORST_ODB=$(ECO_RESULTS_DIR)/$(WORST_VARIANT)/6_final.odb ACM_WORST_SPEF=$(abspath $(WORST_SPEF)) \
		ACM_WORST_COUNT=20 > /dev/null
	sed -n '/^Failing clk_core/,/^rank/p' $(FLOW_LOGS)/worst_paths_$(WORST_VARIANT)_$(WORST_PERIOD).log | grep -v '^rank'
	python3 scripts/grade_diagnosis.py $(FLOW_LOGS)/worst_paths_$(WORST_VARIANT)_$(WORST_PERIOD).log $(WORST_FACTS)

# Revision B at 7.5 ns, as a figure only: its own constraints with the core
# clock's period alone changed
REVB_7P5_SDC = $(FLOW_WORK)/revb_func_7.5.sdc
revb-worst-paths:
	mkdir -p $(FLOW_WORK)
	sed 's/^create_clock -name clk_core -period 8.333 /create_clock -name clk_core -period 7.5 /' eco/func.sdc > $(REVB_7P5_SDC)
	grep -q '^create_clock -name clk_core -period 7.5 ' $(REVB_7P5_SDC)
	$(MAKE) --no-print-directory -f flow/flow.mk worst-paths WORST_VARIANT=revb WORST_SDC=$(REVB_7P5_SDC) \
		WORST_SIGNOFF=build/signoff/cliffrose_acm_revb

# Microwave room paths (freed and pop counts into A_MEN) on a routed variant
# with sign-off's slow-corner extraction
ROOM_VARIANT ?= closure
ROOM_SPEF ?= build/signoff/cliffrose_acm/parasitics/slow_1p08V_125C.spef
.PHONY: room-paths
room-paths:
	test -s $(ROOM_SPEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/room_report.tcl RUN_LOG_NAME_STEM=room_paths_$(ROOM_VARIANT) \
		ACM_ROOM_ODB=$(ECO_RESULTS_DIR)/$(ROOM_VARIANT)/6_final.odb ACM_ROOM_SPEF=$(abspath $(ROOM_SPEF))
	grep "^Room check" $(FLOW_LOGS)/room_paths_$(ROOM_VARIANT).log

# Clock tree nets above the leaves at the slow corner, with each sink's wire
# delay and slew, and the routed wire of the nets named in BRANCH_NETS: a
# report of where a branch of the tree comes late, not a check.
BRANCH_ODB ?= $(ECO_RESULTS)/6_final.odb
BRANCH_SPEF ?= $(ECO_RESULTS)/6_final.spef
BRANCH_DEF ?= $(ECO_RESULTS)/6_final.def
BRANCH_LEVELS ?= pin level6 level5 level4
BRANCH_NETS ?=
clock-branches:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_branches.tcl RUN_LOG_NAME_STEM=clock_branches_$(ECO_VARIANT) \
		ACM_CLOCK_ODB=$(abspath $(BRANCH_ODB)) ACM_CLOCK_SPEF=$(abspath $(BRANCH_SPEF)) ACM_CLOCK_CORNER=slow \
		"ACM_BRANCH_LEVELS=$(BRANCH_LEVELS)"
	sed -n '/^Clock branches at/,/^Clock branches:/p' $(FLOW_LOGS)/clock_branches_$(ECO_VARIANT).log
	$(if $(strip $(BRANCH_NETS)),python3 scripts/net_route.py $(BRANCH_DEF) $(BRANCH_NETS))

# Crossings, routing fill and density by band, of one stage of a variant
BAND_STAGE ?= 3_place
.PHONY: band-report
band-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/band_report.tcl RUN_LOG_NAME_STEM=band_report_$(BAND_STAGE) \
		ACM_BAND_ODB=$(FLOW_RESULTS)/$(BAND_STAGE).odb
	sed -n '/^Nets that cross/,/^Band report done/p' $(FLOW_LOGS)/band_report_$(BAND_STAGE).log

# Setup by unit, SRAM read paths and the E-band bypass of one stage, at the
# slow corner and the 120 MHz grade. Parasitics come from the placement, or
# from the global route where the stage has one.
TRIAL_STAGE ?= 3_place
TRIAL_PARASITICS ?= $(if $(filter 3_place 4_cts,$(TRIAL_STAGE)),placement,global_route)
.PHONY: trial-route trial-paths
trial-paths:
	CORE_PERIOD=8.333 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_paths.tcl RUN_LOG_NAME_STEM=trial_paths_$(TRIAL_STAGE) \
		ACM_TRIAL_ODB=$(FLOW_RESULTS)/$(TRIAL_STAGE).odb ACM_TRIAL_PARASITICS=$(TRIAL_PARASITICS) > /dev/null
	sed -n '/^Trial paths of/,/^Trial paths done/p' $(FLOW_LOGS)/trial_paths_$(TRIAL_STAGE).log

# Global route of the placed database before the tree, as 3_trial_grt.odb
trial-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=3_trial_grt
	test -s $(FLOW_RESULTS)/3_trial_grt.odb

# Spare cells of a database: types, regions, area and the flip-flops' clock power
SPARE_ODB ?= $(ECO_RESULTS)/6_final.odb
SPARE_SPEF ?=
.PHONY: spare-report
spare-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_$(basename $(notdir $(SPARE_ODB))) \
		ACM_SPARE_ODB=$(abspath $(SPARE_ODB)) ACM_SPARE_SPEF=$(SPARE_SPEF) ACM_SDC_FILE=$(CURDIR)/constraints/func.sdc
	sed -n '/^Spare cells by type/,$$p' $(FLOW_LOGS)/spare_report_$(basename $(notdir $(SPARE_ODB))).log | grep -v "^Elapsed"

# A changed tree script must remove the tree stage's results and those after
# it, and keep the earlier ones
STAGE_CASE = $(FLOW_WORK)/cases/stage_inputs
STAGE_CASE_RESULTS = $(STAGE_CASE)/results
stage-inputs-case:
	rm -rf $(STAGE_CASE)
	mkdir -p $(STAGE_CASE_RESULTS)
	$(ORFS) $$(python3 scripts/stage_inputs.py --variables | sed 's/^/print-/') > $(STAGE_CASE)/variables.txt
	python3 scripts/stage_inputs.py $(STAGE_CASE_RESULTS) $(ACM_CONFIG) < $(STAGE_CASE)/variables.txt
	for stage in 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final; do touch $(STAGE_CASE_RESULTS)/$$stage.odb; done
	python3 scripts/stage_inputs.py $(STAGE_CASE_RESULTS) $(ACM_CONFIG) < $(STAGE_CASE)/variables.txt
	test $$(ls $(STAGE_CASE_RESULTS) | wc -l) -eq 7 || { echo "stage-inputs-case: results removed with no change"; exit 1; }
	tree=$$(sed -n 's/^PRE_CTS_TCL: //p' $(STAGE_CASE)/variables.txt); \
		sed '$$a # changed' $$tree > $(STAGE_CASE)/changed_tree.tcl; \
		sed "s|^PRE_CTS_TCL: .*|PRE_CTS_TCL: $(STAGE_CASE)/changed_tree.tcl|" $(STAGE_CASE)/variables.txt \
		| python3 scripts/stage_inputs.py $(STAGE_CASE_RESULTS) $(ACM_CONFIG)
	test "$$(ls $(STAGE_CASE_RESULTS) | tr '\n' ' ')" = "1_synth.odb 2_floorplan.odb 3_place.odb " || \
		{ echo "stage-inputs-case: a changed tree script left $$(ls $(STAGE_CASE_RESULTS) | tr '\n' ' ')"; exit 1; }
	@echo "stage_inputs removed the tree stage's results and those after it, and kept the earlier ones"
