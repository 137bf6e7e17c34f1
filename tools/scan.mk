.PHONY: scan-place scan-final scan-broken scan-shift-place scan-shift-final

# chain table read from the netlist: length and inversions of each chain
$(foreach stage,$(DFT_STAGES),$(DFT_DIR)/$(stage)/chains.json): $(DFT_DIR)/%/chains.json: $(DFT_DIR)/%.v tb/scan/chains.py tb/gates/netlist.py $(DFT_LIBS)
	@mkdir -p $(@D)
	python3 tb/scan/chains.py $< --liberty $(DFT_LIBS) --json $@ --include $(@D)/scan_chains.svh

# shift through every chain with scan_en high and both clocks at the shift period
DFT_SCAN = poppy sim -nospecify --threads $(DFT_THREADS) tb/scan/scan_tb.sv $(DFT_SRAM_MODELS) --top scan_tb

scan-place scan-final: scan-%: $(DFT_DIR)/%.v $(DFT_DIR)/%/cells.v $(DFT_DIR)/%/chains.json tb/scan/scan_tb.sv
	$(MAKE) --no-print-directory scan-shift-$*

# The shift alone, on the netlist and chain table as they stand. Nothing is remade, so that a damaged
# netlist is shifted as it is.
scan-shift-place scan-shift-final: scan-shift-%:
	@for file in $(DFT_DIR)/$*.v $(DFT_DIR)/$*/cells.v $(DFT_DIR)/$*/chains.json $(DFT_DIR)/$*/scan_chains.svh; do \
	  test -f $$file || { echo "SCAN FAIL: $$file is missing"; exit 1; }; \
	done
	$(DFT_SCAN) +incdir+$(DFT_DIR)/$* $(DFT_DIR)/$*.v $(DFT_DIR)/$*/cells.v > $(DFT_DIR)/$*/scan.log 2>&1; \
	  status=$$?; tail -n 20 $(DFT_DIR)/$*/scan.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(DFT_DIR)/$*/scan.log

# One register of a chain is left out of a copy of the placed netlist, which is then shifted against
# the chain table of the intact netlist. That chain, and only that one, must fail.
DFT_BROKEN_CHAIN ?= 5

scan-broken: $(DFT_DIR)/place.v $(DFT_DIR)/place/cells.v $(DFT_DIR)/place/chains.json tb/scan/scan_tb.sv tb/gates/break_netlist.py
	@mkdir -p $(DFT_DIR)/broken
	python3 tb/gates/break_netlist.py $(DFT_DIR)/place.v $(DFT_DIR)/broken/scan_skip.v \
	  --skip-register $(DFT_BROKEN_CHAIN) --chains $(DFT_DIR)/place/chains.json
	$(DFT_SCAN) +incdir+$(DFT_DIR)/place $(DFT_DIR)/broken/scan_skip.v $(DFT_DIR)/place/cells.v > $(DFT_DIR)/broken/scan.log 2>&1; \
	  status=$$?; grep -v ' 0 mismatches' $(DFT_DIR)/broken/scan.log | tail -n 8; \
	  if [ $$status -ne 0 ] && grep -q 'SCAN FAIL: 1 of' $(DFT_DIR)/broken/scan.log \
	     && grep -Eq '^chain $(DFT_BROKEN_CHAIN): .* [1-9][0-9]* mismatches' $(DFT_DIR)/broken/scan.log; then \
	    echo "expected failure seen on chain $(DFT_BROKEN_CHAIN)"; else echo "the broken chain was not caught"; exit 1; fi
