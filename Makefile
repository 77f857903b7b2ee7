# Mackenzie-SRP build and checks
#
# LANES chooses the configuration of every target (flow/lanes.mk). The
# default builds in build/ and signs off as srp_tile, srp_cond and srp_top.
# make LANES=4 <target> builds in build/lanes4/ and signs off as
# srp_tile-lanes4 and so on, in build/signoff/srp_tile-lanes4.

SHELL := /bin/bash
LEVELS := srp_tile srp_cond srp_top
THREADS ?= 7
JOBS ?= 12
SIGNOFF_JOBS ?= 5
PYTHON ?= python3

include flow/lanes.mk
export THREADS

.PHONY: all test model cases bench bench-short bench-lanes descriptions mutants early flow-ci floorplan-check own-checks picture \
  signoff layouts final-checks synth place clean \
  unit-cells layout-srp_tile layout-srp_cond layout-srp_top signoff-srp_tile signoff-srp_cond signoff-srp_top \
  handoff handoff-check pin-order insertion-delays budgets

all: test

include flow/handoff.mk

# Design description of each level, which a configuration other than the
# default reads from its build folder, with its RTL defines added for the
# design and for the bench
DESIGN_srp_tile = designs/srp_tile.json
DESIGN_srp_cond = designs/srp_cond.json
DESIGN_srp_top = design.json

# Sign-off variables of a level in this configuration (the [vars] of
# signoff/<level>.toml), none for the default. Like the two below, it starts
# with a space and follows its neighbour directly.
signoff_vars = $(if $(SIGNOFF_VARIANT), -D variant=$(SIGNOFF_VARIANT) -D build=$(BUILD_ROOT) -D design=$(BUILD_ROOT)/$(DESIGN_$(1)))

# The configuration's RTL defines and sign-off run names, as the project's
# own checks take them
SIM_DEFINES = $(if $(RTL_DEFINES), $(foreach define,$(RTL_DEFINES),--define $(define)))
VARIANT_ARGS = $(if $(SIGNOFF_VARIANT), --variant=$(SIGNOFF_VARIANT))

# The lane count that CI tests beside the default
OTHER_LANES := $(filter-out $(DEFAULT_LANES),2 4)

# CI entry point, as the README gives it. The default configuration's test
# takes the other lane count's short bench along.
test: model bench mutants flow-ci early floorplan-check own-checks $(if $(SIGNOFF_VARIANT),,bench-lanes)

# Reference model self-test
model:
	$(PYTHON) model/test_model.py

# Test cases from the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

# The committed design descriptions with the RTL defines of a configuration
# other than the default, in its build folder; nothing for the default
descriptions:
ifneq ($(SIGNOFF_VARIANT),)
	@$(foreach level,$(LEVELS),$(PYTHON) scripts/design_defines.py $(DESIGN_$(level)) $(BUILD_ROOT)/$(DESIGN_$(level)) $(RTL_DEFINES) || exit 1;)
endif

# Lock, design description, testbench and its coverage at every level
bench: descriptions
	@$(foreach level,$(LEVELS),\
	  signoff run signoff/$(level).toml$(call signoff_vars,$(level)) -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD_ROOT)/checks/$(level).bench || exit 1;)

# Lock and design description at every level, and the testbench without its
# coverage at the top. The partitions' benches are the top's testbench.
bench-short: descriptions
	@$(foreach level,srp_tile srp_cond,\
	  signoff run signoff/$(level).toml$(call signoff_vars,$(level)) -j $(JOBS) --only lock,design --out $(BUILD_ROOT)/checks/$(level).design || exit 1;)
	signoff run signoff/srp_top.toml$(call signoff_vars,srp_top) -j $(JOBS) --only lock,design,bench --out $(BUILD_ROOT)/checks/srp_top.bench

# The short bench of the other lane count, which CI runs beside the default
bench-lanes:
	$(MAKE) --no-print-directory bench-short LANES=$(OTHER_LANES)

# Mutants of every level, with the top-level testbench
mutants: descriptions
	@$(foreach level,$(LEVELS),\
	  signoff run signoff/$(level).toml$(call signoff_vars,$(level)) -j $(JOBS) --only mutants --out $(BUILD_ROOT)/checks/$(level).mutants || exit 1;)

# Flow through placement of the main partition
flow-ci:
	$(MAKE) -f flow/flow.mk LEVEL=srp_tile place

# Constraints and taps of every level before routing
early: flow-ci descriptions
	signoff run signoff/srp_tile.toml$(call signoff_vars,srp_tile) -j $(JOBS) --early $(BUILD_ROOT)/srp_tile/3_place.odb --out $(BUILD_ROOT)/checks/srp_tile.early
	$(MAKE) -f flow/flow.mk LEVEL=srp_cond synth
	signoff run signoff/srp_cond.toml$(call signoff_vars,srp_cond) -j $(JOBS) --early $(BUILD_ROOT)/srp_cond/1_synth.v --out $(BUILD_ROOT)/checks/srp_cond.early
	$(MAKE) -f flow/flow.mk LEVEL=srp_top synth
	signoff run signoff/srp_top.toml$(call signoff_vars,srp_top) -j $(JOBS) --early $(BUILD_ROOT)/srp_top/1_synth.v --out $(BUILD_ROOT)/checks/srp_top.early

# Floorplan and scan targets of the placed tile
floorplan-check: flow-ci
	openroad -exit -no_init scripts/check_floorplan.tcl

# The project's own checks of what sign-off does not measure, on the placed tile
own-checks: flow-ci
	$(PYTHON) scripts/checks/four_state.py --work $(BUILD_ROOT)/checks/srp_top.four_state$(SIM_DEFINES)
	$(PYTHON) scripts/checks/scan_shift.py srp_tile --stage 3_place --build $(BUILD_ROOT)$(SIM_DEFINES)
	LEVEL=srp_tile DATABASE=$(BUILD_ROOT)/srp_tile/3_place.odb openroad -exit -no_init scripts/checks/sram_paths.tcl
	DATABASES=$(BUILD_ROOT)/srp_tile/3_place.odb openroad -exit -no_init scripts/checks/floorplan_figures.tcl

# Every level from its RTL to GDS, the partitions side by side, then a whole
# sign-off run of each level, the project's own checks on the final layouts
# and the hand-off views. Each step runs, and the target fails if any failed.
# A sign-off run whose every miss stands in signoff/pending ends SIGNOFF OPEN
# and passes here. Nothing but a level's own whole run writes its folder
# under build/signoff (srp_tile, or srp_tile-lanes4 for LANES=4), and the
# top's run starts only after the partitions' runs have ended, since its
# power and levels checks read their folders. Each whole run writes its
# figures to runs/signoff.csv, which is committed with the record of the run.
signoff:
	@mkdir -p $(BUILD_ROOT)/checks; rm -f $(BUILD_ROOT)/checks/signoff-*.status; status=0; \
	$(MAKE) -k -j3 signoff-srp_top || status=1; \
	for level in $(LEVELS); do \
	  result=$$(cat $(BUILD_ROOT)/checks/signoff-$$level.status 2>/dev/null || echo "not run"); \
	  echo "$$level$(SIGNOFF_VARIANT): sign-off exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

layouts: layout-srp_top

layout-srp_tile layout-srp_cond:
	$(MAKE) -f flow/flow.mk LEVEL=$(@:layout-%=%) finish views

layout-srp_top: layout-srp_tile layout-srp_cond
	$(MAKE) -f flow/flow.mk LEVEL=srp_top finish views

signoff-srp_tile: layout-srp_tile
signoff-srp_cond: layout-srp_cond
signoff-srp_top: layout-srp_top signoff-srp_tile signoff-srp_cond

signoff-srp_tile signoff-srp_cond signoff-srp_top: descriptions
	@mkdir -p $(BUILD_ROOT)/checks; \
	for partition in $(if $(filter signoff-srp_top,$@),srp_tile srp_cond); do \
	  test -f $(SIGNOFF_DIR)/$$partition$(SIGNOFF_VARIANT)/report.json || { echo "no whole sign-off run of $$partition$(SIGNOFF_VARIANT)"; exit 1; }; \
	done; \
	signoff run signoff/$(@:signoff-%=%).toml$(call signoff_vars,$(@:signoff-%=%)) -j $(SIGNOFF_JOBS) --record > $(BUILD_ROOT)/checks/$@.log 2>&1; \
	echo $$? > $(BUILD_ROOT)/checks/$@.status; tail -n 2 $(BUILD_ROOT)/checks/$@.log

# Cells and area of each level by unit, from a synthesis that keeps the units apart
unit-cells:
	@for level in $(LEVELS); do \
	  LEVEL=$$level BUILD=$(BUILD_ROOT)/unit_cells yosys -q -c scripts/unit_cells.tcl || exit 1; \
	done

# The project's own checks on the final layouts and the sign-off runs'
# netlists and parasitics. Each runs, and the target fails if any failed.
# The Tcl checks take the configuration from BUILD_ROOT, SIGNOFF_DIR and
# SIGNOFF_VARIANT (flow/lanes.mk).
FINAL_CHECKS = \
  "$(PYTHON) scripts/checks/four_state.py --work $(BUILD_ROOT)/checks/srp_top.four_state$(SIM_DEFINES)" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_tile --stage 6_final --build $(BUILD_ROOT)$(SIM_DEFINES)" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_cond --stage 6_final --build $(BUILD_ROOT)$(SIM_DEFINES)" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_top --stage 6_final --build $(BUILD_ROOT)$(SIM_DEFINES)" \
  "LEVEL=srp_tile DATABASE=$(BUILD_ROOT)/srp_tile/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "LEVEL=srp_cond DATABASE=$(BUILD_ROOT)/srp_cond/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "LEVEL=srp_top DATABASE=$(BUILD_ROOT)/srp_top/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "DATABASES='$(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/6_final.odb)' openroad -exit -no_init scripts/checks/floorplan_figures.tcl" \
  "LEVEL=srp_tile openroad -exit -no_init scripts/check_floorplan.tcl" \
  "LEVEL=srp_cond openroad -exit -no_init scripts/check_floorplan.tcl" \
  "LEVEL=srp_top openroad -exit -no_init scripts/check_floorplan.tcl" \
  "sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl" \
  "sta -no_init -no_splash -exit scripts/checks/clock_levels.tcl" \
  "$(PYTHON) scripts/checks/ir_sum.py --signoff $(SIGNOFF_DIR)$(VARIANT_ARGS)"
final-checks:
	@mkdir -p $(BUILD_ROOT)/checks; failed=""; \
	for command in $(FINAL_CHECKS); do \
	  echo "== $$command"; \
	  bash -c "$$command" || failed="$$failed\n  $$command"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "final checks failed:$$failed"; exit 1; fi; \
	echo "final checks: all passed"

# Layout picture of a level's stage, for example: make picture LEVEL=srp_top STAGE=3_place
# The top is drawn with each partition's own cells inside it.
STAGE ?= 3_place
PICTURE_LEVELS = $(if $(filter srp_top,$(LEVEL)),srp_tile srp_cond) $(LEVEL)
picture:
	@for level in $(PICTURE_LEVELS); do \
	  LEVEL=$$level DATABASE=$(BUILD_ROOT)/$$level/$(STAGE).odb SHAPES=$(BUILD_ROOT)/$$level/reports/$(STAGE).shapes \
	    openroad -exit -no_init scripts/layout_shapes.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/layout_picture.py $(BUILD_ROOT)/$(LEVEL)/reports/$(STAGE).shapes $(BUILD_ROOT)/$(LEVEL)/reports/$(STAGE).png \
	  $(if $(filter srp_top,$(LEVEL)),$(foreach level,srp_tile srp_cond,$(level)=$(BUILD_ROOT)/$(level)/reports/$(STAGE).shapes))

# Flow stages of one level, for example: make place LEVEL=srp_cond
synth place:
	$(MAKE) -f flow/flow.mk LEVEL=$(LEVEL) $@

# The default configuration's clean empties build/; another removes only
# its own build folder and sign-off runs.
clean:
	rm -rf $(if $(SIGNOFF_VARIANT),$(BUILD_ROOT) $(foreach level,$(LEVELS),$(SIGNOFF_DIR)/$(level)$(SIGNOFF_VARIANT)),build/*)
