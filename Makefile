# Traunsee-COR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all synth synth-lanes floorplan place ci-flow floorplan-check timing equivalence early

# release 3.4's routed block and its hand-off views
all: final-3.4
	$(MAKE) --no-print-directory views-3.4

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

# Layout through global route with its path classes, picture and congestion map, on which a
# change to the floorplan, the trees or the constraints is judged before detailed routing
.PHONY: route-trial

TRIAL_PICTURES = build/pictures_trial

route-trial: global-route
	$(MAKE) --no-print-directory flow-run-path_classes STAGE=5_1_grt
	$(MAKE) --no-print-directory flow-run-write_stage_def STAGE=5_1_grt
	$(MAKE) --no-print-directory picture PICTURE_STAGE=5_1_grt PICTURES_DIR=$(TRIAL_PICTURES)
	python3 flow/congestion_map.py $(FLOW_RESULTS)/5_1_grt.def \
		$(FLOW_WORK)/reports/ihp-sg13g2/traunsee_cor/$(FLOW_VARIANT)/congestion_post_recover_power.rpt \
		$(TRIAL_PICTURES)/congestion.png

final: flow-finish
	$(MAKE) --no-print-directory flow-run-stage_report STAGE=6_final LOG_STEM=report_6_final

# Check an existing results folder, such as a trial variant, with RESULTS_ONLY=1. Only its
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

layout-checks: backend-checks clock-corners gds-check loss-chain spare-check

# spare cells of the final database, and the check's planted faults, each of which must fail it
.PHONY: spare-check spare-plants

SPARE_PLANTS = float output chain domain missing

spare-check: $(FINAL_SOURCE)
	$(FINAL_RUN) flow-run-check_spares

spare-plants: $(FINAL_SOURCE)
	status=0; \
	for plant in $(SPARE_PLANTS); do \
		log=$(FLOW_WORK)/logs/ihp-sg13g2/traunsee_cor/$(FLOW_VARIANT)/check_spares_$$plant.log; \
		if $(FINAL_RUN) flow-run-check_spares SPARE_PLANT=$$plant LOG_STEM=check_spares_$$plant \
				> /dev/null 2>&1; then \
			echo "spare plants: '$$plant' passed the check"; status=1; \
		elif grep -q '^spare check: FAIL ' $$log; then \
			grep -m 1 '^spare check: FAIL ' $$log | sed "s/^spare check: FAIL /spare plants: '$$plant' caught, /"; \
		else \
			echo "spare plants: '$$plant' stopped the check without a finding"; tail -n 3 $$log; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "spare plants: every plant caught"

# loss flag chain of each antenna on the final database
.PHONY: loss-chain

loss-chain: $(FINAL_SOURCE)
	$(FINAL_RUN) flow-run-check_loss_chain

# the final netlist against the RTL
equivalence-final: $(FINAL_SOURCE)
	$(MAKE) --no-print-directory tool-equivalence EQUIVALENCE_NETLIST=$(FLOW_RESULTS)/6_final.v

.PHONY: final-files

final-files:
	@for file in $(FINAL_FILES); do \
		test -s $$file || { echo "final: $$file is missing or empty"; exit 1; }; \
	done
	@echo "final: database of $(FLOW_RESULTS), the flow is not run"

# Extract the parasitics as sign-off does, by OpenROAD on the final DEF with the kit's LEFs,
# because the router's own extraction puts about 4% more capacitance on the wires.
SIGNOFF_RC_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(GDS_CHECK_LEFS)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/traunsee_cor/$(FLOW_VARIANT)

# layout, abstract, parasitics a corner, timing views a mode and a corner a session on them,
# netlist and constraints a mode. An earlier set's nominal traunsee_cor.spef is taken away,
# because sign-off times no corner on it.
VIEW_FILES = traunsee_cor.gds traunsee_cor.lef traunsee_cor.v \
	$(foreach corner,slow typ fast,traunsee_cor_$(corner).spef traunsee_cor_$(corner).lib traunsee_cor_shift_$(corner).lib) \
	traunsee_cor_func.sdc traunsee_cor_shift.sdc

views: $(FINAL_SOURCE)
	mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	rm -f $(VIEWS_DIR)/traunsee_cor.spef
	SIGNOFF_RC_LEFS="$(SIGNOFF_RC_LEFS)" SIGNOFF_RC_DEF=$(FLOW_RESULTS)/6_final.def \
		SIGNOFF_RC_STEM=$(VIEWS_DIR)/traunsee_cor SIGNOFF_RC_CORNERS="slow typ fast" \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/signoff_rc.tcl 2>&1 | tee $(FLOW_LOGS)/views_spef.log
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
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# hand-off views loaded as a chip team reads them, against the flat block at each mode and corner
# on the parasitics that sign-off extracts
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

# map of the spare cells on the final layout, the integration notes' copy is doc/images/spares.png
.PHONY: spare-map

spare-map: $(FINAL_SOURCE)
	mkdir -p $(PICTURES_DIR)
	python3 flow/spare_map.py $(FLOW_RESULTS)/6_final.def $(PICTURES_DIR)/spares.ppm
	convert $(PICTURES_DIR)/spares.ppm -colors 16 $(PICTURES_DIR)/spares.png
	@echo "spare map: $(PICTURES_DIR)/spares.png"

# The kit's extra DRC rules on the final layout, by the sign-off command with a configuration of
# its own, because their six single-threaded parts take up to two hours. Four run at a time, at
# about 2.5 GB each, with the two longest among the first four, so that both layouts' runs and a
# sign-off run beside them stay within the machine's memory.
DRC_EXTRA_JOBS = 4
.PHONY: drc-extra signoff-checks

drc-extra: $(FINAL_SOURCE)
	signoff run -j $(DRC_EXTRA_JOBS) signoff/traunsee_cor_drc.toml --only drc --out build/signoff/drc_extra

# every own check and every sign-off check of the final layout
signoff-checks: backend-checks layout-checks spare-plants scan-sim xprop-sim restart-sim views-check equivalence-final
	signoff run signoff/traunsee_cor.toml --out build/signoff/full

# Release 3.1's final DEF must be the released one, because release 3.2 is a change on its
# database. The thread count is the release run's, because the router's results depend on it.
.PHONY: final-check

RELEASE_3_1_DEF_MD5 = ae07f2906c04b00cdd3d867efcab36eb

final-check: $(FINAL_SOURCE)
	echo "$(RELEASE_3_1_DEF_MD5)  $(FLOW_RESULTS)/6_final.def" | md5sum -c - \
		|| { echo "final-check: the release 3.1 DEF differs from the released one"; exit 1; }

# Release 3.3: release 3.1's RTL with the changes of releases 3.2 and 3.3, laid out afresh in a
# flow variant of its own. The RTL, bench and lockstep changes stand as patches, applied in
# order to a copy, and the sign-off configuration reads that copy.
.PHONY: source-3.3 final-3.3 checks-3.3 views-3.3 signoff-3.3 drc-extra-3.3 bench-3.3-on-3.2

PATCHES_3_3 = eco/rtl.patch eco/rtl_3_3.patch eco/tb.patch eco/tb_3_3.patch eco/lockstep.patch
VARIANT_3_3 = v3_3
DIR_3_3 = build/v3_3
SOURCE_3_3 = $(DIR_3_3)/source
RESULTS_3_3 = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/$(VARIANT_3_3)
# The clock trees take a buffer every 300 um. At the 150 um of release 3.1 the tree builder put
# chains of up to 17 buffers into every tree of this placement, which took hclk 0.05 ns past
# its insertion limit and the workload's power 2.1 mW past its goal. The spare clusters cover
# the free core as well as the logic, with sites 50 um inside the 200 um reach and spare flops
# 35 um inside, because with release 3.1's rules a repair buffer ended 233.3 um from its nearest
# cluster, in the empty northwest, and a register 200.2 um from a spare flop of its clock.
SPARES_3_3 = SPARE_COVER_CORE=1 SPARE_SITE_REACH=150 SPARE_REGISTER_MARGIN=35 SPARE_CLUSTERS=110 \
	SPARE_FLOPS="core 120 hclk 14 smp_a 10 smp_b 14"
MAKE_3_3 = $(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_3_3) DESIGN_JSON=$(SOURCE_3_3)/design.json \
	SYNTH_DIR=$(DIR_3_3)/synth CTS_BUF_DISTANCE=300 $(SPARES_3_3)
FINAL_3_3_DEF_MD5 = 49f84d8c1a5c2294e5a248d8de027fb5

source-3.3: $(DIR_3_3)/design.json

$(DIR_3_3)/design.json: $(PATCHES_3_3) design.json $(wildcard rtl/*.sv tb/* model/* tests/lockstep/* tests/restart/*)
	rm -rf $(SOURCE_3_3)
	mkdir -p $(SOURCE_3_3)/tests
	cp -r design.json model rtl tb $(SOURCE_3_3)/
	cp -r tests/lockstep tests/restart $(SOURCE_3_3)/tests/
	for patch in $(PATCHES_3_3); do patch -p1 -d $(SOURCE_3_3) < $$patch || exit 1; done
	python3 flow/eco_design.py $(SOURCE_3_3)/design.json $(SOURCE_3_3) > $@

# the layout, and its final DEF against the released one
final-3.3: source-3.3
	$(MAKE_3_3) final
	md5sum $(RESULTS_3_3)/6_final.def
	[ "$(FINAL_3_3_DEF_MD5)" = unset ] || echo "$(FINAL_3_3_DEF_MD5)  $(RESULTS_3_3)/6_final.def" | md5sum -c - \
		|| { echo "final-3.3: the release 3.3 DEF differs from the released one"; exit 1; }

views-3.3: source-3.3
	$(MAKE_3_3) views-check RESULTS_ONLY=1

# every own check of the final layout, each run before any fails
checks-3.3: source-3.3
	status=0; \
	$(MAKE_3_3) RESULTS_ONLY=1 backend-checks layout-checks || status=1; \
	$(MAKE_3_3) RESULTS_ONLY=1 spare-plants || status=1; \
	$(MAKE_3_3) RESULTS_ONLY=1 views-check || status=1; \
	$(MAKE_3_3) RESULTS_ONLY=1 equivalence-final || status=1; \
	SCAN_BUILD=$(CURDIR)/build/scan_3_3 SCAN_NETLIST=$(CURDIR)/$(RESULTS_3_3)/6_final.v tests/scan/run.sh || status=1; \
	XPROP_BUILD=$(CURDIR)/build/xprop_3_3 XPROP_DESIGN=$(CURDIR)/$(SOURCE_3_3)/design.json \
		XPROP_NETLIST=$(CURDIR)/$(RESULTS_3_3)/6_final.v tests/xprop/run.sh || status=1; \
	bash $(SOURCE_3_3)/tests/restart/run.sh || status=1; \
	exit $$status

signoff-3.3: source-3.3
	signoff run signoff/traunsee_cor_3_3.toml --out build/signoff/full_3_3

# The kit's extra DRC rules on the final layout, by the sign-off command with a configuration of
# its own, because their six single-threaded parts take up to two hours.
drc-extra-3.3:
	test -s $(RESULTS_3_3)/6_final.gds
	signoff run -j $(DRC_EXTRA_JOBS) signoff/traunsee_cor_drc.toml -D results=$(RESULTS_3_3) --only drc \
		--out build/signoff/drc_extra_3_3

# The bench of release 3.3 on release 3.2's RTL, where the checks of the three mended faults
# must fail and no other check may.
BENCH_ON_3_2 = $(DIR_3_3)/bench_on_3_2

bench-3.3-on-3.2:
	rm -rf $(BENCH_ON_3_2)
	mkdir -p $(BENCH_ON_3_2)
	cp -r design.json model rtl tb $(BENCH_ON_3_2)/
	for patch in eco/rtl.patch eco/tb.patch eco/tb_3_3.patch; do patch -p1 -d $(BENCH_ON_3_2) < $$patch || exit 1; done
	cd $(BENCH_ON_3_2) && BENCH_BUILD=build/bench tb/run.sh 6.25 > bench.log 2>&1; status=$$?; \
	grep -h 'BENCH FAIL: ' build/bench/logs_6.25ns/*.log | sed 's/^.*BENCH FAIL: //' > failures.txt; \
	tail -n 1 bench.log; \
	if [ $$status -eq 0 ] || [ ! -s failures.txt ]; then \
		echo "bench 3.3 on 3.2: the bench passed on release 3.2"; exit 1; \
	fi; \
	for tag in DISCARD LOST BASE; do \
		grep -q "^$$tag" failures.txt || { echo "bench 3.3 on 3.2: no $$tag check failed"; exit 1; }; \
		echo "bench 3.3 on 3.2: $$(grep -c "^$$tag" failures.txt) $$tag checks failed, as they must"; \
	done; \
	if grep -v -E '^(DISCARD|LOST|BASE)' failures.txt; then \
		echo "bench 3.3 on 3.2: a check of another rule failed"; exit 1; \
	fi

# Release 3.4: release 3.3 with one more change of the RTL and bench, laid out afresh in a flow
# variant of its own with release 3.3's settings. Release 3.3's final DEF, which make final-3.3
# rebuilds and checks, is the start of the frozen check.
.PHONY: source-3.4 final-3.4 checks-3.4 views-3.4 signoff-3.4 drc-extra-3.4 bench-3.4-on-3.3

PATCHES_3_4 = $(PATCHES_3_3) eco/rtl_3_4.patch eco/tb_3_4.patch
VARIANT_3_4 = v3_4
DIR_3_4 = build/v3_4
SOURCE_3_4 = $(DIR_3_4)/source
RESULTS_3_4 = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/$(VARIANT_3_4)
# The spare clusters follow release 3.3's rules. On this placement they come to 105 clusters and
# other counts of spare flops, which the spare check holds.
SPARES_3_4 = SPARE_COVER_CORE=1 SPARE_SITE_REACH=150 SPARE_REGISTER_MARGIN=35 SPARE_CLUSTERS=105 \
	SPARE_FLOPS="core 116 hclk 22 smp_a 12 smp_b 16"
MAKE_3_4 = $(MAKE) --no-print-directory FLOW_VARIANT=$(VARIANT_3_4) DESIGN_JSON=$(SOURCE_3_4)/design.json \
	SYNTH_DIR=$(DIR_3_4)/synth CTS_BUF_DISTANCE=300 $(SPARES_3_4)
FINAL_3_4_DEF_MD5 = 5e22cbce447f73414d475ab8cb813fe1

source-3.4: $(DIR_3_4)/design.json

$(DIR_3_4)/design.json: $(PATCHES_3_4) design.json $(wildcard rtl/*.sv tb/* model/* tests/lockstep/* tests/restart/*)
	rm -rf $(SOURCE_3_4)
	mkdir -p $(SOURCE_3_4)/tests
	cp -r design.json model rtl tb $(SOURCE_3_4)/
	cp -r tests/lockstep tests/restart $(SOURCE_3_4)/tests/
	for patch in $(PATCHES_3_4); do patch -p1 -d $(SOURCE_3_4) < $$patch || exit 1; done
	python3 flow/eco_design.py $(SOURCE_3_4)/design.json $(SOURCE_3_4) > $@

# the layout, and its final DEF against the released one
final-3.4: source-3.4
	$(MAKE_3_4) final
	md5sum $(RESULTS_3_4)/6_final.def
	[ "$(FINAL_3_4_DEF_MD5)" = unset ] || echo "$(FINAL_3_4_DEF_MD5)  $(RESULTS_3_4)/6_final.def" | md5sum -c - \
		|| { echo "final-3.4: the release 3.4 DEF differs from the released one"; exit 1; }

views-3.4: source-3.4
	$(MAKE_3_4) views-check RESULTS_ONLY=1

# every own check of the final layout, each run before any fails
checks-3.4: source-3.4
	status=0; \
	$(MAKE_3_4) RESULTS_ONLY=1 backend-checks layout-checks || status=1; \
	$(MAKE_3_4) RESULTS_ONLY=1 spare-plants || status=1; \
	$(MAKE_3_4) RESULTS_ONLY=1 views-check || status=1; \
	$(MAKE_3_4) RESULTS_ONLY=1 equivalence-final || status=1; \
	SCAN_BUILD=$(CURDIR)/build/scan_3_4 SCAN_NETLIST=$(CURDIR)/$(RESULTS_3_4)/6_final.v tests/scan/run.sh || status=1; \
	XPROP_BUILD=$(CURDIR)/build/xprop_3_4 XPROP_DESIGN=$(CURDIR)/$(SOURCE_3_4)/design.json \
		XPROP_NETLIST=$(CURDIR)/$(RESULTS_3_4)/6_final.v tests/xprop/run.sh || status=1; \
	bash $(SOURCE_3_4)/tests/restart/run.sh || status=1; \
	exit $$status

signoff-3.4: source-3.4
	signoff run signoff/traunsee_cor_3_4.toml --out build/signoff/full_3_4

drc-extra-3.4:
	test -s $(RESULTS_3_4)/6_final.gds
	signoff run -j $(DRC_EXTRA_JOBS) signoff/traunsee_cor_drc.toml -D results=$(RESULTS_3_4) --only drc \
		--out build/signoff/drc_extra_3_4

# The bench of release 3.4 on release 3.3's RTL, where the checks of the mended fault (cases F
# and G of the discard checks) must fail and no other check may. The error limit is raised so
# that both cases run to their end in the one run that holds them.
BENCH_ON_3_3 = $(DIR_3_4)/bench_on_3_3

bench-3.4-on-3.3:
	rm -rf $(BENCH_ON_3_3)
	mkdir -p $(BENCH_ON_3_3)
	cp -r design.json model rtl tb $(BENCH_ON_3_3)/
	for patch in eco/rtl.patch eco/rtl_3_3.patch eco/tb.patch eco/tb_3_3.patch eco/tb_3_4.patch; do \
		patch -p1 -d $(BENCH_ON_3_3) < $$patch || exit 1; \
	done
	cd $(BENCH_ON_3_3) && BENCH_BUILD=build/bench BENCH_ARGS=+error_limit=100 tb/run.sh 6.25 > bench.log 2>&1; status=$$?; \
	grep -h 'BENCH FAIL: ' build/bench/logs_6.25ns/*.log | sed 's/^.*BENCH FAIL: //' > failures.txt; \
	tail -n 1 bench.log; \
	if [ $$status -eq 0 ] || [ ! -s failures.txt ]; then \
		echo "bench 3.4 on 3.3: the bench passed on release 3.3"; exit 1; \
	fi; \
	for tag in "DISCARD case F" "DISCARD case G"; do \
		grep -q "^$$tag" failures.txt || { echo "bench 3.4 on 3.3: no $$tag check failed"; exit 1; }; \
		echo "bench 3.4 on 3.3: $$(grep -c "^$$tag" failures.txt) $$tag checks failed, as they must"; \
	done; \
	if grep -v -E '^DISCARD( case [FG], |: [0-9]+ errors in test ticks$$)' failures.txt; then \
		echo "bench 3.4 on 3.3: a check of another case failed"; exit 1; \
	fi

# Release 3.2 rebuilt from its release commit: release 3.1's flow, then the metal-only change on
# its database, both final DEFs checked against the released ones. Its views are then written
# again by this commit's scripts, on each corner's parasitics, and checked.
.PHONY: release-3.2 views-3.2

RELEASE_3_2_COMMIT = 60ed00a
RELEASE_3_2_DIR = build/release_3_2
RELEASE_3_2_RESULTS = $(RELEASE_3_2_DIR)/build/flow/results/ihp-sg13g2/traunsee_cor
RELEASE_3_2_THREADS = 8
RELEASE_3_2_DEF_MD5 = 8068498d5e361e1414fd63b35f879967
RESULTS_3_2 = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/eco_3_2

release-3.2: $(RELEASE_3_2_DIR)/def.md5

$(RELEASE_3_2_DIR)/def.md5:
	rm -rf $(RELEASE_3_2_DIR)
	mkdir -p $(RELEASE_3_2_DIR)
	git archive $(RELEASE_3_2_COMMIT) | tar -x -C $(RELEASE_3_2_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_3_2_DIR) eco NUM_CORES=$(RELEASE_3_2_THREADS) \
		> $(RELEASE_3_2_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_3_2_DIR)/make.log; exit 1; }
	cd $(RELEASE_3_2_RESULTS) && md5sum base/6_final.def eco_3_2/6_final.def > $(CURDIR)/$@.new
	cat $@.new
	echo "$(RELEASE_3_1_DEF_MD5)  base/6_final.def" | cmp - <(sed -n 1p $@.new) \
		|| { echo "release-3.2: the release 3.1 DEF differs from the released one"; exit 1; }
	echo "$(RELEASE_3_2_DEF_MD5)  eco_3_2/6_final.def" | cmp - <(sed -n 2p $@.new) \
		|| { echo "release-3.2: the release 3.2 DEF differs from the released one"; exit 1; }
	mv $@.new $@
	@echo "release-3.2: releases 3.1 and 3.2 rebuilt from $(RELEASE_3_2_COMMIT) with their released DEFs"

views-3.2: release-3.2
	rm -rf $(RESULTS_3_2)
	mkdir -p $(RESULTS_3_2)
	cp $(RELEASE_3_2_RESULTS)/eco_3_2/6_final.* $(RESULTS_3_2)/
	$(MAKE) --no-print-directory FLOW_VARIANT=eco_3_2 RESULTS_ONLY=1 views-check

# Release 3.4, with release 3.3 rebuilt first for the frozen check. The extra DRC rules run
# beside the other checks, because they take longer than all the rest. Every check takes the
# final databases as built, so that none runs a flow stage again under another.
DRC_EXTRA_LOG = build/drc_extra_3_4.log

signoff: source-3.3 source-3.4
	$(MAKE) --no-print-directory final-3.3
	$(MAKE) --no-print-directory final-3.4
	$(MAKE) --no-print-directory drc-extra-3.4 > $(DRC_EXTRA_LOG) 2>&1 & drc=$$!; \
	echo "signoff: extra DRC rules running, log in $(DRC_EXTRA_LOG)"; \
	$(MAKE) --no-print-directory checks-3.4; checks=$$?; \
	$(MAKE) --no-print-directory signoff-3.4; signoff=$$?; \
	wait $$drc; extra=$$?; \
	tail -n 4 $(DRC_EXTRA_LOG); \
	echo "signoff: release 3.4 checks exit $$checks, sign-off exit $$signoff, extra DRC rules exit $$extra"; \
	[ $$checks -eq 0 ] && [ $$signoff -eq 0 ] && [ $$extra -eq 0 ]

# Release 3.1 rebuilt from its release commit in the same way as the releases below.
.PHONY: release-3.1

RELEASE_3_1_COMMIT = 990fdd0
RELEASE_3_1_DIR = build/release_3_1
RELEASE_3_1_RESULTS = $(RELEASE_3_1_DIR)/build/flow/results/ihp-sg13g2/traunsee_cor
RELEASE_3_1_THREADS = 8

release-3.1: $(RELEASE_3_1_DIR)/def.md5

$(RELEASE_3_1_DIR)/def.md5:
	rm -rf $(RELEASE_3_1_DIR)
	mkdir -p $(RELEASE_3_1_DIR)
	git archive $(RELEASE_3_1_COMMIT) | tar -x -C $(RELEASE_3_1_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_3_1_DIR) final NUM_CORES=$(RELEASE_3_1_THREADS) \
		> $(RELEASE_3_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_3_1_DIR)/make.log; exit 1; }
	cd $(RELEASE_3_1_RESULTS) && md5sum base/6_final.def > $(CURDIR)/$@.new
	cat $@.new
	echo "$(RELEASE_3_1_DEF_MD5)  base/6_final.def" | cmp - $@.new \
		|| { echo "release-3.1: the release 3.1 DEF differs from the released one"; exit 1; }
	mv $@.new $@
	@echo "release-3.1: release 3.1 rebuilt from $(RELEASE_3_1_COMMIT) with its released DEF"

# Release 1.1 rebuilt from its release commit, in a folder of its own, exactly as that commit's
# make builds it: release 1.0's flow, then the functional ECO of 1.1 on its database. Both final
# DEFs must equal the released ones. The thread count is the release run's, because the router's
# results depend on it.
.PHONY: release-1.1

RELEASE_1_1_COMMIT = fcf2595
RELEASE_1_1_DIR = build/release_1_1
RELEASE_1_1_RESULTS = $(RELEASE_1_1_DIR)/build/flow/results/ihp-sg13g2/traunsee_cor
RELEASE_1_1_THREADS = 8
RELEASE_1_0_DEF_MD5 = eef98b7f74727cdbff41a7e0b4726b7f
RELEASE_1_1_DEF_MD5 = 189f4ee80074d3b7815ccaeb9d832c0e

release-1.1: $(RELEASE_1_1_DIR)/def.md5

$(RELEASE_1_1_DIR)/def.md5:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) eco NUM_CORES=$(RELEASE_1_1_THREADS) \
		> $(RELEASE_1_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	cd $(RELEASE_1_1_RESULTS) && md5sum base/6_final.def eco/6_final.def > $(CURDIR)/$@.new
	cat $@.new
	echo "$(RELEASE_1_0_DEF_MD5)  base/6_final.def" | cmp - <(sed -n 1p $@.new) \
		|| { echo "release-1.1: the release 1.0 DEF differs from the released one"; exit 1; }
	echo "$(RELEASE_1_1_DEF_MD5)  eco/6_final.def" | cmp - <(sed -n 2p $@.new) \
		|| { echo "release-1.1: the release 1.1 DEF differs from the released one"; exit 1; }
	mv $@.new $@
	@echo "release-1.1: releases 1.0 and 1.1 rebuilt from $(RELEASE_1_1_COMMIT) with their released DEFs"

# Release 2.1 rebuilt from its release commit in the same way: its flow at the release run's 8
# threads, and its final DEF checked against the released one. The grade's frozen check starts
# from that DEF.
.PHONY: release-2.1

RELEASE_2_1_COMMIT = 6978453
RELEASE_2_1_DIR = build/release_2_1
RELEASE_2_1_RESULTS = $(RELEASE_2_1_DIR)/build/flow/results/ihp-sg13g2/traunsee_cor
RELEASE_2_1_THREADS = 8
RELEASE_2_1_DEF_MD5 = 76ae39a84de4fac39bcb51f9f51b9334

release-2.1: $(RELEASE_2_1_DIR)/def.md5

$(RELEASE_2_1_DIR)/def.md5:
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)
	git archive $(RELEASE_2_1_COMMIT) | tar -x -C $(RELEASE_2_1_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_2_1_DIR) final NUM_CORES=$(RELEASE_2_1_THREADS) \
		> $(RELEASE_2_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_2_1_DIR)/make.log; exit 1; }
	cd $(RELEASE_2_1_RESULTS) && md5sum base/6_final.def > $(CURDIR)/$@.new
	cat $@.new
	echo "$(RELEASE_2_1_DEF_MD5)  base/6_final.def" | cmp - $@.new \
		|| { echo "release-2.1: the release 2.1 DEF differs from the released one"; exit 1; }
	mv $@.new $@
	@echo "release-2.1: release 2.1 rebuilt from $(RELEASE_2_1_COMMIT) with its released DEF"

# Release 3.0, the 160 MHz grade without spare cells, rebuilt from its release commit in the same
# way, its final DEF checked against the released one.
.PHONY: release-3.0

RELEASE_3_0_COMMIT = f2892d2
RELEASE_3_0_DIR = build/release_3_0
RELEASE_3_0_RESULTS = $(RELEASE_3_0_DIR)/build/flow/results/ihp-sg13g2/traunsee_cor
RELEASE_3_0_THREADS = 8
RELEASE_3_0_DEF_MD5 = a06044ff97e44777a95ed00215395b19

release-3.0: $(RELEASE_3_0_DIR)/def.md5

$(RELEASE_3_0_DIR)/def.md5:
	rm -rf $(RELEASE_3_0_DIR)
	mkdir -p $(RELEASE_3_0_DIR)
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_3_0_DIR) final NUM_CORES=$(RELEASE_3_0_THREADS) \
		> $(RELEASE_3_0_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_3_0_DIR)/make.log; exit 1; }
	cd $(RELEASE_3_0_RESULTS) && md5sum base/6_final.def > $(CURDIR)/$@.new
	cat $@.new
	echo "$(RELEASE_3_0_DEF_MD5)  base/6_final.def" | cmp - $@.new \
		|| { echo "release-3.0: the release 3.0 DEF differs from the released one"; exit 1; }
	mv $@.new $@
	@echo "release-3.0: release 3.0 rebuilt from $(RELEASE_3_0_COMMIT) with its released DEF"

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
