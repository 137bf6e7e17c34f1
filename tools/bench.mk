.PHONY: bench-entries

# The testbench's runs of design.json on the RTL at another tracker size, outside sign-off, whose
# bench keeps the delivered size. The size reaches the design through a second top and the clock
# gate model through its define. Registers start at zero, as in sign-off's runs, since the model
# counts an unknown enable before reset as a passed edge.
BENCH_ENTRIES ?= 512
BENCH_ENTRIES_DIR = $(BUILD)/bench_entries/$(BENCH_ENTRIES)
BENCH_ENTRIES_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); bench = design["bench"]; \
  print(" ".join(["+incdir+" + folder for folder in design["inc"] + bench["inc"]] + design["files"] + bench["files"]))')
BENCH_ENTRIES_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_ENTRIES_SIM = poppy sim --x-initial 0 --timescale 1ns/1ps --cache $(BENCH_ENTRIES_DIR)/cache \
  +define+WPM_ENTRIES=$(BENCH_ENTRIES) $(BENCH_ENTRIES_SOURCES) $(DFT_SRAM_MODELS) sim/wpm_tb_entries.sv \
  --top wpm_tb --top wpm_tb_entries -G ENTRIES=$(BENCH_ENTRIES)

bench-entries:
	@mkdir -p $(BENCH_ENTRIES_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_ENTRIES_DIR)/plusargs.txt
	@failed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_ENTRIES_DIR)/run.$$(echo "$$name" | tr / _).log; \
	  total=$$((total + 1)); \
	  $(BENCH_ENTRIES_SIM) $$plusargs +period_ns=$(BENCH_ENTRIES_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name: $$(grep -h '^wpm_tb: tracker' $$log), $$(grep -h '^gate check' $$log)"; \
	  else \
	    echo "FAIL $$name (exit $$status), see $$log"; \
	    grep -E '^(ERROR|BENCH FAIL|wpm_tb: tracker|gate check)' $$log | head -n 6; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_ENTRIES_DIR)/plusargs.txt; \
	echo "bench at $(BENCH_ENTRIES) entries: $$((total - failed)) of $$total runs passed"; \
	[ $$failed -eq 0 ]

.PHONY: bench-turns

# The bank turns check: the testbench plays the case bank_turns_one_bank beside a second top,
# sim/wpm_bank_turns.sv, which reads the ports of wpm_top and judges each round of the case.
# It runs outside sign-off, whose bench keeps its twelve runs and its locked case list. The run
# passes only with the bench's own pass, every round judged and passed, and no error.
BENCH_TURNS_DIR = $(BUILD)/bench_turns
BENCH_TURNS_CASE = tests/cases/bank_turns_one_bank.case
BENCH_TURNS_ROUNDS = 2
BENCH_TURNS_SIM = poppy sim --x-initial 0 --timescale 1ns/1ps --cache $(BENCH_TURNS_DIR)/cache \
  $(BENCH_ENTRIES_SOURCES) $(DFT_SRAM_MODELS) sim/wpm_bank_turns.sv \
  --top wpm_tb --top wpm_bank_turns -G ROUNDS=$(BENCH_TURNS_ROUNDS)

bench-turns:
	@mkdir -p $(BENCH_TURNS_DIR)
	@log=$(BENCH_TURNS_DIR)/run.log; \
	$(BENCH_TURNS_SIM) +test=cases +case=$(BENCH_TURNS_CASE) +period_ns=$(BENCH_ENTRIES_PERIOD) > $$log 2>&1 < /dev/null; \
	status=$$?; \
	grep -E '^(bank turns|BENCH|ERROR)' $$log; \
	passed=$$(grep -c '^bank turns: round [0-9]*, .*: pass$$' $$log); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|^ERROR' $$log && \
	   [ "$$passed" -eq $(BENCH_TURNS_ROUNDS) ] && grep -qx 'bank turns: $(BENCH_TURNS_ROUNDS) of $(BENCH_TURNS_ROUNDS) rounds judged' $$log; then \
	  echo "bench-turns: $$passed of $(BENCH_TURNS_ROUNDS) rounds passed"; \
	else \
	  echo "bench-turns: FAIL (exit $$status, $$passed of $(BENCH_TURNS_ROUNDS) rounds passed), see $$log"; \
	  exit 1; \
	fi
