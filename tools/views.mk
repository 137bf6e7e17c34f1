VIEWS_DIR     = $(PNR_DIR)/views
VIEWS_NAME    = wpm_top
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF

# each corner's libraries, named as the flow's configuration has them
VIEWS_LIBS_SS = $$(SLOW_LIB_FILES)
VIEWS_LIBS_FF = $$(FAST_LIB_FILES)
VIEWS_LIBS_TT = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)

VIEWS_RUN = $(PNR_RUN) NUM_CORES=$(VIEWS_THREADS) VIEW_DIR=$(abspath $(VIEWS_DIR)) \
  ODB_FILE=$(abspath $(PNR_DIR))/final.odb SPEF_FILE=$(abspath $(PNR_DIR))/final.spef

VIEWS_COPIES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME).,gds v spef)
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_FILES  = $(VIEWS_COPIES) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).sdc $(VIEWS_MODELS)

.PHONY: pnr-views

# The views are taken from the layout folder's final files as they stand, and are redone only when
# their content, the scripts or the constraints change. Nothing here rebuilds the layout.
$(VIEWS_DIR)/views.hash: pnr-force
	@test -f $(PNR_DIR)/final.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	$(call pnr_stamp,$(addprefix $(PNR_DIR)/final.,odb gds v spef) flow/views.tcl $(PNR_SDC) $(PNR_CONFIG))

$(VIEWS_COPIES): $(VIEWS_DIR)/$(VIEWS_NAME).%: $(VIEWS_DIR)/views.hash
	cp $(PNR_DIR)/final.$* $@

# abstract and signed-off constraints
$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).sdc &: $(VIEWS_DIR)/views.hash
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_layout VIEW=layout \
	  VIEW_LEF=$(abspath $(VIEWS_DIR))/$(VIEWS_NAME).lef.new VIEW_SDC=$(abspath $(VIEWS_DIR))/$(VIEWS_NAME).sdc.new
	mv $(VIEWS_DIR)/$(VIEWS_NAME).lef.new $(VIEWS_DIR)/$(VIEWS_NAME).lef
	mv $(VIEWS_DIR)/$(VIEWS_NAME).sdc.new $(VIEWS_DIR)/$(VIEWS_NAME).sdc

# a timing model for each corner, each in a session of its own
$(VIEWS_MODELS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/views.hash
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$* VIEW=$* \
	  VIEW_LIB_FILES='$(VIEWS_LIBS_$*)' VIEW_LIB=$(abspath $@).new
	mv $@.new $@

# each model read back under a top of its own, then everything against the layout
$(VIEWS_DIR)/check/%.figures: $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME).lef flow/views_check.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_check.tcl) RUN_LOG_NAME_STEM=views_check_$* \
	  VIEW_CHECK=$* VIEW_FIGURES=$(abspath $@).new > $(@D)/$*.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL)|ERROR' $(@D)/$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/check/views.log: $(VIEWS_FILES) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/$(corner).figures) flow/views_check.tcl
	@for kind in gds v spef; do \
	  cmp -s $(PNR_DIR)/final.$$kind $(VIEWS_DIR)/$(VIEWS_NAME).$$kind || { echo "$(VIEWS_NAME).$$kind differs from final.$$kind"; exit 1; }; \
	done
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_check.tcl) RUN_LOG_NAME_STEM=views_check \
	  VIEW_CHECK=layout VIEW_CORNERS='$(VIEWS_CORNERS)' VIEW_LIB_FILES='$(VIEWS_LIBS_FF)' > $@.new 2>&1 \
	  || { grep -E '^(CHECK|FIGURE|FAIL)|ERROR' $@.new; exit 1; }
	@echo "CHECK $(VIEWS_NAME).gds, .v and .spef are copies of final.gds, .v and .spef" >> $@.new
	mv $@.new $@

pnr-views: $(VIEWS_DIR)/check/views.log
	@grep -E '^(CHECK|FIGURE)|FLW-0964' $<
