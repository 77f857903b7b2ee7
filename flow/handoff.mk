# Hand-off to chip integration: make -f flow/handoff.mk handoff

PYTHON ?= python3
HANDOFF ?= build/handoff
LAYOUTS ?= build
SIGNOFF_DIR ?= build/signoff
HANDOFF_LEVELS = srp_top srp_cond srp_tile
RUN ?=

.PHONY: handoff handoff-check pin-order insertion-delays

# Every level's views from its final database, with the netlist and SPEF of
# its sign-off run, which flat timing reads as well. The check then compares
# flat timing's inputs with what was delivered.
handoff:
	$(PYTHON) scripts/handoff.py deliver --layouts $(LAYOUTS) --signoff $(SIGNOFF_DIR) --out $(HANDOFF) --run "$(RUN)"
	$(PYTHON) scripts/handoff.py check --signoff $(SIGNOFF_DIR) --out $(HANDOFF)

handoff-check:
	$(PYTHON) scripts/handoff.py check --signoff $(SIGNOFF_DIR) --out $(HANDOFF)

# Generated documents, committed with their generators. RUN names the run
# that made the layouts, for example: make -f flow/handoff.mk pin-order RUN=R5
pin-order:
	@test -n "$(RUN)" || { echo "pin-order: RUN must name the run that made the layouts"; exit 1; }
	RUN=$(RUN) DATABASES="$(foreach level,$(HANDOFF_LEVELS),$(level)=$(LAYOUTS)/$(level)/6_final.odb)" \
	  openroad -exit -no_init scripts/pin_order.tcl

insertion-delays:
	$(PYTHON) scripts/handoff.py clocks --layouts $(LAYOUTS) --run "$(RUN)"
