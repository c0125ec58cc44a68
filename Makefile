# Traunsee-COR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

.PHONY: synth synth-lanes floorplan place ci-flow floorplan-check timing equivalence early

# synthesis, and the lane count study
synth: $(SYNTH_DIR)/traunsee_cor.v

synth-lanes: synth-lanes-3 synth-lanes-4 synth-lanes-5

# layout through the floorplan and the placement
floorplan: flow-floorplan

place: flow-place

# CI: synthesis to placement, constraints of both modes, placement and supplies
ci-flow: flow-place
	$(MAKE) --no-print-directory flow-run-ci_checks SDC_MODE=func
	$(MAKE) --no-print-directory flow-run-ci_checks SDC_MODE=shift
	$(MAKE) --no-print-directory flow-run-check_floorplan

# floorplan targets on the placed design
floorplan-check: flow-place
	$(MAKE) --no-print-directory flow-run-check_floorplan

# slow-corner timing of the placed design
timing: flow-place
	$(MAKE) --no-print-directory flow-run-report_timing

# the placed netlist against the RTL
equivalence: flow-place
	$(MAKE) --no-print-directory flow-run-write_placed
	$(MAKE) --no-print-directory tool-eqcheck

# constraints and taps of the placed design, ahead of routing
early: flow-place
	$(MAKE) --no-print-directory flow-run-write_placed
	test -f signoff/traunsee_cor.toml
	signoff run -j $(NUM_CORES) signoff/traunsee_cor.toml --early $(FLOW_RESULTS)/placed.def --out build/signoff/early
