# Kwango-MoE build

NUM_CORES ?= 6
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kwango_moe.toml

.PHONY: all test ci model-test scan-entry bench signoff-front early floorplan-check model signoff signoff-final own-checks clean layout-picture placement-picture

all: test

# Run the checks that CI runs
test: ci

ci: model-test scan-entry signoff-front early floorplan-check

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

# Simulate scan entry with VDD_CMB off and an APB access after rst_n from an unknown state (Icarus, four-state)
scan-entry:
	bash scripts/scan_entry_sim.sh

# Run sign-off on the sources and the placed database: lock, design, bench, coverage, mutants, placement and goals
# The die area goal is measured by the placement check, on the legalized global placement.
signoff-front: ci-place
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D odb_stage=$(basename $(notdir $(PLACED_ODB))) --out build/signoff_front

# Run the local testbench
bench:
	bash tb/run_bench.sh

# Check the placed database against its constraints and taps
early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff_early

# Hold the placed design to the floorplan and scan targets
floorplan-check: ci-place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# Model-check the protocol and the accumulator pipeline
model:
	bash formal/run_models.sh

# Rebuild the flow to GDS, repair that database by ECO on sign-off's extraction, then run the whole sign-off and the
# project's own checks on the ECO's database
# Hold at the ports follows the routed clock leaves, which the flow's own repair sees only as estimates: the ECO
# repairs against the parasitics that sign-off extracts from the routed block, in each timing mode.
ECO_VARIANT ?= eco
SIGNOFF_EXTRACT_OUT ?= build/signoff/kwango_moe_extract
SIGNOFF_OUT_FINAL ?= build/signoff/kwango_moe
signoff: finish
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics --out $(SIGNOFF_EXTRACT_OUT)
	$(MAKE) eco FLOW_VARIANT=$(ECO_VARIANT) ECO_FROM=$(FLOW_VARIANT) ECO_SIGNOFF=$(SIGNOFF_EXTRACT_OUT)
	$(MAKE) signoff-final

# Run the whole sign-off and the own checks on the ECO's database
signoff-final:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) --out $(SIGNOFF_OUT_FINAL); status=$$?; \
	bash scripts/own_checks.sh $(FLOW_WORK)/results/asap7/kwango_moe/$(ECO_VARIANT) $(SIGNOFF_OUT_FINAL) \
	  build/own_checks || status=1; \
	exit $$status

# Run the project's own checks on the final database, with the parasitics of the last whole sign-off run
own-checks:
	bash scripts/own_checks.sh $(FLOW_WORK)/results/asap7/kwango_moe/$(ECO_VARIANT) $(SIGNOFF_OUT_FINAL) build/own_checks

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk

# Draw the routed block for the README from its GDS (klayout's Python module)
PYTHON_EXE ?= python3
layout-picture:
	$(PYTHON_EXE) flow/scripts/route_picture.py $(FLOW_RESULTS)/6_final.gds doc/layout.png 360

# Draw the placed block
placement-picture:
	$(PYTHON) flow/scripts/layout_picture.py $(FLOW_RESULTS)/3_place.odb build/placement.png
