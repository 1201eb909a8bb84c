# ----------------------------------------------------------------------
# finish.mk    Final database, GDS, hand-off views and sign-off
# ----------------------------------------------------------------------

# The final stage fills the database of the routed ECO after its
# threshold-voltage swaps
FINAL_SOURCE ?= $(SWAP)
export FINAL_SOURCE

# Timing repair adds SLVT cells to the flavours of synthesis
CELL_VTS   = $(VT_LIST) SL

FINAL      = $(BUILD_DIR)/final/frac_slice.odb
FINAL_DEF  = $(BUILD_DIR)/final/frac_slice.def
FINAL_GDS  = $(BUILD_DIR)/final/frac_slice.gds
VIEW_DIR   = $(BUILD_DIR)/views
MODEL_SDC  = $(BUILD_DIR)/timing_model/frac_slice.sdc

KIT_DIR    = $(FLOW_HOME)/platforms/asap7
KIT_MACROS = fakeram_256x64 fakeregfile_128x64
KIT_LEFS   = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(CELL_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS    = $(foreach vt,$(CELL_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/frac_slice_$(corner).lib)
VIEW_FILES   = $(VIEW_DIR)/frac_slice.gds \
               $(VIEW_DIR)/frac_slice.lef \
               $(VIEW_DIR)/frac_slice.v \
               $(VIEW_DIR)/frac_slice.spef \
               $(VIEW_LIBS) \
               $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/frac_slice_$(mode).sdc) \
               $(VIEW_DIR)/timing.rpt

.PHONY: final gds views help-views signoff

final: $(FINAL)
gds: $(FINAL_GDS)
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-abstract
	@cat $(VIEW_DIR)/timing.rpt

# ======================================================================
# Content stamps
# ======================================================================

FINAL_INPUTS = $(FINAL_SOURCE) flow/settings.tcl flow/backend.tcl flow/final.tcl flow/picture.py
GDS_INPUTS   = $(FINAL_DEF) flow/gds.py $(KIT_LEFS) $(KIT_GDS)
VIEW_INPUTS  = $(FINAL) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/m7_tracks.tcl flow/views.tcl

$(BUILD_DIR)/final/inputs.sha: FORCE | $(FINAL_SOURCE) $(LIB_STAMP)
	$(call write_stamp,$(FINAL_INPUTS),$(VT_LIST))

$(BUILD_DIR)/final/gds.sha: FORCE | $(FINAL)
	$(call write_stamp,$(GDS_INPUTS),$(VT_LIST) $(KIT_MACROS))

$(VIEW_DIR)/inputs.sha: FORCE | $(FINAL) $(LIB_STAMP)
	$(call write_stamp,$(VIEW_INPUTS),$(VT_LIST))

# ======================================================================
# Final database and GDS
# ======================================================================

$(FINAL): $(BUILD_DIR)/final/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/final.tcl,final)
	@cat $(BUILD_DIR)/final/final.rpt

# The fakeram macros have no layout in the kit and stay empty cells
$(FINAL_GDS): $(BUILD_DIR)/final/gds.sha
	@mkdir -p $(LOG_DIR)
	$(PYTHON) flow/gds.py --def $(FINAL_DEF) --top frac_slice --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --black-box $(KIT_MACROS) --out $@ > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -n 40 $(LOG_DIR)/gds.log; exit 1; }
	@grep -E "^(Via|Layer|[MV][1-7] |Black box|Wrote)" $(LOG_DIR)/gds.log

# ======================================================================
# Hand-off views
# ======================================================================

# View                         Built by
# frac_slice.gds               flow/gds.py on the final DEF (make gds), copied
# frac_slice.lef               flow/views.tcl, VIEW_KIND=abstract
# frac_slice.spef              flow/views.tcl, VIEW_KIND=abstract
# frac_slice.v                 flow/final.tcl, copied
# frac_slice_{ss,tt,ff}.lib    flow/views.tcl, VIEW_KIND=liberty VIEW_CORNER=...
# frac_slice_{func,shift}.sdc  flow/views.tcl, VIEW_KIND=sdc VIEW_MODE=...
# timing.rpt                   flow/views_report.py on the Liberty sessions' figures
# pins.rpt                     flow/views.tcl, VIEW_KIND=abstract
help-views:
	@sed -n '/^# View  /,/^# pins.rpt/s/^# //p' flow/finish.mk

$(VIEW_DIR)/frac_slice.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

# Parasitics and abstract come from one session, and the timing views
# read those parasitics
$(VIEW_DIR)/frac_slice.lef $(VIEW_DIR)/frac_slice.spef $(VIEW_DIR)/pins.rpt &: $(VIEW_DIR)/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/views.tcl,views_abstract,VIEW_KIND=abstract)
	@grep -E "^Abstract" $(LOG_DIR)/views_abstract.log

$(VIEW_DIR)/frac_slice.v: $(VIEW_DIR)/inputs.sha
	cp $(BUILD_DIR)/final/frac_slice.v $@

# Timing models are written without the driving cell of the inputs,
# which write_timing_model would count into every arc, and without the
# load of the outputs, which it would count twice into the clock-to-output
# tables. The Liberty session sets the load again for the flat timing.
$(MODEL_SDC): $(VIEW_DIR)/inputs.sha
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' $(SDC_FILE) > $@

$(VIEW_DIR)/frac_slice_%.lib: $(VIEW_DIR)/frac_slice.spef $(MODEL_SDC)
	$(call openroad_step,flow/views.tcl,views_liberty_$*,VIEW_KIND=liberty VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC))
	@grep -E "^(worst slack|Liberty)" $(LOG_DIR)/views_liberty_$*.log

$(VIEW_DIR)/frac_slice_%.sdc: $(VIEW_DIR)/frac_slice.spef
	$(call openroad_step,flow/views.tcl,views_sdc_$*,VIEW_KIND=sdc VIEW_MODE=$*)

$(VIEW_DIR)/timing.rpt: $(VIEW_LIBS) flow/views_report.py
	$(PYTHON) flow/views_report.py --model-dir $(dir $(MODEL_SDC)) --corners $(VIEW_CORNERS) --out $@

# ======================================================================
# Sign-off
# ======================================================================

# Rebuilds every stage that changed, from a clean checkout to the GDS and
# the views, then runs the whole sign-off and the project's own checks.
# Both always run, and the target fails if either does.
signoff:
	$(MAKE) --no-print-directory gds views
	@status=0; \
	    $(SIGNOFF) run -j $(THREADS) signoff/frac_slice.toml || status=1; \
	    $(MAKE) --no-print-directory checks || status=1; \
	    exit $$status
