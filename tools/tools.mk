# The project's tool commands live in these includes. The root Makefile
# names only the generic targets below.
include tools/synth.mk
include tools/pnr.mk
include tools/netlist.mk
include tools/scan.mk
include tools/targets.mk

.PHONY: equivalence floorplan place cts route final check-floorplan picture bumps ir

equivalence: eqcheck
floorplan: pnr-floorplan
place: pnr-place
cts: pnr-cts
route: pnr-route
final: pnr-final
check-floorplan: pnr-check
picture: pnr-picture
bumps: pnr-bumps
ir: pnr-ir
