DFT_SUBDIR  := dft
DFT_DIR     := $(BUILD)/$(DFT_SUBDIR)
DFT_THREADS ?= 4
DFT_STAGES  := place final
DFT_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v
DFT_KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# the router in a work folder of its own
DFT_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(abspath $(DFT_DIR)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(DFT_THREADS) SHELL='/bin/bash -o pipefail' run
DFT_LOG_DIR = $(abspath $(DFT_DIR)/orfs)/logs/asap7/wpm/base

# run-time copies of the slow views of every threshold voltage, since layout mixes all three
DFT_LIB_DIR := $(DFT_DIR)/lib
DFT_KIT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
DFT_KIT_LIBS += $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
DFT_LIBS := $(addprefix $(DFT_LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(DFT_KIT_LIBS))))

$(DFT_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(DFT_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: netlist-place netlist-final xstate-place xstate-final xstate-broken equivalence-place equivalence-final

# netlists of the stage databases
# The synthesized netlist comes first, so that a changed RTL is synthesized before the stamps of the
# layout stages are compared. Give make -o with the database to take it as it stands.
DFT_NETLISTS := $(foreach stage,$(DFT_STAGES),$(DFT_DIR)/$(stage).v)

$(DFT_NETLISTS): $(DFT_DIR)/%.v: $(PNR_NETLIST) $(PNR_DIR)/%.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(DFT_RUN) RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=netlist_$* \
	  ODB_FILE=$(abspath $(PNR_DIR)/$*.odb) NETLIST_FILE=$(abspath $@)

netlist-place netlist-final: netlist-%: $(DFT_DIR)/%.v

# kit cell models under the names that the netlist uses
$(foreach stage,$(DFT_STAGES),$(DFT_DIR)/$(stage)/cells.v): $(DFT_DIR)/%/cells.v: $(DFT_DIR)/%.v tb/gates/cell_models.py tb/gates/netlist.py
	@mkdir -p $(@D)
	python3 tb/gates/cell_models.py --models $(DFT_KIT_MODELS) --skip fakeram_256x128 fakeram_256x64 --output $@ $<

# four-state run from X: every control output known once both resets have acted
DFT_XSTATE = poppy sim -nospecify --threads $(DFT_THREADS) tb/xstate/xstate_tb.sv $(DFT_SRAM_MODELS) --top xstate_tb

xstate-place xstate-final: xstate-%: $(DFT_DIR)/%.v $(DFT_DIR)/%/cells.v tb/xstate/xstate_tb.sv
	$(DFT_XSTATE) $(DFT_DIR)/$*.v $(DFT_DIR)/$*/cells.v > $(DFT_DIR)/$*/xstate.log 2>&1; \
	  status=$$?; tail -n 40 $(DFT_DIR)/$*/xstate.log; \
	  [ $$status -eq 0 ] && grep -q '^XSTATE PASS' $(DFT_DIR)/$*/xstate.log

# The core reset synchronizer's first stage takes a constant high in place of rst_n, so the core never
# resets and the run must report unknown readies.
xstate-broken: $(DFT_DIR)/place.v $(DFT_DIR)/place/cells.v tb/xstate/xstate_tb.sv tb/gates/break_netlist.py
	@mkdir -p $(DFT_DIR)/broken
	python3 tb/gates/break_netlist.py $(DFT_DIR)/place.v $(DFT_DIR)/broken/no_core_reset.v \
	  --tie-pin 'u_core_reset.meta_n*' D "1'b1"
	$(DFT_XSTATE) $(DFT_DIR)/broken/no_core_reset.v $(DFT_DIR)/place/cells.v > $(DFT_DIR)/broken/xstate.log 2>&1; \
	  status=$$?; grep -E 'unknown|XSTATE' $(DFT_DIR)/broken/xstate.log; \
	  if [ $$status -ne 0 ] && grep -q '^wr_ready unknown' $(DFT_DIR)/broken/xstate.log; then \
	    echo "expected failure seen"; else echo "the broken netlist was not caught"; exit 1; fi

# equivalence with the RTL, scan held off and the scan outputs taken off both sides
# The checker refuses links and inputs in its own folder, so it runs in the real build folder and reads
# everything from dft/ below it.
$(DFT_DIR)/reference.v: $(RTL_FILES) $(DFT_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top wpm_top $(if $(ENTRIES),-G ENTRIES=$(ENTRIES)) --remove-port scan_out \
	  --lib $(DFT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(DFT_LIB_DIR)/fakeram_256x128.lib --lib $(DFT_LIB_DIR)/fakeram_256x64.lib \
	  --findings $(DFT_DIR)/reference_findings.txt -o $@ $(RTL_FILES) > $(DFT_DIR)/reference.log 2>&1 \
	  || { tail -20 $(DFT_DIR)/reference.log; exit 1; }

DFT_EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(notdir $(DFT_LIBS)),'$(DFT_SUBDIR)/lib/$(lib)'))

equivalence-place equivalence-final: equivalence-%: $(DFT_DIR)/%.v $(DFT_DIR)/reference.v tb/gates/trim_netlist.py $(DFT_LIBS)
	@mkdir -p $(DFT_DIR)/$*
	python3 tb/gates/trim_netlist.py $(DFT_DIR)/$*.v $(DFT_DIR)/$*/equivalence.v --remove-port scan_out --drop-unconnected
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(DFT_SUBDIR)/reference.v', '$(DFT_SUBDIR)/reference.v.boxes']" \
	    "  - ['$(DFT_SUBDIR)/$*/equivalence.v', '$(DFT_SUBDIR)/reference.v.boxes']" \
	    "verilog_design1_top: 'wpm_top'" \
	    "verilog_design2_top: 'wpm_top'" \
	    "liberty_files: [$(DFT_EQ_LIBS)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'reg_clk']" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    $(if $(wildcard $(SYNTH_DIR)/stages),"hints: ['syn/stages']") \
	    "threads: $(DFT_THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: '$(DFT_SUBDIR)/$*/eqcheck.json'" \
	    "log_file: '$(DFT_SUBDIR)/$*/eqcheck.log'" \
	    > $(DFT_DIR)/$*/equivalence.yaml
	cd $(realpath $(BUILD)) && eqcheck --config $(DFT_SUBDIR)/$*/equivalence.yaml
