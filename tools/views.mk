VIEWS_DIR     ?= $(PNR_DIR)/views
VIEWS_NAME    = wpm_top
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func shift
VIEWS_TIMING  = SS_func FF_func SS_shift FF_shift
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# The committed copies under views/ come from this run. The line replaces the router's own first line,
# and its list of libraries is dropped, so that rebuilt views equal the committed ones.
VIEWS_RECORD = final-11
views_hash := \#
views_title = Written by make views (flow/views.tcl) from the routed layout, committed from run $(VIEWS_RECORD)
define views_stamp
	{ printf '%s\n' '$(1) $(views_title)$(if $(2), $(2))'; \
	  sed -e '1{/generated-by:/d}' -e '/^$(views_hash) libraries: /d' $@.new; } > $@
	rm $@.new
endef

# each corner's libraries, named as the flow's configuration has them
VIEWS_LIBS_SS = $$(SLOW_LIB_FILES)
VIEWS_LIBS_FF = $$(FAST_LIB_FILES)
VIEWS_LIBS_TT = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)

# The sessions keep their logs beside the views, so that the layout folder is only read.
VIEWS_RUN = $(PNR_RUN) NUM_CORES=$(VIEWS_THREADS) WORK_HOME=$(abspath $(VIEWS_DIR))/orfs \
  VIEW_DIR=$(abspath $(VIEWS_DIR)) ODB_FILE=$(abspath $(PNR_DIR))/final.odb

VIEWS_COPIES      = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME).,gds v)
VIEWS_PARASITICS  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
VIEWS_MODELS      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS_FILES       = $(VIEWS_COPIES) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_PARASITICS) $(VIEWS_MODELS) $(VIEWS_CONSTRAINTS)

.PHONY: pnr-views

# The views are taken from the layout folder's final files as they stand, and are redone only when
# their content, the scripts or the constraints change. Nothing here rebuilds the layout.
$(VIEWS_DIR)/views.hash: pnr-force
	@test -f $(PNR_DIR)/final.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	$(call pnr_stamp,$(addprefix $(PNR_DIR)/final.,odb gds v spef) flow/views.tcl tools/views.mk $(PNR_SDC) $(PNR_CONFIG))

$(VIEWS_COPIES): $(VIEWS_DIR)/$(VIEWS_NAME).%: $(VIEWS_DIR)/views.hash
	cp $(PNR_DIR)/final.$* $@

# abstract with the M8 and M9 straps as supply pins
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DIR)/views.hash
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_abstract VIEW=abstract \
	  VIEW_LEF=$(abspath $@).new
	$(call views_stamp,$(views_hash))

# parasitics of each corner, each extracted in a session of its own
$(VIEWS_PARASITICS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_DIR)/views.hash
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_spef_$* VIEW=parasitics \
	  VIEW_CORNER=$* VIEW_LIB_FILES='$(VIEWS_LIBS_$*)' VIEW_SPEF=$(abspath $@).new
	mv $@.new $@

# a timing model for each corner from its own parasitics, each in a session of its own
$(VIEWS_MODELS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_lib_$* VIEW=model VIEW_MODE=func \
	  VIEW_CORNER=$* VIEW_LIB_FILES='$(VIEWS_LIBS_$*)' SPEF_FILE=$(abspath $<) VIEW_LIB=$(abspath $@).new
	$(call views_stamp,/*,*/)

# signed-off constraints of each mode, each in a session of its own
$(VIEWS_CONSTRAINTS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_SS.spef
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_sdc_$* VIEW=constraints \
	  VIEW_MODE=$* SPEF_FILE=$(abspath $<) VIEW_SDC=$(abspath $@).new
	$(call views_stamp,$(views_hash))

# each model read back under a top of its own
$(VIEWS_DIR)/check/%.figures: $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME).lef flow/views_check.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_check.tcl) RUN_LOG_NAME_STEM=views_check_$* \
	  VIEW_CHECK=$* VIEW_FIGURES=$(abspath $@).new > $(@D)/$*.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL)|ERROR' $(@D)/$*.log; exit 1; }
	mv $@.new $@

# the netlist timed with each corner's parasitics and each mode's constraints
$(VIEWS_DIR)/check/timing_%.figures: $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_PARASITICS) $(VIEWS_CONSTRAINTS) flow/views_check.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_check.tcl) RUN_LOG_NAME_STEM=views_check_timing_$* \
	  VIEW_CHECK=timing VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_MODE=$(word 2,$(subst _, ,$*)) \
	  VIEW_LIB_FILES='$(VIEWS_LIBS_$(word 1,$(subst _, ,$*)))' SPEF_FILE=$(abspath $(PNR_DIR))/final.spef \
	  VIEW_FIGURES=$(abspath $@).new > $(@D)/timing_$*.log 2>&1 \
	  || { grep -E '^(CHECK|FIGURE|FAIL)|ERROR' $(@D)/timing_$*.log; exit 1; }
	mv $@.new $@

# then everything against the layout, and the GDS read back on its own
VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/$(corner).figures) \
  $(foreach pair,$(VIEWS_TIMING),$(VIEWS_DIR)/check/timing_$(pair).figures)

$(VIEWS_DIR)/check/views.log: $(VIEWS_FILES) $(VIEWS_CHECKS) flow/views_check.tcl flow/views_gds.py
	@for kind in gds v; do \
	  cmp -s $(PNR_DIR)/final.$$kind $(VIEWS_DIR)/$(VIEWS_NAME).$$kind || { echo "$(VIEWS_NAME).$$kind differs from final.$$kind"; exit 1; }; \
	done
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_check.tcl) RUN_LOG_NAME_STEM=views_check \
	  VIEW_CHECK=layout VIEW_CORNERS='$(VIEWS_CORNERS)' VIEW_MODES='$(VIEWS_MODES)' VIEW_TIMING='$(VIEWS_TIMING)' \
	  VIEW_LIB_FILES='$(VIEWS_LIBS_FF)' > $@.new 2>&1 \
	  || { grep -E '^(CHECK|FIGURE|FAIL)|ERROR' $@.new; exit 1; }
	$(VIEWS_PYTHON) flow/views_gds.py $(VIEWS_DIR)/$(VIEWS_NAME).gds --top $(VIEWS_NAME) \
	  --width $$(sed -n 's/^CHECK abstract size \([0-9.]*\) x \([0-9.]*\) um.*/\1/p' $@.new) \
	  --height $$(sed -n 's/^CHECK abstract size \([0-9.]*\) x \([0-9.]*\) um.*/\2/p' $@.new) \
	  --macros fakeram_256x128 fakeram_256x64 >> $@.new 2>&1 \
	  || { grep -E '^(CHECK|FAIL)' $@.new; exit 1; }
	@echo "CHECK $(VIEWS_NAME).gds and .v are copies of final.gds and .v" >> $@.new
	mv $@.new $@

pnr-views: $(VIEWS_DIR)/check/views.log
	@grep -E '^(CHECK|FIGURE)|FLW-0964' $<
