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
