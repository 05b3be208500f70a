# cliffrose-acm: bench, flow, sign-off and hand-off views

SIGNOFF_CONFIG = signoff/cliffrose_acm.toml
SIGNOFF_CONFIG_133 = signoff/cliffrose_acm_133.toml
SIGNOFF_JOBS = 8

# Speed grade of clk_core for our own scripts that read constraints/func.sdc
# (the flow and sign-off set their own)
CORE_PERIOD ?= 7.5
export CORE_PERIOD
PLACED_DB = build/flow/results/ihp-sg13g2/cliffrose_acm/base/3_place.odb

.PHONY: ci bench bench-133 mutants coverage early early-133 model signoff clean picture paths

include flow/flow.mk
include scripts/checks.mk
include flow/compact_flow.mk
include scripts/compact_sources.mk
include flow/deep_flow.mk
include scripts/deep_sources.mk
-include model/model.mk
-include eco/eco.mk
-include eco/a1.mk
-include scripts/views.mk

# What CI runs on every landing. The placements of the compact and the
# long-haul derivatives run beside revision A's checks, and their own checks
# follow.
.PHONY: ci-revision-a ci-compact ci-deep compact-bench compact-early compact-early-133 deep-bench deep-early
ci:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory compact-place > build/ci-compact-place.log 2>&1 & compact_place=$$!; \
	$(MAKE) --no-print-directory deep-place > build/ci-deep-place.log 2>&1 & deep_place=$$!; \
	$(MAKE) --no-print-directory ci-revision-a || status=1; \
	if ! wait $$compact_place; then status=1; tail -40 build/ci-compact-place.log; fi; \
	$(MAKE) --no-print-directory ci-compact || status=1; \
	if wait $$deep_place; then $(MAKE) --no-print-directory ci-deep || status=1; \
	else status=1; tail -40 build/ci-deep-place.log; fi; \
	exit $$status

ci-revision-a: bench bench-133 xstate xstate-case mw-edges mw-edges-case freeze-equivalence freeze-equivalence-case stage-inputs-case place early early-133 check-floorplan check-floorplan-cases check-placed-cases

ci-compact: compact-bench compact-early compact-early-133 compact-check-floorplan compact-check-floorplan-cases compact-sources compact-sources-case

ci-deep: deep-bench deep-early deep-check-floorplan deep-check-floorplan-cases deep-sources deep-sources-case

# Lock, design description and testbench, with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The bench at the 133.3 MHz grade's period
bench-133:
	signoff run $(SIGNOFF_CONFIG_133) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-133

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database, every mode and corner
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DB) --out build/signoff/early

early-133: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG_133) -j $(SIGNOFF_JOBS) --early $(PLACED_DB) --out build/signoff/early-133

# The compact derivative: lock, design and bench, and the early checks on its placement
COMPACT_PLACED_DB = build/flow/results/ihp-sg13g2/cliffrose_acm/compact/3_place.odb
compact-bench:
	signoff run $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-compact

compact-early: $(COMPACT_PLACED_DB)
	signoff run $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) --early $(COMPACT_PLACED_DB) --out build/signoff/early-compact

# The long-haul derivative: lock, design and bench, and the early checks on
# its placement
DEEP_PLACED_DB = build/flow/results/ihp-sg13g2/cliffrose_acm/deep/3_place.odb
deep-bench:
	signoff run $(DEEP_SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-deep

deep-early: $(DEEP_PLACED_DB)
	signoff run $(DEEP_SIGNOFF) -j $(SIGNOFF_JOBS) --early $(DEEP_PLACED_DB) --out build/signoff/early-deep

# The derivative's 133.3 MHz grade: its lock and design description, and the
# early checks on the same placement. Its bench is the 133.3 MHz grade's of
# revision A (the same RTL and design file), which bench-133 runs.
compact-early-133: $(COMPACT_PLACED_DB)
	signoff run $(COMPACT_SIGNOFF_133) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/design-compact-133
	signoff run $(COMPACT_SIGNOFF_133) -j $(SIGNOFF_JOBS) --early $(COMPACT_PLACED_DB) --out build/signoff/early-compact-133

# Every level from a clean checkout: revision A's flow to GDS and its closure
# rounds, revision B's ECO and revision A1's metal-only change on that
# database, the compact and long-haul derivatives' flows and closure rounds
# beside revision A's (they need no database of revision A), the project's own
# checks of what the command does not measure, and the command on every
# configuration. Revision A's sign-off at both grades runs beside revision B's
# ECO, which reads only its own extraction of revision A
# (build/signoff/revb-start). Revision B's sign-off runs beside revision A1's
# change, and revision A1's two grades beside each other. Each derivative's own
# checks run once its build is done, and the derivatives' three sign-offs run
# side by side after the others, since a fourth sign-off beside three ran the
# machine out of memory. The hashes of every result file are written to
# build/hashes.txt, for the next release to compare with (make hashes). Every
# check runs even when an earlier one fails, and any failure fails make. Logs of the background
# runs are printed at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
SIGNOFF_A_LOG = build/signoff-cliffrose_acm.log
SIGNOFF_133_LOG = build/signoff-cliffrose_acm_133.log
SIGNOFF_B_LOG = build/signoff-cliffrose_acm_revb.log
SIGNOFF_A1_LOG = build/signoff-cliffrose_acm_a1.log
SIGNOFF_A1_133_LOG = build/signoff-cliffrose_acm_a1_133.log
SIGNOFF_COMPACT_LOG = build/signoff-cliffrose_acm_compact.log
SIGNOFF_COMPACT_133_LOG = build/signoff-cliffrose_acm_compact_133.log
SIGNOFF_DEEP_LOG = build/signoff-cliffrose_acm_deep.log
COMPACT_BUILD_LOG = build/compact-build.log
DEEP_BUILD_LOG = build/deep-build.log
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory compact-build > $(COMPACT_BUILD_LOG) 2>&1 & compact_build=$$!; \
	$(MAKE) --no-print-directory deep-build > $(DEEP_BUILD_LOG) 2>&1 & deep_build=$$!; \
	if ! $(MAKE) --no-print-directory finish eco; then \
		wait $$compact_build $$deep_build; tail -40 $(COMPACT_BUILD_LOG) $(DEEP_BUILD_LOG); exit 1; fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_A_LOG) 2>&1 & revision_a=$$!; \
	signoff run $(SIGNOFF_CONFIG_133) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_133_LOG) 2>&1 & grade_133=$$!; \
	$(MAKE) --no-print-directory -k project-checks FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
		FINAL_SPEF=$(ECO_RESULTS)/6_final.spef FINAL_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory revb-start-parasitics room-paths revb-eco revb-finish revb-checks \
		ROOM_SPEF=$(REVB_PARASITICS)/slow_1p08V_125C.spef || status=1; \
	signoff run signoff/cliffrose_acm_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_B_LOG) 2>&1 & revision_b=$$!; \
	$(MAKE) --no-print-directory a1 a1-checks || status=1; \
	signoff run signoff/cliffrose_acm_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_A1_LOG) 2>&1 & revision_a1=$$!; \
	signoff run signoff/cliffrose_acm_a1_133.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_A1_133_LOG) 2>&1 & grade_a1_133=$$!; \
	compact=0; \
	if wait $$compact_build; then \
		compact=1; $(MAKE) --no-print-directory compact-project-checks || status=1; \
	else \
		status=1; tail -40 $(COMPACT_BUILD_LOG); echo "the compact derivative's build failed" > $(SIGNOFF_COMPACT_LOG); \
	fi; \
	deep=0; \
	if wait $$deep_build; then \
		deep=1; $(MAKE) --no-print-directory deep-project-checks || status=1; \
	else \
		status=1; tail -40 $(DEEP_BUILD_LOG); echo "the long-haul derivative's build failed" > $(SIGNOFF_DEEP_LOG); \
	fi; \
	for job in $$revision_a $$grade_133 $$revision_b $$revision_a1 $$grade_a1_133; do wait $$job || status=1; done; \
	$(MAKE) --no-print-directory a1-paths || status=1; \
	$(MAKE) --no-print-directory hashes-write || status=1; \
	jobs=""; \
	if [ $$compact = 1 ]; then \
		signoff run $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_COMPACT_LOG) 2>&1 & jobs="$$jobs $$!"; \
		signoff run $(COMPACT_SIGNOFF_133) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_COMPACT_133_LOG) 2>&1 & jobs="$$jobs $$!"; \
	else \
		echo "the compact derivative's build failed" > $(SIGNOFF_COMPACT_133_LOG); \
	fi; \
	if [ $$deep = 1 ]; then \
		signoff run $(DEEP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DEEP_LOG) 2>&1 & jobs="$$jobs $$!"; \
	fi; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$compact = 1 ]; then $(MAKE) --no-print-directory compact-room-paths || status=1; fi; \
	if [ $$deep = 1 ]; then $(MAKE) --no-print-directory deep-room-paths || status=1; fi; \
	cat $(SIGNOFF_A_LOG) $(SIGNOFF_133_LOG) $(SIGNOFF_B_LOG) $(SIGNOFF_A1_LOG) $(SIGNOFF_A1_133_LOG) \
		$(SIGNOFF_COMPACT_LOG) $(SIGNOFF_COMPACT_133_LOG) $(SIGNOFF_DEEP_LOG); \
	exit $$status

clean:
	rm -rf build/flow build/signoff

# Layout pictures for the README, from the placed and the final database
PICTURE_STAGE ?= 3_place
PICTURE_VARIANT ?= base
PICTURE_OUT ?= doc/layout_$(PICTURE_STAGE).png
picture:
	mkdir -p build/pictures
	ACM_PICTURE_ODB=build/flow/results/ihp-sg13g2/cliffrose_acm/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb \
	ACM_PICTURE_BOXES=build/pictures/$(PICTURE_VARIANT)_$(PICTURE_STAGE).txt openroad -exit -no_init scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py build/pictures/$(PICTURE_VARIANT)_$(PICTURE_STAGE).txt $(PICTURE_OUT)

# Merger loop and SRAM read paths by name, at the slow corner
PATHS_STAGE ?= 3_place
paths:
	ACM_PATHS_ODB=build/flow/results/ihp-sg13g2/cliffrose_acm/base/$(PATHS_STAGE).odb \
	openroad -exit -no_init -threads 4 scripts/report_paths.tcl | tee build/paths_$(PATHS_STAGE).txt

# Four-state run in Icarus Verilog: no control output unknown after reset
.PHONY: xstate xstate-case
xstate:
	scripts/xstate.sh

# The four-state check must fail on a run that skips the reset
xstate-case:
	if XSTATE_BUILD=build/xstate/case scripts/xstate.sh $$(cat tests/cases/xstate_skip_reset.args); then \
		echo "xstate-case: the check passed a run without reset"; exit 1; fi
	grep -q "^XSTATE FAIL: unknown control outputs" build/xstate/case/run.log || \
		{ echo "xstate-case: the check failed without finding unknown outputs"; exit 1; }
	@echo "xstate rejected the run without reset"

# The resets run with edge checks bound to the microwave side of the RTL.
# Sign-off's bench may not reach inside the design, so the checks are built
# here alone.
MW_EDGES_BUILD = build/mw_edges
MW_EDGES_RTL = rtl
MW_EDGES_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MW_EDGES_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
MW_EDGES_SRAM = $(MW_EDGES_KIT)/sg13g2_sram/verilog
.PHONY: mw-edges mw-edges-case
mw-edges:
	mkdir -p $(MW_EDGES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--Mdir $(MW_EDGES_BUILD)/obj --top-module cliffrose_acm_tb -o bench \
		$(MW_EDGES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(MW_EDGES_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(MW_EDGES_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(MW_EDGES_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(MW_EDGES_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		$(patsubst rtl/%,$(MW_EDGES_RTL)/%,$(MW_EDGES_FILES)) \
		tb/acm_reference_model.sv tb/cliffrose_acm_tb.sv tests/mw_edges/acm_mw_edge_check.sv \
		> $(MW_EDGES_BUILD)/build.log 2>&1 || { tail -20 $(MW_EDGES_BUILD)/build.log; exit 1; }
	$(MW_EDGES_BUILD)/obj/bench +test=resets +seed=5 +period_ns=8.333 > $(MW_EDGES_BUILD)/run.log 2>&1; \
		grep -m5 "ERROR" $(MW_EDGES_BUILD)/run.log; ! grep -q "BENCH FAIL" $(MW_EDGES_BUILD)/run.log && grep -qx "BENCH PASS" $(MW_EDGES_BUILD)/run.log

# The edge check must fail on the RTL of b5c62ce, whose microwave reset acts
# between clk_mw edges
MW_EDGES_CASE = build/mw_edges_case
MW_EDGES_CASE_COMMIT = b5c62ce
mw-edges-case:
	rm -rf $(MW_EDGES_CASE)
	mkdir -p $(MW_EDGES_CASE)/rtl
	for file in $(MW_EDGES_FILES); do \
		git show $(MW_EDGES_CASE_COMMIT):$$file > $(MW_EDGES_CASE)/$$file || exit 1; done
	if $(MAKE) --no-print-directory mw-edges MW_EDGES_BUILD=$(MW_EDGES_CASE) MW_EDGES_RTL=$(MW_EDGES_CASE)/rtl; then \
		echo "mw-edges-case: the check passed the RTL of $(MW_EDGES_CASE_COMMIT)"; exit 1; fi
	grep -q "^ERROR at .* saw .* change between clk_mw edges" $(MW_EDGES_CASE)/run.log || \
		{ echo "mw-edges-case: the run failed without an edge-check error"; exit 1; }
	@echo "mw-edges rejected the RTL of $(MW_EDGES_CASE_COMMIT)"

# Revision A's RTL against the RTL of the freeze commit (2c0b5fe), formally
.PHONY: freeze-equivalence freeze-equivalence-case
freeze-equivalence:
	scripts/freeze_equivalence.sh

# The proof must fail when the ingresses take one descriptor too many
freeze-equivalence-case:
	if EQUIVALENCE_BUILD=build/equivalence-case scripts/freeze_equivalence.sh tests/cases/queue_room_off_by_one.sed \
		> build/equivalence-case.log 2>&1; then echo "freeze-equivalence-case: the proof passed a changed room check"; exit 1; fi
	grep -q "are unproven" build/equivalence-case.log && grep -q "^equivalence: FAIL" build/equivalence-case.log || \
		{ cat build/equivalence-case.log; echo "freeze-equivalence-case: the proof failed without unproven cells"; exit 1; }
	@echo "freeze-equivalence rejected the changed room check"

# Result files of every level against release 1.7's (GDS and SPEF carry
# their writing time and are left out; make base-xor compares the GDS).
# Netlists that carry source attributes are compared with those blanked.
RELEASE_HASHES = runs/hashes-1.7.txt
HASH_VARIANTS = base closure1 closure revb a1 a1_synth compact compact_closure1 compact_closure2 compact_closure \
	deep deep_closure1 deep_closure2 deep_closure
.PHONY: hashes hashes-write hashes-case base-xor base-xor-case
hashes:
	python3 scripts/db_hashes.py compare build/flow/results/ihp-sg13g2/cliffrose_acm $(RELEASE_HASHES) $(HASH_VARIANTS)

# The list of this build, every variant of every level
HASH_WRITE_VARIANTS = $(HASH_VARIANTS)
hashes-write:
	python3 scripts/db_hashes.py write build/flow/results/ihp-sg13g2/cliffrose_acm $(HASH_WRITE_VARIANTS) > build/hashes.txt
	test -s build/hashes.txt

# The comparison must fail on a list whose synthesis hash of revision A is
# changed, pass revision A's netlist with every source line moved, and fail it
# with one cell's master changed
HASH_CASES = build/cases/hashes
hashes-case:
	mkdir -p $(HASH_CASES)/moved/base $(HASH_CASES)/changed/base
	sed -f tests/cases/hashes_changed.sed $(RELEASE_HASHES) > $(HASH_CASES)/hashes_changed.txt
	if python3 scripts/db_hashes.py compare build/flow/results/ihp-sg13g2/cliffrose_acm $(HASH_CASES)/hashes_changed.txt base \
		> $(HASH_CASES)/hashes_changed.log 2>&1; then echo "hashes-case: the comparison passed a changed hash"; exit 1; fi
	grep -q "^DIFFERS base/1_synth.odb" $(HASH_CASES)/hashes_changed.log || { echo "hashes-case: the comparison failed without finding the change"; exit 1; }
	grep "^base/1_2_yosys.v stripped " $(RELEASE_HASHES) > $(HASH_CASES)/netlist.txt
	sed 's/\.sv:\([0-9]\)/.sv:1\1/g' build/flow/results/ihp-sg13g2/cliffrose_acm/base/1_2_yosys.v > $(HASH_CASES)/moved/base/1_2_yosys.v
	! cmp -s $(HASH_CASES)/moved/base/1_2_yosys.v build/flow/results/ihp-sg13g2/cliffrose_acm/base/1_2_yosys.v
	python3 scripts/db_hashes.py compare $(HASH_CASES)/moved $(HASH_CASES)/netlist.txt base > $(HASH_CASES)/moved.log 2>&1 || \
		{ cat $(HASH_CASES)/moved.log; echo "hashes-case: the comparison failed a netlist whose source lines moved"; exit 1; }
	sed -f tests/cases/netlist_master_changed.sed $(HASH_CASES)/moved/base/1_2_yosys.v > $(HASH_CASES)/changed/base/1_2_yosys.v
	! cmp -s $(HASH_CASES)/changed/base/1_2_yosys.v $(HASH_CASES)/moved/base/1_2_yosys.v
	if python3 scripts/db_hashes.py compare $(HASH_CASES)/changed $(HASH_CASES)/netlist.txt base > $(HASH_CASES)/changed.log 2>&1; then \
		echo "hashes-case: the comparison passed a netlist with a changed cell"; exit 1; fi
	grep -q "^DIFFERS base/1_2_yosys.v .* with source attributes blanked" $(HASH_CASES)/changed.log || \
		{ echo "hashes-case: the comparison failed without finding the changed cell"; exit 1; }
	@echo "hashes rejected the changed synthesis hash and the changed cell, and passed the moved source lines"

# Base layers of revision A's closing GDS against another build's, such as
# release 1.4's rebuilt from its commit: BASE_REFERENCE_GDS names that file.
PYTHON_EXE ?= python3
BASE_GDS = build/flow/results/ihp-sg13g2/cliffrose_acm/closure/6_final.gds
base-xor:
	test -n "$(BASE_REFERENCE_GDS)" || { echo "base-xor: set BASE_REFERENCE_GDS"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py $(BASE_GDS) $(BASE_REFERENCE_GDS)

# The XOR must fail on a copy with one standard cell moved by a site
base-xor-case:
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/gds_move_cell.py $(BASE_GDS) build/cases/moved_cell.gds
	if $(PYTHON_EXE) scripts/gds_xor.py build/cases/moved_cell.gds $(BASE_GDS) > build/cases/base_xor.log 2>&1; then \
		echo "base-xor-case: the XOR passed a moved cell"; exit 1; fi
	grep -q "^FAIL: base layers differ" build/cases/base_xor.log || { echo "base-xor-case: the XOR failed without finding the move"; exit 1; }
	grep "shapes differ" build/cases/base_xor.log | head -3
	@echo "base-xor rejected the moved cell"
