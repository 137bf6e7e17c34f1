# The project's tool commands live in these includes. The root Makefile
# names only the generic targets below.
include tools/synth.mk
include tools/pnr.mk
include tools/netlist.mk
include tools/scan.mk
include tools/targets.mk
include tools/views.mk

.PHONY: equivalence floorplan place cts route final check-floorplan check-floorplan-bad check-final check-final-bad picture bumps ir ir-report views

equivalence: eqcheck
floorplan: pnr-floorplan
place: pnr-place
cts: pnr-cts
route: pnr-route
final: pnr-eco
check-floorplan: pnr-check
picture: pnr-picture
bumps: pnr-bumps
ir: pnr-ir
ir-report: pnr-ir-report
check-floorplan-bad: pnr-check-bad
check-final: pnr-check-final
check-final-bad: pnr-check-final-bad
views: pnr-views
