SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk

.PHONY: help model bench mutants early ci signoff cell-functions eco eco-rtl

help:
	@echo "make bench            testbench runs and coverage as sign-off makes them"
	@echo "make bench-entries    testbench runs on the RTL at BENCH_ENTRIES tracker entries (512), outside sign-off"
	@echo "make bench-turns      bank turns check: write and pulls in one bank take turns at the ports, outside sign-off"
	@echo "make mutants          mutant runs of the testbench"
	@echo "make model            protocol and pipeline models (outside CI)"
	@echo "make synth            synthesis and cell count"
	@echo "make cell-functions   synthesized cells by function in the tracker and the line data path"
	@echo "make equivalence      synthesized netlist against the RTL"
	@echo "make floorplan place  floorplan, power grid and placement"
	@echo "make check-floorplan  placed design against the floorplan and scan targets"
	@echo "make early            sign-off's early checks on the placed design"
	@echo "make ci               what CI runs"
	@echo "make final            clock tree, routing, ECO and GDS"
	@echo "make views            hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make signoff          full rebuild, sign-off and the project's own checks"
	@echo "make eco              the metal-only ECO of eco/parameters on the final layout, with its RTL and netlist"

model:
	$(MAKE) -C model

bench:
	signoff run signoff/wpm.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/wpm.toml --only mutants --out $(BUILD)/signoff/mutants

early: place
	signoff run signoff/wpm.toml --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early

ci:
	bash .ci/checks

cell-functions: synth
	python3 flow/cell_functions.py $(BUILD)/syn/wpm_top.v $(BUILD)/syn/lib

# Rebuilds every result from the sources, runs the whole sign-off and then the
# project's own checks of what sign-off does not measure. SIGNOFF_ARGS passes
# --record or --release to the sign-off.
SIGNOFF_ARGS ?=

# The scan shift comes first, because one of sign-off's faults shifts a damaged copy of its netlist.
signoff: synth final views
	$(MAKE) scan-final
	signoff run signoff/wpm.toml --out $(BUILD)/signoff/wpm $(SIGNOFF_ARGS)
	$(MAKE) xstate-final targets-final equivalence-final check-final check-final-bad

# The metal-only ECO: its RTL is a copy of the sources with the top-level parameters of
# eco/parameters, its netlist is synthesized from them, and its layout is a metal change of the
# final database. signoff/wpm-eco.toml judges the three.
eco: eco-rtl eco-synth eco-rehearsal

eco-rtl: $(BUILD)/eco/design.json

$(BUILD)/eco/design.json: design.json eco/parameters eco/design.py $(RTL_FILES)
	python3 eco/design.py design.json --parameters eco/parameters --output $(BUILD)/eco
