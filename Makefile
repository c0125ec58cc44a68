# Traunsee-COR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all synth synth-lanes floorplan place ci-flow floorplan-check timing equivalence early

# the routed block and its hand-off views
all: views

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
	$(MAKE) --no-print-directory tool-equivalence

# constraints and taps of the placed design, ahead of routing
early: flow-place
	$(MAKE) --no-print-directory flow-run-write_placed
	test -f signoff/traunsee_cor.toml
	signoff run -j $(NUM_CORES) signoff/traunsee_cor.toml --early $(FLOW_RESULTS)/placed.def --out build/signoff/early

# layout through clock trees, routing and the final database
.PHONY: cts global-route route final views picture signoff backend-checks equivalence-final

PICTURES_DIR ?= build/pictures
PICTURE_STAGE ?= 6_final

# views of a variant other than base in a folder of their own
VIEWS_DIR ?= build/views$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))

cts: flow-cts
	$(MAKE) --no-print-directory flow-run-stage_report STAGE=4_cts LOG_STEM=report_4_cts

global-route: flow-global-route
	$(MAKE) --no-print-directory flow-run-stage_report STAGE=5_1_grt LOG_STEM=report_5_1_grt

route: flow-route

final: flow-finish
	$(MAKE) --no-print-directory flow-run-stage_report STAGE=6_final LOG_STEM=report_6_final

# Check an existing results folder, such as FLOW_VARIANT=eco, with RESULTS_ONLY=1. Only its
# 6_final files are then needed, because the flow is not run and the flow scripts' own
# prerequisite, which would start synthesis, is passed over.
RESULTS_ONLY ?= 0
FINAL_FILES = $(addprefix $(FLOW_RESULTS)/6_final.,odb def v spef gds)
ifeq ($(RESULTS_ONLY),1)
FINAL_SOURCE = final-files
FINAL_RUN = $(MAKE) --no-print-directory -o $(FLOW_RESULTS)/1_synth.odb
else
FINAL_SOURCE = flow-finish
FINAL_RUN = $(MAKE) --no-print-directory
endif

# scan chains and clock trees of the final database
backend-checks: $(FINAL_SOURCE)
	$(FINAL_RUN) flow-run-check_scan
	$(FINAL_RUN) flow-run-check_clocks

# clock trees at each corner and mode, the GDS against the notch and TopMetal2, and the above
.PHONY: clock-corners gds-check layout-checks

PYTHON_EXE ?= python3
GDS_CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Run every corner and mode before failing, so that each table is printed.
clock-corners: $(FINAL_SOURCE)
	status=0; \
	for mode in func shift; do \
		for corner in slow typ fast; do \
			$(FINAL_RUN) flow-run-check_clock_corners CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
				LOG_STEM=check_clock_corners_$${mode}_$$corner || status=1; \
		done; \
	done; \
	exit $$status

gds-check: $(FINAL_SOURCE)
	$(PYTHON_EXE) flow/check_gds.py --gds $(FLOW_RESULTS)/6_final.gds --def $(FLOW_RESULTS)/6_final.def \
		--outline flow/outline.tcl --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(foreach lef,$(GDS_CHECK_LEFS),--lef $(lef))

layout-checks: backend-checks clock-corners gds-check

# the final netlist against the RTL
equivalence-final: $(FINAL_SOURCE)
	$(MAKE) --no-print-directory tool-equivalence EQUIVALENCE_NETLIST=$(FLOW_RESULTS)/6_final.v

.PHONY: final-files

final-files:
	@for file in $(FINAL_FILES); do \
		test -s $$file || { echo "final: $$file is missing or empty"; exit 1; }; \
	done
	@echo "final: database of $(FLOW_RESULTS), the flow is not run"

# layout, abstract, timing views a mode and a corner a session, netlist, parasitics and
# constraints a mode
views: $(FINAL_SOURCE)
	mkdir -p $(VIEWS_DIR)
	$(FINAL_RUN) flow-run-final_views VIEW=lef VIEWS_DIR=$(abspath $(VIEWS_DIR)) LOG_STEM=views_lef
	for corner in slow typ fast; do \
		$(FINAL_RUN) flow-run-final_views VIEW=liberty VIEW_MODE=func VIEW_CORNER=$$corner \
			VIEWS_DIR=$(abspath $(VIEWS_DIR)) LOG_STEM=views_liberty_$$corner || exit 1; \
		$(FINAL_RUN) flow-run-final_views VIEW=liberty VIEW_MODE=shift VIEW_CORNER=$$corner \
			VIEWS_DIR=$(abspath $(VIEWS_DIR)) LOG_STEM=views_liberty_shift_$$corner || exit 1; \
	done
	for mode in func shift; do \
		$(FINAL_RUN) flow-run-final_views VIEW=sdc VIEW_MODE=$$mode \
			VIEWS_DIR=$(abspath $(VIEWS_DIR)) LOG_STEM=views_sdc_$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/traunsee_cor.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/traunsee_cor.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/traunsee_cor.spef
	ls -l $(VIEWS_DIR)

# hand-off views loaded as a chip team reads them, against the flat block at each mode and corner
.PHONY: views-check

views-check: views
	status=0; \
	python3 flow/check_lef_pins.py $(VIEWS_DIR)/traunsee_cor.lef --notch-pins 36 | grep -v ', clear$$' || status=1; \
	for corner in slow typ fast; do \
		$(FINAL_RUN) flow-run-check_views VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_MODE=func \
			VIEW_CORNER=$$corner LOG_STEM=check_views_$$corner || status=1; \
		$(FINAL_RUN) flow-run-check_views VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_MODE=shift \
			VIEW_CORNER=$$corner LOG_STEM=check_views_shift_$$corner || status=1; \
	done; \
	exit $$status

# layout picture of the final database, or of the latest placed one, and its small copy
picture:
	mkdir -p $(PICTURES_DIR)
	def=$(FLOW_RESULTS)/$(PICTURE_STAGE).def; \
	test -f $$def || def=$(FLOW_RESULTS)/placed.def; \
	test -f $$def || { echo "picture: no layout in $(FLOW_RESULTS)"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$$def \
		PICTURE_PNG=$(PICTURES_DIR)/traunsee_cor.png openroad -exit flow/picture.tcl
	convert $(PICTURES_DIR)/traunsee_cor.png -resize 640x -colors 256 $(PICTURES_DIR)/layout.png
	@echo "picture: $(PICTURES_DIR)/layout.png, the README's copy is doc/images/layout.png"

# the whole flow and the ECO, then every sign-off check of both
signoff: final backend-checks layout-checks scan-sim xprop-sim restart-sim views-check eco eco-checks
	signoff run signoff/traunsee_cor.toml --out build/signoff/full
	signoff run signoff/traunsee_cor_eco.toml --out build/signoff/eco

# Release 1.1: the functional ECO of the AHB slave's reset behaviour, on the released database.
# The RTL and bench changes stand as patches, applied to a copy.
.PHONY: eco eco-source eco-edits eco-checks

ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SCOPE = u_ahb.

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/* model/* tests/restart/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r design.json model rtl tb $(ECO_SOURCE)/
	cp -r tests/restart $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done

# Compare the patched netlist with the released layout and write the netlist edits. The patch
# changes the AHB slave alone, so its registers are proved one by one.
$(ECO_DIR)/edits.tcl: $(ECO_SOURCE)/design.json flow/eco_cones.py flow/eco_dump.tcl
	$(MAKE) --no-print-directory eco-dumps
	python3 flow/eco_cones.py --new $(ECO_DIR)/synth.tsv --layout $(ECO_DIR)/start.tsv --liberty $(SLOW_CELLS) \
		--scope $(ECO_SCOPE) --skip-port 'scan_out*' --tcl $@ --report $(ECO_DIR)/edits.txt

eco-edits: $(ECO_DIR)/edits.tcl

# the released database, then the ECO on it
eco: final
	$(MAKE) --no-print-directory eco-layout
	cat $(ECO_DIR)/edits.txt $(ECO_DIR)/layout.txt

# own checks of the ECO layout, as for the release
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=eco RESULTS_ONLY=1

eco-checks:
	status=0; \
	$(ECO_MAKE) backend-checks clock-corners gds-check || status=1; \
	$(ECO_MAKE) views-check VIEWS_DIR=build/views_eco || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	SCAN_BUILD=$(CURDIR)/build/scan_eco SCAN_NETLIST=$(CURDIR)/$(ECO_RESULTS)/6_final.v tests/scan/run.sh || status=1; \
	XPROP_BUILD=$(CURDIR)/build/xprop_eco XPROP_DESIGN=$(CURDIR)/$(ECO_SOURCE)/design.json \
		XPROP_NETLIST=$(CURDIR)/$(ECO_RESULTS)/6_final.v tests/xprop/run.sh || status=1; \
	bash $(ECO_SOURCE)/tests/restart/run.sh || status=1; \
	RESETS_RTL=$(CURDIR)/$(ECO_SOURCE)/rtl RESETS_BUILD_DIR=$(CURDIR)/build/resets_eco tests/resets/run.sh || status=1; \
	exit $$status

# scan shift of the final netlist, unknown outputs after reset in the RTL and the netlist, and
# the clock restarts with and without planted faults
.PHONY: scan-sim xprop-sim restart-sim restart-plants

restart-sim:
	tests/restart/run.sh

restart-plants:
	tests/restart/plant.sh

# proof and unit bench of the reset nets, and their planted faults
.PHONY: resets-test resets-plants

resets-test:
	tests/resets/run.sh

resets-plants:
	tests/resets/plant.sh

scan-sim:
	SCAN_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/6_final.v tests/scan/run.sh

xprop-sim:
	XPROP_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/6_final.v tests/xprop/run.sh
