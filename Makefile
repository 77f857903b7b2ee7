# Mackenzie-SRP build and checks

SHELL := /bin/bash
LEVELS := srp_tile srp_cond srp_top
THREADS ?= 7
JOBS ?= 12
SIGNOFF_JOBS ?= 5
PYTHON ?= python3

export THREADS

.PHONY: all test model cases bench mutants early flow-ci floorplan-check own-checks picture signoff layouts final-checks synth place clean \
  unit-cells layout-srp_tile layout-srp_cond layout-srp_top signoff-srp_tile signoff-srp_cond signoff-srp_top \
  handoff handoff-check pin-order insertion-delays

all: test

include flow/handoff.mk

# CI entry point, as the README gives it
test: model bench mutants flow-ci early floorplan-check own-checks

# Reference model self-test
model:
	$(PYTHON) model/test_model.py

# Test cases from the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

# Lock, design description, testbench and its coverage at every level
bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage --out build/checks/$$level.bench || exit 1; \
	done

# Mutants of every level, with the top-level testbench
mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only mutants --out build/checks/$$level.mutants || exit 1; \
	done

# Flow through placement of the main partition
flow-ci:
	$(MAKE) -f flow/flow.mk LEVEL=srp_tile place

# Constraints and taps of every level before routing
early: flow-ci
	signoff run signoff/srp_tile.toml -j $(JOBS) --early build/srp_tile/3_place.odb --out build/checks/srp_tile.early
	$(MAKE) -f flow/flow.mk LEVEL=srp_cond synth
	signoff run signoff/srp_cond.toml -j $(JOBS) --early build/srp_cond/1_synth.v --out build/checks/srp_cond.early
	$(MAKE) -f flow/flow.mk LEVEL=srp_top synth
	signoff run signoff/srp_top.toml -j $(JOBS) --early build/srp_top/1_synth.v --out build/checks/srp_top.early

# Floorplan and scan targets of the placed tile
floorplan-check: flow-ci
	openroad -exit -no_init scripts/check_floorplan.tcl

# The project's own checks of what sign-off does not measure, on the placed tile
own-checks: flow-ci
	$(PYTHON) scripts/checks/four_state.py
	$(PYTHON) scripts/checks/scan_shift.py srp_tile --stage 3_place
	LEVEL=srp_tile DATABASE=build/srp_tile/3_place.odb openroad -exit -no_init scripts/checks/sram_paths.tcl
	DATABASES=build/srp_tile/3_place.odb openroad -exit -no_init scripts/checks/floorplan_figures.tcl

# Every level from its RTL to GDS, the partitions side by side, then a whole
# sign-off run of each level, the project's own checks on the final layouts
# and the hand-off views. Each step runs, and the target fails if any failed.
# A sign-off run whose every miss stands in signoff/pending ends SIGNOFF OPEN
# and passes here. Nothing but a level's own whole run writes its folder
# under build/signoff, and the top's run starts only after the partitions'
# runs have ended, since its power and levels checks read their folders.
# Each whole run writes its figures to runs/signoff.csv, which is committed
# with the record of the run.
signoff:
	@mkdir -p build/checks; rm -f build/checks/signoff-*.status; status=0; \
	$(MAKE) -k -j3 signoff-srp_top || status=1; \
	for level in $(LEVELS); do \
	  result=$$(cat build/checks/signoff-$$level.status 2>/dev/null || echo "not run"); \
	  echo "$$level: sign-off exit status $$result"; \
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

signoff-srp_tile signoff-srp_cond signoff-srp_top:
	@mkdir -p build/checks; level=$(@:signoff-%=%); \
	for partition in $(if $(filter signoff-srp_top,$@),srp_tile srp_cond); do \
	  test -f build/signoff/$$partition/report.json || { echo "no whole sign-off run of $$partition"; exit 1; }; \
	done; \
	signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record > build/checks/$@.log 2>&1; \
	echo $$? > build/checks/$@.status; tail -n 2 build/checks/$@.log

# Cells and area of each level by unit, from a synthesis that keeps the units apart
unit-cells:
	@for level in $(LEVELS); do \
	  LEVEL=$$level BUILD=build/unit_cells yosys -q -c scripts/unit_cells.tcl || exit 1; \
	done

# The project's own checks on the final layouts and the sign-off runs'
# netlists and parasitics. Each runs, and the target fails if any failed.
FINAL_CHECKS = \
  "$(PYTHON) scripts/checks/four_state.py" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_tile --stage 6_final" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_cond --stage 6_final" \
  "$(PYTHON) scripts/checks/scan_shift.py srp_top --stage 6_final" \
  "LEVEL=srp_tile DATABASE=build/srp_tile/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "LEVEL=srp_cond DATABASE=build/srp_cond/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "LEVEL=srp_top DATABASE=build/srp_top/6_final.odb openroad -exit -no_init scripts/checks/sram_paths.tcl" \
  "DATABASES='build/srp_tile/6_final.odb build/srp_cond/6_final.odb build/srp_top/6_final.odb' openroad -exit -no_init scripts/checks/floorplan_figures.tcl" \
  "LEVEL=srp_tile openroad -exit -no_init scripts/check_floorplan.tcl" \
  "LEVEL=srp_cond openroad -exit -no_init scripts/check_floorplan.tcl" \
  "LEVEL=srp_top openroad -exit -no_init scripts/check_floorplan.tcl" \
  "sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl" \
  "sta -no_init -no_splash -exit scripts/checks/clock_levels.tcl" \
  "$(PYTHON) scripts/checks/ir_sum.py"
final-checks:
	@mkdir -p build/checks; failed=""; \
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
	  LEVEL=$$level DATABASE=build/$$level/$(STAGE).odb SHAPES=build/$$level/reports/$(STAGE).shapes \
	    openroad -exit -no_init scripts/layout_shapes.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/layout_picture.py build/$(LEVEL)/reports/$(STAGE).shapes build/$(LEVEL)/reports/$(STAGE).png \
	  $(if $(filter srp_top,$(LEVEL)),$(foreach level,srp_tile srp_cond,$(level)=build/$(level)/reports/$(STAGE).shapes))

# Flow stages of one level, for example: make place LEVEL=srp_cond
synth place:
	$(MAKE) -f flow/flow.mk LEVEL=$(LEVEL) $@

clean:
	rm -rf build/*
