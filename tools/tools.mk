# The project's tool commands live in these includes. The root Makefile
# names only the generic targets below.

# every step from synthesis on reads the kit from the flow's installation
KIT_FREE_GOALS := help bench bench-entries bench-turns mutants model
ifneq ($(filter-out $(KIT_FREE_GOALS),$(or $(MAKECMDGOALS),help)),)
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: export it as the flow's installation folder, which holds platforms/asap7)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM),)
$(error FLOW_HOME is $(FLOW_HOME), which holds no platforms/asap7/lib/NLDM)
endif
endif

include tools/synth.mk
include tools/pnr.mk
include tools/netlist.mk
include tools/scan.mk
include tools/targets.mk
include tools/views.mk
include tools/bench.mk

.PHONY: equivalence floorplan place cts route final eco-synth eco-rehearsal check-floorplan check-floorplan-bad check-final check-final-bad picture bumps ir ir-report views

equivalence: eqcheck
floorplan: pnr-floorplan
place: pnr-place
cts: pnr-cts
route: pnr-route
final: pnr-eco
eco-synth: synth-eco
eco-rehearsal: pnr-rehearsal
check-floorplan: pnr-check
picture: pnr-picture
bumps: pnr-bumps
ir: pnr-ir
ir-report: pnr-ir-report
check-floorplan-bad: pnr-check-bad
check-final: pnr-check-final
check-final-bad: pnr-check-final-bad
views: pnr-views
