PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/syn/wpm_top.v
PNR_SDC     ?= flow/constraints/wpm.sdc
PNR_CONFIG  ?= flow/config.mk
PNR_EXE     ?= $(shell command -v laypnr)
PNR_VIEWER  ?= $(shell command -v openroad)
PNR_THREADS ?= 8

PNR_RESULTS = $(PNR_DIR)/orfs/results/asap7/wpm/base
PNR_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(abspath $(PNR_DIR)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
  PRE_REPAIR_TIMING_POST_PLACE_TCL=$(abspath tools/pnr_repair.tcl) \
  LAYER_PARASITICS_FILE=$(abspath tools/pnr_layers.tcl)
# the flow's run target pipes through tee, so keep the script's exit code
PNR_RUN     = $(PNR_ORFS) SHELL='/bin/bash -o pipefail' run

PNR_FLOORPLAN_FILES = $(addprefix flow/,outline.tcl floorplan.tcl spares.tcl line_buffer.tcl netlist_trace.tcl pins.tcl scan_swap.tcl pdn.tcl grid_check.tcl)
PNR_PLACE_FILES     = $(addprefix flow/,scan_stitch.tcl region_buffers.tcl line_buffer.tcl netlist_trace.tcl grid_check.tcl place_finish.tcl check_constraints.tcl) tools/pnr_repair.tcl tools/pnr_layers.tcl
PNR_CTS_FILES       = $(addprefix flow/,cts.tcl cts_finish.tcl scan_restitch.tcl netlist_trace.tcl) tools/pnr_repair.tcl tools/pnr_layers.tcl
PNR_GRT_FILES       = flow/global_route.tcl tools/pnr_layers.tcl
PNR_FINAL_FILES     = $(addprefix flow/,final_report.tcl final_timing.tcl)
PNR_ECO_FILES       = $(addprefix flow/,eco.tcl netlist_trace.tcl) tools/pnr_layers.tcl
PNR_ECO_RESULTS     = $(PNR_DIR)/orfs/results/asap7/wpm/eco

# copies of a variant's final views, $(1), beside the stage databases or in the folder $(2)
define pnr_views
	cp $(1)/6_final.odb $(or $(2),$(PNR_DIR))/final.odb
	cp $(1)/6_final.def $(or $(2),$(PNR_DIR))/final.def
	cp $(1)/6_final.gds $(or $(2),$(PNR_DIR))/final.gds
	cp $(1)/6_final.v $(or $(2),$(PNR_DIR))/final.v
	cp $(1)/6_final.spef $(or $(2),$(PNR_DIR))/final.spef
	cp $(1)/6_final.sdc $(or $(2),$(PNR_DIR))/final.sdc
endef

# A stage's .hash file is rewritten only when the content of its inputs, $(1),
# or the router's version changes, so make redoes the stage only then.
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; $(PNR_EXE) -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef


.PHONY: pnr-census pnr-check-final pnr-check-final-bad pnr-check-bad pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final pnr-eco pnr-rehearsal pnr-final-picture pnr-check pnr-picture pnr-bumps pnr-ir pnr-force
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

# clock tree and the repair behind it
$(PNR_DIR)/cts.hash: $(PNR_DIR)/place.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG) $(PNR_SDC) $(PNR_CTS_FILES))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.hash
	$(PNR_ORFS) do-cts
	cp $(PNR_RESULTS)/4_cts.odb $@

pnr-cts: $(PNR_DIR)/cts.odb

# global routing with its repair, judged before detailed routing
$(PNR_DIR)/grt.hash: $(PNR_DIR)/cts.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG) $(PNR_GRT_FILES))

$(PNR_DIR)/grt.odb: $(PNR_DIR)/grt.hash
	$(PNR_ORFS) do-5_1_grt
	cp $(PNR_RESULTS)/5_1_grt.odb $@

pnr-grt: $(PNR_DIR)/grt.odb

# detailed routing and filler cells
$(PNR_DIR)/route.hash: $(PNR_DIR)/grt.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG))

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.hash
	$(PNR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PNR_RESULTS)/5_route.odb $@

pnr-route: $(PNR_DIR)/route.odb

# final database, DEF, netlist, SPEF and GDS
$(PNR_DIR)/final.hash: $(PNR_DIR)/route.odb pnr-force
	$(call pnr_stamp,$< $(PNR_CONFIG) $(PNR_FINAL_FILES))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.hash
	$(PNR_ORFS) do-finish do-gds
	$(call pnr_views,$(PNR_RESULTS))

pnr-final: $(PNR_DIR)/final.odb

# An ECO round on the routed design: incremental global route, repair, detailed
# route and fill in a flow variant of its own, whose final views then replace
# those of pnr-final. It is stamped on the flow's own final database, so that
# it reruns when that changes and not on its own output.
$(PNR_DIR)/eco.hash: $(PNR_DIR)/final.odb pnr-force
	$(call pnr_stamp,$(PNR_RESULTS)/6_final.odb $(PNR_CONFIG) $(PNR_ECO_FILES))

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.hash
	mkdir -p $(PNR_ECO_RESULTS)
	$(PNR_RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ODB_FILE=$(abspath $(PNR_RESULTS))/6_final.odb SDC_FILE=$(abspath $(PNR_RESULTS))/6_final.sdc
	$(PNR_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(PNR_ECO_RESULTS)/6_final.odb $@
	$(call pnr_views,$(PNR_ECO_RESULTS))

pnr-eco: $(PNR_DIR)/eco.odb

# The metal-only ECO of eco/parameters on the final layout, in a folder and flow
# variant of its own, which leaves the final views alone. It is stamped on the
# content of the final database, so that it reruns whenever that is rebuilt;
# give make -o with $(PNR_DIR)/eco.odb to take the final views as they stand.
PNR_REHEARSAL_DIR     ?= build/pnr_rehearsal
PNR_REHEARSAL_ORFS     = $(PNR_ORFS) WORK_HOME=$(abspath $(PNR_REHEARSAL_DIR)/orfs) FLOW_VARIANT=rehearsal
PNR_REHEARSAL_RESULTS  = $(PNR_REHEARSAL_DIR)/orfs/results/asap7/wpm/rehearsal
PNR_REHEARSAL_LOGS     = $(PNR_REHEARSAL_DIR)/orfs/logs/asap7/wpm/rehearsal
PNR_REHEARSAL_FILES    = flow/eco_metal.tcl eco/parameters tools/pnr_layers.tcl $(PNR_FINAL_FILES)
PNR_REHEARSAL_REVISION = $(patsubst REVISION=%,%,$(filter REVISION=%,$(ECO_PARAMETERS)))
PNR_REHEARSAL_SUMMARY  = $(patsubst STATUS_ERROR_SUMMARY=%,%,$(filter STATUS_ERROR_SUMMARY=%,$(ECO_PARAMETERS)))

$(PNR_REHEARSAL_DIR)/rehearsal.hash: $(PNR_DIR)/eco.odb pnr-force
	$(call pnr_stamp,$(PNR_DIR)/final.odb $(PNR_DIR)/final.sdc $(PNR_CONFIG) $(PNR_REHEARSAL_FILES))

$(PNR_REHEARSAL_DIR)/final.odb: $(PNR_REHEARSAL_DIR)/rehearsal.hash
	rm -rf $(PNR_REHEARSAL_DIR)/orfs
	mkdir -p $(PNR_REHEARSAL_RESULTS)
	date +%s > $(PNR_REHEARSAL_DIR)/started
	$(PNR_RUN) WORK_HOME=$(abspath $(PNR_REHEARSAL_DIR)/orfs) FLOW_VARIANT=rehearsal \
	  RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=6_0_eco_metal \
	  ODB_FILE=$(abspath $(PNR_DIR))/final.odb SDC_FILE=$(abspath $(PNR_DIR))/final.sdc \
	  ECO_REVISION="$(PNR_REHEARSAL_REVISION)" ECO_ERROR_SUMMARY="$(PNR_REHEARSAL_SUMMARY)"
	$(PNR_REHEARSAL_ORFS) do-6_report do-gds
	$(call pnr_views,$(PNR_REHEARSAL_RESULTS),$(PNR_REHEARSAL_DIR))
	{ grep -E 'FLW-09(6[2589]|7[0-5])' $(PNR_REHEARSAL_LOGS)/6_0_eco_metal.log | sed 's/^\[INFO FLW-09[0-9]*\] //'; \
	  for log in $(PNR_REHEARSAL_LOGS)/*.log; do sed -n "s|^Elapsed time: \([^[]*\).*|$$(basename $$log .log): \1|p" $$log; done; \
	  echo "stage: $$(( $$(date +%s) - $$(cat $(PNR_REHEARSAL_DIR)/started) )) s from the final database to the views"; \
	} > $(PNR_REHEARSAL_DIR)/changes.txt
	cat $(PNR_REHEARSAL_DIR)/changes.txt

pnr-rehearsal: $(PNR_REHEARSAL_DIR)/final.odb

# floorplan and scan targets, on the floorplan and on the placed design
pnr-check: $(PNR_DIR)/floorplan.odb $(PNR_DIR)/place.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  DEF_FILE=$(abspath $(PNR_DIR))/floorplan.def
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_place \
	  DEF_FILE=$(abspath $(PNR_DIR))/place.def

# the same check must reject a placed design with one macro turned away from its channel
pnr-check-bad: $(PNR_DIR)/place.odb
	sed -f tests/cases/macro_rotated.sed $(PNR_DIR)/place.def > $(PNR_DIR)/macro_rotated.def
	cmp -s $(PNR_DIR)/place.def $(PNR_DIR)/macro_rotated.def && { echo "the bad input was not made"; exit 1; } || true
	if $(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_rotated \
	  DEF_FILE=$(abspath $(PNR_DIR))/macro_rotated.def > $(PNR_DIR)/check_rotated.log 2>&1; then \
	  echo "the floorplan check passed a rotated macro"; exit 1; fi
	grep -q "FLW-0990" $(PNR_DIR)/check_rotated.log
	@echo "the floorplan check rejects the rotated macro, as it must"

# the same check on the routed design, after the chains were stitched again by leaf, and that it
# rejects a copy with one signal wire moved onto the grid's M8
pnr-check-final: $(PNR_DIR)/final.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_final \
	  DEF_FILE=$(abspath $(PNR_DIR))/final.def

pnr-check-final-bad: $(PNR_DIR)/final.odb
	sed '0,/+ ROUTED M2 /s//+ ROUTED M8 /' $(PNR_DIR)/final.def > $(PNR_DIR)/wire_on_m8.def
	cmp -s $(PNR_DIR)/final.def $(PNR_DIR)/wire_on_m8.def && { echo "the bad input was not made"; exit 1; } || true
	if $(PNR_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_wire_on_m8 \
	  DEF_FILE=$(abspath $(PNR_DIR))/wire_on_m8.def > $(PNR_DIR)/check_wire_on_m8.log 2>&1; then \
	  echo "the floorplan check passed a signal wire on M8"; exit 1; fi
	grep -q "is routed on M8" $(PNR_DIR)/check_wire_on_m8.log
	@echo "the floorplan check rejects the signal wire on M8, as it must"

# the layout picture, drawn by the open viewer from the DEF
pnr-picture: $(PNR_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) OPENROAD_EXE=$(PNR_VIEWER) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
	  DEF_FILE=$(abspath $(PNR_DIR))/place.def IMAGE_FILE=$(abspath $(PNR_DIR))/place.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) OPENROAD_EXE=$(PNR_VIEWER) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture_final \
	  DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@)

pnr-final-picture: $(PNR_DIR)/final.png

# bump map and sign-off's feed points, committed with their generator
pnr-bumps: $(PNR_DIR)/floorplan.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/bumps.tcl) RUN_LOG_NAME_STEM=bumps \
	  ODB_FILE=$(abspath $<) BUMP_FILE=$(abspath flow/bumps.csv) SOURCES_FILE=$(abspath signoff/wpm.bumps.toml)

# static drop of the placed design fed at the bumps
pnr-ir: $(PNR_DIR)/place.odb flow/bumps.csv
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir \
	  ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(PNR_RESULTS))/3_place.sdc \
	  BUMP_FILE=$(abspath flow/bumps.csv) IR_DIR=$(abspath $(PNR_DIR))/ir

# hold buffers of a stage's database by the class of the pins that they delay
pnr-hold-census-%: $(PNR_DIR)/%.odb flow/hold_census.tcl
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/hold_census.tcl) RUN_LOG_NAME_STEM=hold_census_$* \
	  ODB_FILE=$(abspath $<) > $(PNR_DIR)/hold_census_$*.log 2>&1
	@grep '^HOLD' $(PNR_DIR)/hold_census_$*.log

# placed cells of each stage by unit, kind and origin, with the inverters and copies among them
# The run keeps its logs in the census folder. Give make -o with the databases to take them as they stand.
PNR_CENSUS_DIR    ?= $(PNR_DIR)/census
PNR_CENSUS_STAGES ?= synth place final
PNR_CENSUS_FILES   = $(foreach stage,$(PNR_CENSUS_STAGES),$(PNR_CENSUS_DIR)/$(stage).txt)

$(PNR_CENSUS_FILES): $(PNR_CENSUS_DIR)/%.txt: $(PNR_DIR)/%.odb flow/cell_census.tcl
	@mkdir -p $(@D)
	$(PNR_RUN) WORK_HOME=$(abspath $(PNR_CENSUS_DIR))/orfs RUN_SCRIPT=$(abspath flow/cell_census.tcl) \
	  RUN_LOG_NAME_STEM=census_$* ODB_FILE=$(abspath $<) CENSUS_FILE=$(abspath $@)

pnr-census: $(PNR_CENSUS_FILES)

# Static drop of the routed grid at 1.25 times the peak workload, fed at the bumps. The workload's
# activity comes from the testbench's drain run on the routed netlist. The layout folder is only read.
PNR_IR_DIR     ?= $(PNR_DIR)/ir_report
PNR_IR_THREADS ?= 4
PNR_IR_SCALE   ?= 1.25
PNR_IR_SUPPLY  ?= 0.70

$(PNR_IR_DIR)/cells.v: $(PNR_DIR)/final.v tb/gates/cell_models.py
	@mkdir -p $(@D)
	python3 tb/gates/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --skip fakeram_256x128 fakeram_256x64 --output $@ $<

$(PNR_IR_DIR)/workload.vcd: $(PNR_DIR)/final.v $(PNR_IR_DIR)/cells.v tb/bench.f $(wildcard tb/*.sv tb/*.svh) sim/fakeram_256x128.v sim/fakeram_256x64.v
	poppy sim -nospecify --threads $(PNR_IR_THREADS) -f tb/bench.f sim/fakeram_256x128.v sim/fakeram_256x64.v \
	  $(PNR_DIR)/final.v $(PNR_IR_DIR)/cells.v --top wpm_tb +test=workload +seed=1 +period_ns=1 \
	  -vcd $@.new > $(PNR_IR_DIR)/workload.log 2>&1 \
	  || { tail -20 $(PNR_IR_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(PNR_IR_DIR)/workload.log
	mv $@.new $@

# Each corner takes its cells' power from its own Liberty and judges the drop against its own supply.
PNR_IR_CORNERS        = typical fast
PNR_IR_LIBS_typical   = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)
PNR_IR_LIBS_fast      = $$(FAST_LIB_FILES)
PNR_IR_SUPPLY_typical = $(PNR_IR_SUPPLY)
PNR_IR_SUPPLY_fast    = 0.77

$(PNR_IR_DIR)/%/ir_report.txt: $(PNR_IR_DIR)/workload.vcd flow/ir_report.tcl flow/bumps.csv $(PNR_SDC)
	@test -f $(PNR_DIR)/final.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(@D)
	$(PNR_RUN) NUM_CORES=$(PNR_IR_THREADS) WORK_HOME=$(abspath $(@D))/orfs \
	  RUN_SCRIPT=$(abspath flow/ir_report.tcl) RUN_LOG_NAME_STEM=ir_report \
	  ODB_FILE=$(abspath $(PNR_DIR))/final.odb SPEF_FILE=$(abspath $(PNR_DIR))/final.spef \
	  IR_LIB_FILES='$(PNR_IR_LIBS_$*)' IR_CORNER=$* IR_SUPPLY=$(PNR_IR_SUPPLY_$*) IR_SCALE=$(PNR_IR_SCALE) \
	  VCD_FILE=$(abspath $<) VCD_SCOPE=wpm_tb/dut SIM_LOG=$(abspath $(PNR_IR_DIR))/workload.log \
	  BUMP_FILE=$(abspath flow/bumps.csv) IR_DIR=$(abspath $(@D)) > $(@D)/ir_report.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/ir_report.log; exit 1; }

$(PNR_IR_DIR)/%/ir_map.png: $(PNR_IR_DIR)/%/ir_report.txt flow/ir_map.py
	$(or $(PYTHON_EXE),python3) flow/ir_map.py --voltages $(@D)/VDD.voltage.csv $(@D)/VSS.voltage.csv \
	  --bumps flow/bumps.csv --supply $(PNR_IR_SUPPLY_$*) --output $@ \
	  --width $$(sed -n 's/^Die \([0-9.]*\) x \([0-9.]*\) um.*/\1/p' $<) \
	  --height $$(sed -n 's/^Die \([0-9.]*\) x \([0-9.]*\) um.*/\2/p' $<)

.PHONY: pnr-ir-report
pnr-ir-report: $(foreach corner,$(PNR_IR_CORNERS),$(PNR_IR_DIR)/$(corner)/ir_map.png)
	@for corner in $(PNR_IR_CORNERS); do \
	  cat $(PNR_IR_DIR)/$$corner/ir_report.txt; echo "map: $(PNR_IR_DIR)/$$corner/ir_map.png"; \
	done

# clock tree figures of a stage's database, one corner a session
PNR_CLOCK_LIBS_slow = $$(SLOW_LIB_FILES)
PNR_CLOCK_LIBS_fast = $$(FAST_LIB_FILES)
pnr-clock-report-%: $(PNR_DIR)/%.odb flow/clock_report.tcl
	for corner in slow fast; do \
	  $(PNR_RUN) RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$*_$$corner \
	    ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(PNR_SDC)) CLOCK_CORNER=$$corner \
	    CLOCK_LIB_FILES="$$(if [ $$corner = slow ]; then echo '$(PNR_CLOCK_LIBS_slow)'; else echo '$(PNR_CLOCK_LIBS_fast)'; fi)" \
	    SPEF_FILE=$(if $(filter final,$*),$(abspath $(PNR_DIR))/final.spef) > $(PNR_DIR)/clock_report_$*_$$corner.log 2>&1 || exit 1; \
	  grep '^CLOCK' $(PNR_DIR)/clock_report_$*_$$corner.log; \
	done

# worst setup path to each of the worst endpoints of core_clk, functional mode at the slow corner on
# the routed layout with its extraction; PNR_PATHS_DETAIL names ranks or endpoint pins to print in full
PNR_PATHS_COUNT  ?= 500
PNR_PATHS_DETAIL ?=
.PHONY: pnr-setup-paths
pnr-setup-paths: flow/setup_paths.tcl $(PNR_SDC)
	@test -f $(PNR_DIR)/final.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	$(PNR_RUN) RUN_SCRIPT=$(abspath flow/setup_paths.tcl) RUN_LOG_NAME_STEM=setup_paths \
	  ODB_FILE=$(abspath $(PNR_DIR))/final.odb SPEF_FILE=$(abspath $(PNR_DIR))/final.spef \
	  SDC_FILE=$(abspath $(PNR_SDC)) PATHS_LIB_FILES='$(PNR_CLOCK_LIBS_slow)' \
	  PATHS_COUNT='$(PNR_PATHS_COUNT)' PATHS_DETAIL='$(PNR_PATHS_DETAIL)' \
	  PATHS_FILE=$(abspath $(PNR_DIR))/setup_paths.txt > $(PNR_DIR)/setup_paths.log 2>&1 \
	  || { rm -f $(PNR_DIR)/setup_paths.txt; tail -20 $(PNR_DIR)/setup_paths.log; exit 1; }
	@grep '^PATHS' $(PNR_DIR)/setup_paths.log
