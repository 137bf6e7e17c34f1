export PLATFORM        = asap7
export DESIGN_NAME     = wpm_top
export DESIGN_NICKNAME = wpm
export DESIGN_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../build/syn/wpm_top.v
export SDC_FILE            = $(DESIGN_DIR)/constraints/wpm.sdc
export ASAP7_USE_VT        = LVT RVT SLVT

# slow and fast corners, SRAM views in both
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets this list after reading this file, so override it. DFFHQx4
# has no scan twin, and SDF and ICG cells come only from scan and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# floorplan
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(DESIGN_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 9
export POST_TAPCELL_TCL    = $(DESIGN_DIR)/spares.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/grid_check.tcl

# routing layers: signals up to M7, M8 and M9 carry only the grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY                     = 0.60
export POST_GLOBAL_PLACE_TCL             = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL                   = $(DESIGN_DIR)/region_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/place_finish.tcl

# clock tree
# The flow unsets SDC_FILE before this stage, and cts_finish.tcl reads the
# constraints again once the tree stands. Unbounded, the builder spends skew on
# timing; 30 ps keeps the port registers within sign-off's 30 ps of the mean.
export CONSTRAINTS_FILE       = $(SDC_FILE)
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts.tcl
export CTS_ARGS               = -buf_list "BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -root_buf BUFx24_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_finish.tcl

# timing repair, in ps
# Every repair keeps 13 ps of hold beyond the 10 ps uncertainty, and mends only
# the endpoints that miss it. Sign-off reads hold up to 1.2 ps below the ECO's
# own extraction at FF (+10.8 ps where the ECO left every endpoint at 12 ps or
# more), the chip's flat timing reads a block's hold some 4 to 6 ps worse than
# the block alone, and the block keeps the +10.9 ps at FF of run final-02.
export HOLD_SLACK_MARGIN = 13

# Every repair aims at 110 ps of setup slack. Without an aim, the repair after
# the tree stops once slack is positive and sizes the rest down for area, which
# left the routed layout of release 1.2 some 57 ps slower on paths whose logic
# had not changed (run setup-01). A late metal-only fix needs that margin.
export SETUP_SLACK_MARGIN = 110

# routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# final views
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
