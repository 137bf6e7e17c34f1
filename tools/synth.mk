BUILD ?= build
SYNTH_DIR := $(BUILD)/syn
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
RTL_FILES := $(sort $(wildcard rtl/*.v))

# tracker entries, empty for the RTL's own default
ENTRIES ?=

# run-time copies of the slow-corner views
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
KIT_LIBS += $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
KIT_LIBS += $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(KIT_LIBS))))

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: synth eqcheck synth-parameters

synth: $(SYNTH_DIR)/wpm_top.v
	@cat $(SYNTH_DIR)/cell_count.txt

# a new ENTRIES value starts a new synthesis
$(SYNTH_DIR)/parameters: synth-parameters
	@mkdir -p $(@D)
	@echo "ENTRIES=$(ENTRIES)" | cmp -s - $@ || echo "ENTRIES=$(ENTRIES)" > $@

$(SYNTH_DIR)/wpm_top.v: tools/synth.tcl flow/constraints/wpm.sdc $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_LIB_DIR) "$(if $(ENTRIES),ENTRIES=$(ENTRIES))" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "Warning|Error|FLOW-04[01]|PROOF-001" $(SYNTH_DIR)/synth.log || true

# the ECO's netlist: the same sources and script, with the top-level parameters of eco/parameters
ECO_SYNTH_DIR  := $(BUILD)/eco/syn
ECO_PARAMETERS := $(strip $(if $(ENTRIES),ENTRIES=$(ENTRIES)) $(shell cat eco/parameters 2>/dev/null))

.PHONY: synth-eco

synth-eco: $(ECO_SYNTH_DIR)/wpm_top.v
	@cat $(ECO_SYNTH_DIR)/cell_count.txt

$(ECO_SYNTH_DIR)/wpm_top.v: tools/synth.tcl flow/constraints/wpm.sdc $(RTL_FILES) $(SYNTH_LIBS) eco/parameters
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $(@D) $(SYNTH_LIB_DIR) "$(ECO_PARAMETERS)" $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "Warning|Error|FLOW-04[01]|PROOF-001" $(@D)/synth.log || true

# equivalence of the netlist with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real build folder and reads
# everything from syn/ below it.
comma := ,
space := $(subst x,,x x)
EQCHECK_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(notdir $(SYNTH_LIBS)),'syn/lib/$(lib)'))

eqcheck: $(SYNTH_DIR)/wpm_top.v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['syn/reference.v', 'syn/reference.v.boxes']" \
	    "  - ['syn/wpm_top.v', 'syn/reference.v.boxes']" \
	    "verilog_design1_top: 'wpm_top'" \
	    "verilog_design2_top: 'wpm_top'" \
	    "liberty_files: [$(EQCHECK_LIBS)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "hints: ['syn/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 3600" \
	    "report_json: 'syn/eqcheck.json'" \
	    "log_file: 'syn/eqcheck.log'" \
	    > $(SYNTH_DIR)/eqcheck.yaml
	cd $(realpath $(BUILD)) && eqcheck --config syn/eqcheck.yaml
