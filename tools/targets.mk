.PHONY: targets-place targets-final targets-broken

# the SDC that the flow wrote with each stage, and the final views that pnr.mk copies beside the databases
DFT_STAGE_SDC_place := $(PNR_RESULTS)/3_place.sdc
DFT_STAGE_SDC_final := $(PNR_DIR)/final.sdc
DFT_PROPAGATED_place := 0
DFT_PROPAGATED_final := 1

# static drop of the stage fed at the bumps, then the specification's targets that sign-off does not measure
targets-place targets-final: targets-%: $(PNR_NETLIST) $(PNR_DIR)/%.odb flow/targets.tcl flow/ir_estimate.tcl flow/bumps.csv
	@mkdir -p $(DFT_DIR)/$*/ir
	$(DFT_RUN) RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_$* \
	  ODB_FILE=$(abspath $(PNR_DIR)/$*.odb) SDC_FILE=$(abspath $(DFT_STAGE_SDC_$*)) \
	  BUMP_FILE=$(abspath flow/bumps.csv) IR_DIR=$(abspath $(DFT_DIR)/$*/ir) > $(DFT_DIR)/$*/ir.log 2>&1 \
	  || { tail -20 $(DFT_DIR)/$*/ir.log; exit 1; }
	$(DFT_RUN) RUN_SCRIPT=$(abspath flow/targets.tcl) RUN_LOG_NAME_STEM=targets_$* \
	  ODB_FILE=$(abspath $(PNR_DIR)/$*.odb) TARGET_STAGE=$* CLOCKS_PROPAGATED=$(DFT_PROPAGATED_$*) \
	  SDC_FILE=$(abspath $(PNR_SDC)) SPEF_FILE=$(abspath $(PNR_DIR)/final.spef) \
	  SYNTH_COUNT=$(abspath $(SYNTH_DIR)/cell_count.txt) \
	  IR_LOG=$(DFT_LOG_DIR)/ir_$*.log IR_DIR=$(abspath $(DFT_DIR)/$*/ir) > $(DFT_DIR)/$*/targets.log 2>&1; \
	  status=$$?; grep -E '^(TARGET|FIGURE|UNREAD|IR |Synthesized|Layout|R9|Clock|Clocks|core_clk|reg_clk|Missed|Every|  )|FLW-0995' $(DFT_DIR)/$*/targets.log; \
	  exit $$status

# Every file that the targets read is given broken: a cell count without its figure, an IR log without
# the load, a source file without the supply, a voltage file without nodes and one missing. Each reader must say so
# and the run must fail.
targets-broken: $(PNR_DIR)/place.odb flow/targets.tcl
	@mkdir -p $(DFT_DIR)/broken/ir
	echo "entries 384" > $(DFT_DIR)/broken/cell_count.txt
	echo "Worstcase IR drop: 1.0e-02 V" > $(DFT_DIR)/broken/ir.log
	echo "25.0, 25.0, 16.0" > $(DFT_DIR)/broken/ir/VDD.vsrc
	echo "Instance,Terminal,Layer,X location,Y location,Voltage" > $(DFT_DIR)/broken/ir/VDD.voltage.csv
	$(DFT_RUN) RUN_SCRIPT=$(abspath flow/targets.tcl) RUN_LOG_NAME_STEM=targets_broken \
	  ODB_FILE=$(abspath $<) TARGET_STAGE=place CLOCKS_PROPAGATED=0 SDC_FILE=$(abspath $(PNR_SDC)) \
	  SYNTH_COUNT=$(abspath $(DFT_DIR)/broken/cell_count.txt) \
	  IR_LOG=$(abspath $(DFT_DIR)/broken/ir.log) IR_DIR=$(abspath $(DFT_DIR)/broken/ir) > $(DFT_DIR)/broken/targets.log 2>&1; \
	  status=$$?; grep -E '^(TARGET|UNREAD)|FLW-0995' $(DFT_DIR)/broken/targets.log; \
	  missed=0; \
	  for message in "no 'cells N' line" "no total power" "no supply voltage" "VDD.voltage.csv" "VSS.voltage.csv is missing"; do \
	    grep -q "^UNREAD: .*$$message" $(DFT_DIR)/broken/targets.log || { echo "not reported: $$message"; missed=1; }; \
	  done; \
	  if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then echo "expected failure seen"; \
	  else echo "the broken inputs were not all caught (exit $$status)"; exit 1; fi
