# Traunsee-COR tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
NUM_CORES ?= 4
NUM_LANES ?= 3
DESIGN_JSON ?= design.json

SYNTH_DIR ?= build/synth
FUNC_SDC ?= constraints/func.sdc
FLOW_WORK = build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/$(FLOW_VARIANT)

# Bound skew and slew of laypnr's tree builder, which otherwise spends skew on timing.
CTS_TOOL_ARGS = -max_skew 0.4 -max_slew 0.11

# Run the stock flow on laypnr. Pass over its own synthesis results with -o once the netlist is
# copied in, because every call would run all stages again otherwise.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) SYNTH_DIR=$(SYNTH_DIR) \
	FUNC_SDC=$(FUNC_SDC) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
ORFS_KEEP_SYNTH = -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# synthesis of the sources that design.json lists
RTL_FILES = $(shell python3 -c 'import json, os, sys; d = sys.argv[1]; print(" ".join(os.path.join(os.path.dirname(d), f) for f in json.load(open(d))["files"]))' $(DESIGN_JSON))
$(SYNTH_DIR)/traunsee_cor.v: $(DESIGN_JSON) tools/synth.tcl $(FUNC_SDC) constraints/common.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl design=$(DESIGN_JSON) lanes=$(NUM_LANES) out=$(SYNTH_DIR) threads=$(NUM_CORES) sdc=$(FUNC_SDC) \
		2>&1 | tee $(SYNTH_DIR)/synth.log

synth-lanes-%: $(DESIGN_JSON) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/lanes$*
	$(GATESYN) tools/synth.tcl design=$(DESIGN_JSON) lanes=$* out=$(SYNTH_DIR)/lanes$* threads=$(NUM_CORES) \
		2>&1 | tee $(SYNTH_DIR)/lanes$*/synth.log

# netlist into the flow
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_DIR)/traunsee_cor.v
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

# flow stages
flow-floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan

flow-global-place: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) 3_3_place_gp

flow-place: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) place

flow-cts: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) cts

flow-global-route: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) grt

flow-route: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) route

# Routing and fill, the shift-mode repair on the filled database, then the final report with
# its func-mode repair and the GDS.
flow-finish: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) 6_1_fill
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=6_shift_repair
	$(ORFS) $(ORFS_KEEP_SYNTH) finish

# script on a saved stage, in the flow's own setting
flow-run-%: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/$*.tcl RUN_LOG_NAME_STEM=$(or $(LOG_STEM),$*)

# a stage and all after it made again, after a change to its hooks
flow-clean-%:
	$(ORFS) clean_$*

# equivalence of the placed netlist and the RTL
# The scan outputs are taken off both sides, because the RTL ties them low and the layout
# stitches the chains to them, and scan_en is held at 0 in the job.
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
EQCHECK_DIR = $(realpath build)/eqcheck
EQUIVALENCE_NETLIST = $(FLOW_RESULTS)/placed.v
SLOW_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

tool-equivalence:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top traunsee_cor -G NUM_LANES=$(NUM_LANES) --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	sed -e '0,/;/s/\bscan_out, *//' -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
		$(EQUIVALENCE_NETLIST) > $(EQCHECK_DIR)/in/net.v
	grep -q 'wire \[7:0\] scan_out;' $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(SLOW_CELLS) $(EQCHECK_DIR)/in/cells.lib
	cp $(SLOW_SRAM) $(EQCHECK_DIR)/in/sram.lib
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	echo "threads: $(NUM_CORES)" >> $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml; status=$$?; \
		python3 $(CURDIR)/tools/equivalence_report.py report.json && exit $$status

# Release 3.2: the metal-only change on release 3.1's final database, in a flow variant of its
# own. The final report runs without the post-route repair hook, because no cell may change.
ECO_VARIANT = eco_3_2
ECO_DIR = build/eco_3_2
ECO_SOURCE = $(ECO_DIR)/source
ECO_SYNTH_DIR = $(ECO_DIR)/synth
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/traunsee_cor/$(ECO_VARIANT)
ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) PRE_FINAL_REPORT_TCL=

# synthesis of the patched copy, which the equivalence checks of release 3.2 compare with
$(ECO_SYNTH_DIR)/traunsee_cor.v: $(ECO_SOURCE)/design.json tools/synth.tcl $(FUNC_SDC) constraints/common.sdc
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl design=$(ECO_SOURCE)/design.json lanes=$(NUM_LANES) out=$(ECO_SYNTH_DIR) \
		threads=$(NUM_CORES) sdc=$(FUNC_SDC) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# the change on release 3.1's final database, then the final report and the GDS
.PHONY: eco-layout

eco-layout: flow/eco_short_irq.tcl flow/spare_distance.tcl flow/route_global.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_short_irq.tcl RUN_LOG_NAME_STEM=6_eco_short_irq \
		ECO_START_DB=$(CURDIR)/$(BASE_RESULTS)/6_final.odb ECO_START_SDC=$(CURDIR)/$(BASE_RESULTS)/6_final.sdc \
		ECO_REPORT=$(CURDIR)/$(ECO_DIR)/layout.txt ECO_OUT_DB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) do-6_final.sdc do-6_report
	$(ORFS_ECO) do-gds

# equivalence of release 3.2's final netlist and its patched copy
.PHONY: eco-equivalence

eco-equivalence:
	$(MAKE) --no-print-directory tool-equivalence FLOW_VARIANT=$(ECO_VARIANT) DESIGN_JSON=$(ECO_SOURCE)/design.json \
		SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_DIR=$(realpath build)/eqcheck_3_2 EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v
