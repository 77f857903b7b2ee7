# Hand-off to chip integration: make -f flow/handoff.mk handoff
# (LANES=4 hands off the four-lane configuration from build/lanes4/ and the
# srp_*-lanes4 sign-off runs, into build/lanes4/handoff)

include flow/lanes.mk
PYTHON ?= python3
HANDOFF ?= $(BUILD_ROOT)/handoff
LAYOUTS ?= $(BUILD_ROOT)
HANDOFF_LEVELS = srp_top srp_cond srp_tile
RUN ?=
HANDOFF_ARGS = --build-root $(BUILD_ROOT) --signoff $(SIGNOFF_DIR)$(if $(SIGNOFF_VARIANT), --variant=$(SIGNOFF_VARIANT))
# The generated documents of a configuration other than the default stay in
# its build folder.
DOCUMENTS = $(if $(SIGNOFF_VARIANT),$(BUILD_ROOT)/doc,doc)

.PHONY: handoff handoff-check pin-order insertion-delays budgets

# Every level's views from its final database, with the netlist and SPEF of
# its sign-off run, which flat timing reads as well. The check then compares
# flat timing's inputs with what was delivered.
handoff:
	$(PYTHON) scripts/handoff.py deliver --layouts $(LAYOUTS) $(HANDOFF_ARGS) --out $(HANDOFF) --run "$(RUN)"
	$(PYTHON) scripts/handoff.py check $(HANDOFF_ARGS) --out $(HANDOFF)

handoff-check:
	$(PYTHON) scripts/handoff.py check $(HANDOFF_ARGS) --out $(HANDOFF)

# Generated documents, committed with their generators. RUN names the run
# that made the layouts, for example: make -f flow/handoff.mk pin-order RUN=R5
pin-order:
	@test -n "$(RUN)" || { echo "pin-order: RUN must name the run that made the layouts"; exit 1; }
	@mkdir -p $(DOCUMENTS)
	RUN=$(RUN) DATABASES="$(foreach level,$(HANDOFF_LEVELS),$(level)=$(LAYOUTS)/$(level)/6_final.odb)" \
	  OUTPUT=$(DOCUMENTS)/pin_order.rst openroad -exit -no_init scripts/pin_order.tcl

insertion-delays:
	@mkdir -p $(DOCUMENTS)
	$(PYTHON) scripts/handoff.py clocks --layouts $(LAYOUTS) --run "$(RUN)" --table $(DOCUMENTS)/insertion_delays.inc

budgets:
	@mkdir -p $(DOCUMENTS)
	$(PYTHON) scripts/budgets.py --layouts $(LAYOUTS) --run "$(RUN)" --table $(DOCUMENTS)/budgets.inc
