PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/syn/wpm_top.v
PNR_SDC     ?= flow/constraints/wpm.sdc
PNR_CONFIG  ?= flow/config.mk
PNR_EXE     ?= $(shell command -v laypnr)
PNR_VIEWER  ?= $(shell command -v openroad)
PNR_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow

PNR_RESULTS = $(PNR_DIR)/orfs/results/asap7/wpm/base
PNR_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(abspath $(PNR_DIR)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
  PRE_REPAIR_TIMING_POST_PLACE_TCL=$(abspath tools/pnr_repair.tcl)
# the flow's run target pipes through tee, so keep the script's exit code
PNR_RUN     = $(PNR_ORFS) SHELL='/bin/bash -o pipefail' run

PNR_FLOORPLAN_FILES = $(addprefix flow/,outline.tcl floorplan.tcl line_buffer.tcl netlist_trace.tcl pins.tcl scan_swap.tcl pdn.tcl grid_check.tcl)
PNR_PLACE_FILES     = $(addprefix flow/,scan_stitch.tcl region_buffers.tcl line_buffer.tcl netlist_trace.tcl grid_check.tcl place_finish.tcl check_constraints.tcl) tools/pnr_repair.tcl

# A stage's .hash file is rewritten only when the content of its inputs, $(1),
# or the router's version changes, so make redoes the stage only then.
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; $(PNR_EXE) -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-check pnr-picture pnr-bumps pnr-ir pnr-force
pnr-force:

# netlist and constraints into the flow's database
$(PNR_DIR)/synth.hash: pnr-force
	$(call pnr_stamp,$(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG) flow/check_constraints.tcl)

$(PNR_DIR)/synth.odb: $(PNR_DIR)/synth.hash
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_constraints.tcl) RUN_LOG_NAME_STEM=1_3_constraints \
	  ODB_FILE=$(abspath $(PNR_RESULTS))/1_synth.odb
	cp $(PNR_RESULTS)/1_synth.odb $@

# outline, macros, pins, scan cells and grid
$(PNR_DIR)/floorplan.hash: $(PNR_DIR)/synth.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG) $(PNR_FLOORPLAN_FILES))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(PNR_ORFS) do-floorplan
	$(PNR_ORFS) 2_floorplan.odb.def
	cp $(PNR_RESULTS)/2_floorplan.odb $@
	cp $(PNR_RESULTS)/2_floorplan.odb.def $(PNR_DIR)/floorplan.def

pnr-floorplan: $(PNR_DIR)/floorplan.odb

# global placement, scan stitching, repair, detailed placement and timing repair
$(PNR_DIR)/place.hash: $(PNR_DIR)/floorplan.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG) $(PNR_PLACE_FILES))

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.hash
	$(PNR_ORFS) do-place do-3_6_place_repair_timing
	cp $(PNR_RESULTS)/3_6_place_repair_timing.odb $(PNR_RESULTS)/3_place.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_constraints.tcl) RUN_LOG_NAME_STEM=3_7_constraints \
	  ODB_FILE=$(abspath $(PNR_RESULTS))/3_place.odb
	$(PNR_ORFS) 3_place.odb.def
	cp $(PNR_RESULTS)/3_place.odb $@
	cp $(PNR_RESULTS)/3_place.odb.def $(PNR_DIR)/place.def

pnr-place: $(PNR_DIR)/place.odb

# clock tree, routing and the final views
$(PNR_DIR)/cts.hash: $(PNR_DIR)/place.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.hash
	$(PNR_ORFS) do-cts
	cp $(PNR_RESULTS)/4_cts.odb $@

pnr-cts: $(PNR_DIR)/cts.odb

$(PNR_DIR)/route.hash: $(PNR_DIR)/cts.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG))

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.hash
	$(PNR_ORFS) do-route
	cp $(PNR_RESULTS)/5_route.odb $@

pnr-route: $(PNR_DIR)/route.odb

$(PNR_DIR)/final.hash: $(PNR_DIR)/route.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.hash
	$(PNR_ORFS) do-finish do-gds
	cp $(PNR_RESULTS)/6_final.odb $@
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds

pnr-final: $(PNR_DIR)/final.odb

# floorplan and scan targets, on the floorplan and on the placed design
pnr-check: $(PNR_DIR)/floorplan.odb $(PNR_DIR)/place.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  DEF_FILE=$(abspath $(PNR_DIR))/floorplan.def
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_place \
	  DEF_FILE=$(abspath $(PNR_DIR))/place.def

# the layout picture, drawn by the open viewer from the DEF
pnr-picture: $(PNR_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) OPENROAD_EXE=$(PNR_VIEWER) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
	  DEF_FILE=$(abspath $(PNR_DIR))/place.def IMAGE_FILE=$(abspath $(PNR_DIR))/place.png

# bump map and sign-off's feed points, committed with their generator
pnr-bumps: $(PNR_DIR)/floorplan.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/bumps.tcl) RUN_LOG_NAME_STEM=bumps \
	  ODB_FILE=$(abspath $<) BUMP_FILE=$(abspath flow/bumps.csv) SOURCES_FILE=$(abspath signoff/wpm.bumps.toml)

# static drop of the placed design fed at the bumps
pnr-ir: $(PNR_DIR)/place.odb flow/bumps.csv
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir \
	  ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(PNR_RESULTS))/3_place.sdc \
	  BUMP_FILE=$(abspath flow/bumps.csv) IR_DIR=$(abspath $(PNR_DIR))/ir
