# Hand-off views of cliffrose_acm for chip integration, one folder a revision

VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_DESIGN = cliffrose_acm
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_SIGNOFF_JOBS ?= 2

# Revision A
VIEWS_RESULTS_revA ?= build/flow/results/ihp-sg13g2/cliffrose_acm/closure
VIEWS_SIGNOFF_revA ?= signoff/cliffrose_acm.toml
VIEWS_SIGNOFF_OUT_revA ?= build/signoff/views-revA
VIEWS_PINS_revA ?= flow/cliffrose_acm.pins
VIEWS_CONSTRAINTS_revA ?= constraints
VIEWS_SRAMS_revA = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Revision A's functional constraints read the core period from CORE_PERIOD.
# Its view of each grade sets it first: cliffrose_acm_func.sdc is the
# 120 MHz grade and cliffrose_acm_func_133.sdc the 133.3 MHz grade.
VIEWS_PERIOD_revA = 8.333
VIEWS_GRADE_SDC_revA = _func_133.sdc

# Revision B
VIEWS_RESULTS_revB ?= build/flow/results/ihp-sg13g2/cliffrose_acm/revb
VIEWS_SIGNOFF_revB ?= signoff/cliffrose_acm_revb.toml
VIEWS_SIGNOFF_OUT_revB ?= build/signoff/views-revB
VIEWS_PINS_revB ?= eco/cliffrose_acm_revb.pins
VIEWS_CONSTRAINTS_revB ?= eco
VIEWS_SRAMS_revB = $(VIEWS_SRAMS_revA)

# Revision A1, revision A's layout changed in metal, with revision A's pins
# and constraints of each grade
VIEWS_RESULTS_revA1 ?= build/flow/results/ihp-sg13g2/cliffrose_acm/a1
VIEWS_SIGNOFF_revA1 ?= signoff/cliffrose_acm_a1.toml
VIEWS_SIGNOFF_OUT_revA1 ?= build/signoff/views-revA1
VIEWS_PINS_revA1 ?= flow/cliffrose_acm.pins
VIEWS_CONSTRAINTS_revA1 ?= constraints
VIEWS_SRAMS_revA1 = $(VIEWS_SRAMS_revA)
VIEWS_PERIOD_revA1 = 8.333
VIEWS_GRADE_SDC_revA1 = _func_133.sdc

# The compact derivative, revision A's netlist and constraints in the smaller
# outline, at both grades
VIEWS_RESULTS_compact ?= build/flow/results/ihp-sg13g2/cliffrose_acm/compact_closure
VIEWS_SIGNOFF_compact ?= signoff/cliffrose_acm_compact.toml
VIEWS_SIGNOFF_OUT_compact ?= build/signoff/views-compact
VIEWS_PINS_compact ?= flow/cliffrose_acm_compact.pins
VIEWS_CONSTRAINTS_compact ?= constraints
VIEWS_SRAMS_compact = $(VIEWS_SRAMS_revA)
VIEWS_PERIOD_compact = 8.333
VIEWS_GRADE_SDC_compact = _func_133.sdc

# The long-haul derivative, with deeper SRAMs in a taller die, on revision A's
# pins and constraints. It is a 120 MHz part only, so it has no view of the
# 133.3 MHz grade.
VIEWS_RESULTS_deep ?= build/flow/results/ihp-sg13g2/cliffrose_acm/deep_closure
VIEWS_SIGNOFF_deep ?= signoff/cliffrose_acm_deep.toml
VIEWS_SIGNOFF_OUT_deep ?= build/signoff/views-deep
VIEWS_PINS_deep ?= flow/cliffrose_acm.pins
VIEWS_CONSTRAINTS_deep ?= constraints
VIEWS_SRAMS_deep = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_PERIOD_deep = 8.333
VIEWS_GRADE_SDC_deep =

# Liberty of a corner and revision
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C. Each
# revision reads only the Liberty of its own SRAMs (VIEWS_SRAMS_*).
VIEWS_CELL_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_SRAM_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
views_sram_corner = $(patsubst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
views_liberty = $(VIEWS_CELL_LIBERTY)/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(VIEWS_SRAMS_$(2)),$(VIEWS_SRAM_LIBERTY)/$(sram)_$(call views_sram_corner,$(1)).lib)

views_inputs = $(VIEWS_RESULTS_$(1))/6_final.odb $(VIEWS_RESULTS_$(1))/6_final.gds $(VIEWS_SIGNOFF_$(1)) \
	$(VIEWS_PINS_$(1)) $(foreach mode,$(VIEWS_MODES),$(VIEWS_CONSTRAINTS_$(1))/$(mode).sdc)

.PHONY: views views-cases

views: views-revA views-revB views-revA1 views-compact views-deep

# Views of one revision
# Inputs are looked for first, so that a revision still being written stops
# with the names of what it lacks.
define views_revision
ifeq ($(strip $(VIEWS_SRAMS_$(1))),)
$$(error views-$(1) has no SRAM list (VIEWS_SRAMS_$(1)))
endif

views_$(1)_dir = $(VIEWS_DIR)/$(1)
views_$(1)_work = $(VIEWS_WORK)/$(1)
views_$(1)_parasitics = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_OUT_$(1))/parasitics/$(corner).spef)
views_$(1)_files = $(addprefix $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN),.gds .lef .v .pins \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc) $(VIEWS_GRADE_SDC_$(1)))

.PHONY: views-$(1) views-files-$(1)
views-$(1):
	@missing=; \
	for file in $(call views_inputs,$(1)); do test -f $$$$file || missing="$$$$missing $$$$file"; done; \
	if [ -n "$$$$missing" ]; then echo "views-$(1): missing inputs:$$$$missing"; exit 1; fi
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) views-files-$(1)
	mkdir -p $$(views_$(1)_work)
	python3 scripts/check_views.py $$(views_$(1)_dir) > $$(views_$(1)_work)/check_views.log 2>&1; \
		status=$$$$?; cat $$(views_$(1)_work)/check_views.log; exit $$$$status

views-files-$(1): $$(views_$(1)_files)

# Sign-off's extraction gives the parasitics of every corner.
$$(views_$(1)_parasitics) &: $(VIEWS_RESULTS_$(1))/6_final.odb
	signoff run $(VIEWS_SIGNOFF_$(1)) --only parasitics -j $(VIEWS_SIGNOFF_JOBS) --out $(VIEWS_SIGNOFF_OUT_$(1))

$$(views_$(1)_dir)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(views_$(1)_dir)/$(VIEWS_DESIGN).pins: $(VIEWS_PINS_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$$(views_$(1)_dir)/$(VIEWS_DESIGN)_%.sdc: $(VIEWS_CONSTRAINTS_$(1))/%.sdc
	mkdir -p $$(@D)
	$(if $(VIEWS_PERIOD_$(1)),if [ $$* = func ]; then { echo "set CORE_PERIOD $(VIEWS_PERIOD_$(1))"; cat $$<; } > $$@; else cp $$< $$@; fi,cp $$< $$@)

ifneq ($(VIEWS_GRADE_SDC_$(1)),)
$$(views_$(1)_dir)/$(VIEWS_DESIGN)_func_133.sdc: $(VIEWS_CONSTRAINTS_$(1))/func.sdc
	mkdir -p $$(@D)
	{ echo "set CORE_PERIOD 7.5"; cat $$<; } > $$@
endif

$$(views_$(1)_dir)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_SIGNOFF_OUT_$(1))/parasitics/%.spef
	mkdir -p $$(@D)
	cp $$< $$@

$$(views_$(1)_dir)/$(VIEWS_DESIGN).lef $$(views_$(1)_dir)/$(VIEWS_DESIGN).v &: $(VIEWS_RESULTS_$(1))/6_final.odb scripts/views.tcl
	mkdir -p $$(@D) $$(views_$(1)_work)
	VIEWS_ODB=$$< VIEWS_LEF=$$(views_$(1)_work)/$(VIEWS_DESIGN).lef VIEWS_NETLIST=$$(views_$(1)_work)/$(VIEWS_DESIGN).v \
		flock $(VIEWS_WORK)/openroad.lock openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl \
		> $$(views_$(1)_work)/abstract.log 2>&1 || { tail -20 $$(views_$(1)_work)/abstract.log; exit 1; }
	mv $$(views_$(1)_work)/$(VIEWS_DESIGN).lef $$(views_$(1)_work)/$(VIEWS_DESIGN).v $$(@D)

# The timing model's constraints are the functional mode's without the input
# drivers, since write_timing_model would count the clock port's driver into
# every arc.
$$(views_$(1)_work)/func_model.sdc: $(VIEWS_CONSTRAINTS_$(1))/func.sdc
	mkdir -p $$(@D)
	$(if $(VIEWS_PERIOD_$(1)),echo "set CORE_PERIOD $(VIEWS_PERIOD_$(1))" > $$@,: > $$@)
	sed '/^[[:space:]]*set_driving_cell\b/d' $$< >> $$@
	if grep -q set_driving_cell $$@; then echo "$$@: set_driving_cell is left"; exit 1; fi

# One openroad session a corner, with only that corner's Liberty loaded
$$(views_$(1)_dir)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_RESULTS_$(1))/6_final.odb $(VIEWS_SIGNOFF_OUT_$(1))/parasitics/%.spef \
		$$(views_$(1)_work)/func_model.sdc scripts/views.tcl
	mkdir -p $$(@D) $$(views_$(1)_work)
	VIEWS_CORNER=$$* VIEWS_LIBERTY="$$(call views_liberty,$$*,$(1))" VIEWS_ODB=$$< \
	VIEWS_SPEF=$(VIEWS_SIGNOFF_OUT_$(1))/parasitics/$$*.spef VIEWS_SDC=$$(views_$(1)_work)/func_model.sdc \
	VIEWS_TIMING_MODEL=$$(views_$(1)_work)/$(VIEWS_DESIGN)_$$*.lib \
		flock $(VIEWS_WORK)/openroad.lock openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl \
		> $$(views_$(1)_work)/timing_model_$$*.log 2>&1 || { tail -20 $$(views_$(1)_work)/timing_model_$$*.log; exit 1; }
	mv $$(views_$(1)_work)/$(VIEWS_DESIGN)_$$*.lib $$@
endef

$(foreach revision,revA revB revA1 compact deep,$(eval $(call views_revision,$(revision))))

# Broken cases
# check_views must reject each of them against revision A's views: a pin order
# file with a renamed pin, a LEF with a pin moved to the far edge, a LEF with
# a supply pin on Metal5, a LEF with an input declared as an output, and the
# slow model standing in for the fast one.
views_cases_work = $(VIEWS_WORK)/cases

# Arguments: case name, check_views arguments, text expected after "FAIL:".
define views_case
	if python3 scripts/check_views.py $(views_revA_dir) $(2) > $(views_cases_work)/$(1).log 2>&1; then \
		echo "views-cases: check_views passed $(1)"; exit 1; fi
	grep -q "^FAIL: .*$(3)" $(views_cases_work)/$(1).log || \
		{ echo "views-cases: check_views failed $(1) without finding '$(3)'"; exit 1; }
	grep "^FAIL" $(views_cases_work)/$(1).log
endef

views-cases: views-revA
	mkdir -p $(views_cases_work)
	sed -f tests/cases/views_moved_pin.sed $(views_revA_dir)/$(VIEWS_DESIGN).lef > $(views_cases_work)/moved_pin.lef
	sed -f tests/cases/views_supply_layer.sed $(views_revA_dir)/$(VIEWS_DESIGN).lef > $(views_cases_work)/supply_layer.lef
	sed -f tests/cases/views_direction.sed $(views_revA_dir)/$(VIEWS_DESIGN).lef > $(views_cases_work)/direction.lef
	$(call views_case,renamed_pin,--pins tests/cases/views_renamed_pin.pins,pin m_axis_tend of the pin order file is missing)
	$(call views_case,moved_pin,--lef $(views_cases_work)/moved_pin.lef,pin m_axis_tlast is not on the east edge)
	$(call views_case,supply_layer,--lef $(views_cases_work)/supply_layer.lef,supply pin VSS has shapes on Metal5)
	$(call views_case,direction,--lef $(views_cases_work)/direction.lef,pin m_axis_tready is output)
	$(call views_case,slow_as_fast,--liberty fast_1p32V_m40C=$(views_revA_dir)/$(VIEWS_DESIGN)_slow_1p08V_125C.lib,does not fall from the slow to the fast model)
	@echo "check_views rejected every broken case"
