# Revision A1 targets, included from the project's Makefile after flow/flow.mk
#
# Revision A1 is revision A's RTL with eco/a1/rtl.patch (version byte 0x02 and
# the fast_fade STATUS bit) and revision A's bench with eco/a1/tb.patch, when
# that file exists. Both are applied to a copy in build/a1/src, which
# design_a1.json and design_a1_133.json name; rtl/ and tb/ stay revision A's.

A1_DIR = build/a1
A1_SRC = $(A1_DIR)/src
A1_PATCHES = eco/a1/rtl.patch $(wildcard eco/a1/tb.patch)
A1_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(A1_PATCHES)
# Names of the inputs and patches of the last copy. The file is rewritten only
# when the names change, so that a file that leaves rtl/ or tb/, or a tb.patch
# that is removed, also makes a new copy.
A1_MANIFEST = $(A1_DIR)/inputs.txt
# Written last, when every patch has applied
A1_STAMP = $(A1_SRC)/.applied
A1_PATCH = patch -p1 --no-backup-if-mismatch -d $(A1_SRC) --forward --fuzz=0

A1_SIGNOFF = signoff/cliffrose_acm_a1.toml
A1_SIGNOFF_133 = signoff/cliffrose_acm_a1_133.toml
A1_SYNTH_VARIANT = a1_synth

.PHONY: a1-sources a1-bench a1-synth a1-force

a1-sources: $(A1_STAMP)

$(A1_MANIFEST): a1-force
	@mkdir -p $(A1_DIR)
	@printf '%s\n' $(A1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# A copy from scratch. The stamp is written only when every patch has applied
# without a rejected hunk, a fuzzy match or a patch that looks already
# applied; after a failure build/a1/src is removed, so that nothing reads a
# half-patched copy.
$(A1_STAMP): $(A1_INPUTS) $(A1_MANIFEST) eco/a1.mk
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -R rtl tb $(A1_SRC)/
	for p in $(A1_PATCHES); do \
		echo "applying $$p"; \
		$(A1_PATCH) < $$p || { echo "a1-sources: $$p does not apply cleanly"; rm -rf $(A1_SRC); exit 1; }; \
	done
	if find $(A1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "a1-sources: patch left rejects or backups in $(A1_SRC)"; rm -rf $(A1_SRC); exit 1; fi
	printf '%s\n' $(A1_PATCHES) > $@

# Revision A1's bench, coverage and mutants at 120 MHz, and its bench at the
# 133.3 MHz grade's period. Both run even when the first fails.
a1-bench: a1-sources
	status=0; \
	signoff run $(A1_SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/a1-bench || status=1; \
	signoff run $(A1_SIGNOFF_133) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/a1-bench-133 || status=1; \
	exit $$status

# Synthesis of the patched RTL into flow variant a1_synth, which the A1
# sign-off files read as their synthesized netlist. The list is revision A's,
# in flow/config.mk's order, so that files of the long-haul derivative in the
# copy stay out; it replaces the ?= of flow/config.mk from the command line.
A1_RTL_FILES = acm_cfg_port acm_cfg_regs acm_clock_gate acm_eb_ingress acm_egress \
	acm_handshake acm_merger acm_mode_controller acm_mw_ingress acm_mw_link \
	acm_quality_tracker acm_reset_sync acm_sram_2p_256x32 acm_sram_2p_512x32 \
	acm_stream_buffer acm_stream_head acm_sync acm_version_bit cliffrose_acm

a1-synth: a1-sources
	$(ORFS) FLOW_VARIANT=$(A1_SYNTH_VARIANT) \
		VERILOG_FILES="$(foreach file,$(A1_RTL_FILES),$(CURDIR)/$(A1_SRC)/rtl/$(file).sv)" synth
	test -s $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(A1_SYNTH_VARIANT)/1_2_yosys.v

# The change on revision A's closing database
# Terms of the change are found by function in the closing netlist. The
# STATUS bit is the one the RTL patch names, so the layout and the patched RTL
# cannot disagree.
A1_VARIANT ?= a1
A1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cliffrose_acm/$(A1_VARIANT)
A1_START ?= $(ECO_RESULTS)/6_final.odb
A1_START_NETLIST ?= $(ECO_RESULTS)/6_final.v
A1_START_PARASITICS ?= build/signoff/revb-start/parasitics
A1_NETS ?= $(A1_DIR)/nets.json
A1_STATUS_BIT = $(shell sed -n 's/.*STATUS_FAST_FADE_BIT = \([0-9]*\);.*/\1/p' eco/a1/rtl.patch)
A1_ORFS = $(ORFS) FLOW_VARIANT=$(A1_VARIANT)

.PHONY: a1 a1-nets a1-eco a1-finish

a1: a1-synth a1-nets a1-eco a1-finish

a1-nets:
	mkdir -p $(A1_DIR)
	rm -f $(A1_NETS)
	python3 scripts/find_nets.py --hold scan_en=0 test_mode=0 --json $(A1_NETS) \
		$(A1_START_NETLIST) eco/a1/terms.json > $(A1_DIR)/nets.log 2>&1; \
		status=$$?; test $$status -le 1 || { tail -20 $(A1_DIR)/nets.log; exit 1; }
	test -s $(A1_NETS)
	grep -B1 "^  target" $(A1_DIR)/nets.log | grep -v "^--" | paste - - | sed 's/ = .*target 1 on.*: / : /'

# The finder must stop on a register that does not exist and report a term
# that no net carries
.PHONY: find-nets-cases
find-nets-cases:
	mkdir -p $(A1_DIR)
	python3 scripts/find_nets.py $(ECO_RESULTS)/6_final.v tests/cases/find_nets_unknown_register.json \
		> $(A1_DIR)/case_unknown_register.log 2>&1; test $$? -eq 2
	grep -q "names no flop" $(A1_DIR)/case_unknown_register.log
	python3 scripts/find_nets.py --hold scan_en=0 test_mode=0 $(ECO_RESULTS)/6_final.v tests/cases/find_nets_no_match.json \
		> $(A1_DIR)/case_no_match.log 2>&1; test $$? -eq 1
	grep -q "no net carries" $(A1_DIR)/case_no_match.log
	@echo "find_nets rejected the unknown register and reported the term without a net"

a1-eco:
	test -n "$(A1_STATUS_BIT)"
	for stage in results logs reports objects; do mkdir -p $(FLOW_WORK)/$$stage/ihp-sg13g2/cliffrose_acm/$(A1_VARIANT); done
	$(A1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/a1.tcl RUN_LOG_NAME_STEM=6_0_a1_eco \
		ACM_START_ODB=$(A1_START) ACM_START_PARASITICS=$(abspath $(A1_START_PARASITICS)) \
		ACM_A1_NETS=$(abspath $(A1_NETS)) ACM_A1_STATUS_BIT=$(A1_STATUS_BIT) ACM_A1_VERSION=0x02
	test -s $(A1_RESULTS)/6_1_fill.odb

a1-finish:
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/5_route.sdc
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(A1_RESULTS)/
	$(A1_ORFS) do-6_report
	$(A1_ORFS) do-gds

# Scan shift through every chain of revision A1's netlist, with the spare
# flip-flop that holds fast_fade in its chain as before, the clock nets' wires
# against revision A's closing layout, and the clock report (insertion, skew,
# SRAM lead) on revision A1's routed database
.PHONY: a1-checks a1-clock-wires
a1-checks: a1-clock-wires
	scripts/scan_shift.sh $(A1_RESULTS)/6_final.v $(SCAN_CHAINS) $(FLOW_WORK)/a1_scan_shift
	$(MAKE) --no-print-directory -f flow/flow.mk clock-report CLOCK_ODB=$(A1_RESULTS)/6_final.odb \
		CLOCK_SPEF=$(A1_RESULTS)/6_final.spef CLOCK_TAG=a1_

a1-clock-wires:
	python3 scripts/clock_wires.py $(ECO_RESULTS)/6_final.def $(A1_RESULTS)/6_final.def

# The wire comparison must catch a clock net moved to another layer
.PHONY: clock-wires-case
clock-wires-case:
	mkdir -p $(A1_DIR)
	sed -f tests/cases/clock_wire_moved.sed $(ECO_RESULTS)/6_final.def > $(A1_DIR)/case_clock_wire_moved.def
	! cmp -s $(ECO_RESULTS)/6_final.def $(A1_DIR)/case_clock_wire_moved.def
	python3 scripts/clock_wires.py $(ECO_RESULTS)/6_final.def $(A1_DIR)/case_clock_wire_moved.def \
		> $(A1_DIR)/case_clock_wire_moved.log 2>&1; test $$? -eq 1
	grep -q "^moved *clock_stage_1512_net:" $(A1_DIR)/case_clock_wire_moved.log
	@echo "clock_wires caught the moved clock wire"

# New paths of the change at both grades, on sign-off's extraction of the result
A1_PATHS_PARASITICS ?= build/signoff/cliffrose_acm_a1/parasitics
.PHONY: a1-paths
a1-paths:
	CORE_PERIOD=7.5 $(A1_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/a1_paths.tcl RUN_LOG_NAME_STEM=a1_paths \
		ACM_PATHS_ODB=$(A1_RESULTS)/6_final.odb ACM_PATHS_SPEF_SLOW=$(abspath $(A1_PATHS_PARASITICS))/slow_1p08V_125C.spef \
		ACM_PATHS_SPEF_FAST=$(abspath $(A1_PATHS_PARASITICS))/fast_1p32V_m40C.spef > /dev/null
	grep -A40 "^New paths of revision A1" $(FLOW_WORK)/logs/ihp-sg13g2/cliffrose_acm/$(A1_VARIANT)/a1_paths.log | grep -v "^Elapsed"
